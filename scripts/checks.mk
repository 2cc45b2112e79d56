# Project checks
# Each grade keeps its check results apart.
CHECKS_DIR := build/checks/$(GRADE)

.PHONY: checks four-state scan-shift targets tree-chains lef-match

# A grade other than the base also has its abstract compared with the base grade's released one.
checks: four-state scan-shift targets tree-chains $(if $(filter-out $(BASE_GRADE),$(GRADE)),lef-match)

# Outline, pins and supply pins of this grade's abstract against the base grade's released abstract
lef-match:
	$(PYTHON) scripts/compare_lef.py views/$(FLOW_DESIGN).lef $(FLOW_BUILD)/views/$(FLOW_DESIGN).lef

# Reset of both domains in four-state simulation
four-state:
	CHECK_DIR=$(abspath $(CHECKS_DIR))/four_state scripts/four_state_sim

# Shift through every stitched chain
scan-shift:
	FLOW_BUILD_DIR=$(abspath $(FLOW_BUILD)) CHECK_DIR=$(abspath $(CHECKS_DIR))/scan_shift scripts/scan_shift_sim

# Floorplan and chain checks on the clock-tree database
# The clock stage reorders each chain inside itself, so the chains are traced again after it.
tree-chains:
	PLACE_DB=$(abspath $(FLOW_BUILD)/4_cts.odb) timeout 1800 openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

# Targets that sign-off does not measure
# A crash of openroad leaves no verdict of its own, so the rule adds one. The routed database is extracted
# again in a session of its own under TARGETS_DIR, which the script takes as CHECK_DIR.
TARGETS_DIR ?= $(CHECKS_DIR)/targets

targets:
	@mkdir -p $(TARGETS_DIR)
	@CHECK_DIR=$(TARGETS_DIR) timeout 1800 openroad -exit -no_init -threads 4 scripts/targets.tcl 2>&1 | tee $(TARGETS_DIR)/targets.log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 0 ] && ! tail -1 $(TARGETS_DIR)/targets.log | grep -q '^CHECK targets FAIL'; then \
	  echo "CHECK targets FAIL: openroad exit $$status, see $(TARGETS_DIR)/targets.log"; \
	fi; \
	exit $$status

# Slack by path class on a routed layout
# PATH_DB and PATH_SPEF choose another database and its parasitics. By default the script reads the final
# layout with the extraction of the sign-off run.
PATH_CLASSES_DIR ?= $(CHECKS_DIR)/path_classes

.PHONY: path-classes

path-classes:
	@mkdir -p $(PATH_CLASSES_DIR)
	@timeout 1800 openroad -exit -no_init -threads 4 scripts/path_classes.tcl 2>&1 | tee $(PATH_CLASSES_DIR)/path_classes.log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 0 ] && ! tail -1 $(PATH_CLASSES_DIR)/path_classes.log | grep -q '^CHECK path_classes FAIL'; then \
	  echo "CHECK path_classes FAIL: openroad exit $$status, see $(PATH_CLASSES_DIR)/path_classes.log"; \
	fi; \
	exit $$status
