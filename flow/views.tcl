# Hand-off views

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $thread_count
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set view $::env(VIEW_KIND)
set views_dir $build_dir/views
file mkdir $views_dir/sdc
read_db $build_dir/6_final.odb

# Sort each run of sibling timing() groups by related pin and timing type (lsort is stable)
proc sort_timing_groups {text} {
  set out {}
  set groups {}
  set group {}
  set indent ""
  foreach line [split $text \n] {
    if {$group ne ""} {
      lappend group $line
      if {$line eq "$indent\}"} {
        set body [join $group \n]
        # A clock pin's insertion groups have no related pin; they sort by timing type alone.
        if {![regexp {related_pin : "([^"]*)";} $body -> related]} {
          set related ""
        }
        if {![regexp {timing_type : (\w+);} $body -> type]} {
          error "views: timing group without timing type: [lindex $group 0]"
        }
        lappend groups [list $related $type $body]
        set group {}
      }
      continue
    }
    if {[regexp {^(\s*)timing\(\) \{$} $line -> indent]} {
      set group [list $line]
      continue
    }
    foreach entry [lsort -index 0 [lsort -index 1 $groups]] {
      lappend out [lindex $entry 2]
    }
    set groups {}
    lappend out $line
  }
  if {$group ne "" || [llength $groups]} {
    error "views: unterminated timing group"
  }
  return [join $out \n]
}

# Read one corner
# A timing view is written in a session of its own corner, because with both loaded the fast view takes the
# slow clock-to-output. Each SDC view is written in a session of its corner too, because the port budgets
# count from a reference register that sign-off picks at each corner on its own.
source $platform_dir/liberty_suppressions.tcl
set cell_liberty $liberty($corner)
if {$mode eq "shift"} {
  source $flow_dir/shift_liberty.tcl
  set cell_liberty [shift_liberty $cell_liberty $lib_dir/shift]
}
foreach path [concat $cell_liberty $macro_liberty] {
  read_liberty $path
}

# Extract the routed parasitics
# The database is only read here, so the extraction may share the session.
source $flow_dir/rc.tcl
set spef_file $views_dir/extracted_$view$mode$corner.spef
extract_routed $spef_file
read_spef $spef_file

# Read the constraints
# For a timing view, the copies leave out set_driving_cell, which would otherwise add the clock port's driver
# to every arc of the view.
foreach name {grade.sdc common.sdc func.sdc shift.sdc} {
  set source [open $root_dir/constraints/$name]
  set copy [open $views_dir/sdc/$name w]
  foreach line [split [read $source] \n] {
    if {$view eq "constraints" || ![string match set_driving_cell* $line]} {
      puts $copy $line
    }
  }
  close $source
  close $copy
}
set ::clock_tree_built 1

# Hold scan_en at its mode's value
# The mode files hold scan_en only where sign-off reads them, because the flow times both of its values. The
# views hand over the signed-off constraints, so each states its mode's value ahead of the port budgets, as
# sign-off reads it, and the timing views are modelled under it.
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]
tee -variable sdc_log -quiet "source $views_dir/sdc/$mode.sdc"
if {[regexp -line {^\[WARNING STA-\d+\].*$} $sdc_log warning]} {
  error "views: $warning"
}
set_propagated_clock [all_clocks]

if {$view eq "timing"} {

  # Timing view
  set lib_file $views_dir/${design}_$corner.lib
  write_timing_model -library_name ${design}_$corner -cell_name $design $lib_file

  # Declare the supply pins as such
  # The model lists VDD and VSS as signal inputs, which a parent's tools would take for floating logic
  # inputs. They are rewritten as supply pins at the library's own voltage.
  set source [open $lib_file]
  set text [read $source]
  close $source
  if {![regexp {\n(\s*)nom_voltage\s*:\s*([0-9.]+)\s*;} $text line indent voltage]} {
    error "views: no nom_voltage in $lib_file"
  }
  set text [string map [list $line "$line\n${indent}voltage_map (VDD, $voltage);\n${indent}voltage_map (VSS, 0.0);"] $text]
  foreach {name type} {VDD primary_power VSS primary_ground} {
    set pattern "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    set supply "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }"
    if {[regsub $pattern $text $supply text] != 1} {
      error "views: no signal pin $name to rewrite in $lib_file"
    }
  }
  # Order each pin's timing groups
  # The model writes the arcs of a pin that two clocks constrain in no fixed order of clock, so the same
  # layout can give views that differ. The groups of each pin are sorted by related pin and timing
  # type, the order of the model kept within equal keys.
  set text [sort_timing_groups $text]
  set target [open $lib_file w]
  puts -nonewline $target $text
  close $target
  puts "views: ${design}_$corner.lib"

} else {

  # Constraints as read
  write_sdc -no_timestamp $views_dir/${design}_${mode}_$corner.sdc
  puts "views: ${design}_${mode}_$corner.sdc"

  # Parasitics, abstract and netlist, once
  if {$mode eq "func" && $corner eq "SS"} {
    file copy -force $spef_file $views_dir/$design.spef
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    write_verilog $views_dir/$design.v
    file copy -force $build_dir/6_final.gds $views_dir/$design.gds
    puts "views: $design.spef, $design.lef, $design.v, $design.gds"
  }
}
file delete $spef_file
