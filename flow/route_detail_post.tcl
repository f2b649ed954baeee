# ROUTER VIOLATIONS
# The router writes the violations that it leaves; the flow stops on any.
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $drc_report] && [file size $drc_report] > 0} {
  utl::error FLW 974 "detailed routing left violations, see $drc_report"
}

# HOLD ECO
if {[info exists ::env(HOLD_ECO_MARGIN_PS)] && $::env(HOLD_ECO_MARGIN_PS) ne ""} {
  source $::env(FLOW_DIR)/hold_eco.tcl
}
