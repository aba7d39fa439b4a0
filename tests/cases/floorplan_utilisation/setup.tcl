source flow/llc_bank/setup.tcl

# a target that the database does not meet
set utilisation_target 0.70
