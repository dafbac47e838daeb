# POWER BREAKDOWN
# Each level's sign-off run. Point these at another build's runs (release 1.1's
# top run is sge_top_eco) to break down that release.
POWER_TILE_RUN ?= $(BUILD)/signoff/sge_tile
POWER_MERGE_RUN ?= $(BUILD)/signoff/sge_merge
POWER_TOP_RUN ?= $(BUILD)/signoff/sge_top
POWER_CONFIG ?= signoff
POWER_TOP_ENTRIES ?= $(BUILD)/sge_top/partition_power.toml
POWER_OUT ?= $(BUILD)/power
POWER_BREAKDOWN = $(PYTHON) flow/power/breakdown.py

.PHONY: power-breakdown
power-breakdown:
	mkdir -p $(POWER_OUT)
	$(POWER_BREAKDOWN) sge_tile $(POWER_TILE_RUN) --config $(POWER_CONFIG)/sge_tile.limits.toml \
	  --output $(POWER_OUT)/sge_tile.rst
	$(POWER_BREAKDOWN) sge_merge $(POWER_MERGE_RUN) --config $(POWER_CONFIG)/sge_merge.limits.toml \
	  --output $(POWER_OUT)/sge_merge.rst
	$(POWER_BREAKDOWN) sge_top $(POWER_TOP_RUN) \
	  --config $(POWER_CONFIG)/sge_top.limits.toml --config $(POWER_CONFIG)/sge_top.toml --config $(POWER_TOP_ENTRIES) \
	  --partition sge_tile=$(POWER_TILE_RUN) --partition-config sge_tile=$(POWER_CONFIG)/sge_tile.limits.toml \
	  --partition sge_merge=$(POWER_MERGE_RUN) --partition-config sge_merge=$(POWER_CONFIG)/sge_merge.limits.toml \
	  --output $(POWER_OUT)/sge_top.rst

# RELEASE COMPARISON
# Release 1.3's power runs, netlists and configurations, made in a checkout of
# its own commit and copied into POWER13 (its top run is sge_top_eco, and
# each netlist is the layout/final.v of its run), against this build's runs
# at 800 ps.
POWER13 ?= $(BUILD)/release_1_3_power
POWER13_TILE_RUN ?= $(POWER13)/sge_tile
POWER13_MERGE_RUN ?= $(POWER13)/sge_merge
POWER13_TOP_RUN ?= $(POWER13)/sge_top_eco
POWER13_TILE_NETLIST ?= $(POWER13)/sge_tile.v
POWER13_MERGE_NETLIST ?= $(POWER13)/sge_merge.v
POWER13_TOP_NETLIST ?= $(POWER13)/sge_top.v
POWER13_CONFIG ?= $(POWER13)
POWER13_TOP_ENTRIES ?= $(POWER13)/partition_power.toml
POWER14_TILE_RUN ?= $(BUILD)/signoff/sge_tile
POWER14_MERGE_RUN ?= $(BUILD)/signoff/sge_merge
POWER14_TOP_RUN ?= $(BUILD)/signoff/sge_top
# A netlist must be the one its run read, and the script fails on any other.
# Once a level is laid out again after its run, point the netlist at the
# run's own layout/final.v.
POWER14_TILE_NETLIST ?= $(BUILD)/sge_tile/final.v
POWER14_MERGE_NETLIST ?= $(BUILD)/sge_merge/final.v
POWER14_TOP_NETLIST ?= $(BUILD)/sge_top/final.v
POWER14_CONFIG ?= signoff
POWER14_TOP_ENTRIES ?= $(BUILD)/sge_top/partition_power.toml
POWER_BAR_MW ?= 135.0
POWER_COMPARE ?= $(BUILD)/power/compare_1_4.rst

.PHONY: power-compare
power-compare:
	$(PYTHON) flow/power/compare_releases.py --bar $(POWER_BAR_MW) --output $(POWER_COMPARE) \
	  --before-release 1.3 \
	  --before-run sge_tile=$(POWER13_TILE_RUN) --before-netlist sge_tile=$(POWER13_TILE_NETLIST) \
	  --before-config sge_tile=$(POWER13_CONFIG)/sge_tile.limits.toml \
	  --before-run sge_merge=$(POWER13_MERGE_RUN) --before-netlist sge_merge=$(POWER13_MERGE_NETLIST) \
	  --before-config sge_merge=$(POWER13_CONFIG)/sge_merge.limits.toml \
	  --before-run sge_top=$(POWER13_TOP_RUN) --before-netlist sge_top=$(POWER13_TOP_NETLIST) \
	  --before-config sge_top=$(POWER13_CONFIG)/sge_top.limits.toml --before-config sge_top=$(POWER13_CONFIG)/sge_top.toml \
	  --before-config sge_top=$(POWER13_TOP_ENTRIES) \
	  --after-release 1.4 \
	  --after-run sge_tile=$(POWER14_TILE_RUN) --after-netlist sge_tile=$(POWER14_TILE_NETLIST) \
	  --after-config sge_tile=$(POWER14_CONFIG)/sge_tile.limits.toml \
	  --after-run sge_merge=$(POWER14_MERGE_RUN) --after-netlist sge_merge=$(POWER14_MERGE_NETLIST) \
	  --after-config sge_merge=$(POWER14_CONFIG)/sge_merge.limits.toml \
	  --after-run sge_top=$(POWER14_TOP_RUN) --after-netlist sge_top=$(POWER14_TOP_NETLIST) \
	  --after-config sge_top=$(POWER14_CONFIG)/sge_top.limits.toml --after-config sge_top=$(POWER14_CONFIG)/sge_top.toml \
	  --after-config sge_top=$(POWER14_TOP_ENTRIES)
