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

# Paths that start or end at an SRAM
proc is_sram_pin {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

# Slack targets
# Release targets after the ECO: setup 20 ps at SS, hold 10 ps at FF, and 25 ps of hold on paths that start
# or end at an SRAM, whose views are typical only. Neither repair may take the other side below its target.
# Sign-off read FF hold 0.02 ps below the flow on the first release 1.1 layout (9.98 against 10.0 ps), so
# each target is aimed 1 ps higher.
set setup_target 21.0
set hold_target 11.0
set sram_hold_target 26.0
proc hold_target_of {sram} {
  return [expr {$sram ? $::sram_hold_target : $::hold_target}]
}

# Worst margin in ps of the paths through a cell against their own targets
proc cell_margin {inst side} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    foreach path_end [find_timing_paths -through $pin -path_delay $side -group_path_count 8 -endpoint_path_count 1] {
      set pins [[$path_end path] pins]
      if {$side eq "max"} {
        set target $::setup_target
      } else {
        set target [hold_target_of [expr {[is_sram_pin [lindex $pins 0]] || [is_sram_pin [lindex $pins end]]}]]
      }
      set worst [expr {min($worst, [$path_end slack] * 1e12 - $target)}]
    }
  }
  return $worst
}

# Failing paths as names: the end pin and the cells back to the launching register
# A timing edit invalidates the timer's path objects, so every path is read before the first swap. The
# capturing register, the clock network and the SRAMs are left out.
proc failing_paths {side corner target args} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 3000 \
      -endpoint_path_count 1 -slack_max $target {*}$args] {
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
    set sram [expr {[is_sram_pin [lindex $pins 0]] || [is_sram_pin [lindex $pins end]]}]
    lappend found [list [get_full_name [lindex $pins 0]] $cells $sram]
  }
  return $found
}

# Registers on port paths (flow/ports.tcl)
source $flow_dir/ports.tcl

# Worst distance in ps of a port register's clock from the mean, at SS
proc port_skew {registers} {
  lassign [::clock_arrival::measure clk] name pins means
  set mean [dict get $means SS]
  set worst 0
  set late {}
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![dict exists $registers [$inst getName]]} {
      continue
    }
    set offset [expr {([dict get $corners SS] - $mean) * 1e12}]
    set worst [expr {max($worst, abs($offset))}]
    if {$offset > $::late_port_limit} {
      lappend late $inst
    }
  }
  return [list $worst $late]
}

# Bring late port registers forward
# Sign-off allows a port register's clock 5% of the period from the mean at each corner (47 ps at 941 ps). A
# gated branch whose gate hangs on a heavily loaded leaf came 56 ps late at SS. For each port register more
# than 40 ps late at 941 ps, the same share of the period at another (35.4 ps at 833 ps), the gate above it and
# the buffers between them take the fastest flavour. Buffers above the gate are left alone, because they also
# clock registers off the port paths.
set late_port_limit [expr {40.0 * [get_property [get_clocks clk] period] / 941.0}]
set registers [port_registers $block]
lassign [port_skew $registers] worst late
puts [format "eco: %d port registers, worst %.1f ps from the mean at SS, %d more than %.1f ps late" \
  [dict size $registers] $worst [llength $late] $late_port_limit]
set clock_cells {}
foreach inst $late {
  set path {}
  set iterm [$inst findITerm CLK]
  while {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] == 0} {
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      foreach cell [concat $path [list $driver]] {
        dict set clock_cells [$cell getName] $cell
      }
      break
    }
    if {![string match BUF* $master]} {
      break
    }
    lappend path $driver
    set iterm [$driver findITerm A]
  }
}
set clock_swaps 0
dict for {name inst} $clock_cells {
  while {[swap_flavour $inst 1] ne ""} {
    incr clock_swaps
  }
}
lassign [port_skew $registers] worst late
puts [format "eco: %d clock cells swapped %d times, worst port register now %.1f ps from the mean at SS" \
  [dict size $clock_cells] $clock_swaps $worst]

# Keep every pin 10% under the slew limit
# Global route under-reads the slew of some long wires: on one layout a BUFx2 drove 32.5 fF to an apply-window
# register at 293 ps at SS, against 320. The driver of each pin at 288 ps or more takes faster flavours while
# the pin stays in that band, and a swap stands only if no hold path through the driver drops below its target.
set slew_band 288.0
set_max_transition $slew_band [current_design]
tee -variable slew_report -quiet {report_check_types -max_slew -violators}
set slow_pins {}
foreach line [split $slew_report \n] {
  if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-?[\d.]+ \(VIOLATED\)$} $line -> name]} {
    error "eco: unparsed slew report line: $line"
  }
  lappend slow_pins $name
}
set slew_swaps 0
foreach name $slow_pins {
  set pin [get_pins $name]
  if {[get_property $pin direction] eq "output"} {
    set driver_pin $pin
  } else {
    set driver_pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  }
  if {[llength $driver_pin] != 1} {
    continue
  }
  set inst [sta::sta_to_db_inst [[lindex $driver_pin 0] instance]]
  while {[get_property $pin slew_max] >= $slew_band} {
    set guard [expr {min(0.0, [cell_margin $inst min])}]
    set master [swap_flavour $inst 1]
    if {$master eq ""} {
      break
    }
    if {[cell_margin $inst min] < $guard} {
      replace_cell [$inst getName] $master
      break
    }
    incr slew_swaps
  }
}
set_max_transition 320.0 [current_design]
set worst_slew 0.0
foreach name $slow_pins {
  set worst_slew [expr {max($worst_slew, [get_property [get_pins $name] slew_max])}]
}
puts [format "eco: %d pins at %.0f ps of slew or more, %d driver swaps, worst of them now %.1f ps" \
  [llength $slow_pins] $slew_band $slew_swaps $worst_slew]

