# PROJECT CHECKS ON RELEASE 1.3
# The partitions are release 1.2's, timed with their own sign-off runs'
# parasitics, and the top is the ECO's netlist with its sign-off run's. The
# flow's own outputs are never prerequisites here, so that no check can start
# a layout stage.
ECO_SIGNOFF ?= $(BUILD)/signoff/sge_top_eco
ECO_FLAT := $(BUILD)/flat_1_3
ECO_SCAN := $(BUILD)/scan_1_3
ECO_CHECKS := $(ECO_TOP)/checks
eco_flat_vars = FLAT_BUILD=$(ECO_FLAT) FLAT_NETLIST_sge_top=$(ECO_TOP)/final.v \
  FLAT_SPEF_sge_top_SS=$(ECO_SIGNOFF)/parasitics/SS.spef FLAT_SPEF_sge_top_FF=$(ECO_SIGNOFF)/parasitics/FF.spef \
  $(foreach level,$(PARTITIONS),FLAT_NETLIST_$(level)=$(BUILD)/$(level)/final.v \
    $(foreach corner,SS FF,FLAT_SPEF_$(level)_$(corner)=$(BUILD)/signoff/$(level)/parasitics/$(corner).spef))

.PHONY: eco-flat-timing eco-bus-plan eco-scan-shift eco-scan-shift-fails eco-check-spares eco-check-spares-fails \
  eco-xcheck-netlist eco-xcheck-netlist-fails eco-latency-netlist eco-check-model eco-check-model-fails eco-targets \
  eco-partitions eco-partitions-fails eco-record-layout eco-checks

# FLAT TIMING
# The flat report holds every check to zero. The specification's margin floor
# is then asked of setup at SS and hold at FF in both modes. The last run's
# results are removed first, because the flat run keeps them when its inputs
# are missing, and the bus plan and the targets would read them.
ECO_SETUP_FLOOR ?= 20
ECO_HOLD_FLOOR ?= 15
ECO_FLAT_RESULTS = $(addprefix $(ECO_FLAT)/,inputs.txt segments.tsv summary.txt \
  $(foreach session,$(FLAT_SESSIONS),$(addprefix $(session).,summary segments paths clock)))
eco_flat_current = grep -qF "sge_top: $(ECO_TOP)/final.v SS $(ECO_SIGNOFF)/parasitics/SS.spef" $(ECO_FLAT)/inputs.txt \
  || { echo "$(ECO_FLAT) holds no flat run of the ECO with $(ECO_SIGNOFF): run eco-flat-timing"; exit 1; }

eco-flat-timing:
	rm -f $(ECO_FLAT_RESULTS)
	$(MAKE) --no-print-directory flat-timing $(eco_flat_vars)
	$(PYTHON) eco/margin_floor.py --dir $(ECO_FLAT) --modes "$(FLAT_MODES)" \
	  --floor setup:SS:$(ECO_SETUP_FLOOR) --floor hold:FF:$(ECO_HOLD_FLOOR)

# The bus plan's figures from the last run of eco-flat-timing, and every
# segment's worst setup and hold slack above zero
eco-bus-plan:
	@$(eco_flat_current)
	$(MAKE) --no-print-directory bus-plan $(eco_flat_vars)
	$(PYTHON) eco/segment_slack.py --dir $(ECO_FLAT) --sessions "$(FLAT_SESSIONS)"

# SCAN SHIFT
# All 16 chains of the ECO netlist flushed against release 1.2's listings,
# whose order and lengths the ECO keeps
ECO_SCAN_TARGETS := eco-scan-shift eco-scan-shift-fails
$(ECO_SCAN_TARGETS): SHELL := /bin/bash
$(ECO_SCAN_TARGETS): SCAN_CHAINS_sge_top = $(BUILD)/sge_top/scan_chains.txt
$(ECO_SCAN_TARGETS): SCAN_CHAINS_sge_tile = $(BUILD)/sge_tile/scan_chains.txt
$(ECO_SCAN_TARGETS): SCAN_CHAINS_sge_merge = $(BUILD)/sge_merge/scan_chains.txt

