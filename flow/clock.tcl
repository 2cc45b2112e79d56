# Clock tree

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $thread_count
read_db $build_dir/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $flow_dir/corners.tcl
source $flow_dir/chains.tcl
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
# The tree's flavour is the grade's (clock_flavor in setup.tcl).
set buffer BUFx12_ASAP7_75t_$clock_suffix
set clock_library asap7sc7p5t_INVBUF_[dict get $grade_flow $grade_name clock_flavor]_SS_nldm_211120
clock_tree_synthesis -root_buf $buffer -buf_list $buffer -library $clock_library \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# Take out the tree builder's latency buffers
# The builder delays the free-running tree and the early clock gates to the latest gated branch: 105 BUFx12 on
# clk, eight of them in series ahead of the free-running registers, which put the mean insertion at 423 ps at
# SS. Without them the gated registers lie between 300 and 420 ps, and the branches are balanced below to a
# lower target. The two buffers on cfg_clk stay.
set latency_buffers {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_*_clk [$inst getName]] && ![string match *_cfg_clk [$inst getName]]} {
    lappend latency_buffers [$inst getName]
  }
}
if {[llength $latency_buffers]} {
  remove_buffers {*}$latency_buffers
}
puts "clock: [llength $latency_buffers] latency buffers removed from clk"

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

# Buffer clock nets with slow register clock pins
# Sign-off allows 60 ps at a register's clock pin at TT. On the routed layout, gated branches whose registers
# lie apart reached 74 ps there (about 80 ps at SS), while this estimate read them about 25 ps lower. Each
# clock net that gives a register more than 45 ps at SS here gets a buffer at the centre of its loads.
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

# Balance the branches
# Registers are grouped by the clock gate above them, and the free-running registers form one more group
# under the register tree's first buffer. The target is the median register's branch at SS. A branch more
# than 12 ps early gets a BUFx2 in front of its gate, and one more than 12 ps late has its gate and the
# buffers below it moved one flavour faster, once a round.
set free_root [$block findInst clkbuf_regs_0_clk]
if {$free_root eq "NULL"} {
  error "clock: no register tree root clkbuf_regs_0_clk"
}
proc branch_means {gate_of free_root} {
  lassign [::clock_arrival::measure clk] name pins means
  set branch_times {}
  dict for {pin corners} $pins {
    set name [get_full_name $pin]
    set gate [expr {[dict exists $gate_of $name] ? [dict get $gate_of $name] : $free_root}]
    dict lappend branch_times $gate [dict get $corners SS]
  }
  set result {}
  dict for {gate times} $branch_times {
    dict set result $gate [list [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }
  return $result
}
proc branch_cells {gate} {
  set cells [list $gate]
  for {set index 0} {$index < [llength $cells]} {incr index} {
    set inst [lindex $cells $index]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
          lappend cells [$load getInst]
        }
      }
    }
  }
  return $cells
}
estimate_parasitics -placement
set branches [branch_means $gate_of $free_root]
set ordered {}
dict for {gate figures} $branches {
  lappend ordered [list [lindex $figures 1] [lindex $figures 0]]
}
set half [expr {[llength [dict keys $gate_of]] / 2.0}]
set count 0
foreach item [lsort -real -index 0 $ordered] {
  incr count [lindex $item 1]
  if {$count >= $half} {
    set target [lindex $item 0]
    break
  }
}
puts [format "clock: branch target %.1f ps at SS" [expr {$target * 1e12}]]
for {set round 1} {$round <= 8} {incr round} {
  set delayed 0
  set hastened 0
  dict for {gate figures} [branch_means $gate_of $free_root] {
    set mean [lindex $figures 1]
    if {$target - $mean > 12e-12} {
      lassign [$gate getLocation] x y
      set pin [expr {$gate eq $free_root ? "A" : "CLK"}]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_$primary_suffix -load_pins [get_pins [$gate getName]/$pin] \
        -buffer_name branch_delay_buffer -net_name branch_delay_clock \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr delayed
    } elseif {$mean - $target > 12e-12 && $gate ne $free_root} {
      set swapped 0
      foreach inst [branch_cells $gate] {
        set master [[$inst getMaster] getName]
        foreach {slow fast} {_R _L _L _SL} {
          if {[string match *$slow $master]} {
            set faster [string range $master 0 end-[string length $slow]]$fast
            if {[get_lib_cells -quiet */$faster] ne ""} {
              replace_cell [$inst getName] $faster
              incr swapped
            }
            break
          }
        }
      }
      if {$swapped} {
        incr hastened
      }
    }
  }
  estimate_parasitics -placement
  puts [format "clock: round %d, %d branches delayed, %d hastened" $round $delayed $hastened]
  if {!$delayed && !$hastened} {
    break
  }
}
report_clock_tree clock_balanced

