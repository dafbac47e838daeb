THREADS ?= 4
PYTHON ?= python3

# COMMANDS
SYNTH = gatesyn
PNR = laypnr -threads $(THREADS) -no_init -no_splash -exit
# Settings of the router's own, which the layout stages call once a database is read
ROUTER_SETTINGS = tools/router_settings.tcl
SIM = poppy sim
VERILATOR = /usr/local/bin/verilator
EQUIV = eqcheck

# SIMULATION
# $(call simulate,FILE_LIST,TOP,PLUSARGS_AND_DEFINES) compiles and runs in one step
# Building is held to the same thread count, as it takes every core otherwise.
simulate = $(SIM) -f $(1) --top $(2) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(3)
SIM_THREADS ?= 2

# Expanded once, on first use
TOOL_VERSIONS = $(eval TOOL_VERSIONS := $(shell $(SYNTH) --version; laypnr -version; poppy --version; \
	$(VERILATOR) --version; $(EQUIV) --version))$(TOOL_VERSIONS)

# SYNTHESIS
# $(call synthesize,TOP,OUT,FILE_LIST,MACROS,BLACK_BOXES)
SYNTH_SCRIPT = tools/synth.tcl
comma = ,
empty =
space = $(empty) $(empty)
synthesize = SDC_MODE=func $(SYNTH) $(SYNTH_SCRIPT) top=$(1) out=$(2) \
	sdc=constraints/$(1).sdc files=$(3) \
	macros=$(subst $(space),$(comma),$(strip $(4))) \
	boxes=$(subst $(space),$(comma),$(strip $(5))) threads=$(THREADS) \
	$(if $(SYNTH_LATE_DERATE_$(1)),late_derate=$(SYNTH_LATE_DERATE_$(1))) \
	> $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }; \
	sed -n 's/^Note: \[FLOW-040\] /estimate /p' $(2)/synth.log >> $(2)/synth_summary.txt

# EQUIVALENCE
# The reference and the job take the same slow-corner libraries as synthesis.
# $(call equivalence,TOP,DIR,NETLIST,STAGES,FILE_LIST,MACROS,BLACK_BOXES,CLOCKS,CONSTANTS,DROPPED_OUTPUTS)
# DIR must be a real path: the checker refuses symbolic links, and its
# inputs must lie one folder below where it runs.
EQUIV_FILES = tools/equiv.yaml.in tools/drop_ports.py
KIT_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(firstword $(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))
quote_list = $(subst $(space),$(comma) ,$(foreach item,$(strip $(1)),'$(item)'))
equivalence = rm -rf $(2) && mkdir -p $(2)/in && \
	cp $(3) $(2)/in/net.v && cp -r $(4) $(2)/in/stages && \
	$(if $(10),$(PYTHON) tools/drop_ports.py $(2)/in/net.v $(1) $(10) &&) \
	$(SYNTH) ref --top $(1) $(addprefix --lib ,$(CELL_LIBS) $(foreach m,$(6),$(KIT_LIB)/$(m).lib)) \
		$(addprefix --blackbox ,$(7)) $(addprefix --remove-port ,$(10)) --findings $(2)/in/ref.findings \
		-o $(2)/in/ref.v $$(cat $(5)) > $(2)/ref.log 2>&1 && \
	sed -e "s|@TOP@|$(1)|g" \
		-e "s|@LIBS@|$(call quote_list,$(CELL_LIBS) $(foreach m,$(6),$(KIT_LIB)/$(m).lib))|" \
		-e "s|@CLOCKS@|$(call quote_list,$(8))|" \
		-e "s|@CONTROL@|$(if $(word 2,$(8)),control_rule: off,)|" \
		-e "s|@CONSTANTS@|$(if $(9),constants: {$(9)},)|" \
		-e "s|@THREADS@|$(THREADS)|" \
		tools/equiv.yaml.in > $(2)/job.yaml && \
	cd $(2) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1; \
	status=$$?; tail -3 $(2)/eqcheck.out; test $$status -eq 0
