# Global route

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $thread_count
read_db $build_dir/4_cts.odb
set block [ord::get_db_block]
source $flow_dir/corners.tcl
read_constraints route 1

# Layers
# Signals stay on M2 to M7 and the tree on M4 to M7. M8 and M9 carry only the grid.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]


# Route globally
# M2 and M3 lose a quarter of their tracks to pin access and the rails, as in the platform's own setting.
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
set reports $build_dir/reports
file mkdir $reports
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt -verbose

# Picture of the congestion map
gui::set_heatmap Routing rebuild
set hidden {}
foreach control {Nets/Signal Nets/Clock Nets/Power Nets/Ground} {
  lappend hidden -display_option [list $control false]
}
save_image -resolution 0.25 -display_option {{Heat Maps/Routing Congestion} true} {*}$hidden $reports/5_1_congestion.png
estimate_parasitics -global_routing
report_corner_timing route_global

# Hold margin at the input ports
# On the routed layout, port hold paths lost up to 25 ps against this stage (scan_in[8] at SS), because the
# routed tree moves each register's latency against the reference register of the port budgets. The flow
# lowers their minimum input delay by 30 ps, so that repair leaves that margin. The SDC is unchanged.
set core_inputs [get_ports {wgt_tdata* wgt_tlast wgt_tvalid raw_tdata* raw_tlast raw_tuser raw_tvalid hdr_tready}]
set cfg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[15]}]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_inputs [get_ports scan_in\[$chain\]]
}
set_input_delay {*}[at_mean_arrival clk] -min -30 $core_inputs
set_input_delay {*}[at_mean_arrival cfg_clk] -min -30 $cfg_inputs
puts "route: minimum input delay -30 ps on [expr {[llength $core_inputs] + [llength $cfg_inputs]}] port groups"

# Repair at routed parasitics
# Slew is repaired to 10% under the limit, so that no functional net reaches sign-off within 10% of it: the
# global-route estimate and the extracted slew differ by a few percent. Detailed routing of release 1.0 took
# 15 ps of setup at SS from the repaired global route, and the ECO ends at 20 ps, so setup is repaired to
# 30 ps. Hold is repaired to 9 ps: 12 ps took the hold cells from 1,886 after the tree to 5,161 and the block
# past its cell count, and the ECO's slower flavours make up the rest of the 10 ps target.
set setup_margin 30
set hold_margin 9

# Legalize only the cells that repair added or resized
# Legalizing around new hold cells moved registers and clock buffers, so the incremental route rerouted
# their clock nets and moved FF hold by up to 10 ps after each repair. Every other cell is locked meanwhile.
proc masters {block} {
  set result {}
  foreach inst [$block getInsts] {
    dict set result [$inst getName] [[$inst getMaster] getName]
  }
  return $result
}
proc legalize_changed {block before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "route: [llength $locked] cells held in place while legalizing"
}

set before [masters $block]
repair_design -slew_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold $hold_margin
global_route -start_incremental
legalize_changed $block $before
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt

# Repair again on the new routes
# The incremental route after repair can move the wide gated trees' clock nets. On one run it took FF hold
# from +3.0 to -22.3 ps on scan paths inside u_exposure_merge, whose launch and capture leaves hang 100 um
# apart on one clock net. Repair is repeated on each new route until it holds, for at most three rounds.
# Setup holds at the grade's floor: 0 ps for the base grade. At 833 ps a first round of the 1200 MHz grade
# ended at +2.7 ps and stopped there, short of the 30 ps that repair aims at (runs/grade_1200.rst), so that
# grade asks for 15 ps. The floor is set here rather than in setup.tcl, whose content every stage hashes.
set route_setup_floor [dict get {ajloun_hdr 0 ajloun_hdr_1200 15} $grade_name]
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -global_routing
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "route: round %d setup %.1f ps, hold %.1f ps" $round $setup $hold]
  if {$setup >= $route_setup_floor && $hold >= 0} {
    break
  }
  global_route -start_incremental
  set before [masters $block]
  if {$setup < $route_setup_floor} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  }
  repair_hold $hold_margin
  legalize_changed $block $before
  global_connect
  global_route -end_incremental
}

# Time against the SDC again
read_constraints route 1
estimate_parasitics -global_routing
report_corner_timing route_global_repaired
report_design_area
write_db $build_dir/5_1_grt.odb
puts "route: done"

