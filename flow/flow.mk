# LAYOUT STAGES
# Each stage saves its database, and make restarts from the stage whose
# inputs changed. The router command comes from tools/tools.mk. A partition
# is routed and its views written before the top is floorplanned.

LEVELS := sge_tile sge_merge sge_top
PARTITIONS := sge_tile sge_merge
BUILD ?= build
COMMON := $(addprefix flow/common/,stage.tcl platform.tcl procs.tcl scan.tcl extract.tcl) $(ROUTER_SETTINGS)
FLOORPLAN_FILES := $(COMMON) flow/common/floorplan.tcl flow/common/grid.tcl flow/common/spare.tcl
PLACE_FILES := $(COMMON) flow/common/place.tcl
CTS_FILES := $(COMMON) flow/common/cts.tcl
GROUTE_FILES := $(COMMON) flow/common/groute.tcl
ROUTE_FILES := $(COMMON) flow/common/route.tcl
FINISH_FILES := $(COMMON) flow/common/finish.tcl

# GDS
# KLayout streams the DEF with the kit's layer map and merges the cells'
# layouts. The kit's macros have no layout and stay black boxes.
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L SL,$(KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
KIT_GDS := $(foreach flavour,L SL,$(KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
MACRO_LEFS_sge_tile := $(KIT)/lef/fakeram7_64x256.lef
MACRO_LEFS_sge_merge := $(KIT)/lef/fakeram7_256x32.lef
MACRO_LEFS_sge_top := $(KIT)/lef/fakeram_256x128.lef
KLAYOUT ?= klayout

# Netlists and constraints per level; each may be set on the command line
# while a level's synthesis or constraints are not there yet.
$(foreach level,$(LEVELS),$(eval NETLIST_$(level) ?= $(BUILD)/$(level)/synth.v))
$(foreach level,$(LEVELS),$(eval SDC_$(level) ?= constraints/$(level).sdc))

upper = $(shell echo $(1) | tr a-z A-Z)

stage_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) BLOCK_DIR=$(BUILD) THREADS=$(THREADS) ROUTER_SETTINGS=$(ROUTER_SETTINGS) EXTRACTOR=openroad \
  NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) SDC_MODE=func

# Each stage reruns when the content of its inputs changes, not their dates:
# its key file holds their hashes and is rewritten only when one differs
# (content_key in the Makefile). A stage's inputs are the previous stage's
# database and the scripts that it sources.
define level_rules
$(BUILD)/$(1)/floorplan.key: $$(NETLIST_$(1)) $$(SDC_$(1)) $(FLOORPLAN_FILES) flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $(2) FORCE
	@$$(call content_key,$$(filter-out FORCE,$$^),floorplan)
$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.key
	@test -n "$$(PNR)" || { echo "PNR is not set: include tools/tools.mk"; exit 1; }
	mkdir -p $(BUILD)/$(1)
	$(call stage_env,$(1)) $$(PNR) flow/common/floorplan.tcl > $(BUILD)/$(1)/floorplan.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/floorplan.log; exit 1; }

$(BUILD)/$(1)/placed.key: $(BUILD)/$(1)/floorplan.odb $(PLACE_FILES) flow/$(1)/setup.tcl $(2) FORCE
	@$$(call content_key,$$(filter-out FORCE,$$^),place)
$(BUILD)/$(1)/placed.odb: $(BUILD)/$(1)/placed.key
	$(call stage_env,$(1)) $$(PNR) flow/common/place.tcl > $(BUILD)/$(1)/place.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/place.log; exit 1; }

$(BUILD)/$(1)/placed.png: $(BUILD)/$(1)/placed.odb flow/common/picture.tcl
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) BLOCK_DIR=$(BUILD) STAGE=placed QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/common/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1

$(BUILD)/$(1)/cts.key: $(BUILD)/$(1)/placed.odb $(CTS_FILES) flow/$(1)/setup.tcl flow/$(1)/clock.tcl $(2) FORCE
	@$$(call content_key,$$(filter-out FORCE,$$^),cts)
$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.key
	$(call stage_env,$(1)) $$(PNR) flow/common/cts.tcl > $(BUILD)/$(1)/cts.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/cts.log; exit 1; }

$(BUILD)/$(1)/groute.key: $(BUILD)/$(1)/cts.odb $(GROUTE_FILES) flow/$(1)/setup.tcl $(2) FORCE
	@$$(call content_key,$$(filter-out FORCE,$$^),groute)