eco-scan-shift:
	@test -n "$(SIM)" || { echo "SIM is not set"; exit 1; }
	$(call scan_shift,$(ECO_SCAN)/shift,$(BUILD)/sge_tile/final.v,$(BUILD)/sge_merge/final.v,$(ECO_TOP)/final.v,)

# A copy of the ECO netlist that skips the middle flop of the APB chain (15),
# whose flops the ECO rewired, and cuts chain 12. Exactly those two must fail.
ECO_SCAN_BROKEN_CHAINS := 12,15

eco-scan-shift-fails:
	@test -n "$(SIM)" || { echo "SIM is not set"; exit 1; }
	mkdir -p $(ECO_SCAN)/fails
	$(PYTHON) $(SCAN_SCRIPT) fault --netlist $(ECO_TOP)/final.v --chains $(SCAN_CHAINS_sge_top) \
	  --chain 15 --kind skip -o $(ECO_SCAN)/fails/sge_top_skip.v
	$(PYTHON) $(SCAN_SCRIPT) fault --netlist $(ECO_SCAN)/fails/sge_top_skip.v --chains $(SCAN_CHAINS_sge_top) \
	  --chain 12 --kind cut -o $(ECO_SCAN)/fails/sge_top.v
	$(call scan_shift,$(ECO_SCAN)/fails,$(BUILD)/sge_tile/final.v,$(BUILD)/sge_merge/final.v,$(ECO_SCAN)/fails/sge_top.v,--expect-fail $(ECO_SCAN_BROKEN_CHAINS))

# USED SPARES, SCAN AND CONSTRAINTS
# The floorplan check on the ECO's routed DEF: the spares that the ECO lists
# as used are judged as logic, and every other spare must still be tied. The
# timer's check_setup report is written from the ECO database first.
ECO_USED_SPARES := $(ECO_TOP)/used_spares.txt

eco-check-spares:
	@test -n "$(PNR)" || { echo "PNR is not set: include tools/tools.mk"; exit 1; }
	@for file in $(ECO_TOP)/final.odb $(ECO_TOP)/final.def $(ECO_USED_SPARES); do \
	  test -f $$file || { echo "missing $$file"; exit 1; }; done
	mkdir -p $(ECO_CHECKS)
	rm -f $(ECO_TOP)/check_setup.rpt
	LEVEL=sge_top BUILD_DIR=$(ECO_TOP) BLOCK_DIR=$(BUILD) THREADS=$(THREADS) SDC=$(SDC_sge_top) SDC_MODE=func \
	  $(PNR) flow/sge_top/eco_check_setup.tcl > $(ECO_CHECKS)/check_setup.log 2>&1 \
	  || { tail -n 20 $(ECO_CHECKS)/check_setup.log; exit 1; }
	$(PYTHON) flow/check_floorplan.py --level sge_top --build $(BUILD) --def $(ECO_TOP)/final.def \
	  --used-spares $(ECO_USED_SPARES) --log $(ECO_CHECKS)/check_setup.log

eco-check-spares-fails:
	$(PYTHON) flow/check_floorplan.py --case tests/cases/eco_spare_unlisted --expect-fail

# RESET CHECK AND LATENCY ON THE NETLISTS
# The patched reset check bench with the ECO's top netlist and the
# partitions' final netlists, and the latency bench on the netlists that flat
# timing reads
ECO_XCHECK_BENCH := $(ECO_SRC)/tests/xcheck/sge_xcheck_tb.sv
eco_xcheck_vars = XCHECK_NETLIST_BUILD=$(ECO_CHECKS)/xcheck_netlist XCHECK_BENCH=$(ECO_XCHECK_BENCH) \
  XCHECK_NETLIST_sge_top=$(ECO_TOP)/final.v $(foreach level,$(PARTITIONS),XCHECK_NETLIST_$(level)=$(BUILD)/$(level)/final.v)

