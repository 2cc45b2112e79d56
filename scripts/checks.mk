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
targets:
	openroad -exit -no_init -threads 4 scripts/targets.tcl