# SRAM pins
# The paths of the SRAMs are searched apart from the rest, because thousands of other paths lie between the
# two hold targets.
set sram_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_names [$inst getName]
  }
}
set sram_cells [get_cells $sram_names]
set sram_inputs [get_pins -of_objects $sram_cells -filter "direction==input"]

# Bring the SRAM clocks forward
# Each SRAM has a clock buffer of its own. The weight banks find no tree net early enough within reach, and
# release 1.1's first routed layout held them 26 to 48 ps ahead of the mean register at FF (planned about
# 90), so every SRAM clock buffer takes the fastest flavour. Paths out of the SRAMs hold by over 100 ps.
set sram_swaps 0
foreach inst [$block getInsts] {
  if {[string match sram_clock_buffer* [$inst getName]]} {
    while {[swap_flavour $inst 1] ne ""} {
      incr sram_swaps
    }
  }
}
puts "eco: $sram_swaps swaps on the SRAM clock buffers"

# Mend hold by slower flavours
# Each miss takes the cells of its path one by one, from the end back, and keeps a swap only if the miss
# shrinks and no setup path through the cell falls below its target, or further below it. A swap can shift
# a neighbour's path by a fraction of a picosecond, so the search is repeated.
set hold_swaps 0
for {set round 1} {$round <= 3} {incr round} {
  set swaps 0
  foreach corner {FF SS} {
    foreach item [concat [failing_paths min $corner $hold_target] \
        [failing_paths min $corner $sram_hold_target -to $sram_inputs] \
        [failing_paths min $corner $sram_hold_target -from $sram_cells]] {
      lassign $item end_name cells sram
      set target [hold_target_of $sram]
      set end_pin [get_pins $end_name]
      foreach name $cells {
        set before [path_slack -to $end_pin min]
        if {$before >= $target} {
          break
        }
        set inst [$block findInst $name]
        set guard [expr {min(0.0, [cell_margin $inst max])}]
        set master [swap_flavour $inst -1]
        if {$master eq ""} {
          continue
        }
        if {[path_slack -to $end_pin min] <= $before || [cell_margin $inst max] < $guard} {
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
# cell falls below its target, or further below it.
set setup_swaps 0
for {set round 1} {$round <= 2} {incr round} {
  set swaps 0
  foreach item [failing_paths max SS $setup_target] {
    lassign $item end_name cells
    set end_pin [get_pins $end_name]
    foreach name $cells {
      set before [path_slack -to $end_pin max]
      if {$before >= $setup_target} {
        break
      }
      set inst [$block findInst $name]
      set guard [expr {min(0.0, [cell_margin $inst min])}]
      set master [swap_flavour $inst 1]
      if {$master eq ""} {
        continue
      }
      if {[path_slack -to $end_pin max] <= $before || [cell_margin $inst min] < $guard} {
        replace_cell $name $master
      } else {
        incr swaps
      }
    }
  }
  puts "eco: setup round $round, $swaps cells swapped"
  incr setup_swaps $swaps
  if {!$swaps} {
    break
  }
}
puts "eco: $setup_swaps cells swapped to a faster flavour for setup"

# Recover leakage where setup has room
# Setup repair at global route left more SLVT cells than release 1.0 (3,633 against 3,042), and leakage rose
# by 0.2 mW, which took the workload's power 0.05 mW above release 1.0's. Each SLVT cell on data paths that
# keep 40 ps of setup beyond the target goes back to LVT, unless a pin of its nets then passes 250 ps of
# slew. Clock cells lie on no data path and are left alone.
proc net_slew {inst} {
  set slew 0.0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach pin [get_pins -of_objects [get_nets [[$iterm getNet] getName]]] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
    }
  }
  return $slew
}

# The candidates are read from the slack of their output pins on a freshly timed design and swapped
# together, the design is timed again, and any that then falls short of the margin or the slew goes back.
# A path search for each cell in turn retimes the block after every swap.
proc pin_margin {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if {$slack ne "" && $slack < 1e6 && ($worst eq "" || $slack - $::setup_target < $worst)} {
        set worst [expr {$slack - $::setup_target}]
      }
    }
  }
  return $worst
}
set clock_cells {}
set pending {}
foreach port {clk cfg_clk} {
  lappend pending [[$block findBTerm $port] getNet]
}
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [dict exists $clock_cells [$inst getName]]
        || ![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    dict set clock_cells [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
read_routed $build_dir/5_route.spef $corners
set candidates {}
foreach inst [$block getInsts] {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]] && ![dict exists $clock_cells [$inst getName]]} {
    set margin [pin_margin $inst]
    if {$margin ne "" && $margin >= 60.0} {
      lappend candidates $inst
    }
  }
}
set swapped {}
foreach inst $candidates {
  set master [swap_flavour $inst -1]
  if {$master ne ""} {
    lappend swapped [list $inst $master]
  }
}
read_routed $build_dir/5_route.spef $corners
set recovered 0
set reverted {}
foreach item $swapped {
  lassign $item inst master
  set margin [pin_margin $inst]
  if {$margin eq "" || $margin < 40.0 || [net_slew $inst] > 250.0} {
    lappend reverted [list $inst $master]
  } else {
    incr recovered
  }
}
foreach item $reverted {
  lassign $item inst master
  replace_cell [$inst getName] $master
}
puts "eco: [dict size $clock_cells] clock cells left alone, [llength $candidates] SLVT candidates, [llength $reverted] put back"
puts "eco: $recovered SLVT cells returned to LVT"

# Time the result on freshly read parasitics
read_routed $build_dir/5_route.spef $corners
report_corner_timing eco_after
write_db $build_dir/5_2_eco.odb
report_design_area
puts "eco: done"
