MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_PYTHON ?= python3

.PHONY: cases cases-m3 model-test

cases:
	$(MODEL_PYTHON) $(MODEL_DIR)/make_cases.py --out $(MODEL_DIR)/../tests/cases --jobs 4

# the three-mode derivative's cases
cases-m3:
	$(MODEL_PYTHON) $(MODEL_DIR)/make_cases.py --modes 3 --out $(MODEL_DIR)/../tests/cases_m3 --jobs 4

model-test:
	$(MODEL_PYTHON) -m unittest discover -s $(MODEL_DIR) -p 'test_*.py'
