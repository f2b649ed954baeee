source [file join [file dirname [info script]] load.tcl]

# EXTRACTION
# The layer and via resistances are set after the libraries are read, because they are given in
# the libraries' units. Set before them, the vias came out with almost no resistance.
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_OUTPUT)
