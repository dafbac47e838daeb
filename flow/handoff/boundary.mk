# BOUNDARY
# The hand-off's SS and FF models against release 1.4's hold and
# clock-to-output arcs, which are kept in the tree because sign-off runs
# without a release 1.4 build. A hold arc may not rise, nor a clock-to-output
# arc fall, by more than 1 ps, so that a chip closed against release 1.4's
# models can take this one without a new hold check.
BOUNDARY_BUILD ?= $(BUILD)/sge_top/boundary
BOUNDARY_ARCS ?= flow/handoff/release_1_4_arcs.tsv
BOUNDARY_LIMIT ?= 1
boundary_check = $(PYTHON) flow/handoff/model_arcs.py check --table $(BOUNDARY_ARCS) --limit $(BOUNDARY_LIMIT) \
  --ss $(HANDOFF)/sge_top_ss.lib

.PHONY: check-boundary check-boundary-fails
check-boundary:
	$(boundary_check) --ff $(HANDOFF)/sge_top_ff.lib -o $(BOUNDARY_BUILD)/boundary.txt

# A copy of the FF model with the hold arc of apb_pwdata[0] 5 ps higher must
# fail on that arc alone. The copy is judged against the hand-off's own
# arcs, so that the case does not rest on how this hand-off stands against
# release 1.4's.
check-boundary-fails:
	mkdir -p $(BOUNDARY_BUILD)/fails
	$(PYTHON) flow/handoff/model_arcs.py write --ss $(HANDOFF)/sge_top_ss.lib --ff $(HANDOFF)/sge_top_ff.lib \
	  --source "this build's hand-off" -o $(BOUNDARY_BUILD)/fails/own_arcs.tsv
	$(PYTHON) flow/handoff/model_arcs.py damage --model $(HANDOFF)/sge_top_ff.lib --pin 'apb_pwdata[0]' \
	  --arc hold_rising --by 5 -o $(BOUNDARY_BUILD)/fails/sge_top_ff.lib
	$(PYTHON) flow/handoff/model_arcs.py check --table $(BOUNDARY_BUILD)/fails/own_arcs.tsv --limit $(BOUNDARY_LIMIT) \
	  --ss $(HANDOFF)/sge_top_ss.lib --ff $(BOUNDARY_BUILD)/fails/sge_top_ff.lib \
	  --expect-fail 'ff apb_pwdata[0] pclk hold_rising' -o $(BOUNDARY_BUILD)/fails.txt
