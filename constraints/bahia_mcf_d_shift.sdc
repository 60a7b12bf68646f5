# bahia_mcf_d, derivative D in the tall outline, in scan shift mode

source [file join [file dirname [info script]] bahia_mcf_c_shift.sdc]