# Useful skew on gated branches
# At 833 ps most failing setup paths end on registers behind a few clock gates (the requantizer pipes' tree
# gates) whose launch clock shares only the root buffer with theirs, while the paths from those registers keep
# 400 ps or more (runs/grade_1200.rst). Such a branch is delayed by one BUFx2 ahead of its gate a round, while
# the worst setup slack into its registers is below the margin, the worst slack out of them exceeds the slack
# into them by more than two steps, and the last step gained at least 3 ps into them. Free-running registers
# are not moved, nor is a branch that clocks a register on a port path, since port budgets count from the
# mean register clock and sign-off holds those registers within 5% of the period of it. Skew is settled
# here, before the SRAMs are hung and the chains are reordered by arrival, and hold is repaired after it, at
# the tree and at global route.
if {$useful_skew} {
  set skew_margin 20.0
  set skew_step 20.0
  source $flow_dir/ports.tcl
  set port_regs [port_registers $block]
  set regs_of {}
  set port_gates {}
  foreach pin [sta::all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $gate_of $name]} {
      set gate_name [[dict get $gate_of $name] getName]
      dict lappend regs_of $gate_name [$pin instance]
      if {[dict exists $port_regs [[sta::sta_to_db_inst [$pin instance]] getName]]} {
        dict set port_gates $gate_name 1
      }
    }
  }
  foreach gate_name [dict keys $port_gates] {
    dict unset regs_of $gate_name
  }
  puts "clock: useful skew leaves out [dict size $port_gates] branches with registers on port paths"

  proc branch_room {regs} {
    set into 1e6
    set out 1e6
    foreach reg $regs {
      set pins [$reg pin_iterator]
      while {[$pins has_next]} {
        set pin [$pins next]
        set direction [get_property $pin direction]
        set name [get_property $pin lib_pin_name]
        if {$direction eq "input" && $name eq "D"} {
          set slack [get_property $pin slack_max]
          if {[string is double -strict $slack]} {
            set into [expr {min($into, $slack)}]
          }
        } elseif {$direction eq "output"} {
          set slack [get_property $pin slack_max]
          if {[string is double -strict $slack]} {
            set out [expr {min($out, $slack)}]
          }
        }
      }
      $pins finish
    }
    return [list $into $out]
  }
  estimate_parasitics -placement
  set last_into {}
  set skewed {}
  for {set round 1} {$round <= 10} {incr round} {
    set delayed 0
    dict for {gate_name regs} $regs_of {
      lassign [branch_room $regs] into out
      if {$into >= $skew_margin || $out - $into <= 2 * $skew_step} {
        continue
      }
      if {[dict exists $last_into $gate_name] && $into - [dict get $last_into $gate_name] < 3.0} {
        continue
      }
      dict set last_into $gate_name $into
      set gate [$block findInst $gate_name]
      lassign [$gate getLocation] x y
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_$primary_suffix -load_pins [get_pins $gate_name/CLK] \
        -buffer_name skew_buffer -net_name skew_clock \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      dict incr skewed $gate_name
      incr delayed
    }
    estimate_parasitics -placement
    puts [format "clock: useful skew round %d, %d branches delayed, worst setup %.1f ps" $round $delayed \
      [sta::worst_slack -max]]
    if {!$delayed} {
      break
    }
  }
  dict for {gate_name count} $skewed {
    lassign [branch_room [dict get $regs_of $gate_name]] into out
    puts [format "clock: useful skew %s, %d buffers, worst setup into its registers %.1f ps, out of them %.1f ps" \
      $gate_name $count $into $out]
  }
  puts "clock: useful skew on [dict size $skewed] branches"
  detailed_placement
}

# Hang each SRAM on the register tree, 150 ps ahead of the registers at SS
# Hold into an SRAM is the tight side of its paths: release 1.0, with the SRAMs 43 to 88 ps ahead, ended at
# 4.4 ps of hold into them at FF and 116 ps out of them, with 216 ps of setup into them. A lead of 150 ps at
# SS (about 90 ps at FF) covers the SRAM's hold of 55 ps (with the SDC's derate) and the 25 ps target without
# hold cells, and the setup into the SRAM keeps about 130 ps. Nets below a clock gate are left out, because
# the SRAMs take the free-running clock. Only a tree buffer within 50 um of the pin is taken, and each SRAM
# gets a buffer of its own beside the pin (about 25 ps at SS), because its 25 fF clock pin on a shared tree
# net made the registers below that net up to 40 ps late.
set sram_lead 150e-12
set sram_buffer_delay 25e-12
lassign [::clock_arrival::measure clk] name pins means
set target [expr {[dict get $means SS] - $sram_lead - $sram_buffer_delay}]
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
    if {[[[$driver getInst] getMaster] getName] ne $buffer} {
      continue
    }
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

# Give each SRAM its own clock buffer beside the pin
estimate_parasitics -placement
foreach iterm $sram_pins {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set macro_box [[$iterm getInst] getBBox]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set buffer_x [expr {double([$macro_box xMin]) / $dbu - 3.0}]
  } else {
    set buffer_x [expr {double([$macro_box xMax]) / $dbu + 1.0}]
  }
  insert_buffer -buffer_cell $buffer -load_pins [get_pins [[$iterm getInst] getName]/clk] \
    -buffer_name sram_clock_buffer -net_name sram_clock -location [list $buffer_x [expr {double($pin_y) / $dbu}]]
}

# Reorder the scan chains by clock arrival
# Scan inputs were 35 of the 50 worst hold paths of release 1.0 and took most of its hold cells.
estimate_parasitics -placement
lassign [::clock_arrival::measure clk] name pins means
set latency {}
dict for {pin corners} $pins {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set latency [$inst getName] [dict get $corners SS]
  }
}
set reconnected [reorder_chains $block $latency 32]
puts "clock: $reconnected scan inputs reconnected in clock order"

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
