# mcf_lane_c, the 1.23 GHz grade, in functional mode

# Revision C keeps revision A's constraints at its own period. The lane edge
# split, ring allowance and scan budgets follow the period there.
set clk_period 813
source [file join [file dirname [info script]] mcf_lane_func.sdc]
