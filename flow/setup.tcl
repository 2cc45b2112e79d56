# Flow setup

set design ajloun_hdr
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]

# Speed grade
# Each grade is a sign-off level of the same design, built into a folder of its own. GRADE (from make) names
# it, and constraints/grade.sdc gives its period, budgets and crossing bound. The base grade is the design's
# own level.
set GRADE [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : $design}]
set grade_name $GRADE
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? [file normalize $::env(BUILD_DIR)] : "$root_dir/build/$grade_name"}]
set signoff_dir $root_dir/build/signoff/$grade_name

# Flow settings of each grade
# useful_skew: the clock stage delays gated branches whose registers end failing setup paths while the paths
# from them have room (flow/clock.tcl). clock_flavor: the threshold flavour of the clock tree's buffers. The
# base grade is built without useful skew. An SLVT tree for the 1200 MHz grade shortened the insertion by
# 44 ps but ended global route 20 ps worse than LVT (attempt 3 in runs/grade_1200.rst), so both grades keep
# LVT tree buffers.
set grade_flow {
  ajloun_hdr      {useful_skew 0 clock_flavor LVT}
  ajloun_hdr_1200 {useful_skew 1 clock_flavor LVT}
}
if {![dict exists $grade_flow $grade_name]} {
  error "setup: unknown grade $grade_name"
}
set useful_skew [dict get $grade_flow $grade_name useful_skew]
set thread_count 4

# Platform
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L

# Threshold flavours, LVT first for flops, ties and buffers
set vt_flavors {LVT RVT SLVT}
set vt_suffix {LVT L RVT R SLVT SL}
set primary_suffix [dict get $vt_suffix [lindex $vt_flavors 0]]
set clock_suffix [dict get $vt_suffix [dict get $grade_flow $grade_name clock_flavor]]

# Physical views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavors {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
}
set macro_masters {fakeram_256x64 fakeram7_64x256}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
}

# Timing views by corner
# The kit ships most cell views gzipped and ABC reads no gzip, so the Makefile unpacks run-time copies into lib/.
set lib_dir $build_dir/lib
set corners {SS FF}
foreach corner $corners {
  set liberty($corner) {}
  foreach vt $vt_flavors {
    foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      lappend liberty($corner) $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$stamp.lib
    }
  }
}

# The fakeram views are typical only and serve both corners.
set macro_liberty {}
foreach master $macro_masters {
  lappend macro_liberty $platform_dir/lib/NLDM/$master.lib
}

# Synthesis
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set tie_high [list TIEHIx1_ASAP7_75t_$primary_suffix H]
set tie_low [list TIELOx1_ASAP7_75t_$primary_suffix L]
set slvt_limit_pct 35

# Floorplan
# The outline is frozen: 218.700 x 145.800 um, as the specification's floorplan section gives it. It was derived
# from the frozen netlist at 53% starting utilization and is now a figure agreed with the parent, so a later
# netlist changes only the utilization on it. The floorplan fails when that drifts more than one point from 53%.
set die_width 218.700
set die_height 145.800
set utilization 0.53
set utilization_tolerance 0.01
set die_aspect 1.5
set core_margin 2.16
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set pin_layer_horizontal M4
set pin_layer_vertical M5
set supply_pin_layer M9

# Scan
set scan_chain_count 16
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set lockup_cell DLLx1_ASAP7_75t_$primary_suffix

# Placement
set place_density 0.62