eco-xcheck-netlist: eco-source
	@test -f $(ECO_XCHECK_BENCH) || { echo "missing $(ECO_XCHECK_BENCH)"; exit 1; }
	$(MAKE) --no-print-directory xcheck-netlist $(eco_xcheck_vars)

eco-xcheck-netlist-fails: eco-source
	@test -f $(ECO_XCHECK_BENCH) || { echo "missing $(ECO_XCHECK_BENCH)"; exit 1; }
	$(MAKE) --no-print-directory xcheck-netlist-fails $(eco_xcheck_vars)

eco-latency-netlist:
	$(MAKE) --no-print-directory latency-netlist $(eco_flat_vars)

# MODEL CHECK
# The ECO's timing models against flat timing of the ECO top with the
# partitions, as for release 1.2, and a copy of the SS model with the setup
# arc of s_axis_tvalid 50 ps late, which must fail that check and no other
ECO_MODEL_CHECK := $(ECO_TOP)/model_check

eco-check-model:
	@test -n "$(PNR)" || { echo "PNR is not set: include tools/tools.mk"; exit 1; }
	$(model_check) --top $(ECO_TOP) --out $(ECO_MODEL_CHECK)/model

eco-check-model-fails:
	@test -n "$(PNR)" || { echo "PNR is not set: include tools/tools.mk"; exit 1; }
	$(model_check) --top $(ECO_TOP) --out $(ECO_MODEL_CHECK)/fails --damage s_axis_tvalid --shift 50 --expect-fail

# TARGETS
eco-targets:
	@$(eco_flat_current)
	$(PYTHON) flow/targets/targets.py --build $(BUILD) --top $(ECO_TOP) --clock $(ECO_FLAT)/func_SS.clock

# PARTITIONS
# DEF, netlists, parasitics and views by checksum, and the GDS by layout,
# since a GDS carries the time it was written. The layout digest is recorded
# once from a build of release 1.2's commit (RELEASE_1_2_BUILD).
ECO_LAYOUT_DIGEST := eco/release_1_2_layout.txt
eco_partition_gds = $(foreach level,$(PARTITIONS),--gds $(level)=$(1)/$(level)/final.gds)

eco-partitions:
	$(MAKE) --no-print-directory check-release-1.2
	$(PYTHON) eco/layout_digest.py check --digest $(ECO_LAYOUT_DIGEST) $(call eco_partition_gds,$(BUILD))

# A copy of the tile's GDS with one shape of its top cell moved by 0.1 um
eco-partitions-fails:
	mkdir -p $(ECO_CHECKS)/layout_case
	$(PYTHON) eco/layout_digest.py move --gds $(BUILD)/sge_tile/final.gds -o $(ECO_CHECKS)/layout_case/sge_tile.gds
	$(PYTHON) eco/layout_digest.py check --digest $(ECO_LAYOUT_DIGEST) --gds sge_tile=$(ECO_CHECKS)/layout_case/sge_tile.gds \
	  --gds sge_merge=$(BUILD)/sge_merge/final.gds --expect-fail sge_tile

eco-record-layout:
	@test -n "$(RELEASE_1_2_BUILD)" || { echo "RELEASE_1_2_BUILD is not set: a build folder of commit 5228d31"; exit 1; }
	$(PYTHON) eco/layout_digest.py record $(call eco_partition_gds,$(RELEASE_1_2_BUILD)) -o $(ECO_LAYOUT_DIGEST)

# ALL CHECKS
# Each step runs even when an earlier one failed, and the last line counts
# them. Flat timing comes first, as the bus plan and the targets read it.
ECO_CHECK_STEPS := eco-flat-timing eco-bus-plan eco-scan-shift eco-scan-shift-fails eco-check-spares \
  eco-check-spares-fails eco-xcheck-netlist eco-xcheck-netlist-fails eco-latency-netlist eco-check-model \
  eco-check-model-fails eco-targets eco-partitions eco-partitions-fails

eco-checks:
	@$(call run_steps,$(ECO_CHECK_STEPS))
