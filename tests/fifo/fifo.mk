# PAIR FIFO CHECK
# Bound into every pair FIFO of the bench and of the tile bench
FIFO_CHECK := tests/fifo/sge_pair_fifo_check.sv
FIFO_BUILD ?= $(BENCH_BUILD)/fifo
FIFO_PLANTED := tests/fifo/planted_credits.patch
FIFO_TIMEOUT ?= 600
TILE_BENCH := tests/tile/sge_tile_tb.sv
TILE_RUNS ?= 0,1 1,2 2,3 3,4

BENCH_FILES += $(FIFO_CHECK)
$(BENCH_BUILD)/sge_tb.f: $(FIFO_CHECK)

.PHONY: bench-tile bench-tile-sim fifo-check-fails

# TILE BENCH
$(FIFO_BUILD)/tile.f: $(RTL_FILES) $(SIM_MODEL_FILES) $(TILE_BENCH) $(FIFO_CHECK)
	mkdir -p $(@D)
	printf '%s\n' $(RTL_FILES) $(SIM_MODEL_FILES) $(TILE_BENCH) $(FIFO_CHECK) > $@

$(FIFO_BUILD)/tile/Vsge_tile_tb: $(FIFO_BUILD)/tile.f
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module sge_tile_tb \
	  -j $(BENCH_THREADS) --Mdir $(@D) -f $< > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }

# $(call tile_runs,COMMAND,LOG_PREFIX) runs every tile and seed of TILE_RUNS
tile_runs = failed=""; for run in $(TILE_RUNS); do \
	  tile=$$(echo $$run | cut -d, -f1); seed=$$(echo $$run | cut -d, -f2); log=$(FIFO_BUILD)/$(2)tile$$tile.log; \
	  $(1) +tile=$$tile +seed=$$seed +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  last="$$(grep -v '^- ' $$log | tail -n 1)"; \
	  peak="$$(grep -o 'peak [0-9]* of [0-9]*' $$log | tail -n 1)"; \
	  printf 'tile %s seed %s  exit %d  %-12s  %s\n' $$tile $$seed $$status "$$peak" "$$last"; \
	  [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] || failed="$$failed $$tile"; \
	done; \
	[ -z "$$failed" ] || { echo "failed tiles:$$failed"; exit 1; }

bench-tile: $(FIFO_BUILD)/tile/Vsge_tile_tb
	@$(call tile_runs,$<,)

bench-tile-sim: $(FIFO_BUILD)/tile.f
	@test -n "$(SIM)" || { echo "SIM is not set"; exit 1; }
	@$(call tile_runs,$(call simulate,$<,sge_tile_tb,),sim_)

# PLANTED FAULT
# The planted copy gives the dispatcher seven credits a tile and drops the RTL's
# own credit and overflow assertions, so a tile's queue overflows in the
# workload run and only the bound check can stop it.
$(FIFO_BUILD)/planted/rtl.stamp: $(FIFO_PLANTED) $(RTL_FILES)
	rm -rf $(@D)/rtl && mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	patch -p1 --batch --forward -d $(@D) < $<
	touch $@

$(FIFO_BUILD)/planted/sge_tb.f: $(FIFO_BUILD)/planted/rtl.stamp $(SIM_MODEL_FILES) $(BENCH_FILES) $(HARNESS)
	{ echo +incdir+$(BENCH_INC) && ls $(@D)/rtl/sge_pkg.sv && \
	  ls $(@D)/rtl/*.sv | grep -v '/sge_pkg\.sv$$' | LC_ALL=C sort && \
	  printf '%s\n' $(SIM_MODEL_FILES) $(BENCH_FILES); } > $@

$(FIFO_BUILD)/planted/verilator/Vsge_tb: $(FIFO_BUILD)/planted/sge_tb.f
	rm -rf $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module sge_tb \
	  -j $(BENCH_THREADS) --Mdir $(@D) -f $< > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }

# Both simulators must stop the workload run with the check's own message.
fifo-check-fails: $(FIFO_BUILD)/planted/verilator/Vsge_tb
	@test -n "$(SIM)" || { echo "SIM is not set"; exit 1; }
	@missed=""; \
	timeout $(FIFO_TIMEOUT) $< +test=workload +period_ns=$(BENCH_PERIOD_NS) \
	  > $(FIFO_BUILD)/planted/run_verilator.log 2>&1; \
	timeout $(FIFO_TIMEOUT) $(call simulate,$(FIFO_BUILD)/planted/sge_tb.f,sge_tb,+test=workload +period_ns=$(BENCH_PERIOD_NS)) \
	  > $(FIFO_BUILD)/planted/run_sim.log 2>&1; \
	for run in verilator sim; do \
	  log=$(FIFO_BUILD)/planted/run_$$run.log; \
	  hit="$$(grep -m 1 'push into a full pair FIFO' $$log)"; \
	  printf '%-10s %s\n' $$run "$${hit:-no check fired}" | cut -c 1-200; \
	  [ -n "$$hit" ] && ! grep -qx 'BENCH PASS' $$log || missed="$$missed $$run"; \
	done; \
	[ -z "$$missed" ] || { echo "not caught:$$missed"; exit 1; }
