# Reference model and generated test cases

PYTHON ?= python3

.PHONY: cases cases-check model-test

cases:
	$(PYTHON) model/gen_cases.py tests/cases

# The committed cases must match what the generator writes now
cases-check:
	rm -rf build/model/cases
	$(PYTHON) model/gen_cases.py build/model/cases
	diff -r tests/cases build/model/cases

model-test:
	$(PYTHON) model/test_model.py
