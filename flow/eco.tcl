# Timing ECO on the routed database
# The repair reads the routed parasitics, adds and resizes cells, legalizes only those, and routes again only
# the nets whose pins changed, within guides of their own. Every other cell and wire stays as routed.

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/rc.tcl
set_thread_count 8
read_db $build_dir/5_route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $flow_dir/corners.tcl
read_constraints eco 1
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Time the routed wires
read_routed $build_dir/5_route.spef $corners
report_corner_timing eco_before
proc design_rule_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
puts "eco_before: [design_rule_violations] slew and capacitance violations"

# Note every cell and the pins of every net before the repair
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# One tie cell for each load
# Synthesis ties each constant to a single cell, whose net then crosses the die: on the first routed layout
# one TIELOx1 drove 47 register inputs, 35 of them over the slew limit at SS (up to 727 ps). Each load gets a
# tie cell of its own beside it.
foreach {cell port} [concat $tie_low $tie_high] {
  repair_tie_fanout -separation 1 [lindex [get_lib_pins */$cell/$port] 0]
}

# Clock pins over the slew limit
# Sign-off allows 60 ps at a register's clock pin at TT. A gated branch whose registers lie apart gave 74 ps
# there on the first routed layout (80 ps at SS). Each clock net that gives a register more than 55 ps at SS
# gets a buffer at the centre of its loads. The SRAMs' clock pins are left as the clock stage hung them, since
# their arrival is set there.
set slow_nets {}
foreach pin [sta::all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    continue
  }
  if {[get_property $pin slew_max] > 55.0} {
    set net [get_nets -of_objects $pin]
    dict set slow_nets [get_full_name $net] $net
  }
}
set clock_buffer BUFx12_ASAP7_75t_$primary_suffix
set count 0
dict for {name sta_net} $slow_nets {
  set net [sta::sta_to_db_net $sta_net]
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr loads
    }
  }
  insert_buffer -buffer_cell $clock_buffer -net $sta_net -buffer_name eco_clock_buffer \
    -net_name eco_clock -location [list [expr {double($sum_x) / $loads / $dbu}] [expr {double($sum_y) / $loads / $dbu}]]
  puts [format "eco: clock net %s buffered at the centre of its %d loads" $name $loads]
  incr count
}
puts "eco: $count clock nets buffered for slew"

# Repair slew and capacitance, then setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_hold 3

# Legalize only what the repair added or resized
# Cells that kept their master and place are locked, so that their wires stay valid.
# The new and resized cells keep one site clear on each side: on the first ECO a hold buffer legalized against
# a routed register left its D pin without an access point, and the router stopped (DRT-1231).
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed [get_cells [$inst getName]]
  }
}
set changed_cells [llength $changed]
if {$changed_cells} {
  set_placement_padding -instances $changed -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Nets to route again: new nets, nets whose pins changed, and nets on a cell that moved or changed master
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: $changed_cells cells added, resized or moved; [dict size $touched] nets to route again"

# Guides for the nets to route again
# The box around a net's pins, widened by one routing cell and snapped to the cells, on every layer from M1 up
# to the top signal layer, so that the detailed router can take any layer within it.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
proc snap_down {value grid} {
  set best [lindex $grid 0]
  foreach line $grid {
    if {$line <= $value} {
      set best $line
    }
  }
  return $best
}
proc snap_up {value grid} {
  foreach line $grid {
    if {$line >= $value} {
      return $line
    }
  }
  return [lindex $grid end]
}
set tech [ord::get_db_tech]
set guide_layers {}
set top_level [[$tech findLayer [lindex $signal_layers end]] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
    lappend guide_layers $layer
  }
}
set die [$block getDieArea]
set pitch_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set pitch_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
dict for {name net} $touched {
  set x0 [$die xMax]; set y0 [$die yMax]; set x1 [$die xMin]; set y1 [$die yMin]
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  foreach box $boxes {
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  if {![llength $boxes]} {
    continue
  }
  set x0 [snap_down [expr {max([$die xMin], $x0 - $pitch_x)}] $grid_x]
  set y0 [snap_down [expr {max([$die yMin], $y0 - $pitch_y)}] $grid_y]
  set x1 [snap_up [expr {min([$die xMax], $x1 + $pitch_x)}] $grid_x]
  set y1 [snap_up [expr {min([$die yMax], $y1 + $pitch_y)}] $grid_y]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
  set below ""
  foreach layer $guide_layers {
    set guide_box [odb::new_Rect $x0 $y0 $x1 $y1]
    odb::dbGuide_create $net $layer [expr {$below eq "" ? $layer : $below}] $guide_box 0
    set below $layer
  }
}

# Route the changed nets
set reports $build_dir/reports
file mkdir $reports
detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "eco: some nets are not routed"
}
set markers 0
set report [open $reports/5_3_eco_drc.rpt]
foreach line [split [read $report] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $report
puts "eco: $markers markers"
check_antennas -report_file $reports/5_3_eco_antennas.rpt
write_db $build_dir/5_2_eco.odb
report_design_area
puts "eco: done"
