# bahia_mcf in scan shift mode

# Clocks
# The functional period still bounds the resets and crossings (see the
# common constraints). Revision C sets its own before reading this file.
if {![info exists clk_period]} {
  set clk_period 889
}
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

source [file join [file dirname [info script]] bahia_mcf_common.tcl]

# Test mode
# scan_en is held high while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# Port budgets
# Every port gets 40% of the 10 ns period against the clock of its domain.
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

set clk_inputs [get_ports {smp* ups_* cap_in* scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set clk_outputs [get_ports {dns_* cap_out* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$clk_edge -max 4000 $clk_inputs
set_input_delay {*}$clk_edge -min 0 $clk_inputs
set_output_delay {*}$clk_edge -max 4000 $clk_outputs
set_output_delay {*}$clk_edge -min 0 $clk_outputs

set pclk_inputs [get_ports {paddr* psel penable pwrite pwdata* scan_in[5]}]
set pclk_outputs [get_ports {prdata* pready pslverr scan_out[5]}]
set_input_delay {*}$pclk_edge -max 4000 $pclk_inputs
set_input_delay {*}$pclk_edge -min 0 $pclk_inputs
set_output_delay {*}$pclk_edge -max 4000 $pclk_outputs
set_output_delay {*}$pclk_edge -min 0 $pclk_outputs

# Free scan enable
# With scan_en left free (the project's own shift timing), scan_en also
# reaches chain 5 and the bridge's clock gates on pclk. It is then timed
# against pclk as well, and not from one clock's registers to the other's
# through it, because the tester drives it against both shift clocks.
if {[info exists ::env(MCF_FREE_SCAN_ENABLE)] && $::env(MCF_FREE_SCAN_ENABLE)} {
  set_input_delay {*}$pclk_edge -max 4000 -add_delay [get_ports scan_en]
  set_input_delay {*}$pclk_edge -min 0 -add_delay [get_ports scan_en]
  set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pclk]
  set_false_path -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]
}
