# SPARE CELLS
# Bad spare groups that the floorplan check must refuse, each case by exactly
# the checks that its case.toml names
SPARE_CASES := spare_untied spare_stray spare_far spare_group

check-spare-fails:
	@failed=0; \
	for case in $(SPARE_CASES); do \
	  echo "$$case:"; \
	  $(PYTHON) flow/check_floorplan.py --case tests/cases/$$case --expect-fail || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

.PHONY: check-spare-fails
