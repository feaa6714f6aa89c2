MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_PYTHON ?= python3

.PHONY: cases model-test

cases:
	$(MODEL_PYTHON) $(MODEL_DIR)/make_cases.py --out $(MODEL_DIR)/../tests/cases --jobs 4

model-test:
	$(MODEL_PYTHON) -m unittest discover -s $(MODEL_DIR) -p 'test_*.py'
