# Functional mode

# Grade: the core clock period, the stream budgets and the crossing bound
source [file join [file dirname [info script]] grade.sdc]

# Clocks
create_clock -name clk -period [dict get $grade period] [get_ports clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Scan enable
# scan_en is held at 0 only where signoff reads this file. The flow leaves it free, so that placement and
# repair also see the scan enable and shift paths.
if {[info exists ::SIGNOFF_MODE]} {
  set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] common.sdc]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set cfg_clock [at_mean_arrival cfg_clk]

# Weight stream
set_input_delay {*}$core_clock -max [dict get $grade wgt] [get_ports {wgt_tdata* wgt_tlast wgt_tvalid}]
set_input_delay {*}$core_clock -min 0 [get_ports {wgt_tdata* wgt_tlast wgt_tvalid}]
set_output_delay {*}$core_clock -max [dict get $grade wgt] [get_ports wgt_tready]
set_output_delay {*}$core_clock -min 0 [get_ports wgt_tready]

# Raw input stream
set_input_delay {*}$core_clock -max [dict get $grade raw] [get_ports {raw_tdata* raw_tlast raw_tuser raw_tvalid}]
set_input_delay {*}$core_clock -min 0 [get_ports {raw_tdata* raw_tlast raw_tuser raw_tvalid}]
set_output_delay {*}$core_clock -max [dict get $grade raw] [get_ports raw_tready]
set_output_delay {*}$core_clock -min 0 [get_ports raw_tready]

# HDR output stream
set_input_delay {*}$core_clock -max [dict get $grade hdr] [get_ports hdr_tready]
set_input_delay {*}$core_clock -min 0 [get_ports hdr_tready]
set_output_delay {*}$core_clock -max [dict get $grade hdr] [get_ports {hdr_tdata* hdr_tlast hdr_tuser hdr_tvalid}]
set_output_delay {*}$core_clock -min 0 [get_ports {hdr_tdata* hdr_tlast hdr_tuser hdr_tvalid}]

# Register port
set_input_delay {*}$cfg_clock -max 1800 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$cfg_clock -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$cfg_clock -max 1800 [get_ports {reg_ack reg_err reg_rdata* reg_irq}]
set_output_delay {*}$cfg_clock -min 0 [get_ports {reg_ack reg_err reg_rdata* reg_irq}]

# Scan ports at half the period of their clock
# Chain 15 starts with the cfg_clk flops, so its input belongs to cfg_clk. Every chain ends on a clk flop.
set core_scan_inputs {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}
set_input_delay {*}$core_clock -max [expr {[dict get $grade period] / 2.0}] [get_ports $core_scan_inputs]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_inputs]
set_input_delay {*}$cfg_clock -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$core_clock -max [expr {[dict get $grade period] / 2.0}] [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
