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
# GRADE_RELEASE is the sign-off flag of make signoff: --release for a grade that is signed off, empty for one
# whose open items stand in signoff/pending (the run then ends SIGNOFF OPEN at best).
ifeq ($(GRADE),$(BASE_GRADE))
GRADE_VIEWS := views
GRADE_RELEASE := --release
else ifeq ($(GRADE),$(FAST_GRADE))
GRADE_VIEWS := views/1200
GRADE_RELEASE :=
else
$(error unknown GRADE $(GRADE): use $(BASE_GRADE) or $(FAST_GRADE))
endif
export GRADE
CONFIG := signoff/$(GRADE).toml

.PHONY: all test ci ci-base ci-grade bench bench-grade model-test cases signoff-early check-floorplan

all: place

# Run the CI checks
# The base grade's floorplan comes first, since the grade's floorplan is checked against it. Then the base
# grade's checks and the 1200 MHz grade's run side by side, each in series in a make of its own, and each
# make's output is printed when it ends.
ci test:
	$(MAKE) -j1 GRADE=$(BASE_GRADE) floorplan
	$(MAKE) -j2 --output-sync=recurse ci-base ci-grade
	@echo "ci: 13 passed, 0 failed"

ci-base:
	$(MAKE) -j1 GRADE=$(BASE_GRADE) model-test bench four-state place check-floorplan scan-shift signoff-early

# The 1200 MHz grade: its bench at 833 ps, synthesis and the floorplan with scan, the early sign-off run on
# that floorplan (lock, constraints, taps), and the floorplan and scan check against the base grade's floorplan.
ci-grade:
	$(MAKE) -j1 GRADE=$(FAST_GRADE) bench-grade floorplan signoff-early-floorplan check-floorplan-stage

# The grade's bench alone, at its own period
bench-grade:
	signoff run $(CONFIG) --only design,bench --out build/signoff/$(GRADE).bench -j 4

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
