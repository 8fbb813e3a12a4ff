# ------------------------------------------------------------------------------
# model.mk
# Reference model self-test and test cases
# ------------------------------------------------------------------------------

PYTHON      ?= python3
MODEL_BUILD ?= build/model

.PHONY: model-test cases cases-check

model-test:
	$(PYTHON) -B -m unittest discover -s model -p 'test_*.py'

cases:
	$(PYTHON) -B model/gen_cases.py tests/cases

cases-check:
	rm -rf $(MODEL_BUILD)/cases
	$(PYTHON) -B model/gen_cases.py $(MODEL_BUILD)/cases
	diff -r -x README.rst -x scan_en_hold tests/cases $(MODEL_BUILD)/cases
