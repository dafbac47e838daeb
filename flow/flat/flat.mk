# FLAT TIMING
# The top and both partitions as netlists, linked with the top as root and
# timed by the top's SDC, one mode and corner a session. Each level takes its
# routed netlist when it has one, else its placed one. File dates do not
# choose: a stage reruns by content, so a placement run again with the same
# result is newer than the routing that it leaves current. Routed levels take
# the sign-off's extracted parasitics when they are newer than the netlist,
# else the router's own extraction, and placed levels take an estimate from
# their placement. Any of these can be set on the command line
# (FLAT_NETLIST_sge_tile=..., FLAT_SPEF_sge_tile_SS=...).

FLAT_BUILD ?= $(BUILD)/flat
FLAT_LEVELS := sge_tile sge_merge sge_top
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_SDC ?= constraints/sge_top.sdc
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_SIGNOFF_CORNER_SS ?= SS
FLAT_SIGNOFF_CORNER_FF ?= FF

newer = $(shell test -f $(1) && { test ! -f $(2) || test $(1) -nt $(2); } && echo $(1))
flat_stage = $(if $(wildcard $(BUILD)/$(1)/final.v),final,placed)
flat_spef = $(if $(filter final,$(call flat_stage,$(1))),$(or \
  $(call newer,$(BUILD)/signoff/$(1)/parasitics/$(FLAT_SIGNOFF_CORNER_$(2)).spef,$(BUILD)/$(1)/final.v),\
  $(BUILD)/$(1)/final.spef),$(FLAT_BUILD)/parasitics/$(1).spef)

$(foreach level,$(FLAT_LEVELS),$(eval FLAT_NETLIST_$(level) ?= $$(BUILD)/$(level)/$$(call flat_stage,$(level)).v))
$(foreach level,$(FLAT_LEVELS),$(foreach corner,$(FLAT_CORNERS),\
  $(eval FLAT_SPEF_$(level)_$(corner) ?= $$(call flat_spef,$(level),$(corner)))))

# The top's clock tree drives the partitions' clock pins, so clocks are
# propagated only once the top's netlist is the routed one.
FLAT_CLOCK_TREE ?= $(if $(filter %/final.v,$(FLAT_NETLIST_sge_top)),1,0)

flat_env = THREADS=$(THREADS) SDC=$(FLAT_SDC) SDC_MODE=$(1) CORNER=$(2) OUT_DIR=$(FLAT_BUILD) \
  CLOCK_TREE=$(FLAT_CLOCK_TREE) \
  $(foreach level,$(FLAT_LEVELS),NETLIST_$(level)=$(FLAT_NETLIST_$(level)) SPEF_$(level)=$(FLAT_SPEF_$(level)_$(2)))

# ESTIMATED PARASITICS
# The flow's own outputs are never prerequisites here, so that this target
# can't start a layout stage. A placed level's estimate is redone in the
# recipe when its database is newer.
flat_estimate = test -f $(FLAT_BUILD)/parasitics/$(1).spef -a $(FLAT_BUILD)/parasitics/$(1).spef -nt $(BUILD)/$(1)/placed.odb || \
  { mkdir -p $(FLAT_BUILD)/parasitics && THREADS=$(THREADS) DATABASE=$(BUILD)/$(1)/placed.odb SPEF=$(FLAT_BUILD)/parasitics/$(1).spef \
    $(PNR) flow/flat/estimate.tcl > $(FLAT_BUILD)/parasitics/$(1).log 2>&1 || { tail -n 20 $(FLAT_BUILD)/parasitics/$(1).log; exit 1; }; }

flat_inputs = $(sort $(foreach level,$(FLAT_LEVELS),$(FLAT_NETLIST_$(level)) \
  $(foreach corner,$(FLAT_CORNERS),$(FLAT_SPEF_$(level)_$(corner)))))

# SESSIONS
# A session that stops leaves no summary, and the report then fails.
.PHONY: flat-timing flat-sessions
flat-sessions:
	@test -n "$(PNR)" || { echo "PNR is not set: include tools/tools.mk"; exit 1; }
	$(foreach level,$(FLAT_LEVELS),$(if $(filter $(FLAT_BUILD)/parasitics/$(level).spef,$(flat_inputs)),$(call flat_estimate,$(level));))
	@missing=""; for file in $(flat_inputs) $(FLAT_SDC); do test -f $$file || missing="$$missing $$file"; done; \
	  test -z "$$missing" || { echo "flat timing inputs missing:$$missing"; exit 1; }
	mkdir -p $(FLAT_BUILD)
	rm -f $(foreach session,$(FLAT_SESSIONS),$(addprefix $(FLAT_BUILD)/$(session).,summary segments paths clock endpoints))
	{ $(foreach level,$(FLAT_LEVELS),echo "$(level): $(FLAT_NETLIST_$(level)) $(foreach corner,$(FLAT_CORNERS),$(corner) $(FLAT_SPEF_$(level)_$(corner)))";) \
	  echo "clocks: $(if $(filter 1,$(FLAT_CLOCK_TREE)),propagated,ideal)"; } > $(FLAT_BUILD)/inputs.txt
	$(foreach session,$(FLAT_SESSIONS),\
	  $(call flat_env,$(firstword $(subst _, ,$(session))),$(lastword $(subst _, ,$(session)))) \
	    $(PNR) flow/flat/flat_timing.tcl > $(FLAT_BUILD)/$(session).log 2>&1 || tail -n 20 $(FLAT_BUILD)/$(session).log;)

