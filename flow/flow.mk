# LAYOUT STAGES
# Each stage saves its database and a DEF, and make restarts from the stage
# whose inputs changed. The router command comes from tools/tools.mk.

LEVELS := sge_tile sge_merge sge_top
PARTITIONS := sge_tile sge_merge
BUILD ?= build
COMMON := $(addprefix flow/common/,platform.tcl procs.tcl scan.tcl)
FLOORPLAN_FILES := $(COMMON) flow/common/floorplan.tcl flow/common/grid.tcl
PLACE_FILES := $(COMMON) flow/common/place.tcl

# Netlists and constraints per level; each may be set on the command line
# while a level's synthesis or constraints are not there yet.
$(foreach level,$(LEVELS),$(eval NETLIST_$(level) ?= $(BUILD)/$(level)/synth.v))
$(foreach level,$(LEVELS),$(eval SDC_$(level) ?= constraints/$(level).sdc))

upper = $(shell echo $(1) | tr a-z A-Z)

stage_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) BLOCK_DIR=$(BUILD) THREADS=$(THREADS) \
  NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) SDC_MODE=func

define level_rules
$(BUILD)/$(1)/floorplan.odb: $$(NETLIST_$(1)) $$(SDC_$(1)) $(FLOORPLAN_FILES) flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $(2)
	@test -n "$$(PNR)" || { echo "PNR is not set: include tools/tools.mk"; exit 1; }
	mkdir -p $(BUILD)/$(1)
	$(call stage_env,$(1)) $$(PNR) flow/common/floorplan.tcl > $(BUILD)/$(1)/floorplan.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/floorplan.log; exit 1; }

$(BUILD)/$(1)/placed.odb: $(BUILD)/$(1)/floorplan.odb $(PLACE_FILES)
	$(call stage_env,$(1)) $$(PNR) flow/common/place.tcl > $(BUILD)/$(1)/place.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/place.log; exit 1; }

$(BUILD)/$(1)/placed.png: $(BUILD)/$(1)/placed.odb flow/common/picture.tcl
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) BLOCK_DIR=$(BUILD) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/common/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1

# Abstract and timing views, one corner a session, read without the clock
# port's driver. The slow session writes the abstract too.
$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/$(1)_ss.lib
$(BUILD)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/placed.odb flow/common/abstract.tcl
	$(call stage_env,$(1)) CORNER=$$(call upper,$$*) SDC_NO_CLOCK_DRIVER=1 $$(PNR) flow/common/abstract.tcl \
	  > $(BUILD)/$(1)/abstract_$$*.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/abstract_$$*.log; exit 1; }
views-$(1): $(foreach corner,ss tt ff,$(BUILD)/$(1)/$(1)_$(corner).lib)

floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
place-$(1): $(BUILD)/$(1)/placed.odb $(BUILD)/$(1)/placed.png
check-$(1): $(BUILD)/$(1)/placed.odb
	python3 flow/check_floorplan.py --level $(1) --build $(BUILD)
endef

# The top reads each partition's abstract and timing view from its placement.
$(foreach level,$(PARTITIONS),$(eval $(call level_rules,$(level),)))
$(eval $(call level_rules,sge_top,$(foreach level,$(PARTITIONS),$(BUILD)/$(level)/$(level).lef)))
$(foreach level,$(PARTITIONS),$(eval place-$(level): views-$(level)))

floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
place: $(foreach level,$(LEVELS),place-$(level))
check-floorplan: $(foreach level,$(LEVELS),check-$(level))

# A bad floorplan that the check must refuse, each fault by its own check
check-floorplan-fails:
	python3 flow/check_floorplan.py --case tests/cases/floorplan_bad --expect-fail

.PHONY: floorplan place check-floorplan check-floorplan-fails \
  $(foreach level,$(LEVELS),floorplan-$(level) place-$(level) check-$(level) views-$(level))

# CI AND FULL BUILD
# CI takes the main partition through placement and its checks, then proves
# the placed netlist equal to the RTL with scan shift held off.
flow-ci: place-sge_tile check-sge_tile
	$(MAKE) equiv-sge_tile EQUIV_NETLIST=$(BUILD)/sge_tile/placed.v EQUIV_CONSTANTS='scan_en: 0'

flow-all: place

.PHONY: flow-ci flow-all
