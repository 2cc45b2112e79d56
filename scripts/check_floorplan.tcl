# Floorplan and scan check

set root_dir [file dirname [file dirname [file normalize [info script]]]]
source $root_dir/flow/setup.tcl
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build_dir/2_1_floorplan.odb"}]
set place_db [expr {[info exists ::env(PLACE_DB)] ? $::env(PLACE_DB) : "$build_dir/3_place.odb"}]
set limits_file $root_dir/signoff/$grade_name.limits.toml
# CHECK_STAGE=floorplan judges a database from before placement (PLACE_DB pointing at 2_floorplan.odb): the
# keep-out and the chains, which need placed cells and stitched chains, are then not judged, and every flop
# outside the reset synchronizers is checked to be a scan flop instead.
set check_stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placement"}]
if {$check_stage ni {floorplan placement}} {
  error "check: unknown CHECK_STAGE $check_stage"
}
# FLOORPLAN_REFERENCE names another grade's database, whose outline, memories and pins this one must equal.
set reference_db [expr {[info exists ::env(FLOORPLAN_REFERENCE)] ? $::env(FLOORPLAN_REFERENCE) : ""}]
set passed 0
set failed 0
set not_judged 0

proc result {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "check: $name ok ($detail)"
  } else {
    incr failed
    puts "check: $name FAIL ($detail)"
  }
}

proc not_judged {name reason} {
  global not_judged
  incr not_judged
  puts "check: $name not judged ($reason)"
}

foreach path [concat [list $floorplan_db $place_db $limits_file] [expr {$reference_db eq "" ? {} : [list $reference_db]}]] {
  if {![file exists $path]} {
    error "check: $path is missing"
  }
}

# Starting utilization, from the floorplan as synthesized
set start [odb::dbDatabase_create]
odb::read_db $start $floorplan_db
set start_block [[$start getChip] getBlock]
set dbu [$start_block getDbUnitsPerMicron]
set area 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE BLOCK}} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set core [$start_block getCoreArea]
set start_utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
result utilization [expr {abs($start_utilization - 100 * $utilization) <= 100 * $utilization_tolerance}] \
  [format "%.2f%% of the frozen core at the floorplan, target %.0f%% within %.0f point" $start_utilization \
     [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}]]

# Placed design
read_db $place_db
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]

# The frozen outline of the specification, and the outline goal of the limits
set limits [read [open $limits_file]]
if {![regexp {figure\s*=\s*"die_area_um2"\s*\n\s*max\s*=\s*([0-9.]+)} $limits -> die_area_goal]} {
  error "check: no die_area_um2 goal in $limits_file"
}
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
result outline [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$die dx] == round($die_width * $dbu) \
                      && [$die dy] == round($die_height * $dbu) && $die_area <= $die_area_goal}] \
  [format "die %.3f x %.3f um, %.0f um2, frozen %.3f x %.3f um, goal at most %s um2" [expr {double([$die dx]) / $dbu}] \
     [expr {double([$die dy]) / $dbu}] $die_area $die_width $die_height $die_area_goal]
result aspect [expr {abs($aspect - $die_aspect) < 0.0005}] \
  [format "die %.3f x %.3f um, %.4f:1, long edge north" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $aspect]

