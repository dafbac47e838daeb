# CYCLE COMPARISON WITH RELEASE 1.3
# Every bench run and the latency bench run on release 1.3's RTL and on another
# copy, at each period of COMPARE_PERIODS, and the traces of stream beats and
# APB responses must match exactly. Release 1.3's RTL is release 1.2's with
# the decode patch of that commit applied.
COMPARE_BUILD ?= $(BENCH_BUILD)/compare
COMPARE_RELEASE ?= fced680
COMPARE_RELEASE_PATCH ?= eco/rtl.patch
COMPARE_PERIODS ?= 0.889 0.8
COMPARE_JOBS ?= 4
COMPARE_BUILD_THREADS ?= 4
COMPARE_TIMEOUT ?= 900
COMPARE_PLANTED ?= tests/compare/planted_window_start.patch

COMPARE_MONITOR := tests/compare/sge_compare_monitor.sv
COMPARE_BENCH_FILES := $(SIM_MODEL_FILES) $(BENCH_FILES) $(HARNESS) $(COMPARE_MONITOR) tests/compare/sge_compare_tb.sv
COMPARE_LATENCY_FILES := $(SIM_MODEL_FILES) $(LATENCY_FILES) $(COMPARE_MONITOR) tests/compare/sge_compare_tb.sv

.PHONY: compare-cycles compare-cycles-fails

# RTL COPIES
# Each side gets its own rtl folder, so that every side is built the same way.
$(COMPARE_BUILD)/release/rtl.stamp:
	rm -rf $(@D) && mkdir -p $(@D)
	git archive -o $(@D)/rtl.tar $(COMPARE_RELEASE) rtl $(COMPARE_RELEASE_PATCH)
	tar -xf $(@D)/rtl.tar -C $(@D)
	patch -p1 --batch --forward -d $(@D) < $(@D)/$(COMPARE_RELEASE_PATCH)
	touch $@

$(COMPARE_BUILD)/current/rtl.stamp: $(RTL_FILES)
	rm -rf $(@D)/rtl && mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	touch $@

$(COMPARE_BUILD)/planted/rtl.stamp: $(RTL_FILES) $(COMPARE_PLANTED)
	rm -rf $(@D)/rtl && mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	patch -p1 --batch --forward -d $(@D) < $(COMPARE_PLANTED)
	touch $@

# FILE LISTS
compare_rtl_list = { ls $(1)/sge_pkg.sv && ls $(1)/*.sv | grep -v '/sge_pkg\.sv$$' | LC_ALL=C sort; }

$(COMPARE_BUILD)/%/bench.f: $(COMPARE_BUILD)/%/rtl.stamp $(COMPARE_BENCH_FILES)
	{ echo +incdir+$(BENCH_INC) && $(call compare_rtl_list,$(@D)/rtl) && \
	  printf '%s\n' $(SIM_MODEL_FILES) $(BENCH_FILES) $(COMPARE_MONITOR) tests/compare/sge_compare_tb.sv; } > $@

$(COMPARE_BUILD)/%/latency.f: $(COMPARE_BUILD)/%/rtl.stamp $(COMPARE_LATENCY_FILES)
	{ echo +incdir+tests/latency && $(call compare_rtl_list,$(@D)/rtl) && \
	  printf '%s\n' $(SIM_MODEL_FILES) tests/latency/sge_latency_tb.sv $(COMPARE_MONITOR) \
	    tests/compare/sge_compare_tb.sv; } > $@

# BENCHES IN VERILATOR
# The C++ is compiled without optimization: the bench took five minutes to
# compile at the default level, and every run still ends within seconds.
COMPARE_CXX_OPT ?= OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0
compare_verilate = $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style $(2) --top-module $(1) \
	-j $(COMPARE_BUILD_THREADS) --MAKEFLAGS "$(COMPARE_CXX_OPT)" --Mdir $(@D) -f $< \
	> $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }

$(COMPARE_BUILD)/%/bench/Vsge_compare_tb: $(COMPARE_BUILD)/%/bench.f
	rm -rf $(@D)
	$(call compare_verilate,sge_compare_tb,)

$(COMPARE_BUILD)/%/latency/Vsge_compare_tb: $(COMPARE_BUILD)/%/latency.f
	rm -rf $(@D)
	$(call compare_verilate,sge_compare_tb,$(LATENCY_DEFINES) +define+SGE_COMPARE_BENCH=sge_latency_tb)

compare_binaries = $(COMPARE_BUILD)/$(1)/bench/Vsge_compare_tb $(COMPARE_BUILD)/$(1)/latency/Vsge_compare_tb
compare_runs = for period in $(COMPARE_PERIODS); do \
	  $(PYTHON) tests/compare/compare_runs.py --reference $(COMPARE_BUILD)/release \
	    --candidate $(COMPARE_BUILD)/$(1) --out $(COMPARE_BUILD)/runs_$(1)_$$period --tests "$(BENCH_TESTS)" \
	    --period $$period --jobs $(COMPARE_JOBS) --timeout $(COMPARE_TIMEOUT) $(2) || exit 1; \
	done

# CHECKS
# A CTRL write that clears now completes once a snapshot taken after the
# clear has been copied, and the first snapshot reads after presetn are
# refused until one taken after the release arrives. The runs that make such
# accesses shift from their first one on, so they are held to the same
# output beats in the same order, without times. The others stay cycle for
# cycle.
COMPARE_BEATS_ONLY ?= workload malformed core_reset apb_reset review apb_snapshot apb_unmapped

compare-cycles: $(call compare_binaries,release) $(call compare_binaries,current)
	@$(call compare_runs,current,--beats-only "$(COMPARE_BEATS_ONLY)")

# The planted patch delays the merge's window start by one cycle and must be
# caught at each period, in the runs held cycle for cycle.
compare-cycles-fails: $(call compare_binaries,release) $(call compare_binaries,planted)
	@$(call compare_runs,planted,--beats-only "$(COMPARE_BEATS_ONLY)" --expect-difference)
