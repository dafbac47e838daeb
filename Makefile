LEVELS = sge_tile sge_merge sge_top
PARTITION_LEVELS = sge_tile sge_merge
BUILD = build
SIGNOFF = signoff
PYTHON = python3

include tools/tools.mk
-include flow/flow.mk
-include tests/tests.mk
-include tests/compare/compare.mk
-include tests/power/power.mk
-include tests/xcheck/netlist.mk
-include tests/scan/scan.mk
-include flow/flat/flat.mk
-include flow/handoff/handoff.mk
-include flow/power/breakdown.mk
-include flow/spare.mk
-include flow/constraints.mk
-include flow/power/power.mk
-include flow/chains.mk
-include tests/fifo/fifo.mk
-include flow/handoff/boundary.mk
-include flow/timing/port_registers.mk
-include flow/timing/cells.mk
-include flow/drc/drc.mk

.DEFAULT_GOAL := help
.PHONY: help ci ci-function $(CI_FUNCTION) signoff signoff-partitions \
  $(foreach level,$(LEVELS),signoff-$(level)) FORCE
.DELETE_ON_ERROR:
.SECONDARY:

# LEVELS
MACROS_sge_tile = fakeram7_64x256
MACROS_sge_merge = fakeram7_256x32
MACROS_sge_top = fakeram_256x128
BOXES_sge_top = sge_tile sge_merge
CLOCKS_sge_tile = clk
CLOCKS_sge_merge = clk
CLOCKS_sge_top = clk pclk

design_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null)

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates. The
# key file is rewritten only when the hash of the listed inputs differs.
# $(call content_key,FILES,SETTINGS)
content_key = mkdir -p $(@D) && \
	{ sha256sum $(1) && echo "$(TOOL_VERSIONS) $(2)"; } > $@.new && \
	{ cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@; }

# SYNTHESIS
SYNTH_TARGETS = $(addprefix synth-,$(LEVELS))
.PHONY: $(SYNTH_TARGETS)
$(SYNTH_TARGETS): synth-%: $(BUILD)/%/synth.v

$(BUILD)/%/synth.key: FORCE
	@$(call content_key,designs/$*.json $(call design_files,$*) constraints/$*.sdc $(SYNTH_SCRIPT),$(SYNTH) $(SYNTH_LATE_DERATE_$*))

# A late cell derate of 1.10 in synthesis, over the constraints' 1.05, has
# sums and their carry networks built for what layout loses after them: at
# 800 ps the tile's accumulate adders came out as ripple chains without it
# and missed the floor at global route (+3.3 ps, against +35.2 with it).
$(foreach level,$(LEVELS),$(eval SYNTH_LATE_DERATE_$(level) ?= 1.10))

# The file list is written by the synthesis recipe, because the key already
# holds its content and a separate rule would rerun synthesis on every call.
$(BUILD)/%/synth.v: $(BUILD)/%/synth.key
	printf '%s\n' $(call design_files,$*) > $(BUILD)/$*/files.f
	$(call synthesize,$*,$(BUILD)/$*,$(BUILD)/$*/files.f,$(MACROS_$*),$(BOXES_$*))
	@cat $(BUILD)/$*/synth_summary.txt

# EQUIVALENCE
# Each level's synthesized netlist against its RTL. A netlist of the flow is
# given as EQUIV_NETLIST with EQUIV_CONSTANTS='scan_en: 0' once chains are
# stitched, and its scan outputs are then left out of the comparison.
EQUIV_TARGETS = $(addprefix equiv-,$(LEVELS))
.PHONY: $(EQUIV_TARGETS)
EQUIV_NETLIST ?=
EQUIV_CONSTANTS ?=
EQUIV_DROP_PORTS ?= $(if $(EQUIV_CONSTANTS),scan_out)
equiv_netlist = $(or $(EQUIV_NETLIST),$(BUILD)/$(1)/synth.v)
$(EQUIV_TARGETS): equiv-%: $(BUILD)/%/equiv.pass

$(BUILD)/%/equiv.key: $(BUILD)/%/synth.v FORCE
	@$(call content_key,$(call equiv_netlist,$*) $(call design_files,$*) $(EQUIV_FILES),$(EQUIV_CONSTANTS) $(EQUIV_DROP_PORTS))

$(BUILD)/%/equiv.pass: $(BUILD)/%/equiv.key
	rm -f $@
	$(call equivalence,$*,$(realpath $(BUILD))/$*/equiv,$(call equiv_netlist,$*),$(BUILD)/$*/stages,$(BUILD)/$*/files.f,$(MACROS_$*),$(BOXES_$*),$(CLOCKS_$*),$(EQUIV_CONSTANTS),$(EQUIV_DROP_PORTS))
	touch $@

