# ROUTE AGAIN AFTER REPAIR
# The repairs at global route leave their nets to incremental routes, which
# kept an edge or two over the reserve at the SRAM pin edges. The whole design
# is routed once more, so that detailed routing starts from a route without
# overflow.
global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
estimate_parasitics -global_routing

# REPORTS
source $::env(FLOW_DIR)/stage_report.tcl
report_stage 5_1_grt
