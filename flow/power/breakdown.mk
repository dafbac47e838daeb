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
# The earlier release's power runs, netlists and configurations, made in a
# checkout of its own commit and copied into POWER_BEFORE (each netlist is
# the layout/final.v of its run), against this build's runs. The bar is
# release 1.4's engine power, unrounded. A netlist must be the one its run
# read, and the script fails on any other.
POWER_BEFORE ?= $(BUILD)/release_1_4_power
POWER_BEFORE_RELEASE ?= 1.4
POWER_AFTER_RELEASE ?= 1.5
POWER_BAR_MW ?= 128.628
POWER_COMPARE ?= $(BUILD)/power/compare_1_5.rst

.PHONY: power-compare
power-compare:
	$(PYTHON) flow/power/compare_releases.py --bar $(POWER_BAR_MW) --output $(POWER_COMPARE) \
	  --before-release $(POWER_BEFORE_RELEASE) \
	  --before-run sge_tile=$(POWER_BEFORE)/sge_tile --before-netlist sge_tile=$(POWER_BEFORE)/sge_tile.v \
	  --before-config sge_tile=$(POWER_BEFORE)/sge_tile.limits.toml \
	  --before-run sge_merge=$(POWER_BEFORE)/sge_merge --before-netlist sge_merge=$(POWER_BEFORE)/sge_merge.v \
	  --before-config sge_merge=$(POWER_BEFORE)/sge_merge.limits.toml \
	  --before-run sge_top=$(POWER_BEFORE)/sge_top --before-netlist sge_top=$(POWER_BEFORE)/sge_top.v \
	  --before-config sge_top=$(POWER_BEFORE)/sge_top.limits.toml --before-config sge_top=$(POWER_BEFORE)/sge_top.toml \
	  --before-config sge_top=$(POWER_BEFORE)/partition_power.toml \
	  --after-release $(POWER_AFTER_RELEASE) \
	  --after-run sge_tile=$(BUILD)/signoff/sge_tile --after-netlist sge_tile=$(BUILD)/sge_tile/final.v \
	  --after-config sge_tile=signoff/sge_tile.limits.toml \
	  --after-run sge_merge=$(BUILD)/signoff/sge_merge --after-netlist sge_merge=$(BUILD)/sge_merge/final.v \
	  --after-config sge_merge=signoff/sge_merge.limits.toml \
	  --after-run sge_top=$(BUILD)/signoff/sge_top --after-netlist sge_top=$(BUILD)/sge_top/final.v \
	  --after-config sge_top=signoff/sge_top.limits.toml --after-config sge_top=signoff/sge_top.toml \
	  --after-config sge_top=$(BUILD)/sge_top/partition_power.toml
