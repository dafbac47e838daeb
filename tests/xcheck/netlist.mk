# FOUR-STATE RESET CHECK ON THE ROUTED NETLISTS
# The locked reset check with the top's and both partitions' final netlists in
# place of the RTL. Cell models are made from the kit's typical Liberty at run
# time, and the hand-written clock gate model stands in for every clock gate
# size that the layout chose.
XCHECK_NETLIST_BUILD ?= $(BENCH_BUILD)/xcheck_netlist
XCHECK_NETLIST_sge_top ?= $(BUILD)/sge_top/final.v
XCHECK_NETLIST_sge_tile ?= $(BUILD)/sge_tile/final.v
XCHECK_NETLIST_sge_merge ?= $(BUILD)/sge_merge/final.v
XCHECK_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
XCHECK_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(firstword $(wildcard $(XCHECK_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*))))
XCHECK_PARTITION_NETLISTS = $(XCHECK_NETLIST_sge_tile) $(XCHECK_NETLIST_sge_merge)

.PHONY: xcheck-netlist xcheck-netlist-fails

# $(call xcheck_netlist_run,FOLDER,TOP_NETLIST) leaves the exit status and the
# simulator's last line in status and last.
xcheck_netlist_run = \
	for netlist in $(2) $(XCHECK_PARTITION_NETLISTS); do \
	  test -s $$netlist || { echo "missing netlist $$netlist"; exit 1; }; \
	done; \
	test -n "$(XCHECK_LIBS)" || { echo "no Liberty files in $(XCHECK_LIB_DIR)"; exit 1; }; \
	mkdir -p $(1) && \
	$(PYTHON) tests/scan/cell_models.py $(addprefix --lib ,$(XCHECK_LIBS)) \
	  $(addprefix --netlist ,$(2) $(XCHECK_PARTITION_NETLISTS)) $(addprefix --model ,$(SIM_MODEL_FILES)) \
	  -o $(1)/cells.v || exit 1; \
	printf '%s\n' +incdir+tests/xcheck $(1)/cells.v $(SIM_MODEL_FILES) $(XCHECK_PARTITION_NETLISTS) $(2) \
	  $(XCHECK_BENCH) > $(1)/files.f; \
	$(call simulate,$(1)/files.f,sge_xcheck_tb,) > $(1)/sim.log 2>&1; status=$$?; \
	grep -v '^- ' $(1)/sim.log | tail -n 8; \
	last="$$(tail -n 1 $(1)/sim.log)"

xcheck-netlist:
	@test -n "$(SIM)" || { echo "SIM is not set"; exit 1; }
	@$(call xcheck_netlist_run,$(XCHECK_NETLIST_BUILD),$(XCHECK_NETLIST_sge_top)); \
	[ $$status -eq 0 ] && [ "$$last" = "XCHECK PASS" ]

# The top's reset input buffer tied high in a copy: no flop of the core is
# ever reset, so the stream controls stay unknown and the check must fail.
xcheck-netlist-fails:
	@test -n "$(SIM)" || { echo "SIM is not set"; exit 1; }
	@mkdir -p $(XCHECK_NETLIST_BUILD)/fails
	@sed 's/(\.A(rst_n)/(.A(1'"'"'b1)/' $(XCHECK_NETLIST_sge_top) > $(XCHECK_NETLIST_BUILD)/fails/sge_top.v
	@! cmp -s $(XCHECK_NETLIST_sge_top) $(XCHECK_NETLIST_BUILD)/fails/sge_top.v \
	  || { echo "no reset input buffer found in $(XCHECK_NETLIST_sge_top)"; exit 1; }
	@$(call xcheck_netlist_run,$(XCHECK_NETLIST_BUILD)/fails,$(XCHECK_NETLIST_BUILD)/fails/sge_top.v); \
	if [ "$$last" = "XCHECK FAIL" ]; then echo "the unreset netlist was caught"; \
	else echo "the unreset netlist was not caught (exit $$status, $$last)"; exit 1; fi
