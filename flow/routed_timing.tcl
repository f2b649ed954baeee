# ROUTED TIMING OF ONE MODE
# Setup at SS and hold at FF on the final design with its extracted SPEF, in a
# session of its own, with the mode's sign-off constraints.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(TIMING_SPEF)
}

source $::env(FLOW_DIR)/stage_report.tcl
report_stage 6_$::env(TIMING_MODE)
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(REPORTS_DIR)/6_$::env(TIMING_MODE)_limits.txt
