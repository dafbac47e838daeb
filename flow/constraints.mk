# CONSTRAINTS
# Each level's constraints against release 1.4's copies, with no change
# allowed
check-constraints:
	$(PYTHON) flow/check_constraints.py

# The tile's constraints without the macro derates, refused for those alone
check-constraints-fails:
	$(PYTHON) flow/check_constraints.py --case tests/cases/constraints_no_macro_derate --expect-fail

.PHONY: check-constraints check-constraints-fails