# EARLY SIGN-OFF
# Constraints and taps on the placed DEF when the flow has made one, else on
# the synthesized netlist; EARLY_FROM=synth takes the netlist in any case.
# Each level's run gets its own output folder.
EARLY_TARGETS = $(addprefix early-,$(LEVELS))
.PHONY: $(EARLY_TARGETS)
EARLY_FROM ?= placed
early_input = $(or $(if $(filter placed,$(EARLY_FROM)),$(wildcard $(BUILD)/$(1)/placed.def)),$(BUILD)/$(1)/synth.v)

# The top reads the partitions' timing views only once all three corners
# exist. Until then they are given as empty, and paths through the
# partitions are not judged.
view_files = $(foreach corner,ss tt ff,$(BUILD)/$(1)/$(1)_$(corner).lib)
view_words = $(if $(filter $(words $(wildcard $(call view_files,$(2)))),3),\
	-D $(1)_slow=$(BUILD)/$(2)/$(2)_ss.lib -D $(1)_typical=$(BUILD)/$(2)/$(2)_tt.lib -D $(1)_fast=$(BUILD)/$(2)/$(2)_ff.lib,\
	-D $(1)_slow= -D $(1)_typical= -D $(1)_fast=)
EARLY_VARS_sge_top = $(call view_words,tile,sge_tile) $(call view_words,merge,sge_merge) $(POWER_VARS_sge_top)

$(EARLY_TARGETS): early-%: $(BUILD)/%/synth.v
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) $(EARLY_VARS_$*) --early $(call early_input,$*) --out $(BUILD)/signoff/$*.early

# CONTINUOUS INTEGRATION
# The testbench is the top's, and each partition is tested where it stands in
# it, with mutants drawn from that level's own RTL. The three levels' function
# checks run side by side, as each takes minutes. flow-ci comes
# from the layout flow: the main partition through placement and the
# equivalence of its last netlist. Each step runs even when an earlier one
# failed, and the last line counts them.
CI_STEPS = ci-function flow-ci check-chains-placed check-chains-fails check-floorplan-fails check-spare-fails \
	check-constraints check-constraints-fails $(EARLY_TARGETS)
CI_CHECKS_sge_top = lock,design,bench,coverage,mutants
CI_CHECKS_sge_tile = lock,design,bench,mutants
CI_CHECKS_sge_merge = lock,design,bench,mutants

CI_FUNCTION = $(foreach level,$(LEVELS),ci-function-$(level))

$(CI_FUNCTION): ci-function-%:
	@mkdir -p $(BUILD)/signoff
	@$(SIGNOFF) run signoff/$*.toml -j $(THREADS) $(POWER_VARS_$*) --only $(CI_CHECKS_$*) --out $(BUILD)/signoff/$*.ci \
	  > $(BUILD)/signoff/$*.ci.log 2>&1; status=$$?; tail -n 15 $(BUILD)/signoff/$*.ci.log; exit $$status

ci-function:
	$(MAKE) --no-print-directory -j 3 $(CI_FUNCTION)

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "CI step failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# FULL SIGN-OFF
# Every level is rebuilt; then three lists run side by side, each step even
# when an earlier one failed, and each step's log stays in $(BUILD)/signoff.
# The first holds the sign-off runs (the partitions side by side, then the
# top) and the checks that read them; the second the checks that read only
# the layouts and the RTL; the third the top's seeded DRC draws. The count
# of the top's DRC windows follows all three.
SIGNOFF_CHAIN = signoff-partitions signoff-sge_top check-top-power check-top-power-fails tile-instances \
	flat-timing flat-floor flat-floor-fails bus-plan check-model check-model-fails check-shift-models check-shift-models-fails \
	latency-netlist targets targets-fails check-port-registers check-port-registers-fails power-breakdown
SIGNOFF_SIDE = check-constraints check-constraints-fails check-floorplan check-floorplan-fails check-spare-fails \
	check-abstract check-abstract-fails check-chains check-chains-fails check-boundary check-boundary-fails \
	scan-shift scan-shift-fails xcheck xcheck-netlist xcheck-netlist-fails latency \
	compare-cycles compare-cycles-fails bench-tile fifo-check-fails bench-power bench-power-fails
SIGNOFF_LAST = check-drc-windows check-drc-windows-fails
SIGNOFF_STEPS = $(SIGNOFF_CHAIN) $(SIGNOFF_SIDE) drc-draws $(SIGNOFF_LAST)

$(foreach level,$(LEVELS),signoff-$(level)): signoff-%:
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) --record > $(BUILD)/signoff/$*.log 2>&1; \
	  status=$$?; tail -n 40 $(BUILD)/signoff/$*.log; exit $$status

