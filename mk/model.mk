# Reference model and test vectors

MODEL_BUILD := $(BUILD)/model

.PHONY: vectors model-test vectors-check

vectors:
	$(PYTHON) model/gen_vectors.py --out tests/cases

model-test:
	$(PYTHON) model/test_model.py

# Regenerate into the build folder and compare, so that stale vectors fail
vectors-check:
	rm -rf $(MODEL_BUILD)/cases
	$(PYTHON) model/gen_vectors.py --out $(MODEL_BUILD)/cases
	diff -r -q tests/cases $(MODEL_BUILD)/cases
	@echo "tests/cases matches the model"
