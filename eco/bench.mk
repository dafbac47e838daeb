# RELEASE 1.3 TESTBENCH
# The patched testbench with its new run on the patched RTL, the new run on
# release 1.2's RTL where it must fail, the four-state reset check and the
# latency bench, and the cycle comparison between both RTLs.

ECO_NEW_RUNS := apb_unmapped
ECO_BENCH_TESTS := $(BENCH_TESTS) $(ECO_NEW_RUNS)
ECO_BENCH := $(ECO_SRC)/tests/sge_tb.sv
ECO_HARNESS := $(ECO_SRC)/tests/sge_tb_harness.svh $(addprefix $(ECO_SRC)/tests/,$(notdir $(filter %.svh,$(ECO_NEW_TESTS))))
eco_bench_vars = BENCH_FILES=$(ECO_BENCH) HARNESS="$(ECO_HARNESS)" BENCH_INC=$(ECO_SRC)/tests

.PHONY: eco-bench eco-unmapped-fails eco-xcheck eco-latency eco-compare-cycles eco-compare-cycles-fails

eco-bench: eco-source
	$(MAKE) --no-print-directory bench RTL_FILES="$(ECO_RTL_FILES)" $(eco_bench_vars) \
	  BENCH_BUILD=$(ECO_BUILD)/bench BENCH_TESTS="$(ECO_BENCH_TESTS)"

# The new run against release 1.2's RTL must end with BENCH FAIL, and every
# failure must be a wrong answer of the new run's own checks. A build that
# fails, a crash or a watchdog stop fails the target.
# It is built like the comparison's benches, without C++ optimization.
ECO_OLD_BENCH := $(ECO_BUILD)/bench/release_1_2

$(ECO_OLD_BENCH)/sge_tb.f: $(RTL_FILES) $(SIM_MODEL_FILES) $(ECO_SRC)/done
	mkdir -p $(@D)
	printf '%s\n' +incdir+$(ECO_SRC)/tests $(RTL_FILES) $(SIM_MODEL_FILES) $(ECO_BENCH) > $@

$(ECO_OLD_BENCH)/verilator/Vsge_tb: $(ECO_OLD_BENCH)/sge_tb.f
	rm -rf $(@D)
	$(call compare_verilate,sge_tb,)

eco-unmapped-fails: $(ECO_OLD_BENCH)/verilator/Vsge_tb
	@failed=""; for test in $(ECO_NEW_RUNS); do \
	  log=$(ECO_OLD_BENCH)/$$test.log; \
	  $(ECO_OLD_BENCH)/verilator/Vsge_tb +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  last="$$(grep -v '^- ' $$log | tail -n 1)"; \
	  errors=$$(grep -c 'ERROR in case' $$log); \
	  others=$$(grep 'ERROR in case' $$log | grep -vc 'accesses answered wrongly'); \
	  grep 'ERROR in case' $$log | cut -c 1-160; \
	  printf '%-12s on release 1.2: exit %d, %d failures, %d of another kind, %s\n' $$test $$status $$errors $$others "$$last"; \
	  [ $$status -eq 0 ] && [ "$$last" = "BENCH FAIL" ] && [ $$errors -gt 0 ] && [ $$others -eq 0 ] \
	    || failed="$$failed $$test"; \
	done; \
	[ -z "$$failed" ] || { echo "not failing as it must on release 1.2:$$failed"; exit 1; }

eco-xcheck: eco-source
	$(MAKE) --no-print-directory xcheck RTL_FILES="$(ECO_RTL_FILES)" BENCH_BUILD=$(ECO_BUILD)/xcheck \
	  XCHECK_BENCH=$(ECO_SRC)/tests/xcheck/sge_xcheck_tb.sv

eco-latency: eco-source
	$(MAKE) --no-print-directory latency RTL_FILES="$(ECO_RTL_FILES)" BENCH_BUILD=$(ECO_BUILD)/latency