signoff-partitions:
	$(MAKE) --no-print-directory -k -j 2 $(foreach level,$(PARTITION_LEVELS),signoff-$(level))

run_steps = passed=0; failed=0; \
	for step in $(1); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "Sign-off step failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: signoff-chain signoff-side signoff-draws
signoff-chain:
	@$(call run_steps,$(SIGNOFF_CHAIN))
signoff-side:
	@$(call run_steps,$(SIGNOFF_SIDE))
signoff-draws:
	@$(call run_steps,drc-draws)

signoff:
	$(MAKE) -j 2 flow-all
	@status=0; \
	$(MAKE) --no-print-directory -k -j 3 signoff-chain signoff-side signoff-draws || status=1; \
	$(MAKE) --no-print-directory signoff-last || status=1; \
	if [ $$status -eq 0 ]; then echo "make signoff: every step passed"; else echo "make signoff: a step failed"; fi; \
	exit $$status

.PHONY: signoff-last
signoff-last:
	@$(call run_steps,$(SIGNOFF_LAST))

help:
	@echo "Targets:"
	@echo "  synth-LEVEL        synthesize LEVEL ($(LEVELS)) into $(BUILD)/LEVEL/synth.v"
	@echo "  equiv-LEVEL        prove a netlist of LEVEL equal to its RTL (EQUIV_NETLIST, EQUIV_CONSTANTS)"
	@echo "  early-LEVEL        early sign-off of constraints and taps (EARLY_FROM=synth for the netlist)"
	@echo "  floorplan-LEVEL, place-LEVEL, check-LEVEL   layout stages (flow/flow.mk)"
	@echo "  vectors, bench, bench-sim, latency, latency-sim, xcheck   testbench runs (tests/tests.mk)"
	@echo "  flat-timing, bus-plan   flat timing of every level and the bus plan's figures"
	@echo "  handoff            the hand-off folder $(BUILD)/sge_top/handoff and its list of files"
	@echo "  check-model, check-model-fails   the top's timing models against flat timing, and a damaged copy"
	@echo "  check-shift-models, check-shift-models-fails   scan arcs of the shift models at every corner, and the func models refused"
	@echo "  latency-netlist    latency testbench on the top netlist"
	@echo "  targets, targets-fails   targets that sign-off does not measure, and their bad case"
	@echo "  scan-shift, scan-shift-fails   scan chains flushed on the top netlist, and a broken copy"
	@echo "  partition-power    the top's power entries from the partitions' sign-off runs"
	@echo "  check-top-power, check-top-power-fails   the top's macro power against the partitions' runs, and a run without the merge entry"
	@echo "  tile-instances     the tile's power run for each of the four tiles, and their table"
	@echo "  compare-cycles, compare-cycles-fails   every bench run on release 1.1's RTL and this one, and a planted one-cycle change"
	@echo "  bench-power, bench-power-fails   core reset and counter clear bench with the port rules, and seven planted faults"
	@echo "  xcheck-netlist, xcheck-netlist-fails   four-state reset check on the routed netlists, and a broken copy"
	@echo "  check-abstract, check-abstract-fails   the top's abstracts against release 1.1's checksums"
	@echo "  check-spare-fails  spare groups that the floorplan check must refuse"
	@echo "  check-constraints, check-constraints-fails   constraints against release 1.4's with no change allowed, and a copy without the macro derates"
	@echo "  check-boundary, check-boundary-fails   the hand-off's hold and clock-to-output arcs against release 1.4's, and a raised hold arc"
	@echo "  check-chains, check-chains-placed, check-chains-fails   scan chains of the tree and final layouts, of the placed tile, and a chain that mixes clocks"
	@echo "  check-port-registers, check-port-registers-fails   the top's stream port registers within 10 ps of the register mean, and one delayed"
	@echo "  bench-tile, fifo-check-fails   the tile bench with the pair FIFO check, and the check on a planted overflow"
	@echo "  cell-split, cell-split-compare   placed cells by kind, count and area, and against another build (OLD_BUILD)"
	@echo "  power-breakdown    power by unit and group from each level's sign-off run"
	@echo "  drc-draws          the top's seeded DRC draws (TOP_DRC_SEEDS)"
	@echo "  check-drc-windows, check-drc-windows-fails   the top's DRC windows checked by its sign-off run and draws, and the run alone"
	@echo "  ci                 what CI runs on every landing"
	@echo "  signoff            the whole rebuild and sign-off of every level, and the project's checks"
	@echo "THREADS (default $(THREADS)) sets the threads of each tool."

FORCE:
