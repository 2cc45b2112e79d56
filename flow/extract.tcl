# Extract a routed database
# In a session of its own, because the extractor drops the router's patches from the database that it reads.
# EXTRACT_STAGE names the database and the SPEF file: 5_route, 5_2_eco.

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/rc.tcl
set_thread_count $thread_count
set stage $::env(EXTRACT_STAGE)
read_db $build_dir/$stage.odb
extract_routed $build_dir/$stage.spef
puts "extract: done"
