# Implementation targets

set root_dir [file dirname [file dirname [file normalize [info script]]]]
source $root_dir/flow/setup.tcl
set limits_file $root_dir/signoff/$grade_name.limits.toml
set planned_cells 50000
set passed 0
set failed 0
set reported 0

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

proc reported {name reason detail} {
  global reported
  incr reported
  puts "targets: $name reported, $reason ($detail)"
}

proc fail {reason} {
  puts "CHECK targets FAIL: $reason"
  exit 1
}

proc figure {name value} {
  puts "FIGURE $name $value"
}

proc average {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc picoseconds {seconds} {
  if {![string is double -strict $seconds]} {
    fail "unparsed time $seconds"
  }
  return [format %.1f [expr {$seconds * 1e12}]]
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
# Count cells and clock gating on the database that ROUTED_DB names, unless DESIGN_DB names another, so that a
# run on a named layout does not judge part of it on the build folder's own.
if {[info exists ::env(ROUTED_DB)] && ![info exists ::env(DESIGN_DB)]} {
  set candidates [list [database_path ROUTED_DB 6_final]]
} else {
  set candidates [lmap stage {6_final 5_route 4_cts 3_place} {database_path DESIGN_DB $stage}]
}
set design_db ""
foreach path $candidates {
  if {[file exists $path]} {
    set design_db $path
    break
  }
}
if {$design_db eq ""} {
  fail "missing [lindex $candidates end]"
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

# Count the hold cells
# The rule is the master name: every instance of the kit's delay cells HB1xp67 to HB4xp67 counts. The flow
# bars every *xp* cell and lifts that only inside hold repair, so no other step places them.
set hold_cells 0
foreach inst [$block getInsts] {
  if {[string match HB?xp67_ASAP7_75t_* [[$inst getMaster] getName]]} {
    incr hold_cells
  }
}
figure hold_cells $hold_cells
reported hold_cells "no limit given" "$hold_cells instances of HB?xp67_ASAP7_75t_* in [file tail $design_db]"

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

# Gated share limit
set gated_limit_pct 95
result clock_gating [expr {$flops > 0 && ![llength $unclocked] && $gated_pct >= $gated_limit_pct}] \
  [format "%d of %d flops behind %d clock gates, %.1f%%, limit %d%%, %d traced to no clock port %s" \
     $gated $flops $gates $gated_pct $gated_limit_pct [llength $unclocked] [lrange $unclocked 0 4]]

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

# Routed clock and SRAM timing
if {![file exists $routed_db]} {
  result routed_timing 0 "missing $routed_db"
} elseif {[file exists $place_db] && [file mtime $routed_db] < [file mtime $place_db]} {
  result routed_timing 0 "[file tail $routed_db] is older than [file tail $place_db]"
} else {
  # Extract the routed wires in a session of their own
  # The extractor drops the router's patches from the database that it reads, so it never runs in this session.
  # extract.tcl names its files after the stage, so it is given a link to the routed database in the work area.
  set work_dir [expr {[info exists ::env(CHECK_DIR)] ? [file normalize $::env(CHECK_DIR)] : "$root_dir/build/checks/targets"}]
  file mkdir $work_dir
  set link $work_dir/routed.odb
  set spef_file $work_dir/routed.spef
  set extract_log $work_dir/extract.log
  if {$link ne $routed_db} {
    file delete $link
    file link -symbolic $link $routed_db
  }
  file delete $spef_file
  puts "targets: extracting $routed_db, log in $extract_log"
  if {[catch {exec env BUILD_DIR=$work_dir EXTRACT_STAGE=routed \
                openroad -exit -no_init -threads $thread_count $flow_dir/extract.tcl >& $extract_log}]} {
    fail "extraction of $routed_db failed, see $extract_log"
  }
  set handle [open $extract_log]
  set extract_text [read $handle]
  close $handle
  if {![regexp -line {^rc: .*$} $extract_text rc_line] || ![regexp -line {^extract: done$} $extract_text]
      || ![file exists $spef_file] || [file size $spef_file] == 0} {
    fail "extraction of $routed_db wrote no parasitics, see $extract_log"
  }
  puts "targets: $rc_line"

  # Read the routed database at both corners
  foreach path [concat $liberty(SS) $liberty(FF) $macro_liberty] {
    if {![file exists $path]} {
      fail "missing $path"
    }
  }
  puts "targets: timing $routed_db at [join $corners { and }]"
  read_db $routed_db
  source $flow_dir/corners.tcl
  source $flow_dir/rc.tcl

  # Read the parasitics ahead of the constraints
  # The SDC picks the register nearest the mean clock arrival as the reference of the port budgets. Read
  # before the SPEF, it would pick that register from timing without wires.
  if {[catch {read_routed $spef_file $corners} message]} {
    fail $message
  }
  if {[catch {read_constraints targets 1} message]} {
    fail $message
  }

  # Check the parasitic annotation
  # The unread register port inputs (reg_wdata[12] up) have no load and no parasitics. Any other
  # unannotated driver means that the SPEF does not match the database.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "cannot read report_parasitic_annotation"
  }
  set bare_pins [regexp -all -inline -line {^\s+\S+/\S+\s*$} $annotation]
  if {[llength $bare_pins]} {
    fail "[llength $bare_pins] drivers without parasitics in $spef_file, first [string trim [lindex $bare_pins 0]]"
  }
  puts "targets: parasitics read into [join $corners { and }], $unannotated unloaded ports without any"

  # Find the SRAMs, flops and clock gates
  set routed_block [ord::get_db_block]
  set srams {}
  set flop_count 0
  set gate_insts {}
  foreach inst [$routed_block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $macro_masters} {
      lappend srams $inst
    } elseif {[is_flop $master]} {
      incr flop_count
    } elseif {[string match ICG* $master]} {
      lappend gate_insts $inst
    }
  }
  if {![llength $srams]} {
    fail "no SRAM in $routed_db"
  }

  # Latency of every register clock pin
  # A latency is the mean of the early and late arrival, as the port budgets count it.
  set latencies [::clock_arrival::latencies]
  set clocked_flops 0
  dict for {clock pins} $latencies {
    dict for {pin times} $pins {
      if {[is_flop [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]]} {
        incr clocked_flops
      }
    }
  }
  if {$clocked_flops != $flop_count} {
    fail "[expr {$flop_count - $clocked_flops}] of $flop_count flops see no clock"
  }

  # Latency of the clock gates
  set gate_latency {}
  foreach inst $gate_insts {
    set pin [get_pins [$inst getName]/CLK]
    if {![llength $pin]} {
      fail "no clock pin on [$inst getName]"
    }
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict size $arrival]} {
      fail "no clock reaches [$inst getName]"
    }
    dict for {clock times} $arrival {
      dict set gate_latency $clock [$inst getName] $times
    }
  }

  # Insertion, skew and gate lead of each clock
  # No limit is set for insertion, skew or gate lead, so they are reported.
  foreach clock {clk cfg_clk} {
    if {![dict exists $latencies $clock]} {
      fail "$clock reaches no register"
    }
    set free {}
    set gated {}
    dict for {pin times} [dict get $latencies $clock] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {![is_flop [[$inst getMaster] getName]]} {
        continue
      }
      set driver [clock_driver [$inst findITerm CLK]]
      foreach corner $corners {
        if {![dict exists $times $corner]} {
          fail "no $corner latency at [get_full_name $pin]"
        }
        switch $driver {
          gate { dict lappend gated $corner [dict get $times $corner] }
          port { dict lappend free $corner [dict get $times $corner] }
          default { fail "the clock of [$inst getName] comes from $driver" }
        }
      }
    }
    if {![dict size $free] || ![dict size $gated] || ![dict exists $gate_latency $clock]} {
      fail "$clock needs free-running flops, gated flops and clock gates to be measured"
    }
    foreach corner $corners {
      set flops [concat [dict get $free $corner] [dict get $gated $corner]]
      set mean [average $flops]
      set free_skew [expr {[tcl::mathfunc::max {*}[dict get $free $corner]] - [tcl::mathfunc::min {*}[dict get $free $corner]]}]
      set gated_skew [expr {[tcl::mathfunc::max {*}[dict get $gated $corner]] - [tcl::mathfunc::min {*}[dict get $gated $corner]]}]
      set leads {}
      dict for {gate times} [dict get $gate_latency $clock] {
        if {![dict exists $times $corner]} {
          fail "no $corner latency at $gate"
        }
        lappend leads [expr {$mean - [dict get $times $corner]}]
      }
      figure insertion_${clock}_${corner}_ps [picoseconds $mean]
      figure skew_free_${clock}_${corner}_ps [picoseconds $free_skew]
      figure skew_gated_${clock}_${corner}_ps [picoseconds $gated_skew]
      figure gate_lead_${clock}_${corner}_ps [picoseconds [average $leads]]
      figure gate_lead_min_${clock}_${corner}_ps [picoseconds [tcl::mathfunc::min {*}$leads]]
      figure gate_lead_max_${clock}_${corner}_ps [picoseconds [tcl::mathfunc::max {*}$leads]]
      reported clock/$clock/$corner "no limit given" [format "%d flops, mean insertion %s ps, skew %s ps over %d free-running and %s ps over %d gated, %d clock gates lead by %s ps (%s to %s)" \
        [llength $flops] [picoseconds $mean] [picoseconds $free_skew] [llength [dict get $free $corner]] \
        [picoseconds $gated_skew] [llength [dict get $gated $corner]] [llength $leads] [picoseconds [average $leads]] \
        [picoseconds [tcl::mathfunc::min {*}$leads]] [picoseconds [tcl::mathfunc::max {*}$leads]]]

      # Measure skew over all registers
      set all_skew [expr {[tcl::mathfunc::max {*}$flops] - [tcl::mathfunc::min {*}$flops]}]
      figure skew_all_${clock}_${corner}_ps [picoseconds $all_skew]
      reported skew/$clock/$corner "no limit given" [format "latest minus earliest register clock pin, %s ps free-running, %s ps gated, %s ps over all %d registers" \
        [picoseconds $free_skew] [picoseconds $gated_skew] [picoseconds $all_skew] [llength $flops]]

      # Lead of each SRAM on the core clock
      # The clock stage hangs the SRAMs 150 ps ahead of the mean register at SS, by its placement estimate.
      # No tolerance is set for that lead, so it is reported against the 150 ps.
      if {$clock ne "clk"} {
        continue
      }
      set sram_leads {}
      foreach inst $srams {
        set pin [get_pins [$inst getName]/clk]
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $arrival clk $corner]} {
          fail "no clk latency at [$inst getName]/clk at $corner"
        }
        set lead [picoseconds [expr {$mean - [dict get $arrival clk $corner]}]]
        set short_name [lindex [split [$inst getName] .] 0]
        figure sram_lead_${short_name}_${corner}_ps $lead
        lappend sram_leads "$short_name $lead"
      }
      reported sram_lead/$corner "planned 150 ps at SS, no tolerance given" "ps ahead of the mean flop: [join $sram_leads {, }]"
    }
  }

  # Worst slack of SRAM paths and of all others
  # Each search frees the path ends of the one before, so their slacks are read at once.
  set sram_names [lmap inst $srams { $inst getName }]
  set sram_worst {}
  foreach corner $corners {
    foreach side {max min} {
      foreach name $sram_names {
        foreach direction {-from -to} {
          set slacks [lmap path [find_timing_paths $direction [get_cells $name] -path_delay $side -corner $corner -group_path_count 1] {
            get_property $path slack
          }]
          if {![llength $slacks]} {
            fail "no $side path $direction $name at $corner"
          }
          set slack [tcl::mathfunc::min {*}$slacks]
          if {![string is double -strict $slack]} {
            fail "unparsed slack $slack $direction $name"
          }
          if {![dict exists $sram_worst $corner $side] || $slack < [lindex [dict get $sram_worst $corner $side] 0]} {
            dict set sram_worst $corner $side [list $slack $name]
          }
        }
      }
    }
  }

  # Time the other paths with the SRAMs cut out
  set_false_path -from [get_cells $sram_names]
  set_false_path -to [get_cells $sram_names]
  foreach corner $corners {
    foreach side {max min} {
      set slack [sta::worst_slack -$side -corner $corner]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        fail "no $side path outside the SRAMs at $corner"
      }
      dict set other_worst $corner $side $slack
    }
  }

  foreach corner $corners {
    lassign [dict get $sram_worst $corner max] sram_setup setup_name
    lassign [dict get $sram_worst $corner min] sram_hold hold_name
    set other_setup [dict get $other_worst $corner max]
    set other_hold [dict get $other_worst $corner min]
    figure sram_setup_${corner}_ps [format %.1f $sram_setup]
    figure sram_hold_${corner}_ps [format %.1f $sram_hold]
    figure other_setup_${corner}_ps [format %.1f $other_setup]
    figure other_hold_${corner}_ps [format %.1f $other_hold]
    reported sram_paths/$corner "estimate on typical-only SRAM views, judged by the timing sign-off" \
      [format "SRAM paths setup %+.1f ps at %s, hold %+.1f ps at %s, other paths setup %+.1f ps, hold %+.1f ps" \
      $sram_setup $setup_name $sram_hold $hold_name $other_setup $other_hold]
  }
}

puts "targets: $passed passed, $failed failed, $reported reported"
if {$failed} {
  puts "CHECK targets FAIL: $failed of [expr {$passed + $failed}] targets"
  exit 1
}
puts "CHECK targets PASS"
