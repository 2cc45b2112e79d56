# Hand-off view readback

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $thread_count
set part $::env(VIEW_CHECK)
set views_dir $build_dir/views
set work_dir $build_dir/view_check
file mkdir $work_dir
set passed 0
set failed 0

proc result {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "readback: $name ok ($detail)"
  } else {
    incr failed
    puts "readback: $name FAIL ($detail)"
  }
}

# Warnings that these views are known to raise
# Each entry is a message, the text that it must match and the reason. The kit's cell views give some output
# pins a timing group of their own, which the reader drops. Fillers and taps are physical only and have no
# timing view in the kit.
set expected_warnings {
  STA-1212 {{timing group from output port} {kit cell views with a timing group on an output pin}}
  ORD-2011 {{LEF master (FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_(L|R|SL) has no liberty cell}
            {fillers and taps, physical only}}
}
set physical_only {^(FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_(L|R|SL)$}

# Run one reading step and judge what the tool said
# Every warning must be listed above with its reason, and an error fails the step.
proc read_step {name command} {
  global expected_warnings
  tee -variable log $command
  set unexpected {}
  set known {}
  foreach line [split $log \n] {
    if {[regexp {^\[(WARNING|ERROR) ([A-Z]+-\d+)\] (.*)$} $line -> level id text]} {
      if {$level eq "WARNING" && [dict exists $expected_warnings $id]
          && [regexp [lindex [dict get $expected_warnings $id] 0] $text]} {
        dict incr known $id
      } else {
        lappend unexpected $line
      }
    }
  }
  dict for {id count} $known {
    puts "readback: $name: $count x $id expected, [lindex [dict get $expected_warnings $id] 1]"
  }
  result read/$name [expr {[llength $unexpected] == 0}] \
    [expr {[llength $unexpected] ? [lindex $unexpected 0] : "no unexpected warning"}]
}

proc require {path} {
  if {![file exists $path]} {
    puts "readback: $path FAIL (missing)"
    exit 1
  }
}

# Read the Ports table of the interface document
# Columns are found by their rulers and named by the header row, so the order of columns is free.
proc read_port_table {path} {
  set source [open $path]
  set lines [split [read $source] \n]
  close $source
  set heading [lsearch -exact $lines Ports]
  if {$heading < 0 || ![string match ---* [lindex $lines $heading+1]]} {
    error "readback: $path has no Ports section"
  }
  set rulers {}
  for {set index [expr {$heading + 2}]} {$index < [llength $lines] && [llength $rulers] < 3} {incr index} {
    if {[regexp {^=+(\s+=+)*\s*$} [lindex $lines $index]]} {
      lappend rulers $index
    }
  }
  if {[llength $rulers] != 3} {
    error "readback: the Ports table of $path is not a simple table"
  }
  set spans {}
  foreach span [regexp -all -inline -indices {=+} [lindex $lines [lindex $rulers 0]]] {
    lappend spans $span
  }
  lset spans end 1 end
  set header [lindex $lines [lindex $rulers 0]+1]
  set columns {}
  foreach span $spans {
    lappend columns [string trim [string range $header {*}$span]]
  }
  foreach needed {Port Dir Width Clock Edge Layer} {
    if {$needed ni $columns} {
      error "readback: the Ports table of $path has no $needed column"
    }
  }
  set rows {}
  for {set index [expr {[lindex $rulers 1] + 1}]} {$index < [lindex $rulers 2]} {incr index} {
    set line [lindex $lines $index]
    if {[string trim $line] eq ""} continue
    set row {}
    foreach span $spans column $columns {
      dict set row $column [string trim [string range $line {*}$span]]
    }
    if {![string is integer -strict [dict get $row Width]] || [dict get $row Dir] ni {in out}} {
      error "readback: cannot read the Ports table line: $line"
    }
    lappend rows $row
  }
  return $rows
}

# Expand the table into single-bit ports
proc table_ports {rows} {
  set ports {}
  foreach row $rows {
    set width [dict get $row Width]
    set base [dict get $row Port]
    if {$width == 1} {
      dict set ports $base $row
    } else {
      for {set bit 0} {$bit < $width} {incr bit} {
        dict set ports "$base\[$bit\]" $row
      }
    }
  }
  return $ports
}

set port_table [table_ports [read_port_table $root_dir/doc/interface.rst]]
puts "readback: [dict size $port_table] ports in the Ports table"

# Write-data bits without a field
# No register field reaches above bit 11 (FRAME_HEIGHT), so reg_wdata[31:12] end at their pins and carry no
# arc. The routed netlist must show exactly these inputs without a load.
set unloaded_inputs {}
for {set bit 12} {$bit < 32} {incr bit} {
  lappend unloaded_inputs "reg_wdata\[$bit\]"
}

if {$part eq "abstract"} {

  # Read the abstract and both timing views
  foreach path [list $views_dir/$design.lef $views_dir/${design}_SS.lib $views_dir/${design}_FF.lib] {
    require $path
  }
  read_step tech_lef [list read_lef $tech_lef]
  read_step lef [list read_lef $views_dir/$design.lef]
  read_step liberty_SS [list read_liberty $views_dir/${design}_SS.lib]
  read_step liberty_FF [list read_liberty $views_dir/${design}_FF.lib]

  # Abstract pins
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    result lef/macro 0 "no macro $design in the abstract"
    exit 1
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [$master getWidth]
  set height [$master getHeight]
  result lef/size [expr {$width == round($die_width * $dbu) && $height == round($die_height * $dbu)}] \
    [format "%.3f x %.3f um, die %.3f x %.3f um" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] \
       $die_width $die_height]
  set lef_pins {}
  foreach term [$master getMTerms] {
    set edges {}
    set layers {}
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
        if {[$box xMin] == 0} { lappend edges west }
        if {[$box xMax] == $width} { lappend edges east }
        if {[$box yMin] == 0} { lappend edges south }
        if {[$box yMax] == $height} { lappend edges north }
      }
    }
    dict set lef_pins [$term getName] [dict create direction [$term getIoType] use [$term getSigType] \
      edges [lsort -unique $edges] layers [lsort -unique $layers]]
  }

  # Signal pins against the Ports table
  set mismatches {}
  dict for {name row} $port_table {
    if {![dict exists $lef_pins $name]} {
      lappend mismatches "$name missing"
      continue
    }
    set pin [dict get $lef_pins $name]
    set direction [dict get {in INPUT out OUTPUT} [dict get $row Dir]]
    if {[dict get $pin direction] ne $direction || [dict get $pin use] ne "SIGNAL"} {
      lappend mismatches "$name is [dict get $pin direction] [dict get $pin use], table $direction SIGNAL"
    }
    if {[dict get $pin edges] ne [dict get $row Edge]} {
      lappend mismatches "$name on edge [join [dict get $pin edges] +], table [dict get $row Edge]"
    }
    if {[dict get $pin layers] ne [dict get $row Layer]} {
      lappend mismatches "$name on [join [dict get $pin layers] +], table [dict get $row Layer]"
    }
  }
  dict for {name pin} $lef_pins {
    if {![dict exists $port_table $name] && $name ni {VDD VSS}} {
      lappend mismatches "$name is not in the Ports table"
    }
  }
  result lef/ports [expr {[llength $mismatches] == 0}] \
    [expr {[llength $mismatches] ? "[llength $mismatches] mismatches, first: [lindex $mismatches 0]" \
                                 : "[dict size $port_table] pins by direction, edge and layer"}]

  # Supply pins
  foreach {name use} {VDD POWER VSS GROUND} {
    if {![dict exists $lef_pins $name]} {
      result lef/$name 0 "missing"
      continue
    }
    set pin [dict get $lef_pins $name]
    result lef/$name [expr {[dict get $pin use] eq $use && [dict get $pin layers] eq $supply_pin_layer}] \
      "[dict get $pin use] on [join [dict get $pin layers] +], expected $use on $supply_pin_layer"
  }

  # Wrapper around the macro
  # Each signal pin of the abstract becomes a port of the wrapper, buses whole.
  set buses {}
  set bits {}
  set singles {}
  dict for {name pin} $lef_pins {
    if {[dict get $pin use] ne "SIGNAL"} continue
    set kind [dict get {INPUT input OUTPUT output INOUT inout} [dict get $pin direction]]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      dict set buses $base $kind
      dict lappend bits $base $bit
    } else {
      dict set singles $name $kind
    }
  }
  set declarations {}
  set connections {}
  dict for {base kind} $buses {
    set top [tcl::mathfunc::max {*}[dict get $bits $base]]
    if {[llength [dict get $bits $base]] != $top + 1} {
      result wrapper/$base 0 "bus $base has [llength [dict get $bits $base]] bits up to $top"
    }
    lappend declarations "  $kind \[$top:0\] $base;"
    lappend connections "    .$base\($base\)"
  }
  dict for {name kind} $singles {
    lappend declarations "  $kind $name;"
    lappend connections "    .$name\($name\)"
  }
  set wrapper_file $work_dir/${design}_wrapper.v
  set wrapper [open $wrapper_file w]
  puts $wrapper "module ${design}_wrapper ([join [concat [dict keys $buses] [dict keys $singles]] {, }]);"
  puts $wrapper [join $declarations \n]
  puts $wrapper "  $design u_macro (\n[join $connections ,\n]\n  );"
  puts $wrapper "endmodule"
  close $wrapper

  # Link the wrapper
  read_step wrapper [list read_verilog $wrapper_file]
  read_step link [list link_design ${design}_wrapper]
  set unbound {}
  set pin_count 0
  foreach pin [get_pins u_macro/*] {
    incr pin_count
    if {[$pin liberty_port] eq "NULL"} {
      lappend unbound [get_full_name $pin]
    }
  }
  result link/pins [expr {$pin_count > 0 && [llength $unbound] == 0}] \
    [expr {[llength $unbound] ? "[llength $unbound] pins without a timing view, first [lindex $unbound 0]" \
                              : "$pin_count pins of u_macro bound to the timing view"}]

  # Arcs that the timing views must carry
  # A table port on clk or cfg_clk is registered at its pin: an input has a setup and a hold arc and an output
  # a clock-to-output arc, each against that clock alone.
  set expected_arcs {}
  dict for {name row} $port_table {
    set clock [dict get $row Clock]
    if {$clock in {clk cfg_clk}} {
      dict set expected_arcs $name [expr {[dict get $row Dir] eq "in" ? [list "setup $clock" "hold $clock"] \
                                                                       : [list "clock_to_output $clock"]}]
    }
  }

  # Ports outside that rule
  # The clocks carry their insertion delay only. Each reset is timed for recovery against its own clock,
  # without a hold arc, because the constraints cut hold at the reset ports. The views hold scan_en at 0,
  # so it carries no arc. The kit's scan flops keep SI checks without a condition on SE, so the scan inputs keep
  # theirs at half the period: scan_in[15] heads chain 15 on cfg_clk flops, and every chain ends on a clk flop.
  foreach clock {clk cfg_clk} {
    dict set expected_arcs $clock {clock_tree_min clock_tree_max}
  }
  dict set expected_arcs rst_n {"setup clk"}
  dict set expected_arcs cfg_rst_n {"setup cfg_clk"}
  dict set expected_arcs scan_en {}
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set clock [expr {$chain == $scan_chain_count - 1 ? "cfg_clk" : "clk"}]
    dict set expected_arcs "scan_in\[$chain\]" [list "setup $clock" "hold $clock"]
    dict set expected_arcs "scan_out\[$chain\]" {"clock_to_output clk"}
  }
  foreach name $unloaded_inputs {
    dict set expected_arcs $name {}
  }
  foreach name [dict keys $port_table] {
    if {![dict exists $expected_arcs $name]} {
      result arcs/expectation 0 "$name has no expected arcs"
    }
  }

  # Compare each timing view with the expectation
  foreach corner $corners {
    set cell [lindex [get_lib_cells ${design}_$corner/$design] 0]
    if {$cell eq ""} {
      result liberty_$corner/cell 0 "no cell $design in library ${design}_$corner"
      continue
    }
    set found {}
    set edge_faults {}
    foreach arcs [$cell timing_arc_sets] {
      set to [[$arcs to] bus_name]
      set related [expr {[$arcs from] eq "NULL" ? "" : [[$arcs from] bus_name]}]
      set role [$arcs role]
      switch -- $role {
        setup - hold {
          set arc "$role $related"
        }
        "Reg Clk to Q" {
          set arc "clock_to_output $related"
        }
        "min clock tree path" - "max clock tree path" {
          set arc "clock_tree_[lindex $role 0]"
        }
        default {
          set arc "$role $related"
        }
      }
      if {$related ne ""} {
        foreach arc_edge [$arcs timing_arcs] {
          if {[$arc_edge from_edge_name] ne "rise"} {
            lappend edge_faults "$to $arc on the [$arc_edge from_edge_name] edge"
          }
        }
      }
      dict lappend found $to $arc
    }
    set ports {}
    set port_iterator [$cell liberty_port_iterator]
    while {[$port_iterator has_next]} {
      set port [$port_iterator next]
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          set member [$members next]
          dict set ports [$member bus_name] [sta::liberty_port_direction $member]
        }
        $members finish
      } else {
        dict set ports [$port bus_name] [sta::liberty_port_direction $port]
      }
    }
    $port_iterator finish

    # Ports by name and direction
    set port_faults {}
    dict for {name row} $port_table {
      set direction [dict get {in input out output} [dict get $row Dir]]
      if {![dict exists $ports $name]} {
        lappend port_faults "$name missing"
      } elseif {[dict get $ports $name] ne $direction} {
        lappend port_faults "$name is [dict get $ports $name], table $direction"
      }
    }
    dict for {name direction} $ports {
      if {![dict exists $port_table $name] && $name ni {VDD VSS}} {
        lappend port_faults "$name ($direction) is not in the Ports table"
      }
    }
    foreach {name direction} {VDD power VSS ground} {
      if {![dict exists $ports $name] || [dict get $ports $name] ne $direction} {
        lappend port_faults "$name is not a $direction pin"
      }
    }
    result liberty_$corner/ports [expr {[llength $port_faults] == 0}] \
      [expr {[llength $port_faults] ? "[llength $port_faults] faults, first: [lindex $port_faults 0]" \
                                    : "[dict size $port_table] signal ports, VDD and VSS as supply pins"}]

    # Arcs by port
    set arc_faults {}
    dict for {name arcs} $expected_arcs {
      set have [expr {[dict exists $found $name] ? [lsort -unique [dict get $found $name]] : {}}]
      if {$have ne [lsort $arcs]} {
        lappend arc_faults "$name has {[join $have {, }]}, expected {[join [lsort $arcs] {, }]}"
      }
    }
    dict for {name arcs} $found {
      if {![dict exists $expected_arcs $name]} {
        lappend arc_faults "$name has arcs but is not in the Ports table"
      }
    }
    result liberty_$corner/arcs [expr {[llength $arc_faults] == 0}] \
      [expr {[llength $arc_faults] ? "[llength $arc_faults] ports, first: [lindex $arc_faults 0]" \
                                   : "[dict size $expected_arcs] ports as expected"}]
    result liberty_$corner/edges [expr {[llength $edge_faults] == 0}] \
      [expr {[llength $edge_faults] ? [lindex $edge_faults 0] : "every check and output arc on the rising clock edge"}]

    # The HDR ready input enables the output register directly
    set ready [expr {[dict exists $found hdr_tready] ? [dict get $found hdr_tready] : {}}]
    result liberty_$corner/hdr_tready [expr {"setup clk" in $ready}] "arcs {[join [lsort -unique $ready] {, }]}"
  }

} elseif {$part eq "netlist"} {

  # Read the kit's cell views and the SRAM views at SS
  require $views_dir/$design.v
  read_step tech_lef [list read_lef $tech_lef]
  foreach path [concat $cell_lefs $macro_lefs] {
    read_step [file tail $path] [list read_lef $path]
  }
  foreach path [concat $liberty(SS) $macro_liberty] {
    require $path
    read_step [file tail $path] [list read_liberty $path]
  }

  # Read and link the routed netlist
  read_step netlist [list read_verilog $views_dir/$design.v]
  read_step link [list link_design $design]
  set block [ord::get_db_block]

  # Ports against the Ports table
  set faults {}
  set unloaded {}
  set ports {}
  foreach term [$block getBTerms] {
    set name [$term getName]
    dict set ports $name [$term getIoType]
    set net [$term getNet]
    if {[$term getIoType] eq "INPUT" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
      lappend unloaded $name
    }
  }
  dict for {name row} $port_table {
    set direction [dict get {in INPUT out OUTPUT} [dict get $row Dir]]
    if {![dict exists $ports $name]} {
      lappend faults "$name missing"
    } elseif {[dict get $ports $name] ne $direction} {
      lappend faults "$name is [dict get $ports $name], table $direction"
    }
  }
  dict for {name direction} $ports {
    if {![dict exists $port_table $name]} {
      lappend faults "$name is not in the Ports table"
    }
  }
  result netlist/ports [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? "[llength $faults] faults, first: [lindex $faults 0]" : "[dict size $ports] ports"}]
  result netlist/unloaded [expr {[lsort $unloaded] eq [lsort $unloaded_inputs]}] \
    "[llength $unloaded] inputs without a load, [llength $unloaded_inputs] expected"

  # Every instance has a timing view, and every master a physical one
  set counts {}
  set unbound {}
  set physical 0
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    dict incr counts $master
    if {[$inst liberty_cell] ne "NULL"} continue
    if {[regexp $physical_only $master]} {
      incr physical
    } else {
      lappend unbound $master
    }
  }
  set unbound [lsort -unique $unbound]
  result netlist/timing_views [expr {[llength $unbound] == 0}] \
    [expr {[llength $unbound] ? "masters without a timing view: [join $unbound {, }]" \
                              : "[dict size $counts] masters, every instance timed but $physical fillers and taps"}]
  set macros 0
  foreach master $macro_masters {
    if {[dict exists $counts $master]} {
      incr macros [dict get $counts $master]
    }
  }
  result netlist/macros [expr {$macros == 7}] "$macros SRAM instances"

} elseif {$part eq "timing"} {

  # Read the routed netlist and parasitics in one corner's cell views
  # Scan shift holds every clock gate open, so that mode reads the sequential views without the gates' open
  # condition, as sign-off does.
  set mode $::env(VIEW_MODE)
  set corner $::env(VIEW_CORNER)
  set report_file $::env(SIGNOFF_REPORT)
  set sdc_file $views_dir/${design}_${mode}_$corner.sdc
  foreach path [list $views_dir/$design.v $views_dir/$design.spef $sdc_file $report_file] {
    require $path
  }
  read_step tech_lef [list read_lef $tech_lef]
  foreach path [concat $cell_lefs $macro_lefs] {
    read_step [file tail $path] [list read_lef $path]
  }
  source $platform_dir/liberty_suppressions.tcl
  set cell_liberty $liberty($corner)
  if {$mode eq "shift"} {
    source $flow_dir/shift_liberty.tcl
    set cell_liberty [shift_liberty $cell_liberty $lib_dir/shift]
  }
  foreach path [concat $cell_liberty $macro_liberty] {
    require $path
    read_step [file tail $path] [list read_liberty $path]
  }
  read_step netlist [list read_verilog $views_dir/$design.v]
  read_step link [list link_design $design]
  read_step spef [list read_spef $views_dir/$design.spef]
  read_step sdc [list source $sdc_file]

  # Take the sign-off run's worst slack of this mode and corner
  package require json
  set handle [open $report_file]
  set figures [dict get [json::json2dict [read $handle]] figures]
  close $handle

  # Compare the worst setup and hold slack with sign-off's
  # The views must time as the layout was signed off. Both read the same routed wires with the same rules, so
  # a difference beyond rounding means the views describe other constraints.
  set slack_tolerance 0.5
  foreach {side word} {max setup min hold} {
    set key ${word}_slack_${mode}_${corner}_ns
    if {![dict exists $figures $key]} {
      result $word/$mode/$corner 0 "no figure $key in $report_file"
      continue
    }
    set signed [expr {[dict get $figures $key] * 1000.0}]
    set timed [sta::worst_slack -$side]
    result $word/$mode/$corner [expr {abs($timed - $signed) <= $slack_tolerance}] \
      [format "%.2f ps from the views, %.2f ps at sign-off, %.2f ps allowed" $timed $signed $slack_tolerance]
    report_checks -path_delay $side -format end -group_path_count 3
  }
  set part timing/$mode/$corner

} else {
  error "readback: VIEW_CHECK must be abstract, netlist or timing"
}

puts "readback: $part $passed passed, $failed failed"
if {$failed} {
  puts "readback: $part FAIL"
  exit 1
}
puts "readback: $part PASS"
