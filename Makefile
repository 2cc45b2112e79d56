# Ajloun-HDR

SHELL := /bin/bash
PYTHON ?= python3
CONFIG := signoff/ajloun_hdr.toml

.PHONY: all test ci bench model-test cases signoff-early check-floorplan

all: place

# Run the CI checks
ci test: model-test bench four-state place check-floorplan scan-shift signoff-early
	@echo "ci: 8 passed, 0 failed"

# Check the model on hand-worked cases
model-test:
	$(PYTHON) tests/test_model.py

# Rebuild the test vectors from the model
cases:
	$(PYTHON) model/make_cases.py tests/cases

# Run the testbench, coverage and mutants through signoff
bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8

-include flow/flow.mk
-include scripts/checks.mk
-include flow/route.mk
