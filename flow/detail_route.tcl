# Detailed route

source [file join [file dirname [info script]] setup.tcl]
set_thread_count 12
read_db $build_dir/5_1_grt.odb
set block [ord::get_db_block]
source $flow_dir/corners.tcl
read_constraints detail_route 1
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Route on the global guides
set reports $build_dir/reports
detailed_route -output_drc $reports/5_route_drc.rpt -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1
write_db $build_dir/5_route.odb

# Count what the router left
set markers 0
set report [open $reports/5_route_drc.rpt]
foreach line [split [read $report] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $report
puts "detail_route: $markers markers"
check_antennas -report_file $reports/5_route_antennas.rpt
if {![design_is_routed]} {
  error "detail_route: some nets are not routed"
}

# Timing at routed parasitics is reported by the ECO stage, from an extraction in a session of its own: the
# extractor drops the router's patches from the database that it reads.
puts "detail_route: done"
