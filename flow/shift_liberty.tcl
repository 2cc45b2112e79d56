# Cell views for scan shift

# Copy the sequential views with the clock gates' open condition removed
# Each ICG's falling arc from CLK to GCLK carries the condition (ENA) + (!ENA * SE). With SE held at 1, as
# scan_en is in scan shift, OpenSTA then passes no rising edge through the gate and leaves every register
# behind it untimed. The copies drop that condition, and every other view is returned as it is.
proc shift_liberty {paths copy_dir} {
  set condition {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
  file mkdir $copy_dir
  set result {}
  foreach path $paths {
    if {![string match *_SEQ_* [file tail $path]]} {
      lappend result $path
      continue
    }
    set source [open $path]
    set text [read $source]
    close $source
    set gates [regexp -all {cell \(ICG} $text]
    set count [regsub -all $condition $text {\1} text]
    if {$gates && !$count} {
      error "shift_liberty: $path has clock gates without the open condition"
    }
    set copy $copy_dir/[file tail $path]
    set target [open $copy w]
    puts -nonewline $target $text
    close $target
    puts "shift_liberty: [file tail $path], $count conditions removed from $gates clock gates"
    lappend result $copy
  }
  return $result
}
