# Slack by path class

set root_dir [file dirname [file dirname [file normalize [info script]]]]
source $root_dir/flow/setup.tcl
# PATH_SETUP_COUNT widens the set of worst setup endpoints, which the skew trace also reads.
set setup_count [expr {[info exists ::env(PATH_SETUP_COUNT)] ? $::env(PATH_SETUP_COUNT) : 50}]
set hold_count 50
set sram_count 20

proc fail {reason} {
  puts "CHECK path_classes FAIL: $reason"
  exit 1
}

proc picoseconds {seconds} {
  return [expr {$seconds * 1e12}]
}

# Choose the database and its parasitics
# PATH_PARASITICS chooses where the wire parasitics come from:
#   spef          extracted files (the default). Sign-off extracts the final layout into one file per corner;
#                 a SPEF named in PATH_SPEF serves both corners, unless PATH_SPEF_FF names another one for FF.
#   placement     estimated from the placement, for a placed or clock-tree database (3_place, 4_cts).
#   global_route  estimated from a global route, for a database from global routing on (5_1_grt). The
#                 database keeps no routes, so the script routes it again with the flow's layers and
#                 adjustment, which takes a few minutes.
# An estimate is only a guide: on release 1.2, setup at SS read about 30 ps worse at global route than
# extracted after detailed routing (runs/route.rst).
set parasitics [expr {[info exists ::env(PATH_PARASITICS)] ? $::env(PATH_PARASITICS) : "spef"}]
if {$parasitics ni {spef placement global_route}} {
  fail "unknown PATH_PARASITICS $parasitics (spef, placement or global_route)"
}
set default_db [dict get {spef 6_final placement 4_cts global_route 5_1_grt} $parasitics]
set design_db [expr {[info exists ::env(PATH_DB)] ? [file normalize $::env(PATH_DB)] : "$build_dir/$default_db.odb"}]
set inputs [concat [list $design_db] $liberty(SS) $liberty(FF) $macro_liberty]
if {$parasitics eq "spef"} {
  set signoff_spef_dir $signoff_dir/parasitics
  if {[info exists ::env(PATH_SPEF)]} {
    set spef(SS) [file normalize $::env(PATH_SPEF)]
    set spef(FF) [expr {[info exists ::env(PATH_SPEF_FF)] ? [file normalize $::env(PATH_SPEF_FF)] : $spef(SS)}]
  } else {
    set spef(SS) $signoff_spef_dir/SS.spef
    set spef(FF) $signoff_spef_dir/FF.spef
  }
  lappend inputs $spef(SS) $spef(FF)
}
foreach path $inputs {
  if {![file exists $path]} {
    fail "missing $path"
  }
}
if {$parasitics eq "spef"} {
  foreach corner $corners {
    if {[file mtime $spef($corner)] < [file mtime $design_db]} {
      fail "$spef($corner) is older than $design_db"
    }
  }
}

# Read the layout at both corners
puts "path_classes: reading $design_db, grade $grade_name, parasitics $parasitics"
set_thread_count $thread_count
read_db $design_db
source $flow_dir/corners.tcl

# Estimate or read the parasitics ahead of the constraints
# The SDC takes the register nearest the mean clock arrival as the reference of the port budgets, and
# without wires it would pick another one.
proc estimate {} {
  global parasitics
  if {$parasitics eq "placement"} {
    estimate_parasitics -placement
  } else {
    estimate_parasitics -global_routing
  }
}
if {$parasitics eq "spef"} {
  foreach corner $corners {
    puts "path_classes: $corner parasitics from $spef($corner)"
    if {[catch {read_spef -corner $corner $spef($corner)} message]} {
      fail "cannot read $spef($corner): $message"
    }
  }
} else {
  if {$parasitics eq "global_route"} {
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    set_global_routing_layer_adjustment [join $signal_layers -] 0.25
    if {[catch {global_route -congestion_iterations 50} message]} {
      fail "global route: $message"
    }
  }
  estimate
  puts "path_classes: parasitics estimated from the $parasitics"
}
if {[catch {read_constraints path_classes 1} message]} {
  fail $message
}