$(BUILD)/$(1)/groute.odb $(BUILD)/$(1)/groute.v $(BUILD)/$(1)/groute_SS.spef $(BUILD)/$(1)/groute_FF.spef &: $(BUILD)/$(1)/groute.key
	$(call stage_env,$(1)) $$(PNR) flow/common/groute.tcl > $(BUILD)/$(1)/groute.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/groute.log; exit 1; }

$(BUILD)/$(1)/routed.key: $(BUILD)/$(1)/groute.odb $(ROUTE_FILES) flow/$(1)/setup.tcl $(2) FORCE
	@$$(call content_key,$$(filter-out FORCE,$$^),route)
$(BUILD)/$(1)/routed.odb: $(BUILD)/$(1)/routed.key
	$(call stage_env,$(1)) $$(PNR) flow/common/route.tcl > $(BUILD)/$(1)/route.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/route.log; exit 1; }

# The ECO: the level's own repairs on the extracted routed database
$(BUILD)/$(1)/eco.key: $(BUILD)/$(1)/routed.odb $(COMMON) flow/$(1)/setup.tcl flow/$(1)/eco.tcl $(2) FORCE
	@$$(call content_key,$$(filter-out FORCE,$$^),eco)
$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.key
	$(call stage_env,$(1)) $$(PNR) flow/$(1)/eco.tcl > $(BUILD)/$(1)/eco.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/eco.log; exit 1; }

# The router's check, outputs and extraction, of the ECO's database or of
# the level's last stage after it (FINISH_FROM_level)
$(BUILD)/$(1)/final.key: $(BUILD)/$(1)/$(FINISH_FROM_$(1)).odb $(FINISH_FILES) flow/$(1)/setup.tcl $(2) FORCE
	@$$(call content_key,$$(filter-out FORCE,$$^),finish)
$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef $(BUILD)/$(1)/final.sdc &: \
    $(BUILD)/$(1)/final.key
	$(call stage_env,$(1)) FINISH_FROM=$(FINISH_FROM_$(1)).odb $$(PNR) flow/common/finish.tcl > $(BUILD)/$(1)/finish.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/finish.log; exit 1; }

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def flow/common/gds.py $(3)
	$(KLAYOUT) -zz -r flow/common/gds.py -rd def_file=$(BUILD)/$(1)/final.def -rd out=$$@ \
	  -rd lyt=$(KIT)/KLayout/asap7.lyt -rd pins_drawn=$(if $(3),0,1) \
	  -rd lefs="$(KIT_LEFS) $(MACRO_LEFS_$(1)) $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/$(block).lef)" \
	  -rd gds="$(3) $(KIT_GDS)" > $(BUILD)/$(1)/gds.log 2>&1 || { cat $(BUILD)/$(1)/gds.log; exit 1; }

$(BUILD)/$(1)/final.png: $(BUILD)/$(1)/final.def flow/common/picture.tcl
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) BLOCK_DIR=$(BUILD) STAGE=final QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/common/picture.tcl > $(BUILD)/$(1)/final_picture.log 2>&1

# Abstract and timing views of the routed level, one corner a session. The
# slow session writes the abstract too.
$(BUILD)/$(1)/views.key: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef flow/common/abstract.tcl $(COMMON) flow/$(1)/setup.tcl $(2) FORCE
	@$$(call content_key,$$(filter-out FORCE,$$^),views)
$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/$(1)_ss.lib
# Static pattern rules: as implicit rules, a top's shift view whose
# partitions' shift views did not exist yet was made by the func rule, with
# the corner taken as SHIFT_SS.
$(foreach corner,ss tt ff,$(BUILD)/$(1)/$(1)_$(corner).lib): $(BUILD)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/views.key
	$(call stage_env,$(1)) CORNER=$$(call upper,$$*) $$(PNR) flow/common/abstract.tcl \
	  > $(BUILD)/$(1)/abstract_$$*.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/abstract_$$*.log; exit 1; }
$(foreach corner,ss tt ff,$(BUILD)/$(1)/$(1)_shift_$(corner).lib): $(BUILD)/$(1)/$(1)_shift_%.lib: $(BUILD)/$(1)/views.key \
    $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/$(block)_shift_%.lib)
	$(call stage_env,$(1)) SDC_MODE=shift CORNER=$$(call upper,$$*) $$(PNR) flow/common/abstract.tcl \
	  > $(BUILD)/$(1)/abstract_shift_$$*.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/abstract_shift_$$*.log; exit 1; }
views-$(1): $(foreach corner,ss tt ff,$(BUILD)/$(1)/$(1)_$(corner).lib)
shift-views-$(1): $(foreach corner,ss tt ff,$(BUILD)/$(1)/$(1)_shift_$(corner).lib)

