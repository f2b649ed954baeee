# LIBRARIES
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}

# LAYOUT
if {$::env(HANDOFF_DB) ne ""} {
  read_db $::env(HANDOFF_DB)
} else {
  foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
  }
  read_def $::env(HANDOFF_DEF)
}
