# Python reference model and the test inputs generated from it

PYTHON ?= python3
MODEL_CASES := build/model/cases
MODEL_ENV := PYTHONDONTWRITEBYTECODE=1

.PHONY: model-test cases

model-test:
	$(MODEL_ENV) $(PYTHON) -m pytest -p no:cacheprovider -q model

# The generator writes into the build area first. Files that differ are then
# copied over tests/cases, so the tree holds the new inputs for review, and
# the target fails because the committed ones were stale.
cases:
	rm -rf $(MODEL_CASES)
	$(MODEL_ENV) $(PYTHON) model/gen_cases.py --out $(MODEL_CASES)
	@stale=0; \
	for file in $(MODEL_CASES)/*; do \
	  name=$$(basename $$file); \
	  if ! cmp -s $$file tests/cases/$$name; then \
	    echo "cases: tests/cases/$$name differs from the generator, regenerated"; \
	    cp $$file tests/cases/$$name; \
	    stale=1; \
	  fi; \
	done; \
	if [ $$stale -ne 0 ]; then exit 1; fi; \
	echo "cases: tests/cases matches model/gen_cases.py"
