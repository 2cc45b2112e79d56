# Registers on port paths
# Shared by the clock stage, which keeps useful skew off them, and the ECO, which keeps them near the mean.
# A register is on a port path if an input port reaches its data pin, or it reaches an output port, through
# logic alone. The clock, scan enable and reset ports are left out.
proc is_register {inst} {
  return [regexp {^(SDF|DFF|DLL)} [[$inst getMaster] getName]]
}
proc port_registers {block} {
  set found {}
  set seen {}
  set queue {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni {clk cfg_clk scan_en rst_n cfg_rst_n}} {
      lappend queue [$bterm getNet]
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[is_register $inst]} {
        dict set found [$inst getName] 1
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  set seen {}
  set queue {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend queue [$bterm getNet]
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || [dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    if {[is_register $inst]} {
      dict set found [$inst getName] 1
      continue
    }
    foreach in [$inst getITerms] {
      if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
        lappend queue [$in getNet]
      }
    }
  }
  return $found
}

