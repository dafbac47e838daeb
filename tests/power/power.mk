# RESET AND COUNTER CLEAR BENCH
CLEAR_BUILD ?= $(BENCH_BUILD)/power
CLEAR_BENCH := tests/power/sge_tb_clear.sv
CLEAR_INCLUDES := tests/power/sge_tb_rules.svh
CLEAR_PLANTED := $(sort $(wildcard tests/power/planted_*.patch))
CLEAR_TIMEOUT ?= 600
CLEAR_THREADS ?= 4
CLEAR_PERIOD_NS ?= $(BENCH_PERIOD_NS)

# Compiled without optimization, as for the cycle comparison.
CLEAR_CXX_OPT ?= OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0

.PHONY: bench-power bench-power-fails clear-vectors

# Vectors of the rule cases, written by the reference model
clear-vectors:
	$(PYTHON) tests/power/vectors/gen_vectors.py

# RTL COPIES
$(CLEAR_BUILD)/current/rtl.stamp: $(RTL_FILES)
	rm -rf $(@D)/rtl && mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	touch $@

$(CLEAR_BUILD)/planted_%/rtl.stamp: tests/power/planted_%.patch $(RTL_FILES)
	rm -rf $(@D)/rtl && mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	patch -p1 --batch --forward -d $(@D) < $<
	touch $@

# BENCH IN VERILATOR
$(CLEAR_BUILD)/%/sge_clear_tb.f: $(CLEAR_BUILD)/%/rtl.stamp $(SIM_MODEL_FILES) $(CLEAR_BENCH) $(CLEAR_INCLUDES) $(HARNESS)
	{ echo +incdir+tests/power && ls $(@D)/rtl/sge_pkg.sv && \
	  ls $(@D)/rtl/*.sv | grep -v '/sge_pkg\.sv$$' | LC_ALL=C sort && \
	  printf '%s\n' $(SIM_MODEL_FILES) $(CLEAR_BENCH); } > $@

$(CLEAR_BUILD)/%/verilator/Vsge_clear_tb: $(CLEAR_BUILD)/%/sge_clear_tb.f
	rm -rf $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module sge_clear_tb \
	  -j $(CLEAR_THREADS) --MAKEFLAGS "$(CLEAR_CXX_OPT)" --Mdir $(@D) -f $< \
	  > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }

# $(call clear_run,VARIANT) prints the verdict and leaves the exit status and
# the last line of the log in status and last.
clear_run = timeout $(CLEAR_TIMEOUT) $(CLEAR_BUILD)/$(1)/verilator/Vsge_clear_tb \
	+period_ns=$(CLEAR_PERIOD_NS) > $(CLEAR_BUILD)/$(1)/run.log 2>&1; status=$$?; \
	last="$$(grep -v '^- ' $(CLEAR_BUILD)/$(1)/run.log | tail -n 1)"; \
	printf '%-24s exit %d  %s\n' $(1) $$status "$$last"

# CHECKS
bench-power: $(CLEAR_BUILD)/current/verilator/Vsge_clear_tb
	@$(call clear_run,current); \
	grep -E ' (reference|after|job|held|cleared|next|checked|longest)' $(CLEAR_BUILD)/current/run.log | cut -c 1-160; \
	[ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]

# Every planted patch must end the bench with BENCH FAIL. A crash or a
# time-out fails this check too, as it shows nothing about the clears.
bench-power-fails: $(foreach patch,$(CLEAR_PLANTED),$(CLEAR_BUILD)/$(basename $(notdir $(patch)))/verilator/Vsge_clear_tb)
	@test -n "$(CLEAR_PLANTED)" || { echo "no planted patches"; exit 1; }
	@missed=""; for variant in $(basename $(notdir $(CLEAR_PLANTED))); do \
	  $(call clear_run,$$variant); \
	  grep -m 3 ' ERROR in ' $(CLEAR_BUILD)/$$variant/run.log | cut -c 1-160; \
	  [ $$status -eq 0 ] && [ "$$last" = "BENCH FAIL" ] || missed="$$missed $$variant"; \
	done; \
	[ -z "$$missed" ] || { echo "not caught:$$missed"; exit 1; }
