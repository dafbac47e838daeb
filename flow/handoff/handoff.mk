# MODEL CHECK
# The top's timing models at SS and FF against flat timing of the routed
# engine, both under the func SDC's port conditions: worst slack of each
# input group at setup and hold, and clock-to-output of each output group.
# Both take the router's extraction, from which the models were written.
# The limit of 10 ps is about 1% of the core cycle and well under its 25 ps
# setup uncertainty. It sits far above the model's own error, which comes from
# table interpolation and from pin capacitance standing for the port's wiring,
# and below the faults that the check is meant to catch. The 5% derate lost on a
# clock-to-output of 600 ps is 30 ps, and a clock buffer lost from the model
# about 25 ps.
# The flow's own outputs are never prerequisites here, so that these targets
# can't start a layout stage.
MODEL_CHECK_BUILD ?= $(BUILD)/sge_top/model_check
MODEL_TOLERANCE ?= 10
model_check = $(PYTHON) flow/handoff/check_model.py --build $(BUILD) --pnr "$(PNR)" --threads $(THREADS) \
  --sdc $(SDC_sge_top) --tolerance $(MODEL_TOLERANCE)

.PHONY: check-model check-model-fails
check-model:
	@test -n "$(PNR)" || { echo "PNR is not set: include tools/tools.mk"; exit 1; }
	$(model_check) --out $(MODEL_CHECK_BUILD)/model

# A copy of the SS model with the setup arc of s_axis_tvalid 50 ps late must
# fail that check and no other.
check-model-fails:
	@test -n "$(PNR)" || { echo "PNR is not set: include tools/tools.mk"; exit 1; }
	$(model_check) --out $(MODEL_CHECK_BUILD)/fails --damage s_axis_tvalid --shift 50 --expect-fail

# RELEASE COMPARISON
# The largest entry of each port group's arcs, corner by corner, against an
# earlier release's hand-off folder, which is built from that release's own
# commit (OLD_HANDOFF).
.PHONY: compare-models
compare-models:
	@test -n "$(OLD_HANDOFF)" || { echo "OLD_HANDOFF is not set: an earlier release's hand-off folder"; exit 1; }
	mkdir -p $(BUILD)/sge_top/model_compare
	for corner in ss tt ff; do \
	  $(PYTHON) flow/handoff/compare_models.py --groups --old $(OLD_HANDOFF)/sge_top_$$corner.lib \
	    --new $(HANDOFF)/sge_top_$$corner.lib -o $(BUILD)/sge_top/model_compare/$$corner.txt > /dev/null || exit 1; \
	done
	@echo "model comparison in $(BUILD)/sge_top/model_compare"

# SHIFT MODELS
# Each corner's shift model has setup and hold arcs at every scan input and
# a clock-to-output arc at every scan output. The func models, which time no
# setup at the scan inputs, must fail the same check.
SHIFT_MODELS = $(foreach corner,ss tt ff,$(HANDOFF)/sge_top_shift_$(corner).lib)
FUNC_MODELS = $(foreach corner,ss tt ff,$(HANDOFF)/sge_top_$(corner).lib)

.PHONY: check-shift-models check-shift-models-fails
check-shift-models: $(SHIFT_MODELS)
	cd flow/handoff && $(PYTHON) check_shift_models.py $(abspath $(SHIFT_MODELS))

check-shift-models-fails: $(FUNC_MODELS)
	cd flow/handoff && $(PYTHON) check_shift_models.py --expect-fail $(abspath $(FUNC_MODELS))
