# Synthesis

yosys -import
source [file join [file dirname [info script]] setup.tcl]
package require json

# Find the sources
if {[info exists ::env(RTL_FILES)]} {
  set rtl_files $::env(RTL_FILES)
} else {
  set handle [open $root_dir/design.json]
  set rtl_files {}
  foreach path [dict get [json::json2dict [read $handle]] files] {
    lappend rtl_files $root_dir/$path
  }
  close $handle
}
puts "synth: [llength $rtl_files] source files"

# Read cells and macros as black boxes
foreach path [concat $liberty(SS) $macro_liberty] {
  read_liberty -overwrite -setattr liberty_cell -lib $path
}

# Elaborate
set slang_args [list --top $design -D SYNTHESIS --ignore-assertions]
foreach master $macro_masters {
  lappend slang_args --blackboxed-module $master
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $design

# Generic synthesis without the adder map
# These are the steps of synth -flatten -noabc, with -keepdc on every optimization. Without it, Yosys merges
# registers of equal input (the four groups' enables) and drops registers of constant input (low sum bits),
# both legal only from a reset state. The RTL comparison starts from any matching state, so each dropped
# partner left its loads unproved (2,758 registers on the routed layout). Arrays become memories that are
# only collected, not widened, so that each word keeps its own register name (load_index_q[1][0]).
hierarchy -check -top $design
yosys proc
check
flatten
opt_expr -keepdc
opt_clean
check
opt -nodffe -nosdff -keepdc
fsm
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory_collect
opt_clean
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap -map +/techmap.v -map $flow_home/platforms/common/lcu_kogge_stone.v
opt -fast -keepdc
hierarchy -check
check

# Name each flop after the register it holds
# Renaming must come before the purge, which drops the inner register names in favour of the top-level nets.
splitnets
yosys rename -wire t:\$_*DFF*
yosys rename -wire t:\$_DLATCH*
opt -purge -keepdc

# Map flops to cells that have a scan twin
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set seq_lib [lsearch -inline $liberty(SS) *SEQ_[lindex $vt_flavors 0]_SS*]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt -keepdc

# Map logic for delay at the slow corner
setundef -zero
set constraint_file $build_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$primary_suffix"
puts $handle "set_load 3.898"
close $handle
set liberty_args {}
foreach path $liberty(SS) {
  if {![string match *SEQ* $path]} {
    lappend liberty_args -liberty $path
  }
}
# Map for 650 ps, not the 941 ps period, because the wide adders gain about 100 ps of wire and
# load at placement. This kept placed WNS at +40 ps instead of +5 ps for 0.35% more cell area.
set mapping_target_ps 650
abc -D $mapping_target_ps -constr $constraint_file {*}$liberty_args {*}$dont_use_args

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_$primary_suffix A Y
check -assert -mapped

# Report size and threshold mix
set stat_args {}
foreach path [concat $liberty(SS) $macro_liberty] {
  lappend stat_args -liberty $path
}
tee -o $build_dir/reports/synth_stat.txt stat {*}$stat_args
set total [llength [split [string trim [tee -q -s result.string select -list t:*_ASAP7_75t_*]] "\n"]]
set slvt [llength [split [string trim [tee -q -s result.string select -list t:*_ASAP7_75t_SL]] "\n"]]
set flops [llength [split [string trim [tee -q -s result.string select -list t:DFF*]] "\n"]]
set slvt_pct [expr {100.0 * $slvt / $total}]
puts [format "synth: %d cells, %d flops, SLVT %.1f%%" $total $flops $slvt_pct]
if {$slvt_pct > $slvt_limit_pct} {
  error [format "synth: SLVT share %.1f%% is over %d%%" $slvt_pct $slvt_limit_pct]
}

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