# Macros: orientation, pin side facing a channel, keep-out
set channel_minimum [expr {round(12.0 * $dbu)}]
set keepout [expr {round(2.0 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result macro_count [expr {[llength $macros] == 7}] "[llength $macros] memories"
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  result orientation/$name [expr {$orient in {R0 MY}}] $orient
  set box [$inst getBBox]
  set sides {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$mterm getBBox]
    set west [expr {[$pin_box xMin] == 0}]
    lappend sides [expr {$west == ($orient eq "R0") ? "west" : "east"}]
  }
  set sides [lsort -unique $sides]
  foreach side $sides {
    if {$side eq "west"} {
      set channel [list [expr {[$box xMin] - $channel_minimum}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
      set channel [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel_minimum}] [$box yMax]]
    }
    set clear [expr {[lindex $channel 0] >= [$core xMin] && [lindex $channel 2] <= [$core xMax]}]
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [lindex $channel 0] < [$other_box xMax] && [$other_box xMin] < [lindex $channel 2] \
          && [lindex $channel 1] < [$other_box yMax] && [$other_box yMin] < [lindex $channel 3]} {
        set clear 0
      }
    }
    result channel/$name $clear "pins on the $side side, 12 um clear"
  }
}
set intruders 0
if {$check_stage eq "floorplan"} {
  not_judged keepout "cells are not placed before placement"
} else {
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMin] < [$box xMax] + $keepout && [$box xMin] - $keepout < [$cell xMax] \
        && [$cell yMin] < [$box yMax] + $keepout && [$box yMin] - $keepout < [$cell yMax]} {
      incr intruders
    }
  }
}
result keepout [expr {$intruders == 0}] "$intruders cells within 2 um of a memory"
}

# Pins: edges and the frozen north order
# Swapping wgt_tdata[0] and wgt_tdata[1] in a copy of 3_place.odb (place_pin on both) and pointing PLACE_DB
# at it fails north_order, and the check exits 1.
proc pin_box {block name} {
  set term [$block findBTerm $name]
  if {$term eq "NULL" || ![llength [$term getBPins]]} {
    return {}
  }
  set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
}

proc bus {block prefix} {
  set bits {}
  foreach term [$block getBTerms] {
    if {[regexp "^${prefix}\\\[(\\d+)\\\]\$" [$term getName] -> bit]} {
      lappend bits $bit
    }
  }
  return [lmap bit [lsort -integer $bits] {string cat $prefix "\[$bit\]"}]
}

set expected [concat [bus $block wgt_tdata] wgt_tlast wgt_tvalid wgt_tready \
  [bus $block raw_tdata] raw_tlast raw_tuser raw_tvalid raw_tready \
  [bus $block hdr_tdata] hdr_tlast hdr_tuser hdr_tvalid hdr_tready]
set north {}
set west {}
set misplaced {}
set layers {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set box [pin_box $block $name]
  if {$box eq ""} {
    lappend misplaced "$name has no pin"
    continue
  }
  lassign $box x0 y0 x1 y1 layer
  dict set layers $layer 1
  if {$y1 == [$die yMax]} {
    lappend north [list $x0 $name]
  } elseif {$x0 == [$die xMin]} {
    lappend west [list $y0 $name]
  } else {
    lappend misplaced "$name is on neither the north nor the west edge"
  }
}
set north_order [lmap entry [lsort -integer -index 0 $north] {lindex $entry 1}]
result north_order [expr {$north_order eq $expected}] \
  "[llength $north_order] pins, weights, raw input, HDR output from west, bit 0 first"
set west_names [lmap entry $west {lindex $entry 1}]
set west_wrong {}
foreach name $west_names {
  if {![regexp {^(reg_|scan_|clk$|rst_n$|cfg_clk$|cfg_rst_n$)} $name]} {
    lappend west_wrong $name
  }
}
result west_edge [expr {![llength $west_wrong] && ![llength $misplaced]}] \
  "[llength $west_names] pins [join [concat $west_wrong $misplaced] {, }]"
lassign [pin_box $block clk] x0 y0 x1 y1
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
result clock_entry [expr {abs(($y0 + $y1) / 2 - $middle) < 0.05 * [$die dy]}] \
  [format "clk at %.2f um on the west edge, middle %.2f um" [expr {($y0 + $y1) / 2.0 / $dbu}] [expr {double($middle) / $dbu}]]

# Routing and supply layers, in the flow and in the database
regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer
result signal_layers [expr {[lindex $signal_layers end] eq $top_layer && [lindex $clock_layers end] eq $top_layer}] \
  "flow routes signals on [join $signal_layers -], clocks on [join $clock_layers -], limit $top_layer"
