# TESTBENCH, VECTORS, LATENCY AND RESET CHECKS

VERILATOR ?= verilator
BENCH_BUILD ?= build/bench
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 0.8
BENCH_TESTS := workload capacity stalls malformed core_reset apb_reset review apb_snapshot apb_unmapped

RTL_FILES := rtl/sge_pkg.sv $(filter-out rtl/sge_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODEL_FILES := $(sort $(wildcard tests/models/*.sv))
BENCH_FILES := $(sort $(wildcard tests/sge_tb_*.sv)) tests/sge_tb.sv
HARNESS := tests/sge_tb_harness.svh
BENCH_INC ?= tests

.PHONY: vectors bench bench-sim latency latency-sim xcheck

# VECTORS
vectors:
	python3 model/gen_vectors.py --out tests/cases

# BENCH IN VERILATOR
$(BENCH_BUILD)/sge_tb.f: $(RTL_FILES) $(SIM_MODEL_FILES) $(BENCH_FILES) $(HARNESS)
	mkdir -p $(@D)
	printf '%s\n' +incdir+$(BENCH_INC) $(RTL_FILES) $(SIM_MODEL_FILES) $(BENCH_FILES) > $@

$(BENCH_BUILD)/verilator/Vsge_tb: $(BENCH_BUILD)/sge_tb.f
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module sge_tb \
	  -j $(BENCH_THREADS) --Mdir $(BENCH_BUILD)/verilator -f $<

# A run passes when it exits 0 and the last line of its log is BENCH PASS.
bench: $(BENCH_BUILD)/verilator/Vsge_tb
	@failed=""; for test in $(BENCH_TESTS); do \
	  start=$$(date +%s.%N); \
	  $< +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/$$test.log 2>&1; status=$$?; \
	  end=$$(date +%s.%N); \
	  last="$$(grep -v '^- ' $(BENCH_BUILD)/$$test.log | tail -n 1)"; \
	  printf '%-12s %6.2f s  exit %d  %s\n' $$test $$(awk "BEGIN { print $$end - $$start }") $$status "$$last"; \
	  [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] || failed="$$failed $$test"; \
	done; \
	[ -z "$$failed" ] || { echo "failed:$$failed"; exit 1; }

# BENCH IN THE FOUR-STATE SIMULATOR
bench-sim: $(BENCH_BUILD)/sge_tb.f
	@test -n "$(SIM)" || { echo "SIM is not set"; exit 1; }
	@failed=""; for test in $(BENCH_TESTS); do \
	  $(call simulate,$<,sge_tb,+test=$$test +period_ns=$(BENCH_PERIOD_NS)) \
	    > $(BENCH_BUILD)/sim_$$test.log 2>&1; status=$$?; \
	  last="$$(tail -n 1 $(BENCH_BUILD)/sim_$$test.log)"; \
	  printf '%-12s exit %d  %s\n' $$test $$status "$$last"; \
	  [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] || failed="$$failed $$test"; \
	done; \
	[ -z "$$failed" ] || { echo "failed:$$failed"; exit 1; }

# LATENCY BENCH
# Probe paths are in tests/latency/sge_latency_paths.svh, and LATENCY_DEFINES can override them.
LATENCY_DEFINES ?=
LATENCY_FILES := tests/latency/sge_latency_paths.svh tests/latency/sge_latency_tb.sv $(HARNESS)

$(BENCH_BUILD)/latency.f: $(RTL_FILES) $(SIM_MODEL_FILES) $(LATENCY_FILES)
	mkdir -p $(@D)
	printf '%s\n' +incdir+tests/latency $(RTL_FILES) $(SIM_MODEL_FILES) tests/latency/sge_latency_tb.sv > $@

$(BENCH_BUILD)/latency/Vsge_latency_tb: $(BENCH_BUILD)/latency.f
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style $(LATENCY_DEFINES) --top-module sge_latency_tb \
	  -j $(BENCH_THREADS) --Mdir $(BENCH_BUILD)/latency -f $<

latency: $(BENCH_BUILD)/latency/Vsge_latency_tb
	$< +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/latency.log 2>&1; status=$$?; \
	grep -v '^- ' $(BENCH_BUILD)/latency.log | tail -n 8; \
	[ $$status -eq 0 ] && grep -v '^- ' $(BENCH_BUILD)/latency.log | tail -n 1 | grep -qx 'LATENCY PASS'

latency-sim: $(BENCH_BUILD)/latency.f
	@test -n "$(SIM)" || { echo "SIM is not set"; exit 1; }
	$(call simulate,$<,sge_latency_tb,$(LATENCY_DEFINES) +period_ns=$(BENCH_PERIOD_NS)) \
	  > $(BENCH_BUILD)/latency_sim.log 2>&1; status=$$?; \
	tail -n 8 $(BENCH_BUILD)/latency_sim.log; \
	[ $$status -eq 0 ] && tail -n 1 $(BENCH_BUILD)/latency_sim.log | grep -qx 'LATENCY PASS'

# FOUR-STATE RESET CHECK
XCHECK_BENCH ?= tests/xcheck/sge_xcheck_tb.sv
$(BENCH_BUILD)/xcheck.f: $(RTL_FILES) $(SIM_MODEL_FILES) $(XCHECK_BENCH) $(HARNESS)
	mkdir -p $(@D)
	printf '%s\n' +incdir+tests/xcheck $(RTL_FILES) $(SIM_MODEL_FILES) $(XCHECK_BENCH) > $@

xcheck: $(BENCH_BUILD)/xcheck.f
	@test -n "$(SIM)" || { echo "SIM is not set"; exit 1; }
	$(call simulate,$<,sge_xcheck_tb,) > $(BENCH_BUILD)/xcheck.log 2>&1; \
	status=$$?; tail -n 8 $(BENCH_BUILD)/xcheck.log; \
	[ $$status -eq 0 ] && tail -n 1 $(BENCH_BUILD)/xcheck.log | grep -qx 'XCHECK PASS'
