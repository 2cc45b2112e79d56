# Scan shift mode

# Grade: the crossing bound
source [file join [file dirname [info script]] grade.sdc]

# Clocks
# Both clocks come from their ports at 100 MHz and stay asynchronous to each other.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Scan enable
# scan_en is held at 1 only where signoff reads this file, so that the flow can time both of its values.
if {[info exists ::SIGNOFF_MODE]} {
  set_case_analysis 1 [get_ports scan_en]
}

source [file join [file dirname [info script]] common.sdc]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set cfg_clock [at_mean_arrival cfg_clk]

# Core ports at half the shift period
set core_inputs {wgt_tdata* wgt_tlast wgt_tvalid raw_tdata* raw_tlast raw_tuser raw_tvalid hdr_tready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}
set core_outputs {wgt_tready raw_tready hdr_tdata* hdr_tlast hdr_tuser hdr_tvalid scan_out*}
set_input_delay {*}$core_clock -max 5000 [get_ports $core_inputs]
set_input_delay {*}$core_clock -min 0 [get_ports $core_inputs]
set_output_delay {*}$core_clock -max 5000 [get_ports $core_outputs]
set_output_delay {*}$core_clock -min 0 [get_ports $core_outputs]

# Register port and the head of chain 15 at half the shift period
set cfg_inputs {reg_req reg_write reg_addr* reg_wdata* scan_in[15]}
set cfg_outputs {reg_ack reg_err reg_rdata* reg_irq}
set_input_delay {*}$cfg_clock -max 5000 [get_ports $cfg_inputs]
set_input_delay {*}$cfg_clock -min 0 [get_ports $cfg_inputs]
set_output_delay {*}$cfg_clock -max 5000 [get_ports $cfg_outputs]
set_output_delay {*}$cfg_clock -min 0 [get_ports $cfg_outputs]
