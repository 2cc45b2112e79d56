# Clock tree

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $thread_count
read_db $build_dir/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $flow_dir/corners.tcl
read_constraints clock 0

# Move each clock gate to its registers
# The placer puts a gate beside the logic of its enable, up to 85 um from the registers that it clocks, and the
# gated branch then starts there. At the centre of its registers the gate's own tree is shortest.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {!$count} {
    error "clock: [$inst getName] clocks nothing"
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  incr moved
}
detailed_placement
puts "clock: $moved clock gates moved to their registers"

# Take the SRAMs off the clock net
# The tree builder would give the seven SRAMs their own early branch, so they are hung on the register tree
# once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    if {[[$iterm getNet] getName] ne "clk"} {
      error "clock: [$inst getName] is not clocked by clk"
    }
    $iterm disconnect
    lappend sram_pins $iterm
  }
}
puts "clock: [llength $sram_pins] SRAM clock pins set aside"

# Build both trees
set buffer BUFx12_ASAP7_75t_$primary_suffix
clock_tree_synthesis -root_buf $buffer -buf_list $buffer -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# Drive the core tree from a buffer at the pin
# Without it the port's own driver (BUFx2 in the SDC) drives the wire to the tree's root, 60 ps with a
# 133 ps slew at SS. The buffer and its net get different base names, because insert_buffer can give both
# the same number and the written netlist then names a cell and a wire alike.
set box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
insert_buffer -buffer_cell $buffer -net clk -buffer_name clk_root_buffer -net_name clk_root \
  -location [list [expr {double([$box xMax]) / $dbu + 1.0}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]

# Legalize the tree buffers
detailed_placement
estimate_parasitics -placement
read_constraints clock 1

# Hang each SRAM on the register tree, 100 ps ahead of the registers at SS
# The SRAM's hold of 50 ps is then covered by the clock-to-output of the registers that launch into it, while
# its reads (218 ps from the clock) gain the same 100 ps. Nets below a clock gate are left out, because the
# SRAMs take the free-running clock. Only a driver within 50 um of the pin is taken, so that the last wire
# stays short.
lassign [::clock_arrival::measure clk] name pins means
set target [expr {[dict get $means SS] - 100e-12}]
set free_nets [list [$block findNet clk]]
for {set index 0} {$index < [llength $free_nets]} {incr index} {
  foreach iterm [[lindex $free_nets $index] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend free_nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
set reach [expr {50 * $dbu}]
foreach iterm $sram_pins {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach net [lrange $free_nets 1 end] {
    set driver [$net getFirstOutput]
    lassign [[$driver getInst] getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) > $reach} {
      continue
    }
    set pin [get_pins [[$driver getInst] getName]/Y]
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk SS]
    if {$best eq "" || abs($arrival - $target) < $best_error} {
      set best $net
      set best_error [expr {abs($arrival - $target)}]
      set best_arrival $arrival
    }
  }
  if {$best eq ""} {
    error "clock: no free clock net within 50 um of [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts [format "clock: %s on %s, driven at %.1f ps at SS" [[$iterm getInst] getName] [$best getName] [expr {$best_arrival * 1e12}]]
}

# Buffer clock nets with slow register clock pins
# Sign-off allows 60 ps at a register's clock pin at TT. On the routed layout, gated branches whose registers
# lie apart reached 74 ps there (about 80 ps at SS), while this estimate read them about 25 ps lower. Each
# clock net that gives a register more than 45 ps at SS here gets a buffer at the centre of its loads. The
# SRAMs' clock pins keep the drivers chosen above.
estimate_parasitics -placement
set slow_nets {}
foreach pin [sta::all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    continue
  }
  if {[get_property $pin slew_max] > 45.0} {
    set net [get_nets -of_objects $pin]
    dict set slow_nets [get_full_name $net] $net
  }
}
dict for {name sta_net} $slow_nets {
  set net [sta::sta_to_db_net $sta_net]
  set sum_x 0
  set sum_y 0
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      set box [[$iterm getInst] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set count [llength $loads]
  insert_buffer -buffer_cell $buffer -load_pins $loads -buffer_name slew_buffer -net_name slew_clock \
    -location [list [expr {double($sum_x) / $count / $dbu}] [expr {double($sum_y) / $count / $dbu}]]
  puts [format "clock: %s buffered at the centre of its %d loads" $name $count]
}
puts "clock: [dict size $slow_nets] clock nets buffered for slew"
detailed_placement

# Find the clock gate above each register
set gate_of {}
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  set gate ""
  while {$gate eq "" && [llength [[$iterm getNet] getBTerms]] == 0} {
    set driver [[$iterm getNet] getFirstOutput]
    if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate [$driver getInst]
    } else {
      set iterm [[$driver getInst] findITerm A]
    }
  }
  if {$gate ne ""} {
    dict set gate_of [get_full_name $pin] $gate
  }
}

# Delay the early gated branches
# The tree builder balances the gated branches only coarsely, and their registers see the clock up to 60 ps
# before the free-running ones at SS. That costs hold buffers on every scan and data path between branches.
# A branch more than 15 ps ahead of the free-running registers gets a buffer in front of its gate, one a round.
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name pins means
  set free_times {}
  set branch_times {}
  dict for {pin corners} $pins {
    set time [dict get $corners SS]
    set name [get_full_name $pin]
    if {[dict exists $gate_of $name]} {
      dict lappend branch_times [dict get $gate_of $name] $time
    } else {
      lappend free_times $time
    }
  }
  set target [expr {[tcl::mathop::+ {*}$free_times] / [llength $free_times]}]
  set delayed 0
  dict for {gate times} $branch_times {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$target - $mean > 15e-12} {
      lassign [$gate getLocation] x y
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_$primary_suffix -load_pins [get_pins [$gate getName]/CLK] \
        -buffer_name gate_delay_buffer -net_name gate_delay_clock -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr delayed
    }
  }
  puts [format "clock: round %d, free-running registers at %.1f ps, %d gated branches delayed" $round [expr {$target * 1e12}] $delayed]
  if {!$delayed} {
    break
  }
}
detailed_placement
write_db $build_dir/4_1_tree.odb

estimate_parasitics -placement
report_clock_tree clock
report_corner_timing clock_before_repair

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_hold 3

# Legalize the repairs
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Timing after the tree
estimate_parasitics -placement
report_clock_tree clock
report_corner_timing clock
report_design_area

write_db $build_dir/4_cts.odb
puts "clock: done"
