# DRC WINDOWS OF THE TOP
# The top's sign-off run checks 224 of its 1,120 windows of 10 um. Seeded
# draws of the same layout check others, each in an output folder of its
# own, and the windows that the run and the draws checked together must
# reach release 1.4's 461. A draw that finds a judged marker fails.
TOP_DRC_SEEDS ?= 1 2 3 4
TOP_DRC_NEED ?= 461
TOP_DRC_THREADS ?= 2
TOP_DRC_DRAWS = $(foreach seed,$(TOP_DRC_SEEDS),drc-draw-$(seed))
TOP_DRC_RUNS = $(BUILD)/signoff/sge_top $(foreach seed,$(TOP_DRC_SEEDS),$(BUILD)/signoff/sge_top.drc_$(seed))

.PHONY: drc-draws $(TOP_DRC_DRAWS) check-drc-windows check-drc-windows-fails

drc-draws:
	$(MAKE) --no-print-directory -k -j $(words $(TOP_DRC_SEEDS)) $(TOP_DRC_DRAWS)

$(TOP_DRC_DRAWS): drc-draw-%: $(NO_PARTITION_POWER)
	@mkdir -p $(BUILD)/signoff
	@$(SIGNOFF) run signoff/sge_top.toml -j $(TOP_DRC_THREADS) $(POWER_VARS_sge_top) --only drc --seed $* \
	  --out $(BUILD)/signoff/sge_top.drc_$* > $(BUILD)/signoff/sge_top.drc_$*.log 2>&1; \
	  status=$$?; tail -n 5 $(BUILD)/signoff/sge_top.drc_$*.log; exit $$status

check-drc-windows:
	$(PYTHON) flow/drc/windows.py --need $(TOP_DRC_NEED) $(TOP_DRC_RUNS)

# The sign-off run alone must fall short.
check-drc-windows-fails:
	$(PYTHON) flow/drc/windows.py --need $(TOP_DRC_NEED) --expect-fail $(BUILD)/signoff/sge_top
