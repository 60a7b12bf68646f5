# bahia_mcf_d, derivative D in the tall outline, in functional mode

# D keeps revision C's clock, port budgets, uncertainty and derates, and
# its input hold reserve for the layout flow.
source [file join [file dirname [info script]] bahia_mcf_c_func.sdc]
