# Reference model and testbench cases

MODEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
MODEL_ROOT := $(patsubst %/,%,$(dir $(MODEL_DIR)))
PYTHON ?= python3
CASES_DIR := $(MODEL_ROOT)/tests/cases
CASES_BUILD := $(MODEL_ROOT)/build/model/cases

.PHONY: model cases cases-check

model:
	$(PYTHON) $(MODEL_DIR)/run_tests.py

cases:
	$(PYTHON) $(MODEL_DIR)/gen_cases.py --out $(CASES_DIR)

# Regenerate into the build folder and compare byte for byte
cases-check:
	rm -rf $(CASES_BUILD)
	mkdir -p $(CASES_BUILD)
	$(PYTHON) $(MODEL_DIR)/gen_cases.py --out $(CASES_BUILD) --compare $(CASES_DIR)
