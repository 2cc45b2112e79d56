# Nets near the slew limit

set root_dir [file dirname [file dirname [file normalize [info script]]]]
source $root_dir/flow/setup.tcl
set design_db [expr {[info exists ::env(DESIGN_DB)] ? $::env(DESIGN_DB) : "$build_dir/6_final.odb"}]
set spef_file [expr {[info exists ::env(SLEW_SPEF)] ? $::env(SLEW_SPEF) : "$signoff_dir/parasitics/SS.spef"}]
set slew_limit 320.0
set band 0.10

proc fail {reason} {
  puts "CHECK slew_nets FAIL: $reason"
  exit 1
}

foreach path [concat [list $design_db $spef_file] $liberty(SS) $macro_liberty] {
  if {![file exists $path]} {
    fail "missing $path"
  }
}

# Read the slow corner with extracted wires
source $platform_dir/liberty_suppressions.tcl
foreach path [concat $liberty(SS) $macro_liberty] {
  read_liberty $path
}
read_db $design_db
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $root_dir/constraints/func.sdc
set_propagated_clock [all_clocks]
puts "slew_nets: $design_db at SS with $spef_file"

# List every pin within the band under the limit
set threshold [expr {$slew_limit * (1.0 - $band)}]
set_max_transition $threshold [current_design]
tee -variable report -quiet {report_check_types -max_slew -violators -digits 2}
set pins {}
foreach line [split $report \n] {
  if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-?[\d.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
    fail "unparsed report line: $line"
  }
  lappend pins [list $pin $slew]
}

# Group the pins by net
set nets {}
foreach entry $pins {
  lassign $entry name slew
  set pin [get_pins $name]
  set net [get_full_name [get_nets -of_objects $pin]]
  if {![dict exists $nets $net] || $slew > [dict get $nets $net]} {
    dict set nets $net $slew
  }
}

# Describe each net: driver, fanout, load
puts [format "slew_nets: %d pins on %d nets at %.0f ps or more, limit %.0f ps" [llength $pins] [dict size $nets] \
  $threshold $slew_limit]
set rows {}
dict for {net slew} $nets {
  set driver [get_pins -of_objects [get_nets $net] -filter "direction==output"]
  if {[llength $driver] != 1} {
    fail "$net has [llength $driver] drivers"
  }
  set driver_cell [get_cells -of_objects $driver]
  set loads [get_pins -of_objects [get_nets $net] -filter "direction==input"]
  tee -variable net_report -quiet "report_net -digits 1 {$net}"
  if {![regexp {Total capacitance: ([\d.]+)-([\d.]+)} $net_report -> low_cap high_cap]} {
    fail "no capacitance for $net"
  }
  set load_names [lmap load $loads {string cat [get_full_name $load] " (" [get_property [get_cells -of_objects $load] ref_name] ")"}]
  lappend rows [list $net "[get_full_name $driver] ([get_property $driver_cell ref_name])" [llength $loads] $high_cap $slew \
    [join $load_names ", "]]
  puts [format "slew_nets: %s %.1f ps, driver %s (%s), fanout %d, load %.1f fF, loads %s" $net $slew \
    [get_full_name $driver] [get_property $driver_cell ref_name] [llength $loads] $high_cap [join $load_names ", "]]
}
puts "CHECK slew_nets DONE: [dict size $nets] nets within [expr {round($band * 100)}]% of the limit"