set pin_layers [lsort [dict keys $layers]]
set high {}
foreach layer $pin_layers {
  if {[string range $layer 1 end] > [string range $top_layer 1 end]} {
    lappend high $layer
  }
}
result pin_layers [expr {![llength $high]}] "signal pins on [join $pin_layers {, }]"
set supply_layers {}
foreach net {VDD VSS} {
  set term [$block findBTerm $net]
  if {$term eq "NULL"} {
    lappend supply_layers "$net:none"
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend supply_layers "$net:[[$box getTechLayer] getName]"
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
result supply_pins [expr {$supply_layers eq [list VDD:$top_supply_layer VSS:$top_supply_layer] && $supply_pin_layer eq $top_supply_layer}] \
  "supply pins [join $supply_layers {, }]"
set mesh {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL"} {
        dict set mesh [[$box getTechLayer] getName] 1
      }
    }
  }
}
set mesh_layers [lsort [dict keys $mesh]]
result supply_mesh [expr {"M8" in $mesh_layers && "M9" in $mesh_layers && "M7" in $mesh_layers}] \
  "straps on [join $mesh_layers {, }]"

# Via stacks along every rail
# check_power_grid passes a rail that is joined only at its ends, so each M2 rail is measured from every
# point to its nearest stack (an M2 to M3 via). A stack every M5 strap pitch of its net keeps any point
# within 5.4 um. The memory grid's halo once left a rail over the south SRAMs 43 um without a stack.
set stack_limit [expr {round(5.4 * $dbu)}]
foreach net {VDD VSS} {
  set rails {}
  set stacks {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "M2" && [[$via getTopLayer] getName] eq "M3"} {
          lappend stacks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      } elseif {[[$box getTechLayer] getName] eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
        lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set worst 0
  set worst_rail ""
  foreach rail $rails {
    lassign $rail x0 y0 x1 y1
    set xs {}
    foreach stack $stacks {
      lassign $stack x y
      if {$y >= $y0 && $y <= $y1 && $x >= $x0 && $x <= $x1} {
        lappend xs $x
      }
    }
    if {![llength $xs]} {
      set reach [expr {$x1 - $x0}]
    } else {
      set xs [lsort -integer $xs]
      set reach [expr {max([lindex $xs 0] - $x0, $x1 - [lindex $xs end])}]
      for {set i 1} {$i < [llength $xs]} {incr i} {
        set reach [expr {max($reach, ([lindex $xs $i] - [lindex $xs [expr {$i - 1}]]) / 2)}]
      }
    }
    if {$reach > $worst} {
      set worst $reach
      set worst_rail [format "y %.3f um, x %.3f to %.3f um" [expr {($y0 + $y1) / 2.0 / $dbu}] \
        [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}]]
    }
  }
  result rail_stacks/$net [expr {[llength $rails] > 0 && [llength $stacks] > 0 && $worst <= $stack_limit}] \
    [format "%d rails, %d stacks, worst point %.2f um from a stack (limit %.2f) on the rail at %s" [llength $rails] \
       [llength $stacks] [expr {double($worst) / $dbu}] [expr {double($stack_limit) / $dbu}] $worst_rail]
}

# Scan flops before the chains are stitched
# Scan replacement runs in the floorplan stage. Every flop but the two stages of each reset synchronizer, which
# stay out of the chains, must be a scan flop by then.
if {$check_stage eq "floorplan"} {
  set scan_flops 0
  set plain {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr scan_flops
    } elseif {[regexp {^(DFF|ASYNC_DFF)} $master] && ![regexp {^u_(core|cfg)_reset_sync\.stage[12]_q} [$inst getName]]} {
      lappend plain [$inst getName]
    }
  }
  result scan_flops [expr {$scan_flops > 0 && ![llength $plain]}] \
    "$scan_flops scan flops, [llength $plain] other flops outside the reset synchronizers [lrange $plain 0 4]"
  not_judged scan_chains "the chains are stitched in placement"
}