# Check the parasitic annotation
# The unread register port inputs have no load and no parasitics. A cell pin without them means that the
# SPEF does not belong to the database. Estimates are made again after the constraints, which set the loads.
if {$parasitics eq "spef"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "cannot read report_parasitic_annotation"
  }
  set bare_pins [regexp -all -inline -line {^\s+\S+/\S+\s*$} $annotation]
  if {[llength $bare_pins]} {
    fail "[llength $bare_pins] drivers without parasitics, first [string trim [lindex $bare_pins 0]]"
  }
  puts "path_classes: parasitics read, $unannotated unloaded ports without any"
} else {
  estimate
}
set worst_setup [sta::worst_slack -max -corner SS]
set worst_hold [sta::worst_slack -min -corner FF]
set setup_tns [sta::total_negative_slack -max -corner SS]
set hold_tns [sta::total_negative_slack -min -corner FF]
set setup_failing [llength [find_timing_paths -path_delay max -corner SS -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
set hold_failing [llength [find_timing_paths -path_delay min -corner FF -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
# The timer reports slack in the library's unit, ps.
puts [format "path_classes: SS setup worst %.1f ps, tns %.1f ps, %d failing endpoints" $worst_setup $setup_tns $setup_failing]
puts [format "path_classes: FF hold worst %.1f ps, tns %.1f ps, %d failing endpoints" $worst_hold $hold_tns $hold_failing]

# Find the SRAMs
set sram_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_names [$inst getName]
  }
}
if {![llength $sram_names]} {
  fail "no SRAM in $design_db"
}
set srams [get_cells $sram_names]
puts "path_classes: [llength $sram_names] SRAMs"

# Collect path ends with their figures
# Each search frees the path ends of the one before, so everything is copied out at once.
proc collect {side corner count args} {
  set found {}
  set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count $count -endpoint_path_count 1 \
              -sort_by_slack {*}$args]
  foreach end $ends {
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      fail "unparsed slack $slack at [get_full_name [get_property $end endpoint]]"
    }
    set clock [get_property $end startpoint_clock]
    lappend found [dict create \
      start [get_property $end startpoint] \
      end [get_property $end endpoint] \
      slack $slack \
      arrival [picoseconds [$end data_arrival_time]] \
      capture [picoseconds [$end target_clk_delay]] \
      gating [$end is_gated_clock] \
      clock [expr {$clock eq "NULL" ? "" : [get_full_name $clock]}]]
  }
  return $found
}

# Keep the worst path of each endpoint, up to a count
proc worst {paths count} {
  set kept {}
  set seen {}
  set ranked [lsort -real -index 0 [lmap path $paths { list [dict get $path slack] $path }]]
  foreach entry $ranked {
    set path [lindex $entry 1]
    set name [get_full_name [dict get $path end]]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    lappend kept $path
  }
  return [lrange $kept 0 [expr {$count - 1}]]
}

proc master_of {pin} {
  return [[sta::sta_to_db_inst [$pin instance]] getMaster]
}

# Sort a path into its class
# The first rule that matches wins, in this order.
proc classify {path} {
  set start [dict get $path start]
  set end [dict get $path end]
  set start_port [$start is_top_level_port]
  set end_port [$end is_top_level_port]
  set end_name [get_full_name $end]
  if {[dict get $path gating] || (!$end_port && [string match ICG* [[master_of $end] getName]])} {
    return "clock-gate enable"
  }
  if {!$end_port && [[master_of $end] isBlock]} {
    return "into SRAM"
  }
  if {!$start_port && [[master_of $start] isBlock]} {
    return "out of SRAM"
  }
  if {!$end_port && [string match SDF* [[master_of $end] getName]] && [string match */SI $end_name]} {
    return "scan input"
  }
  if {$start_port || $end_port} {
    return port
  }
  return "register to register"
}
set classes {"clock-gate enable" "into SRAM" "out of SRAM" "scan input" port "register to register"}

