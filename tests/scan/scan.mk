# SCAN SHIFT
# Cell models are made from the Liberty files at every run, because the
# netlists given may use other cells. SCAN_NETLIST_LEVEL and SCAN_CHAINS_LEVEL
# take other netlists, such as the routed ones.

SCAN_BUILD ?= $(BUILD)/scan
SCAN_LEVELS := sge_tile sge_merge sge_top
$(foreach level,$(SCAN_LEVELS),$(eval SCAN_NETLIST_$(level) ?= $(firstword $(wildcard $(BUILD)/$(level)/final.v) $(BUILD)/$(level)/placed.v)))
$(foreach level,$(SCAN_LEVELS),$(eval SCAN_CHAINS_$(level) ?= $(BUILD)/$(level)/scan_chains.txt))
SCAN_MARGIN ?= 64
SCAN_SEED ?= 1

# The simulator keeps a thread of its own beside those it is given, and its
# build takes every core unless capped, so one of each keeps a run on two.

SCAN_SCRIPT := tests/scan/scan_shift.py
SCAN_BENCH := tests/scan/sge_scan_tb.sv
SCAN_MODELS := $(sort $(wildcard tests/models/*.sv))
SCAN_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(firstword $(wildcard $(SCAN_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*))))
SCAN_LISTINGS = --tile $(SCAN_CHAINS_sge_tile) --merge $(SCAN_CHAINS_sge_merge) --top $(SCAN_CHAINS_sge_top)

# $(call scan_shift,DIR,TILE_NETLIST,MERGE_NETLIST,TOP_NETLIST,CHECK_OPTIONS)
scan_shift = mkdir -p $(1) && rm -f $(1)/samples.txt && \
	$(PYTHON) tests/scan/cell_models.py $(addprefix --lib ,$(SCAN_LIBS)) \
	  --netlist $(2) --netlist $(3) --netlist $(4) $(addprefix --model ,$(SCAN_MODELS)) -o $(1)/cells.v && \
	$(PYTHON) $(SCAN_SCRIPT) pattern $(SCAN_LISTINGS) --margin $(SCAN_MARGIN) --seed $(SCAN_SEED) -o $(1)/pattern.txt && \
	printf '%s\n' $(1)/cells.v $(SCAN_MODELS) $(2) $(3) $(4) $(SCAN_BENCH) > $(1)/files.f && \
	{ $(call simulate,$(1)/files.f,sge_scan_tb,+pattern=$(1)/pattern.txt +samples=$(1)/samples.txt) \
	  > $(1)/sim.log 2>&1 \
	  || { tail -n 20 $(1)/sim.log; exit 1; }; } && \
	$(PYTHON) $(SCAN_SCRIPT) check $(SCAN_LISTINGS) --pattern $(1)/pattern.txt \
	  --samples $(1)/samples.txt $(5) | tee $(1)/check.txt; test $${PIPESTATUS[0]} -eq 0

.PHONY: scan-shift scan-shift-fails

scan-shift: SHELL := /bin/bash
scan-shift:
	@test -n "$(SIM)" || { echo "SIM is not set"; exit 1; }
	$(call scan_shift,$(SCAN_BUILD)/shift,$(SCAN_NETLIST_sge_tile),$(SCAN_NETLIST_sge_merge),$(SCAN_NETLIST_sge_top),)

# SCAN SHIFT ON A BROKEN NETLIST
# The tile copy skips the middle flop of its chain 0, which the four tiles
# bring to top chains 0, 2, 4 and 6 one flop short, and the merge copy cuts
# its chain 1 (top chain 9). Exactly those chains must fail.
SCAN_BROKEN_CHAINS := 0,2,4,6,9

scan-shift-fails: SHELL := /bin/bash
scan-shift-fails:
	@test -n "$(SIM)" || { echo "SIM is not set"; exit 1; }
	mkdir -p $(SCAN_BUILD)/fails
	$(PYTHON) $(SCAN_SCRIPT) fault --netlist $(SCAN_NETLIST_sge_tile) --chains $(SCAN_CHAINS_sge_tile) \
	  --chain 0 --kind skip -o $(SCAN_BUILD)/fails/sge_tile.v
	$(PYTHON) $(SCAN_SCRIPT) fault --netlist $(SCAN_NETLIST_sge_merge) --chains $(SCAN_CHAINS_sge_merge) \
	  --chain 1 --kind cut -o $(SCAN_BUILD)/fails/sge_merge.v
	$(call scan_shift,$(SCAN_BUILD)/fails,$(SCAN_BUILD)/fails/sge_tile.v,$(SCAN_BUILD)/fails/sge_merge.v,$(SCAN_NETLIST_sge_top),--expect-fail $(SCAN_BROKEN_CHAINS))
