# Timing of a routed database at its extracted parasitics
# TIMING_STAGE names the database and its SPEF file (written by extract.tcl): 5_route, 5_2_eco.

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/rc.tcl
set_thread_count $thread_count
set stage $::env(TIMING_STAGE)
read_db $build_dir/$stage.odb
source $flow_dir/corners.tcl
read_constraints timing 1
read_routed $build_dir/$stage.spef $corners
report_corner_timing timing
puts [format "timing: %d slew and %d capacitance violations" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count]]
report_check_types -max_slew -max_capacitance -violators
report_design_area
puts "timing: done"
