# TIMING AT EACH CORNER
# The final report reads the SPEF once for every corner, which leaves the fast
# corner's hold a few picoseconds off; it is read again for each corner here.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source $::env(FLOW_DIR)/stage_report.tcl
report_stage 6_final
