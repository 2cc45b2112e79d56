# Timing ECO on the routed database
# The repair only swaps cells between threshold flavours. ASAP7 draws the three flavours of a cell alike, apart
# from the threshold implant, so every wire stays valid and nothing is routed again.

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/rc.tcl
set_thread_count $thread_count
read_db $build_dir/5_route.odb
set block [ord::get_db_block]
source $flow_dir/corners.tcl
read_constraints eco 1

# Time the routed wires
read_routed $build_dir/5_route.spef $corners
report_corner_timing eco_before

# Flavours from slow to fast
set flavours {R L SL}
proc flavour_of {master} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base flavour]} {
    return [list $base $flavour]
  }
  return {}
}

# Swap a cell to a neighbouring flavour, one step slower or faster
proc swap_flavour {inst step} {
  global flavours
  set master [[$inst getMaster] getName]
  set parts [flavour_of $master]
  if {![llength $parts]} {
    return ""
  }
  lassign $parts base flavour
  set index [expr {[lsearch $flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $flavours]} {
    return ""
  }
  set target $base[lindex $flavours $index]
  if {[get_lib_cells -quiet */$target] eq ""} {
    return ""
  }
  replace_cell [$inst getName] $target
  return $master
}

# Worst slack in ps, over both corners, of the paths through or to a pin
# Paths are searched afresh after every swap: the timer's slack property of an inner pin keeps its old
# required times after a cell is replaced.
proc path_slack {option pin side} {
  set worst 1e9
  foreach path_end [find_timing_paths $option $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [$path_end slack] * 1e12)}]
  }
  return $worst
}
proc cell_slack {inst side} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set worst [expr {min($worst, [path_slack -through $pin $side])}]
    }
  }
  return $worst
}

# Failing paths as names: the end pin and the cells back to the launching register
# A timing edit invalidates the timer's path objects, so every path is read before the first swap. The
# capturing register, the clock network and the SRAMs are left out.
proc failing_paths {side corner target} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 500 \
      -endpoint_path_count 1 -slack_max $target] {
    set pins [[$path_end path] pins]
    set cells {}
    foreach pin [lrange $pins 1 end] {
      if {[$pin is_top_level_port]} {
        break
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock]} {
        break
      }
      if {[lsearch -exact $cells [$inst getName]] < 0} {
        lappend cells [$inst getName]
      }
      if {[regexp {^(SDF|DFF|DLL|ICG)} $master]} {
        break
      }
    }
    lappend found [list [get_full_name [lindex $pins 0]] $cells]
  }
  return $found
}

# Mend hold by slower flavours
# Each miss takes the cells of its path one by one, from the end back, and keeps a swap only if the miss
# shrinks and no setup path through the cell drops below 5 ps. Hold is mended to 2 ps, because the flow's
# fast-corner hold has read about 1 ps away from sign-off's, and a swap can shift a neighbour's path by a
# fraction of a picosecond, so the search is repeated.
set hold_target 2.0
set hold_swaps 0
for {set round 1} {$round <= 3} {incr round} {
  set swaps 0
  foreach corner {FF SS} {
    foreach item [failing_paths min $corner $hold_target] {
      lassign $item end_name cells
      set end_pin [get_pins $end_name]
      foreach name $cells {
        set before [path_slack -to $end_pin min]
        if {$before >= $hold_target} {
          break
        }
        set inst [$block findInst $name]
        set master [swap_flavour $inst -1]
        if {$master eq ""} {
          continue
        }
        if {[path_slack -to $end_pin min] <= $before || [cell_slack $inst max] < 5.0} {
          replace_cell $name $master
        } else {
          incr swaps
        }
      }
    }
  }
  puts "eco: hold round $round, $swaps cells swapped"
  incr hold_swaps $swaps
  if {!$swaps} {
    break
  }
}
puts "eco: $hold_swaps cells swapped to a slower flavour for hold"

# Mend setup by faster flavours
# Each miss takes the cells of its path and keeps a swap only if the miss shrinks and no hold path through the
# cell goes negative.
set setup_swaps 0
foreach item [failing_paths max SS 0] {
  lassign $item end_name cells
  set end_pin [get_pins $end_name]
  foreach name $cells {
    set before [path_slack -to $end_pin max]
    if {$before >= 0} {
      break
    }
    set inst [$block findInst $name]
    set master [swap_flavour $inst 1]
    if {$master eq ""} {
      continue
    }
    if {[path_slack -to $end_pin max] <= $before || [cell_slack $inst min] < 0} {
      replace_cell $name $master
    } else {
      incr setup_swaps
    }
  }
}
puts "eco: $setup_swaps cells swapped to a faster flavour for setup"

# Time the result on freshly read parasitics
read_routed $build_dir/5_route.spef $corners
report_corner_timing eco_after
write_db $build_dir/5_2_eco.odb
report_design_area
puts "eco: done"
