# MODEL AND CASES
.PHONY: test-model test-cases signoff-function signoff-early ci

test-model:
	python3 -m pytest -q tests/test_model.py
	python3 model/check_float.py

# The expected outputs are committed; this fails when one is missing or stale.
test-cases:
	python3 tests/cases/gen_cases.py --check

# SIGN-OFF GROUPS
SIGNOFF_CONFIG = signoff/fno_tile.toml
SIGNOFF_FUNCTION = lock,design,bench

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION) --out build/signoff/function

signoff-early: $(BUILD)/place/fno_tile.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/fno_tile.def

# CONTINUOUS INTEGRATION
ci:
	$(MAKE) test-model
	$(MAKE) test-cases
	$(MAKE) -j8 unit
	$(MAKE) signoff-function
	$(MAKE) place
	$(MAKE) test-floorplan
	$(MAKE) signoff-early
