# Corners and constraints after placement

# Read both corners
# The SRAMs have a typical view only, so it serves both corners and the SDC derates it.
define_corners SS FF
source $platform_dir/liberty_suppressions.tcl
foreach corner $corners {
  foreach path [concat $liberty($corner) $macro_liberty] {
    read_liberty -corner $corner $path
  }
}

# Scan flops keep their width after placement, because the slice registers are fixed in rows that leave them
# no room to grow.
set_dont_use [concat $dont_use SDFHx2_* SDFHx3_* SDFHx4_*]

# Wire models
# The platform models clock wires at 51 ohm/um, which is the resistance of thin wire. The tree is routed on
# M4 to M7, so it is estimated as M5 (19 ohm/um).
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Read the functional constraints
# Port budgets follow the clock tree once it is built. Any warning while reading means a name matched nothing.
proc read_constraints {stage tree_built} {
  global root_dir
  set ::clock_tree_built $tree_built
  set sdc_file $root_dir/constraints/func.sdc
  tee -variable sdc_log -quiet "source $sdc_file"
  if {[regexp -line {^\[WARNING STA-\d+\].*$} $sdc_log warning]} {
    error "$stage: $warning"
  }
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }

  # scan_en is held at 0 in functional mode and changes only in scan shift, whose clocks run at 10 ns. The
  # flow times its setup against that period, with hold kept at the same edge, so that repair does not buffer
  # 12,600 scan enables to a functional cycle that they never see. Shift itself is checked in the shift mode.
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
  set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks cfg_clk]
  puts "$stage: constraints from $sdc_file, tree built $tree_built"
}

# Slack by corner
proc report_corner_timing {stage} {
  foreach corner {SS FF} {
    set setup [sta::worst_slack -max -corner $corner]
    set setup_tns [sta::total_negative_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    set hold_tns [sta::total_negative_slack -min -corner $corner]
    puts [format "%s: %s setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $stage $corner $setup $setup_tns $hold $hold_tns]
  }
  report_checks -path_delay max -corner SS -group_path_count 5 -format end
  report_checks -path_delay min -corner FF -group_path_count 5 -format end
  report_checks -path_delay max -corner SS -fields {slew cap fanout} -digits 1
}

# Clock latency at the registers and at the SRAMs
# The latency of a register is the mean of its early and late arrival, as the port budgets count it.
proc report_clock_tree {stage} {
  foreach clock {clk cfg_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    set by_corner {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend by_corner $corner $time
      }
    }
    dict for {corner times} $by_corner {
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts [format "%s: %s %s latency %.1f to %.1f ps, mean %.1f, spread %.1f, %d registers" $stage $clock $corner \
        [expr {$low * 1e12}] [expr {$high * 1e12}] [expr {[dict get $means $corner] * 1e12}] \
        [expr {($high - $low) * 1e12}] [llength $times]]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [get_pins [$inst getName]/clk]
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      dict for {corner time} $corners {
        puts [format "%s: %s %s %s latency %.1f ps" $stage [get_full_name $pin] $clock $corner [expr {$time * 1e12}]]
      }
    }
  }
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
}

# Repair hold with the kit's delay cells
# The platform bars every *xp* cell, the HB delay cells among them. Hold repair may use them, so that a miss
# takes one delay cell rather than a string of buffers.
proc repair_hold {margin} {
  set delay_cells [get_lib_cells */HB?xp67_ASAP7_75t_*]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $delay_cells
}
