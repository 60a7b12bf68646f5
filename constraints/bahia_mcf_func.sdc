# bahia_mcf in functional mode

# Clocks
# Revision C sets its own period before reading this file.
if {![info exists clk_period]} {
  set clk_period 889
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

source [file join [file dirname [info script]] bahia_mcf_common.tcl]

# Test mode
# scan_en is low in functional use. The layout flow sets MCF_FREE_SCAN_ENABLE
# to 1 and leaves it free, so that repair sees the shift paths too.
if {!([info exists ::env(MCF_FREE_SCAN_ENABLE)] && $::env(MCF_FREE_SCAN_ENABLE))} {
  set_case_analysis 0 [get_ports scan_en]
}

# Port budgets
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# Converter samples
set_input_delay {*}$clk_edge -max 360 [get_ports smp*]
set_input_delay {*}$clk_edge -min 0 [get_ports smp*]

# Board link and capture bus
set_input_delay {*}$clk_edge -max 440 [get_ports {ups_* cap_in*}]
set_input_delay {*}$clk_edge -min 0 [get_ports {ups_* cap_in*}]
set_output_delay {*}$clk_edge -max 440 [get_ports {dns_* cap_out*}]
set_output_delay {*}$clk_edge -min 0 [get_ports {dns_* cap_out*}]

# APB
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$pclk_edge -max 4000 $apb_inputs
set_input_delay {*}$pclk_edge -min 0 $apb_inputs
set_output_delay {*}$pclk_edge -max 4000 $apb_outputs
set_output_delay {*}$pclk_edge -min 0 $apb_outputs

# Scan
# Chains 0 to 4 shift on clk and chain 5 on pclk. Scan ports get 40% of their
# clock's period in both modes.
set scan_side [expr {ceil(0.4 * $clk_period)}]
set clk_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$clk_edge -max $scan_side $clk_scan_inputs
set_input_delay {*}$clk_edge -min 0 $clk_scan_inputs
set_output_delay {*}$clk_edge -max $scan_side $clk_scan_outputs
set_output_delay {*}$clk_edge -min 0 $clk_scan_outputs
set_input_delay {*}$pclk_edge -max 4000 [get_ports {scan_in[5]}]
set_input_delay {*}$pclk_edge -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$pclk_edge -max 4000 [get_ports {scan_out[5]}]
set_output_delay {*}$pclk_edge -min 0 [get_ports {scan_out[5]}]

# Free scan enable
# With scan_en left free in the layout flow, scan_en also reaches chain 5 and
# the bridge's clock gates on pclk, so it is budgeted against pclk as well,
# as in the shift mode, and its hold into the pclk flops gets repaired.
if {[info exists ::env(MCF_FREE_SCAN_ENABLE)] && $::env(MCF_FREE_SCAN_ENABLE)} {
  set_input_delay {*}$pclk_edge -max 4000 -add_delay [get_ports scan_en]
  set_input_delay {*}$pclk_edge -min 0 -add_delay [get_ports scan_en]
  set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pclk]
  set_false_path -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]
}
