source [file join [file dirname [info script]] load.tcl]

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# MODEL
write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_OUTPUT)