cts-$(1): $(BUILD)/$(1)/cts.odb
groute-$(1): $(BUILD)/$(1)/groute.odb
eco-$(1): $(BUILD)/$(1)/eco.odb
# The route is done when the router's own check of the final database finds
# nothing.
route-$(1): $(BUILD)/$(1)/final.def
	@test -f $(BUILD)/$(1)/final_drc.rpt && ! grep -q "violation type" $(BUILD)/$(1)/final_drc.rpt \
	  || { echo "$(1): the router's check is not clean, see $(BUILD)/$(1)/final_drc.rpt"; exit 1; }
gds-$(1): $(BUILD)/$(1)/final.gds

floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
place-$(1): $(BUILD)/$(1)/placed.odb $(BUILD)/$(1)/placed.png
check-$(1): $(BUILD)/$(1)/placed.odb
	python3 flow/check_floorplan.py --level $(1) --build $(BUILD)
endef

# The top reads each partition's abstract and timing views, written from its
# routed database, at every stage, and merges the partitions' GDS into its
# own. Its boundary stage follows the ECO.
BLOCKS_sge_top := $(PARTITIONS)
FINISH_FROM_sge_tile := eco
FINISH_FROM_sge_merge := eco
FINISH_FROM_sge_top := boundary
$(foreach level,$(PARTITIONS),$(eval $(call level_rules,$(level),,)))
$(eval $(call level_rules,sge_top,\
  $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/$(level).lef \
    $(foreach corner,ss tt ff,$(BUILD)/$(level)/$(level)_$(corner).lib)),\
  $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/final.gds)))

# BOUNDARY
# The top's ports held to release 1.4's timing model: a buffer at each heavy
# input pin, then pads at SS and at FF, each round judged on the models that
# the finish stage and the views would write (flow/sge_top/boundary.py).
BOUNDARY_STAGE_FILES := $(COMMON) flow/common/finish.tcl flow/common/abstract.tcl flow/sge_top/setup.tcl \
  flow/sge_top/boundary.tcl flow/sge_top/boundary_pads.tcl flow/sge_top/boundary.py \
  flow/handoff/model_arcs.py flow/handoff/compare_models.py flow/handoff/release_1_4_arcs.tsv
$(BUILD)/sge_top/boundary.key: $(BUILD)/sge_top/eco.odb $(BOUNDARY_STAGE_FILES) \
    $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/$(level).lef $(foreach corner,ss ff,$(BUILD)/$(level)/$(level)_$(corner).lib)) FORCE
	@$(call content_key,$(filter-out FORCE,$^),boundary)
$(BUILD)/sge_top/boundary.odb: $(BUILD)/sge_top/boundary.key
	$(call stage_env,sge_top) $(PYTHON) flow/sge_top/boundary.py --pnr "$(PNR)" --table flow/handoff/release_1_4_arcs.tsv \
	  > $(BUILD)/sge_top/boundary.log 2>&1 || { tail -n 20 $(BUILD)/sge_top/boundary.log; exit 1; }
boundary-sge_top: $(BUILD)/sge_top/boundary.odb

floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
place: $(foreach level,$(LEVELS),place-$(level))
route: $(foreach level,$(LEVELS),route-$(level))
gds: $(foreach level,$(LEVELS),gds-$(level))
check-floorplan: $(foreach level,$(LEVELS),check-$(level))

# PICTURES
# One small picture of each routed level for the documents
RESOLUTION_sge_tile := 0.3
RESOLUTION_sge_merge := 0.2
RESOLUTION_sge_top := 0.9
doc/images/%.png: $(BUILD)/%/final.def flow/common/picture.tcl
	mkdir -p doc/images
	LEVEL=$* BUILD_DIR=$(BUILD)/$* BLOCK_DIR=$(BUILD) STAGE=final RESOLUTION=$(RESOLUTION_$*) PICTURE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/picture.tcl > $(BUILD)/$*/doc_picture.log 2>&1
pictures: $(foreach level,$(LEVELS),doc/images/$(level).png)

# HAND-OFF
# The engine as the chip top takes it, from the routed databases: the layout
# with both partitions merged, abstract, timing models by corner, netlist and
# parasitics of every level, constraints of each mode, the bus plan, and each
# level's scan chains and spare cells. The folder holds exactly these files
# and their list.
HANDOFF := $(BUILD)/sge_top/handoff
HANDOFF_MODES := func shift
HANDOFF_FILES := sge_top.gds sge_top.lef $(foreach corner,ss tt ff,sge_top_$(corner).lib sge_top_shift_$(corner).lib) \
  $(foreach level,$(LEVELS),$(level).v $(level).spef) $(foreach mode,$(HANDOFF_MODES),sge_top_$(mode).sdc) \
  bus_plan.rst $(foreach level,$(LEVELS),$(level)_scan_chains.txt $(level)_spare_cells.txt)

