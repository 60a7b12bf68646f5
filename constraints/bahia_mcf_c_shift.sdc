# bahia_mcf_c, the 1.23 GHz grade, in scan shift mode

# The shift clocks stay at 10 ns. Revision C's period bounds the resets and
# the crossings.
set clk_period 813
source [file join [file dirname [info script]] bahia_mcf_shift.sdc]
