source [file join [file dirname [info script]] load.tcl]

# ABSTRACT
# Every layer that the block uses is closed over its whole area, so the top routes across the
# strip only above M7.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUTPUT)
