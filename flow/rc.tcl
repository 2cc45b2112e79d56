# Extraction of the routed wires

# Via resistance
# The technology LEF gives the cut layers no resistance, and the extractor would then take every via as a
# short. Each cut layer gets the platform's via resistance from its wire model (setRC.tcl, in kilohms); the
# database counts ohms.
proc set_via_resistance {} {
  global platform_dir
  set tech [ord::get_db_tech]
  set source [open $platform_dir/setRC.tcl]
  set count 0
  foreach line [split [read $source] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> name kilohms]} {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} {
        error "rc: $platform_dir/setRC.tcl names a via layer $name that the technology lacks"
      }
      $layer setResistance [expr {$kilohms * 1000.0}]
      incr count
    }
  }
  close $source
  if {$count == 0} {
    error "rc: no via resistance in $platform_dir/setRC.tcl"
  }
  return $count
}

# Extract the routed database into a SPEF file
# The platform has one set of extraction rules, so one file serves both corners. It is read into each corner
# by name: extract_parasitics in a session with two corners annotates neither of them, and the routed slack
# then counts no wire at all.
proc extract_routed {spef_file} {
  global platform_dir
  set count [set_via_resistance]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  file delete $spef_file
  write_spef $spef_file
  if {![file exists $spef_file]} {
    error "rc: no parasitics were written to $spef_file"
  }
  puts "rc: $spef_file extracted with $count via resistances"
}

# Read one SPEF file into each named corner of the session
proc read_routed {spef_file corner_names} {
  if {![file exists $spef_file]} {
    error "rc: $spef_file is missing"
  }
  foreach corner $corner_names {
    read_spef -corner $corner $spef_file
  }
}
