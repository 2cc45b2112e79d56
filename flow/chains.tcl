# Scan chain order after the clock tree

# Flops of each chain in shift order, traced from scan_in through buffers and the lockup latch
proc chain_members {block chain} {
  set members {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {$net ne "NULL"} {
    set next ""
    set pending [list $net]
    while {$next eq "" && [llength $pending]} {
      set pending [lassign $pending current]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDFH* $master]} {
          set next $inst
          break
        } elseif {[string match DLL* $master] && $pin eq "D"} {
          lappend pending [[$inst findITerm Q] getNet]
        } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
          lappend pending [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$next eq ""} {
      break
    }
    if {[lsearch -exact $members $next] >= 0} {
      error "scan: chain $chain loops at [$next getName]"
    }
    lappend members $next
    set net [[$next findITerm QN] getNet]
  }
  return $members
}

# Reorder each chain by clock arrival inside short windows
# A scan hop into a flop that is clocked later than its source needs hold cells. Inside each window of 32
# consecutive flops of the placed order, the flops are taken from the latest clock to the earliest, so that
# only the hop from one window to the next can be clocked late. Each chain keeps its members, its head and
# tail, and chain 15 its cfg_clk flops, lockup latch and first core flop ahead of the rest. The arrival of each
# core flop is given in the dictionary latency, keyed by instance name.
proc reorder_chains {block latency window} {
  global scan_chain_count
  set moved 0
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set members [chain_members $block $chain]
    set first 0
    while {$first < [llength $members] && ![dict exists $latency [[lindex $members $first] getName]]} {
      incr first
    }
    incr first
    set last [expr {[llength $members] - 2}]
    if {$last - $first < 2} {
      continue
    }
    set order [lrange $members 0 [expr {$first - 1}]]
    for {set start $first} {$start <= $last} {incr start $window} {
      set group [lrange $members $start [expr {min($start + $window - 1, $last)}]]
      set keyed [lmap inst $group {list $inst [dict get $latency [$inst getName]]}]
      lappend order {*}[lmap entry [lsort -real -decreasing -index 1 $keyed] {lindex $entry 0}]
    }
    lappend order [lindex $members end]
    if {[llength $order] != [llength $members]} {
      error "scan: chain $chain lost flops in reordering"
    }
    for {set index $first} {$index < [llength $order]} {incr index} {
      set inst [lindex $order $index]
      set previous [lindex $order [expr {$index - 1}]]
      set old_index [lsearch -exact $members $inst]
      if {$previous eq [lindex $members [expr {$old_index - 1}]]} {
        continue
      }
      set input [$inst findITerm SI]
      set old_net [$input getNet]
      $input disconnect
      $input connect [[$previous findITerm QN] getNet]
      remove_unloaded_buffers $old_net
      incr moved
    }
  }
  return $moved
}

# Remove buffers left without loads, back to the driving flop
proc remove_unloaded_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if {$loads || $driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set buffer [$driver getInst]
    set upstream [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $upstream
  }
}
