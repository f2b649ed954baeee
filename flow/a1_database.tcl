# A1 DATABASE
# The spliced DEF becomes the fill stage of the A1 variant, from which the final report and the
# GDS are made as for A0.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(A1_ROUTED_DEF)

# ROUTER CHECK
# The whole spliced design, held wires and changed ones together, as regular wiring again.
set report $::env(REPORTS_DIR)/a1_check_drc.rpt
detailed_route -check_only -output_drc $report
if {[file exists $report] && [file size $report] > 0} {
  utl::error FLW 999 "the spliced A1 routing has violations, see $report"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
