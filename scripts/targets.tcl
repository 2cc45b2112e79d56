# Implementation targets

set root_dir [file dirname [file dirname [file normalize [info script]]]]
source $root_dir/flow/setup.tcl
set limits_file $root_dir/signoff/ajloun_hdr.limits.toml
set planned_cells 50000
set passed 0
set failed 0

proc result {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "targets: $name ok ($detail)"
  } else {
    incr failed
    puts "targets: $name FAIL ($detail)"
  }
}

proc fail {reason} {
  puts "CHECK targets FAIL: $reason"
  exit 1
}

proc figure {name value} {
  puts "FIGURE $name $value"
}

# Take a database from the environment where one is named
proc database_path {variable stage} {
  global build_dir
  if {[info exists ::env($variable)]} {
    return [file normalize $::env($variable)]
  }
  return $build_dir/$stage.odb
}

# Read a database of its own, so that several can be open at once
proc open_block {path} {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    fail "cannot read $path: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    fail "$path holds no design"
  }
  return [$chip getBlock]
}

proc is_flop {master} {
  return [regexp {^(SDF|DFF|ASYNC_DFF)} $master]
}

proc is_physical {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} $master]
}

# Limits
if {![file exists $limits_file]} {
  fail "missing $limits_file"
}
set handle [open $limits_file]
set limits [read $handle]
close $handle
if {![regexp -line {^cells\s*=\s*(\d+)\s*$} $limits -> cell_ceiling]} {
  fail "no cells entry in $limits_file"
}

# Latest stage of the flow
set design_db ""
foreach stage {6_final 5_route 4_cts 3_place} {
  if {[file exists [database_path DESIGN_DB $stage]]} {
    set design_db [database_path DESIGN_DB $stage]
    break
  }
}
if {$design_db eq ""} {
  fail "missing [database_path DESIGN_DB 3_place]"
}
set place_db [database_path DESIGN_DB 3_place]
if {[file exists $place_db] && [file mtime $design_db] < [file mtime $place_db]} {
  fail "[file tail $design_db] is older than [file tail $place_db], from an earlier run"
}
puts "targets: cells, threshold mix and clock gating from $design_db"
set block [open_block $design_db]

# Cells and threshold mix
# Taps, fill and decap are left out of both counts, and the SRAMs are counted apart.
set cells 0
set slvt 0
set macros 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    incr macros
  } elseif {![is_physical $master]} {
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
}
figure placed_cells $cells
figure macros $macros
result cell_count [expr {$cells > 0 && $cells <= $cell_ceiling}] \
  [format "%d cells and %d SRAMs, %.2f of the %d planned, ceiling %d" $cells $macros \
     [expr {double($cells) / $planned_cells}] $planned_cells $cell_ceiling]
set slvt_pct [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
figure slvt_pct [format %.1f $slvt_pct]
result slvt_share [expr {$slvt_pct <= $slvt_limit_pct}] \
  [format "%d SLVT of %d cells, %.1f%%, limit %d%%" $slvt $cells $slvt_pct $slvt_limit_pct]

# Clock gating share
# Each flop's clock is followed back through buffers and inverters, and counts as gated where an ICG drives it.
proc clock_driver {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return port
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return gate
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return $master
    }
    set iterm [$driver findITerm A]
  }
  return none
}

set flops 0
set gated 0
set unclocked {}
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    incr gates
  }
  if {![is_flop $master]} {
    continue
  }
  incr flops
  switch [clock_driver [$inst findITerm CLK]] {
    gate { incr gated }
    port {}
    default { lappend unclocked [$inst getName] }
  }
}
set gated_pct [expr {$flops ? 100.0 * $gated / $flops : 0.0}]
figure clock_gates $gates
figure clock_gated_flops_pct [format %.1f $gated_pct]
result clock_gating [expr {$flops > 0 && ![llength $unclocked]}] \
  [format "%d of %d flops behind %d clock gates, %.1f%%, %d traced to no clock port %s" \
     $gated $flops $gates $gated_pct [llength $unclocked] [lrange $unclocked 0 4]]

# Slice registers after routing
# A register placed by the slice script is fixed in the slices database, and that place is its site.
set slices_db [database_path SLICES_DB 3_1_slices]
set routed_db [database_path ROUTED_DB 6_final]
set missing {}
foreach path [list $slices_db $routed_db] {
  if {![file exists $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  result slice_sites 0 "missing [join $missing {, }]"
} elseif {[file mtime $routed_db] < [file mtime $slices_db]} {
  result slice_sites 0 "[file tail $routed_db] is older than [file tail $slices_db]"
} else {
  set slices [open_block $slices_db]
  set routed [open_block $routed_db]
  set row_height [[[lindex [$slices getRows] 0] getSite] getHeight]
  set dbu [$slices getDbUnitsPerMicron]
  set registers 0
  set worst 0
  set far {}
  foreach inst [$slices getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock] || [is_physical [[$inst getMaster] getName]]} {
      continue
    }
    incr registers
    set name [$inst getName]
    set final [$routed findInst $name]
    if {$final eq "NULL"} {
      lappend far "$name removed"
      continue
    }
    lassign [$inst getLocation] x0 y0
    lassign [$final getLocation] x1 y1
    set offset [expr {max(abs($x1 - $x0), abs($y1 - $y0))}]
    set worst [expr {max($worst, $offset)}]
    if {$offset > $row_height} {
      lappend far [format "%s %.3f um" $name [expr {double($offset) / $dbu}]]
    }
  }
  figure slice_registers $registers
  figure slice_offset_rows [format %.2f [expr {double($worst) / $row_height}]]
  result slice_sites [expr {$registers > 0 && ![llength $far]}] \
    [format "%d registers, worst offset %.3f um (%.2f rows), %d beyond one row %s" $registers \
       [expr {double($worst) / $dbu}] [expr {double($worst) / $row_height}] [llength $far] [lrange $far 0 4]]
}

# Clock tree latency at the slow corner
set cts_db [database_path CTS_DB 4_cts]
if {![file exists $cts_db]} {
  result clock_tree 0 "missing $cts_db"
} elseif {[file exists $place_db] && [file mtime $cts_db] < [file mtime $place_db]} {
  result clock_tree 0 "[file tail $cts_db] is older than [file tail $place_db]"
} else {
  read_db $cts_db
  foreach path [concat $liberty(SS) $macro_liberty] {
    if {![file exists $path]} {
      fail "missing $path"
    }
    read_liberty $path
  }
  source $platform_dir/setRC.tcl
  set ::clock_tree_built 1
  read_sdc $root_dir/constraints/func.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  foreach clock {clk cfg_clk} {
    set latencies {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} {
        fail "no arrival at [get_full_name $pin]"
      }
      lappend latencies $arrival
    }
    if {![llength $latencies]} {
      result clock_tree/$clock 0 "no register clock pins"
      continue
    }
    set latencies [lsort -real $latencies]
    set low [lindex $latencies 0]
    set high [lindex $latencies end]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    figure insertion_${clock}_ps [format %.1f $mean]
    figure skew_${clock}_ps [format %.1f [expr {$high - $low}]]
    result clock_tree/$clock 1 [format "%d sinks, insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps" \
      [llength $latencies] $low $high $mean [expr {$high - $low}]]
  }
  report_clock_skew -setup -digits 1
}

puts "targets: $passed passed, $failed failed"
if {$failed} {
  puts "CHECK targets FAIL: $failed of [expr {$passed + $failed}] targets"
  exit 1
}
puts "CHECK targets PASS"
