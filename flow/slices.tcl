# Slice placement

# Lane registers
# Each lane is a horizontal slice of rows, lane 0 in the south and the four groups of eight stacked north.
# A register's bits run west to east from bit 0 along one row of the lane, over the given part of the lane's width.
#   register       name, with {lane} and {bit}                                   row  west  east
set lane_slices {
  weight         {u_lane_array.g_lane[{lane}].u_lane.weight_q[{bit}]}           2   0.00  0.14
  activation     {u_lane_array.g_lane[{lane}].u_lane.activation_q[{bit}]}       4   0.00  0.14
  partial_sum    {u_lane_array.g_lane[{lane}].u_lane.partial_sum_q[{bit}]}      2   0.20  0.46
  partial_carry  {u_lane_array.g_lane[{lane}].u_lane.partial_carry_q[{bit}]}    4   0.20  0.46
  product        {u_lane_array.g_lane[{lane}].u_lane.product_q[{bit}]}          3   0.50  0.76
  accumulator    {u_lane_array.g_lane[{lane}].u_lane.accumulator_q[{bit}]}      5   0.62  1.00
}

# Window registers
# Each window is a block of bit slices across its band: bit 0 in the west, one row for each entry, entry 0 in
# the south. Windows that share a band are stacked from the south in the order given. A window held in one
# packed vector names its bits by {index}, which splits into entries of the given width.
#   window           name, with {entry} and {bit}, or {index}                 width  band
set window_slices {
  raw_window       {u_raw_window.window_q[{index}]}                          32    windows
  feature_window   {u_feature_window.window_q[{index}]}                      64    windows
  apply_window     {u_apply_window.g_column[{entry}].entry_q[{bit}]}         144   south_east
}

set lane_count 32
set lane_rows 7
set window_row_step 2

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth]}]

# Find the bands from the macros
proc macro_box {block pattern} {
  set box {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set bbox [$inst getBBox]
      set corners [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
      if {$box eq ""} {
        set box $corners
      } else {
        set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
                      [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
      }
    }
  }
  if {$box eq ""} {
    error "slices: no macro matches $pattern"
  }
  return $box
}

set core [$block getCoreArea]
set keepout [expr {round(2.16 * $dbu)}]
set banks [macro_box $block u_weight_bank*]
set memory_row [macro_box $block u_*_rows*]
set array_x0 [expr {[lindex $banks 2] + round(16.0 * $dbu)}]
set array_x1 [lindex $memory_row 2]
set window_y0 [expr {[lindex $memory_row 3] + $keepout}]
set lane_height [expr {$lane_rows * $row_height}]
set array_y1 [expr {[$core yMax] - round(16.2 * $dbu)}]
set array_y0 [expr {$array_y1 - $lane_count * $lane_height}]
dict set bands windows [list $array_x0 $window_y0 $array_x1 $array_y0]
dict set bands south_east [list [expr {$array_x1 + 2 * $keepout}] [expr {[$core yMin] + $keepout}] [expr {[$core xMax] - $keepout}] [lindex $memory_row 3]]
if {$array_y0 < $window_y0 + 10 * $row_height} {
  error "slices: the lanes leave no room for the windows"
}

# Free sites by row
# Taps, end caps and cut rows stay where they are, and each register takes the nearest free span right or left of its site.
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict lappend rows $y [list $x [expr {$x + [$row getSiteCount] * $site_width}] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set bbox [$inst getBBox]
    dict lappend taken [$bbox yMin] [list [$bbox xMin] [$bbox xMax]]
  }
}

proc claim_site {inst x y} {
  upvar #0 rows rows taken taken site_width site_width row_height row_height
  set y [expr {int(round(double($y) / $row_height) * $row_height)}]
  if {![dict exists $rows $y]} {
    set y [expr {$y + $row_height}]
  }
  set width [[$inst getMaster] getWidth]
  foreach segment [dict get $rows $y] {
    lassign $segment row_x0 row_x1 orient
    if {$x < $row_x0 || $x >= $row_x1} {
      continue
    }
    set start [expr {$row_x0 + (($x - $row_x0) / $site_width) * $site_width}]
    for {set step 0} {$step < 400} {incr step} {
      foreach candidate [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
        if {$candidate < $row_x0 || $candidate + $width > $row_x1} {
          continue
        }
        set free 1
        if {[dict exists $taken $y]} {
          foreach span [dict get $taken $y] {
            if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
              set free 0
              break
            }
          }
        }
        if {$free} {
          dict lappend taken $y [list $candidate [expr {$candidate + $width}]]
          $inst setOrient $orient
          $inst setLocation $candidate $y
          $inst setPlacementStatus FIRM
          return
        }
      }
    }
  }
  error "slices: no free site near [expr {double($x) / [[ord::get_db_block] getDbUnitsPerMicron]}], \
    [expr {double($y) / [[ord::get_db_block] getDbUnitsPerMicron]}] for [$inst getName]"
}

