# Constraints common to both modes

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 6 [all_outputs]

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their delays take a 10% derate each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# Reset inputs
# rst_n and cfg_rst_n are asynchronous and reach only the clear pins of the reset synchronizers. Their edges are
# bounded to one core period (the grade's bound, from grade.sdc), and hold is not checked because the
# synchronizers release on their own clock.
set_max_delay [dict get $grade bound] -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Crossings between clk and cfg_clk
# Every path between the two clocks ends on a synchronizer's first stage, on a register that a synchronized
# handshake enables, or (in shift) on the core flop after the lockup latch. Each is bounded to one core period
# (the grade's bound) so that the data settles before the synchronized control uses it, and hold across the
# clocks is not checked.
set_max_delay [dict get $grade bound] -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay [dict get $grade bound] -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
