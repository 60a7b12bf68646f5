# bahia_mcf_c, the 1.23 GHz grade, in functional mode

# Revision C keeps revision A's constraints at its own period. The port
# budgets stay the specification's, since the pins and neighbours stay.
set clk_period 813
source [file join [file dirname [info script]] bahia_mcf_func.sdc]