# CYCLE COMPARISON WITH RELEASE 1.2
# The reference is release 1.2's RTL with the locked testbench, and with the
# patched one for the new run, which ends with BENCH FAIL there. The
# candidate is the patched RTL with the patched testbench. Traces must match
# line by line but for ID reads and unmapped accesses (eco/tests/compare_eco_runs.py).
ECO_COMPARE := $(ECO_BUILD)/compare
ECO_PLANTED ?= eco/tests/planted_stall3_error.patch
ECO_COMPARE_TAIL := $(COMPARE_MONITOR) tests/compare/sge_compare_tb.sv

$(ECO_COMPARE)/release/rtl.stamp: $(RTL_FILES)
	rm -rf $(@D)/rtl && mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	touch $@

$(ECO_COMPARE)/eco/rtl.stamp: $(ECO_SRC)/done
	rm -rf $(@D)/rtl && mkdir -p $(@D)
	cp -r $(ECO_SRC)/rtl $(@D)/rtl
	touch $@

$(ECO_COMPARE)/planted/rtl.stamp: $(ECO_SRC)/done $(ECO_PLANTED)
	rm -rf $(@D)/rtl && mkdir -p $(@D)
	cp -r $(ECO_SRC)/rtl $(@D)/rtl
	patch -p1 --batch --forward -d $(@D) < $(ECO_PLANTED)
	touch $@

# FILE LISTS
$(ECO_COMPARE)/release/bench.f: $(ECO_COMPARE)/release/rtl.stamp $(SIM_MODEL_FILES) tests/sge_tb.sv $(HARNESS) $(ECO_COMPARE_TAIL)
	{ echo +incdir+tests && $(call compare_rtl_list,$(@D)/rtl) && \
	  printf '%s\n' $(SIM_MODEL_FILES) tests/sge_tb.sv $(ECO_COMPARE_TAIL); } > $@

eco_bench_list = { echo +incdir+$(ECO_SRC)/tests && $(call compare_rtl_list,$(@D)/rtl) && \
	printf '%s\n' $(SIM_MODEL_FILES) $(ECO_BENCH) $(ECO_COMPARE_TAIL); } > $@

$(ECO_COMPARE)/release/new_bench.f: $(ECO_COMPARE)/release/rtl.stamp $(ECO_SRC)/done $(ECO_COMPARE_TAIL)
	$(eco_bench_list)

$(ECO_COMPARE)/%/bench.f: $(ECO_COMPARE)/%/rtl.stamp $(ECO_SRC)/done $(ECO_COMPARE_TAIL)
	$(eco_bench_list)

$(ECO_COMPARE)/%/latency.f: $(ECO_COMPARE)/%/rtl.stamp $(COMPARE_LATENCY_FILES)
	{ echo +incdir+tests/latency && $(call compare_rtl_list,$(@D)/rtl) && \
	  printf '%s\n' $(SIM_MODEL_FILES) tests/latency/sge_latency_tb.sv $(ECO_COMPARE_TAIL); } > $@

# BENCHES IN VERILATOR
$(ECO_COMPARE)/%/Vsge_compare_tb: $(ECO_COMPARE)/%.f
	rm -rf $(@D)
	$(call compare_verilate,sge_compare_tb,$(if $(filter latency,$(notdir $(@D))),$(LATENCY_DEFINES) +define+SGE_COMPARE_BENCH=sge_latency_tb))

eco_compare_binaries = $(foreach run,bench latency $(2),$(ECO_COMPARE)/$(1)/$(run)/Vsge_compare_tb)
eco_compare_runs = $(PYTHON) eco/tests/compare_eco_runs.py --reference $(ECO_COMPARE)/release \
	--candidate $(ECO_COMPARE)/$(1) --out $(ECO_COMPARE)/runs_$(1) --tests "$(BENCH_TESTS)" \
	--new-tests "$(ECO_NEW_RUNS)" --period $(BENCH_PERIOD_NS) --jobs $(COMPARE_JOBS) --timeout $(COMPARE_TIMEOUT)

eco-compare-cycles: $(call eco_compare_binaries,release,new_bench) $(call eco_compare_binaries,eco)
	@$(call eco_compare_runs,eco)

# The planted patch makes STALL3 reads complete with pslverr and must be caught.
eco-compare-cycles-fails: $(call eco_compare_binaries,release,new_bench) $(call eco_compare_binaries,planted)
	@$(call eco_compare_runs,planted) --expect-difference
