# Project checks

.PHONY: checks four-state scan-shift targets

checks: four-state scan-shift targets

# Reset of both domains in four-state simulation
four-state:
	scripts/four_state_sim

# Shift through every stitched chain
scan-shift:
	scripts/scan_shift_sim

# Targets that sign-off does not measure
# A crash of openroad leaves no verdict of its own, so the rule adds one.
targets:
	@mkdir -p build/checks
	@timeout 1800 openroad -exit -no_init -threads 4 scripts/targets.tcl 2>&1 | tee build/checks/targets.log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 0 ] && ! tail -1 build/checks/targets.log | grep -q '^CHECK targets FAIL'; then \
	  echo "CHECK targets FAIL: openroad exit $$status, see build/checks/targets.log"; \
	fi; \
	exit $$status
