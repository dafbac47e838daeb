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
