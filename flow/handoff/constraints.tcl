source [file join [file dirname [info script]] load.tcl]

# CONSTRAINTS AS TIMED
# The port budgets are read with the tree built, so each is written against the register clock
# pin that the mean arrival picks in this layout.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)
write_sdc $::env(HANDOFF_OUTPUT)