$(HANDOFF)/sge_top.gds: $(BUILD)/sge_top/final.gds
	mkdir -p $(@D) && cp $< $@
$(HANDOFF)/sge_top.lef: $(BUILD)/sge_top/sge_top.lef
	mkdir -p $(@D) && cp $< $@
$(HANDOFF)/sge_top_%.lib: $(BUILD)/sge_top/sge_top_%.lib
	mkdir -p $(@D) && cp $< $@
$(HANDOFF)/%.v: $(BUILD)/%/final.v
	mkdir -p $(@D) && cp $< $@
$(HANDOFF)/%.spef: $(BUILD)/%/final.spef
	mkdir -p $(@D) && cp $< $@
$(HANDOFF)/%.rst: doc/%.rst
	mkdir -p $(@D) && cp $< $@
$(HANDOFF)/%_scan_chains.txt: $(BUILD)/%/final.def
	mkdir -p $(@D) && cp $(BUILD)/$*/scan_chains.txt $@
$(HANDOFF)/%_spare_cells.txt: $(BUILD)/%/final.def
	mkdir -p $(@D) && cp $(BUILD)/$*/spare_cells.txt $@

# One SDC a mode, as the top's final database reads it
$(HANDOFF)/sge_top_%.sdc: $(BUILD)/sge_top/final.odb $(BUILD)/sge_top/final.spef $(SDC_sge_top) \
    flow/handoff/write_sdc.tcl $(COMMON) flow/sge_top/setup.tcl \
    $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/$(level).lef $(BUILD)/$(level)/$(level)_ss.lib $(BUILD)/$(level)/$(level)_ff.lib)
	mkdir -p $(@D)
	LEVEL=sge_top BUILD_DIR=$(BUILD)/sge_top BLOCK_DIR=$(BUILD) THREADS=$(THREADS) SDC=$(SDC_sge_top) SDC_MODE=$* OUT=$@ \
	  $(PNR) flow/handoff/write_sdc.tcl > $(BUILD)/sge_top/handoff_$*.log 2>&1 \
	  || { tail -n 20 $(BUILD)/sge_top/handoff_$*.log; exit 1; }

# Files that are not in the list are removed before it is written.
$(HANDOFF)/contents.txt: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES)) flow/handoff/contents.py
	find $(HANDOFF) -maxdepth 1 -type f $(foreach file,$(HANDOFF_FILES) contents.txt,! -name $(file)) -delete
	$(PYTHON) flow/handoff/contents.py --dir $(HANDOFF) --rules $(KIT)/rcx_patterns.rules -o $@ $(HANDOFF_FILES)

handoff: route $(HANDOFF)/contents.txt

# A bad floorplan that the check must refuse, each fault by its own check
check-floorplan-fails:
	python3 flow/check_floorplan.py --case tests/cases/floorplan_bad --expect-fail
	python3 flow/check_floorplan.py --case tests/cases/outline_moved --expect-fail

# The top's abstracts, the build's and the hand-off's, equal release 1.1's by
# checksum. The failing case is a copy of both with one line added.
check-abstract: $(HANDOFF)/sge_top.lef
	python3 flow/outline.py --build $(BUILD)

check-abstract-fails: $(HANDOFF)/sge_top.lef
	rm -rf $(BUILD)/abstract_case && mkdir -p $(BUILD)/abstract_case/sge_top/handoff
	for lef in sge_top/sge_top.lef sge_top/handoff/sge_top.lef; do \
	  { cat $(BUILD)/$$lef; echo "# changed"; } > $(BUILD)/abstract_case/$$lef; done
	python3 flow/outline.py --build $(BUILD)/abstract_case --expect-fail

.PHONY: floorplan place check-floorplan check-floorplan-fails check-abstract check-abstract-fails \
  route gds handoff pictures \
  $(foreach level,$(LEVELS),floorplan-$(level) place-$(level) check-$(level) views-$(level) cts-$(level) eco-$(level) route-$(level) gds-$(level))

# CI AND FULL BUILD
# CI takes the main partition through placement and its checks, then proves
# the placed netlist equal to the RTL with scan shift held off.
flow-ci: place-sge_tile check-sge_tile
	$(MAKE) equiv-sge_tile EQUIV_NETLIST=$(BUILD)/sge_tile/placed.v EQUIV_CONSTANTS='scan_en: 0'

flow-all: route gds handoff

.PHONY: flow-ci flow-all
