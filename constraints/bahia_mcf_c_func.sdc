# bahia_mcf_c, the 1.23 GHz grade, in functional mode

# Revision C keeps revision A's constraints at its own period. The port
# budgets stay the specification's, since the pins and neighbours stay.
set clk_period 813
source [file join [file dirname [info script]] bahia_mcf_func.sdc]

# Layout flow only: behind the clock tree the flow sets
# MCF_INPUT_HOLD_RESERVE (ps) to lower the minimum input delay of the clk
# data and scan inputs, so that hold repair pads them by that much more than
# the port budgets need. Sign-off, the hand-off copies and the project's
# checks read these constraints without it.
if {[info exists ::env(MCF_INPUT_HOLD_RESERVE)] && $::env(MCF_INPUT_HOLD_RESERVE) > 0} {
  set_input_delay {*}$clk_edge -min [expr {-$::env(MCF_INPUT_HOLD_RESERVE)}] \
    [get_ports {smp* ups_* cap_in* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
}
