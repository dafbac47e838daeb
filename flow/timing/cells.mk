# CELL SPLIT
# Each level's placed cells by kind, with count and area, checked against the
# build's sign-off runs. CELLS_DIR takes the output elsewhere, for a build
# that must stay as it is.
CELLS_DIR ?= $(BUILD)/cells
OLD_BUILD ?=

.PHONY: cell-split cell-split-compare hold-breakdown
cell-split:
	$(PYTHON) flow/timing/cell_split.py $(BUILD) -o $(CELLS_DIR)/split.txt

cell-split-compare:
	@test -n "$(OLD_BUILD)" || { echo "cell-split-compare: OLD_BUILD must name the build to compare with"; exit 1; }
	$(PYTHON) flow/timing/cell_split.py $(BUILD) --old $(OLD_BUILD) -o $(CELLS_DIR)/compare.txt

# HOLD AND REPAIR BUFFERS
# Every level's final database timed on its sign-off run's extraction, and
# the stage databases listed, then the record. HOLD_BUILD is only read, and
# HOLD_EST holds the endpoint lists of flow/timing/hold_estimate.tcl.
HOLD_BUILD ?= $(BUILD)
HOLD_DIR ?= $(BUILD)/hold
HOLD_EST ?= $(BUILD)/est
HOLD_RECORD ?= $(HOLD_DIR)/hold.rst
HOLD_STAGES = placed cts groute eco
HOLD_LEVELS = $(addprefix hold-breakdown-,$(LEVELS))

.PHONY: $(HOLD_LEVELS)
$(HOLD_LEVELS): hold-breakdown-%:
	mkdir -p $(HOLD_DIR)/$*
	for stage in $(HOLD_STAGES); do \
	  OUT=$(HOLD_DIR)/$* STAGE_DATABASE=$(HOLD_BUILD)/$*/$$stage.odb $(PNR) flow/timing/hold_breakdown.tcl \
	    > $(HOLD_DIR)/$*/$$stage.log 2>&1 || { tail -n 20 $(HOLD_DIR)/$*/$$stage.log; exit 1; }; \
	done
	LEVEL=$* BUILD_DIR=$(HOLD_BUILD)/$* BLOCK_DIR=$(HOLD_BUILD) THREADS=$(THREADS) \
	  SDC=$(or $(SDC_$*),constraints/$*.sdc) SDC_MODE=func OUT=$(HOLD_DIR)/$* \
	  SIGNOFF_SS_SPEF=$(HOLD_BUILD)/signoff/$*/parasitics/SS.spef \
	  SIGNOFF_FF_SPEF=$(HOLD_BUILD)/signoff/$*/parasitics/FF.spef \
	  $(PNR) flow/timing/hold_breakdown.tcl > $(HOLD_DIR)/$*/breakdown.log 2>&1 \
	  || { tail -n 20 $(HOLD_DIR)/$*/breakdown.log; exit 1; }

hold-breakdown: $(HOLD_LEVELS)
	$(PYTHON) flow/timing/hold_breakdown.py --build $(HOLD_BUILD) --hold $(HOLD_DIR) --est $(HOLD_EST) \
	  -o $(HOLD_RECORD)

# FREED AREA
# Standard-cell area freed against an earlier build, utilization as placed
# and as routed, and the widths at the earlier build's routed utilization
.PHONY: frees
frees:
	@test -n "$(OLD_BUILD)" || { echo "frees: OLD_BUILD must name the build to compare with"; exit 1; }
	$(PYTHON) flow/timing/frees.py $(BUILD) --old $(OLD_BUILD) -o $(CELLS_DIR)/frees.txt