flat-timing: flat-sessions
	$(PYTHON) flow/flat/flat_report.py --dir $(FLAT_BUILD) --sessions "$(FLAT_SESSIONS)" --inputs $(FLAT_BUILD)/inputs.txt

# MARGIN FLOOR
# The flat report holds every check to zero. The specification's floor asks
# +20 ps of setup at SS and +15 ps of hold at FF, in both modes, of the last
# flat run. The failing case is a copy of its summaries with func setup at SS
# 0.1 ps under the floor.
SETUP_FLOOR ?= 20
HOLD_FLOOR ?= 15
flat_floor = $(PYTHON) flow/flat/margin_floor.py --modes "$(FLAT_MODES)" \
	--floor setup:SS:$(SETUP_FLOOR) --floor hold:FF:$(HOLD_FLOOR)

.PHONY: flat-floor flat-floor-fails
flat-floor:
	$(flat_floor) --dir $(FLAT_BUILD)

flat-floor-fails:
	rm -rf $(FLAT_BUILD)/floor_case && mkdir -p $(FLAT_BUILD)/floor_case
	cp $(FLAT_BUILD)/*.summary $(FLAT_BUILD)/floor_case/
	awk -F '\t' -v OFS='\t' '$$3 == "setup" { $$4 = sprintf("%.1f", $(SETUP_FLOOR) - 0.1) } { print }' \
	  $(FLAT_BUILD)/func_SS.summary > $(FLAT_BUILD)/floor_case/func_SS.summary
	if $(flat_floor) --dir $(FLAT_BUILD)/floor_case; then echo "the margin floor check passed a setup slack under the floor"; exit 1; fi

# LATENCIES ON THE TOP NETLIST
# The latency testbench on the top's netlist with both partitions' netlists,
# the same netlists as flat timing. Cell models come from the kit's typical
# Liberty at run time, and the hand-written clock gate model stands in for
# every clock gate size that the layout chose. Probes found in the netlists
# replace the RTL paths. The wrappers are flattened, so the probes sit on the
# macro instances' pins, and the drain register is read from its flops.
LATENCY_NETLIST_BUILD ?= $(FLAT_BUILD)/latency
LATENCY_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
LATENCY_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(firstword $(wildcard $(LATENCY_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*))))
LATENCY_MODELS := $(sort $(wildcard tests/models/*.sv))
LATENCY_NETLISTS = $(FLAT_NETLIST_sge_tile) $(FLAT_NETLIST_sge_merge) $(FLAT_NETLIST_sge_top)

.PHONY: latency-netlist
latency-netlist:
	@test -n "$(SIM)" || { echo "SIM is not set"; exit 1; }
	mkdir -p $(LATENCY_NETLIST_BUILD)
	$(PYTHON) tests/scan/cell_models.py $(addprefix --lib ,$(LATENCY_LIBS)) $(addprefix --netlist ,$(LATENCY_NETLISTS)) \
	  $(addprefix --model ,$(LATENCY_MODELS)) -o $(LATENCY_NETLIST_BUILD)/cells.v
	$(PYTHON) flow/flat/latency_probes.py --top $(FLAT_NETLIST_sge_top) --tile $(FLAT_NETLIST_sge_tile) \
	  --out-defines $(LATENCY_NETLIST_BUILD)/paths.svh --out-probes $(LATENCY_NETLIST_BUILD)/probes.sv
	printf '%s\n' +incdir+tests/latency $(LATENCY_NETLIST_BUILD)/paths.svh $(LATENCY_NETLIST_BUILD)/cells.v \
	  $(LATENCY_MODELS) $(LATENCY_NETLISTS) $(LATENCY_NETLIST_BUILD)/probes.sv tests/latency/sge_latency_tb.sv \
	  > $(LATENCY_NETLIST_BUILD)/files.f
	$(call simulate,$(LATENCY_NETLIST_BUILD)/files.f,sge_latency_tb,$(LATENCY_DEFINES) +period_ns=$(BENCH_PERIOD_NS)) \
	  > $(LATENCY_NETLIST_BUILD)/sim.log 2>&1; status=$$?; \
	grep -v '^- ' $(LATENCY_NETLIST_BUILD)/sim.log | tail -n 8; \
	[ $$status -eq 0 ] && grep -qx 'LATENCY PASS' $(LATENCY_NETLIST_BUILD)/sim.log \
	  && ! grep -q 'LATENCY FAIL' $(LATENCY_NETLIST_BUILD)/sim.log

# TARGETS
# The floorplan, SLVT and clock targets that the sign-off command does not
# measure, on each level's routed DEF or else its placed one, with clock
# arrivals from the flat run.
# targets-fails must see the bad case refused by every one of them.
.PHONY: targets targets-fails
targets:
	$(PYTHON) flow/targets/targets.py --build $(BUILD) --clock $(FLAT_BUILD)/func_SS.clock

targets-fails:
	$(PYTHON) flow/targets/targets.py --build $(BUILD) --case tests/cases/targets_bad --expect-fail

# BUS PLAN FIGURES
# Stations, segment lengths, layers and feedthroughs for the bus plan, from
# the last flat run and the DEFs of the same stage as its netlists.
.PHONY: bus-plan
bus-plan:
	$(PYTHON) flow/flat/bus_plan.py --segments $(FLAT_BUILD)/func_SS.segments --worst $(FLAT_BUILD)/segments.tsv \
	  --inputs $(FLAT_BUILD)/inputs.txt -o $(FLAT_BUILD)/bus_plan.txt
	$(PYTHON) flow/flat/segment_slack.py --dir $(FLAT_BUILD) --sessions "$(FLAT_SESSIONS)"