# Find the launch clock arrival from its edge
# A register or SRAM launches at its clock pin. An input port launches at the register that its input
# delay refers to, which the SDC chose by mean clock arrival.
proc launch_clock {path side corner} {
  set start [dict get $path start]
  set clock [dict get $path clock]
  if {$clock eq ""} {
    return ""
  }
  if {[$start is_top_level_port]} {
    set chosen [array names ::clock_arrival::chosen $clock,*]
    if {[llength $chosen] != 1} {
      fail "no single reference pin for the input delays of $clock"
    }
    set clock_pin $::clock_arrival::chosen([lindex $chosen 0])
  } else {
    set clock_pin ""
    set edges [[lindex [$start vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
        set clock_pin [[$edge from] pin]
      }
    }
    $edges finish
    if {$clock_pin eq ""} {
      fail "no clock pin behind [get_full_name $start]"
    }
  }
  set vertex [lindex [$clock_pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  set times [::clock_arrival::edges $vertex $edge $side]
  if {![dict exists $times [list $clock $corner $edge]]} {
    fail "no $corner $clock arrival at [get_full_name $clock_pin]"
  }
  return [picoseconds [dict get $times [list $clock $corner $edge]]]
}

# Report one set of paths by class
proc report_set {title paths side corner} {
  global classes
  if {![llength $paths]} {
    fail "no paths for $title"
  }
  set first [dict get [lindex $paths 0] slack]
  set last [dict get [lindex $paths end] slack]
  puts [format "path_classes: %s, %d paths, slack %.1f to %.1f ps" $title [llength $paths] $first $last]
  set counts {}
  set worst_path {}
  set skews {}
  foreach path $paths {
    set class [classify $path]
    set launch [launch_clock $path $side $corner]
    dict incr counts $class
    if {![dict exists $worst_path $class]} {
      dict set worst_path $class [dict replace $path launch $launch]
    }
    if {$launch ne ""} {
      lappend skews [expr {[dict get $path capture] - $launch}]
    }
  }
  puts [format "path_classes:   %-22s %5s %10s" class paths "worst (ps)"]
  foreach class $classes {
    if {[dict exists $counts $class]} {
      puts [format "path_classes:   %-22s %5d %10.1f" $class [dict get $counts $class] \
        [dict get $worst_path $class slack]]
    } else {
      puts [format "path_classes:   %-22s %5d %10s" $class 0 -]
    }
  }
  foreach class $classes {
    if {![dict exists $worst_path $class]} {
      continue
    }
    set path [dict get $worst_path $class]
    set launch [dict get $path launch]
    if {$launch eq ""} {
      set launch_text "unclocked launch"
      set data [dict get $path arrival]
    } else {
      set launch_text [format "launch clock %.1f ps" $launch]
      set data [expr {[dict get $path arrival] - $launch}]
    }
    puts [format "path_classes:   worst %s: %s to %s, slack %.1f ps, %s, capture clock %.1f ps, data %.1f ps" \
      $class [get_full_name [dict get $path start]] [get_full_name [dict get $path end]] [dict get $path slack] \
      $launch_text [dict get $path capture] $data]
  }
  if {[llength $skews]} {
    puts [format "path_classes:   capture minus launch clock over %d clocked paths: mean %.1f ps, %.1f to %.1f ps" \
      [llength $skews] [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}] \
      [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews]]
  }
}

# Search the worst setup and hold paths
puts "path_classes: searching"
set setup_paths [worst [collect max SS $setup_count] $setup_count]
set hold_paths [worst [collect min FF $hold_count] $hold_count]

# Search the SRAM paths each way
set setup_out [collect max SS $sram_count -from $srams]
set setup_in [collect max SS $sram_count -to $srams]
set sram_setup [worst [concat $setup_out $setup_in] $sram_count]
set hold_out [collect min FF $sram_count -from $srams]
set hold_in [collect min FF $sram_count -to $srams]
set sram_hold [worst [concat $hold_out $hold_in] $sram_count]

# Print the worst slack each way through the SRAMs
proc report_directions {out_paths in_paths} {
  if {![llength $out_paths] || ![llength $in_paths]} {
    fail "no paths out of or into the SRAMs"
  }
  puts [format "path_classes:   worst path out of an SRAM %.1f ps, into an SRAM %.1f ps" \
    [dict get [lindex [worst $out_paths 1] 0] slack] [dict get [lindex [worst $in_paths 1] 0] slack]]
}

# Trace the skew of the worst setup paths to the clock tree
# For each path the clock of the launch and of the capture register is followed back through the tree to
# the port, and the two routes are compared from the last cell that they share. Each side's delay from there
# is split at its clock gate (ICG): the tree ahead of the gate, the gate itself, and the tree below it. A
# register without a gate above it counts as free-running. Paths are then grouped by the pair of gates.
proc clock_route {clock_pin} {
  # {pin ...} from the register's clock pin back to the clock port, through buffers and gates
  set route [list $clock_pin]
  set pin $clock_pin
  for {set depth 0} {$depth < 64} {incr depth} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      return $route
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return $route
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      fail "no driver on clock net [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    lappend route [get_pins [$inst getName]/[[$driver getMTerm] getName]] [get_pins [$inst getName]/$input]
    set pin [get_pins [$inst getName]/$input]
  }
  fail "clock route of [get_full_name $clock_pin] longer than 64 cells"
}
proc arrival_at {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $times clk $corner]} {
    fail "no $corner clk arrival at [get_full_name $pin]"
  }
  return [picoseconds [dict get $times clk $corner]]
}
proc clock_pin_of {pin} {
  set clock_pin ""
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set clock_pin [[$edge from] pin]
    }
  }
  $edges finish
  return $clock_pin
}
proc endpoint_clock_pin {pin} {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return [get_pins [$inst getName]/$name]
    }
  }
  fail "no clock pin on [$inst getName]"
}
proc split_side {route common corner} {
  # delay from the shared cell to the gate input, through the gate, and below it; and the gate's name
  set names [lmap pin $route { get_full_name $pin }]
  set gate ""
  set gate_in ""
  set gate_out ""
  foreach pin $route {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gate [$inst getName]
      set gate_in [get_pins $gate/CLK]
      set gate_out [get_pins $gate/GCLK]
      break
    }
  }
  set leaf [arrival_at [lindex $route 0] $corner]
  set start [arrival_at $common $corner]
  if {$gate eq ""} {
    return [list free [expr {$leaf - $start}] 0.0 0.0]
  }
  set in [arrival_at $gate_in $corner]
  set out [arrival_at $gate_out $corner]
  return [list $gate [expr {$in - $start}] [expr {$out - $in}] [expr {$leaf - $out}]]
}
proc room {direction inst corner} {
  set ends [find_timing_paths -path_delay max -corner $corner $direction [get_cells [$inst getName]] -group_path_count 1 \
              -endpoint_path_count 1 -sort_by_slack]
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? 1e6 : $worst}]
}
proc trace_skew {paths corner} {
  set pairs {}
  foreach path $paths {
    set start [dict get $path start]
    set end [dict get $path end]
    if {[$start is_top_level_port] || [$end is_top_level_port]} {
      continue
    }
    set launch_pin [clock_pin_of $start]
    if {$launch_pin eq ""} {
      continue
    }
    set launch_route [clock_route $launch_pin]
    set capture_route [clock_route [endpoint_clock_pin $end]]
    set launch_names [lmap pin $launch_route { get_full_name $pin }]
    set common ""
    foreach pin $capture_route {
      if {[get_full_name $pin] in $launch_names} {
        set common $pin
        break
      }
    }
    if {$common eq ""} {
      fail "the clocks of [get_full_name $start] and [get_full_name $end] share no cell"
    }
    set launch_side [split_side $launch_route $common $corner]
    set capture_side [split_side $capture_route $common $corner]
    set key [list [lindex $launch_side 0] [lindex $capture_side 0]]
    # Room for useful skew: the worst setup slack into the launch register and out of the capture register
    set before [room -to [[sta::sta_to_db_pin $launch_pin] getInst] $corner]
    set after [room -from [[sta::sta_to_db_pin $end] getInst] $corner]
    dict lappend pairs $key [list [lrange $launch_side 1 end] [lrange $capture_side 1 end] [get_full_name $common] $before $after]
  }
  puts "path_classes: skew by clock gate pair over the worst setup paths at $corner (launch, capture; ps from the shared cell: ahead of the gate / gate / below the gate)"
  set rows {}
  dict for {key items} $pairs {
    set sums [lrepeat 6 0.0]
    set commons {}
    set before_worst 1e6
    set after_worst 1e6
    foreach item $items {
      lassign $item launch capture common before after
      set before_worst [expr {min($before_worst, $before)}]
      set after_worst [expr {min($after_worst, $after)}]
      set values [concat $launch $capture]
      set sums [lmap sum $sums value $values { expr {$sum + $value} }]
      dict incr commons $common
    }
    set count [llength $items]
    set means [lmap sum $sums { expr {$sum / $count} }]
    lassign $means l_pre l_gate l_post c_pre c_gate c_post
    set skew [expr {($c_pre + $c_gate + $c_post) - ($l_pre + $l_gate + $l_post)}]
    lappend rows [list $skew $count $key $means [lindex [lsort -stride 2 -index 1 -integer -decreasing $commons] 0] \
      $before_worst $after_worst]
  }
  puts "path_classes:   (mean clock arrivals at $corner, early and late averaged; the path's own figures add the derate on the unshared part)"
  foreach row [lsort -integer -decreasing -index 1 $rows] {
    lassign $row skew count key means common before after
    lassign $means l_pre l_gate l_post c_pre c_gate c_post
    puts [format "path_classes:   %3d paths, capture minus launch %6.1f ps: launch %s %.1f/%.1f/%.1f, capture %s %.1f/%.1f/%.1f, shared from %s; worst slack into launch %.1f, out of capture %.1f" \
      $count $skew [lindex $key 0] $l_pre $l_gate $l_post [lindex $key 1] $c_pre $c_gate $c_post $common $before $after]
  }
}

# Report by class
report_set "setup at SS, worst $setup_count endpoints" $setup_paths max SS
trace_skew $setup_paths SS
report_set "hold at FF, worst $hold_count endpoints" $hold_paths min FF
report_set "SRAM setup at SS, worst $sram_count endpoints" $sram_setup max SS
report_directions $setup_out $setup_in
report_set "SRAM hold at FF, worst $sram_count endpoints" $sram_hold min FF
report_directions $hold_out $hold_in

puts [format "CHECK path_classes DONE: %d setup, %d hold, %d SRAM setup and %d SRAM hold paths of %s" \
  [llength $setup_paths] [llength $hold_paths] [llength $sram_setup] [llength $sram_hold] $design_db]
