# Fill and final database

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $thread_count
read_db $build_dir/5_2_eco.odb
set block [ord::get_db_block]

# Fill every free site
# Fillers carry only the rails, so they go in after routing without touching a wire. Each threshold flavour
# has its own implant layer, so a gap takes the filler of its neighbours' flavour.
set fillers {}
foreach vt $vt_flavors {
  lappend fillers FILLER_ASAP7_75t_[dict get $vt_suffix $vt] FILLERxp5_ASAP7_75t_[dict get $vt_suffix $vt]
}
filler_placement $fillers
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Write the database, DEF and netlist
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
puts "final: database written"

# Stream to GDS
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python $flow_dir/stream.py $design $build_dir/6_final.def $build_dir/6_final.gds >@ stdout 2>@ stderr
puts "final: done"
