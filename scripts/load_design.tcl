# DESIGN
# A DEF with the cells' LEF, or a database of the layout tool, which holds its own LEF.
set database $::env(CHECK_DB)
if {![file exists $database]} {
  puts "$::check_name FAIL: $database does not exist"
  exit 1
}
if {[string match *.odb $database]} {
  read_db $database
} else {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
}
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
if {![string match *.odb $database]} {
  read_def $database
}

# CONSTRAINTS
# The SDC propagates the clocks only where the layout has a tree.
set ::clock_tree_built $::env(CHECK_CLOCK_TREE)
read_sdc $::env(CHECK_SDC)

# PARASITICS
# Extracted ones when the routed design gives them, else estimates from placement.
source $::env(CHECK_PLATFORM)/setRC.tcl
if {$::env(CHECK_SPEF) ne ""} {
  if {![file exists $::env(CHECK_SPEF)]} {
    puts "$::check_name FAIL: $::env(CHECK_SPEF) does not exist"
    exit 1
  }
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted ($::env(CHECK_SPEF))"
} else {
  # The layout sizes its tree for clock wires on M5, so the estimate does the same.
  if {$::clock_tree_built} {
    set_wire_rc -clock -layer M5
  }
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
