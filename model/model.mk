# Reference model and generated test cases

PYTHON ?= python3

.PHONY: cases cases-check model-test

cases:
	$(PYTHON) model/gen_cases.py tests/cases

# The committed cases must match what the generator writes now
cases-check:
	rm -rf build/model/cases
	$(PYTHON) model/gen_cases.py build/model/cases
	for file in build/model/cases/*; do cmp "$$file" tests/cases/$$(basename "$$file") || exit 1; done
	for file in tests/cases/*.hex tests/cases/*.info; do test -e build/model/cases/$$(basename "$$file") || { echo "$$file is not generated"; exit 1; }; done

model-test:
	$(PYTHON) model/test_model.py
