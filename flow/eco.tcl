# Timing ECO on the routed database

source [file join [file dirname [info script]] setup.tcl]
set_thread_count 8
read_db $build_dir/5_route.odb
set block [ord::get_db_block]
source $flow_dir/corners.tcl
read_constraints eco 1
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Time the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_corner_timing eco_before

# Stop here when both corners are met
set failing 0
foreach corner {SS FF} {
  if {[sta::worst_slack -max -corner $corner] < 0 || [sta::worst_slack -min -corner $corner] < 0} {
    set failing 1
  }
}
if {!$failing} {
  write_db $build_dir/5_2_eco.odb
  puts "eco: nothing to repair"
  exit
}

# Note every cell before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair the last paths
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_hold 2

# Legalize only what the repair added or resized
# Cells that kept their master and place are locked, so that their wires stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Remove the wires of every net whose pins changed
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $touched [$net getName]]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again"

# Route the changed nets
global_route -end_incremental
set reports $build_dir/reports
detailed_route -output_drc $reports/5_2_eco_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "eco: some nets are not routed"
}
write_db $build_dir/5_2_eco.odb

# Timing after the repair
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_corner_timing eco
puts "eco: done"
