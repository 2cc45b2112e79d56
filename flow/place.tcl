# Placement

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
set_thread_count $thread_count
read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Timing views and wire models
source $platform_dir/liberty_suppressions.tcl
foreach path [concat $liberty(SS) $macro_liberty] {
  read_liberty $path
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# Limit fanout, so that repair builds a tree for scan_en and the resets
set_max_fanout 24 [current_design]

# Read the constraints
# A name that matches nothing is only a warning in the timer, so every warning while reading fails the stage.
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "$root_dir/constraints/func.sdc"}]
puts "place: constraints from $sdc_file"
tee -variable sdc_log "read_sdc $sdc_file"
if {[regexp -line {^\[WARNING STA-\d+\].*$} $sdc_log warning]} {
  error "place: $warning"
}

# Stop on any failed check
proc stop_on_failures {failures} {
  if {[llength $failures]} {
    foreach failure [lrange $failures 0 49] {
      puts "place: FAIL $failure"
    }
    error "place: [llength $failures] checks failed"
  }
}

# Find unconstrained endpoints and clocks
# The asynchronous resets have a maximum delay and no input delay, so that part of check_setup is left out.
# Until the chains are stitched, the open scan inputs of the flops are the only endpoints allowed to lack a path.
proc timing_failures {stitched} {
  set failures {}
  tee -variable setup_log -quiet {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  }
  foreach line [split [string trim $setup_log] \n] {
    if {$line eq "" || (!$stitched && ([string match */SI [string trim $line]] || [string match "*unconstrained endpoints." $line]))} {
      continue
    }
    lappend failures "check_setup: [string trim $line]"
  }
  tee -variable unconstrained_log -quiet {
    report_checks -unconstrained -path_delay max -format end
  }
  if {[regexp {unconstrained} $unconstrained_log]} {
    lappend failures "unconstrained paths remain"
  }
  return $failures
}
stop_on_failures [timing_failures 0]

# Macros inside the core, on the grid and apart
# Origins follow the floorplan grid: whole sites from the core edge in x and whole M4 tracks in y.
set core [$block getCoreArea]
set macros {}
set failures {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % round(0.054 * $dbu) || [$box yMin] % round(0.048 * $dbu)} {
    lappend failures "$name is off the placement grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
stop_on_failures $failures

# Slices before the placer
source $flow_dir/slices.tcl
write_db $build_dir/3_1_slices.odb

# Global placement
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# Chains by location
stitch_scan_chains $block
write_db $build_dir/3_2_global.odb

# Give each constant load its own tie cell
# Synthesis ties every constant to one cell, whose net then crosses the die: on the routed layout one
# TIELOx1 drove 47 register inputs, 27 of them over the slew limit at SS. Each load gets a tie beside it.
foreach {cell port} [concat $tie_low $tie_high] {
  repair_tie_fanout -separation 1 [lindex [get_lib_pins */$cell/$port] 0]
}

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Supplies of the new cells
global_connect

# Timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_design_area

# Every endpoint still constrained, every instance on both supplies
set failures [timing_failures 1]
foreach inst [$block getInsts] {
  foreach {pin net} {VDD VDD VSS VSS} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net)} {
      lappend failures "[$inst getName]/$pin is not on $net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "$net: $message"
  }
}
stop_on_failures $failures

write_db $build_dir/3_place.odb
puts "place: done"
