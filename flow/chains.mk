# SCAN CHAINS
# Each level's chains in the clock tree and final DEFs against the listing
# that the clock tree stage writes. CHAINS_DEF_<level>_<stage> and
# CHAINS_LISTING_<level> take other files, and CHAIN_STAGES other stages.
CHAIN_STAGES ?= cts final
CHAINS_CHECK := flow/check_chains.py

$(foreach level,$(LEVELS),$(foreach stage,placed cts final,\
  $(eval CHAINS_DEF_$(level)_$(stage) ?= $(BUILD)/$(level)/$(stage).def)))
$(foreach level,$(LEVELS),$(eval CHAINS_LISTING_$(level) ?= $(BUILD)/$(level)/scan_chains.txt))

# The clock tree stage repairs hold, so from there on a synchronizer's two
# stages may have hold buffers between them.
CHAINS_OPTIONS_cts := --hold-buffers
CHAINS_OPTIONS_final := --hold-buffers

check-chains:
	@failed=0; \
	$(foreach level,$(LEVELS),$(foreach stage,$(CHAIN_STAGES),\
	  $(PYTHON) $(CHAINS_CHECK) --level $(level) --def $(CHAINS_DEF_$(level)_$(stage)) \
	    --listing $(CHAINS_LISTING_$(level)) $(CHAINS_OPTIONS_$(stage)) || failed=$$((failed + 1));)) \
	echo "chains: $$failed of $(words $(foreach level,$(LEVELS),$(CHAIN_STAGES))) runs failed"; \
	test $$failed -eq 0

# PLACED TILE
# Builds from before the clock tree stage restitched the chains have only
# scan_chains.txt, which is then the placement's listing.
CHAINS_PLACED_LISTING ?= $(firstword $(wildcard $(BUILD)/sge_tile/scan_chains_placed.txt) $(BUILD)/sge_tile/scan_chains.txt)

check-chains-placed:
	$(PYTHON) $(CHAINS_CHECK) --level sge_tile --def $(CHAINS_DEF_sge_tile_placed) --listing $(CHAINS_PLACED_LISTING)

# CHAINS ON MIXED CLOCKS
# A hand-written top with two clk chains and one pclk chain, in which one
# flop of the gated clk was moved to the end of the pclk chain, in the DEF
# and in the listing alike. The check must fail it for the chain's clock.
CHAINS_MIXED := tests/cases/chains_mixed

check-chains-fails:
	@out=$$($(PYTHON) $(CHAINS_CHECK) --level sge_top --setup $(CHAINS_MIXED)/setup.tcl \
	  --def $(CHAINS_MIXED)/chains.def --listing $(CHAINS_MIXED)/scan_chains.txt); status=$$?; \
	echo "$$out"; \
	test $$status -ne 0 && echo "$$out" | grep -q '^FAIL chain clock: scan_in\[15\]' \
	  && echo "CHAINS CASE refused as expected" \
	  || { echo "CHAINS CASE not refused for the clock of scan_in[15]"; exit 1; }

.PHONY: check-chains check-chains-placed check-chains-fails