# Outline, memories and pins against another grade
# The grades share one outline, memory placement and pin plan, so that a parent can place either in the same
# spot. Each memory's name, origin and orientation, every pin's name, layer and box, and the die and core
# must equal those of the reference database.
proc floorplan_summary {block} {
  set lines {}
  lappend lines "die [[$block getDieArea] xMin] [[$block getDieArea] yMin] [[$block getDieArea] xMax] [[$block getDieArea] yMax]"
  lappend lines "core [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] [[$block getCoreArea] xMax] [[$block getCoreArea] yMax]"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend lines "macro [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
  }
  foreach term [$block getBTerms] {
    foreach bpin [$term getBPins] {
      foreach box [$bpin getBoxes] {
        lappend lines "pin [$term getName] [$term getSigType] [$term getIoType] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  return [lsort $lines]
}
if {$reference_db ne ""} {
  set reference [odb::dbDatabase_create]
  odb::read_db $reference $reference_db
  set own_lines [floorplan_summary $block]
  set reference_lines [floorplan_summary [[$reference getChip] getBlock]]
  set missing {}
  set extra {}
  foreach line $reference_lines {
    if {$line ni $own_lines} {
      lappend missing $line
    }
  }
  foreach line $own_lines {
    if {$line ni $reference_lines} {
      lappend extra $line
    }
  }
  result reference [expr {![llength $missing] && ![llength $extra] && [llength $own_lines] > 8}] \
    [format "%d items of outline, memories and pins against %s, %d differ, first: %s" [llength $own_lines] \
       [file tail $reference_db] [expr {[llength $missing] + [llength $extra]}] [lindex [concat $missing $extra] 0]]
}

# Scan chains, traced from scan_in to scan_out through buffers and the lockup latch
if {$check_stage eq "placement"} {
proc sinks {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list inst $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list inst $inst]
      } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
    foreach term [$current getBTerms] {
      if {[$term getIoType] eq "OUTPUT"} {
        lappend found [list port [$term getName]]
      }
    }
  }
  return $found
}

set lengths {}
set chained 0
set chain_errors {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set term [$block findBTerm "scan_in\[$chain\]"]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    lappend chain_errors "scan_in\[$chain\] drives nothing"
    lappend lengths 0
    continue
  }
  set net [$term getNet]
  set length 0
  set lockups 0
  while 1 {
    set flops {}
    set ports {}
    foreach item [sinks $net] {
      lassign $item kind value
      if {$kind eq "inst"} {
        lappend flops $value
      } else {
        lappend ports $value
      }
    }
    if {[llength $ports] == 1 && [llength $flops] == 0} {
      if {[lindex $ports 0] ne "scan_out\[$chain\]"} {
        lappend chain_errors "chain $chain ends on [lindex $ports 0]"
      }
      break
    }
    if {[llength $flops] != 1 || [llength $ports]} {
      lappend chain_errors "chain $chain branches after $length flops"
      break
    }
    set inst [lindex $flops 0]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      incr lockups
      set net [[$inst findITerm Q] getNet]
      continue
    }
    incr length
    set net [[$inst findITerm QN] getNet]
    if {$length > 100000} {
      lappend chain_errors "chain $chain loops"
      break
    }
  }
  lappend lengths $length
  incr chained $length
  if {$lockups != ($chain == $scan_chain_count - 1 ? 1 : 0)} {
    lappend chain_errors "chain $chain has $lockups lockup latches"
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result scan_chains [expr {![llength $chain_errors] && $spread <= 1 && $chained == $scan_flops}] \
  "lengths [join $lengths { }], spread $spread, $chained of $scan_flops scan flops [join $chain_errors {, }]"
}

puts "$passed passed, $failed failed, $not_judged not judged"
if {$failed} {
  exit 1
}
