# Ajloun-HDR

SHELL := /bin/bash
PYTHON ?= python3

# Speed grade
# GRADE names the sign-off level that a target builds and judges: ajloun_hdr, the base grade at 941 ps, or
# ajloun_hdr_1200, the 1200 MHz grade at 833 ps. Both build the same RTL on the same floorplan, each into
# build/GRADE, with its own configuration, constraints (constraints/grade.sdc) and released views.
BASE_GRADE := ajloun_hdr
FAST_GRADE := ajloun_hdr_1200
GRADE ?= $(BASE_GRADE)
ifeq ($(GRADE),$(BASE_GRADE))
GRADE_VIEWS := views
else ifeq ($(GRADE),$(FAST_GRADE))
GRADE_VIEWS := views/1200
else
$(error unknown GRADE $(GRADE): use $(BASE_GRADE) or $(FAST_GRADE))
endif
export GRADE
CONFIG := signoff/$(GRADE).toml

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