# Turn a table name into a pattern over instance names
proc name_pattern {name fields} {
  set pattern [string map {. \\. [ \\[ ] \\]} $name]
  foreach field $fields {
    set pattern [string map [list "{$field}" {(\d+)}] $pattern]
  }
  return "^$pattern\(\\\$.*\)?\$"
}

# Collect the registers of every slice
set lane_patterns {}
foreach {register name row west east} $lane_slices {
  lappend lane_patterns $register [name_pattern $name {lane bit}]
}
set window_patterns {}
foreach {window name width band} $window_slices {
  lappend window_patterns $window [name_pattern $name {entry bit index}] $width [string match "*{index}*" $name]
}
set found {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  foreach {register pattern} $lane_patterns {
    if {[regexp $pattern $name -> lane bit]} {
      dict lappend found $register [list $lane $bit $inst]
    }
  }
  foreach {window pattern width packed} $window_patterns {
    if {$packed && [regexp $pattern $name -> index]} {
      dict lappend found $window [list [expr {$index / $width}] [expr {$index % $width}] $inst]
    } elseif {!$packed && [regexp $pattern $name -> entry bit]} {
      dict lappend found $window [list $entry $bit $inst]
    }
  }
}

# Place the lanes
# Bits are spaced by their rank, so that a register whose constant bits synthesis removed still spans its part.
set array_width [expr {$array_x1 - $array_x0}]
set placed 0
foreach {register name row west east} $lane_slices {
  if {![dict exists $found $register]} {
    error "slices: no register matches $name"
  }
  set bits [lsort -integer -unique [lmap entry [dict get $found $register] {lindex $entry 1}]]
  foreach entry [dict get $found $register] {
    lassign $entry lane bit inst
    set rank [lsearch -exact -integer -sorted $bits $bit]
    set x [expr {$array_x0 + round($array_width * ($west + ($east - $west) * ($rank + 0.5) / [llength $bits]))}]
    set y [expr {$array_y0 + $lane * $lane_height + $row * $row_height}]
    claim_site $inst $x $y
    incr placed
  }
  puts "slices: $register [llength [dict get $found $register]] registers in $lane_count lanes"
}

# Place the windows
# An entry too wide for one row folds onto several, so that registers fill at most 80% of a row.
foreach {window name width band} $window_slices {
  if {![dict exists $found $window]} {
    error "slices: no register matches $name"
  }
  lassign [dict get $bands $band] x0 y0 x1 y1
  set members [dict get $found $window]
  set bits [lsort -integer -unique [lmap entry $members {lindex $entry 1}]]
  set entries [lsort -integer -unique [lmap entry $members {lindex $entry 0}]]
  set flop_width [[[lindex $members 0 2] getMaster] getWidth]
  set folds [expr {int(ceil([llength $bits] * $flop_width / (0.8 * ($x1 - $x0))))}]
  set per_row [expr {int(ceil(double([llength $bits]) / $folds))}]
  set entry_rows [expr {$folds * $window_row_step}]
  if {$y0 + [llength $entries] * $entry_rows * $row_height > $y1} {
    error "slices: $window needs [llength $entries] entries of $folds rows, more than its band holds"
  }
  foreach entry $members {
    lassign $entry index bit inst
    set rank [lsearch -exact -integer -sorted $bits $bit]
    set slot [lsearch -exact -integer -sorted $entries $index]
    set x [expr {$x0 + round(($x1 - $x0) * ($rank % $per_row + 0.5) / $per_row)}]
    set y [expr {$y0 + ($slot * $entry_rows + ($rank / $per_row) * $window_row_step + 1) * $row_height}]
    claim_site $inst $x $y
    incr placed
  }
  dict set bands $band [list $x0 [expr {$y0 + [llength $entries] * $entry_rows * $row_height}] $x1 $y1]
  puts "slices: $window [llength $entries] entries of [llength $bits] bits on $folds rows each"
}
puts "slices: $placed registers fixed"
