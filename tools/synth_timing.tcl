set out $env(TIMING_OUT)

foreach lib $env(TIMING_LIBS) {
  read_liberty $lib
}
read_verilog $env(TIMING_NETLIST)
link_design $env(TIMING_TOP)
read_sdc $env(TIMING_SDC)

report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $out/timing_max.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/timing_min.txt
report_worst_slack -max -digits 1 > $out/timing_summary.txt
report_tns -digits 1 >> $out/timing_summary.txt
report_worst_slack -min -digits 1 >> $out/timing_summary.txt
check_setup -verbose >> $out/timing_summary.txt

# Worst endpoints, one line each, to name the RTL that needs another stage.
report_checks -path_delay max -group_path_count 300 -endpoint_path_count 1 -sort_by_slack -format summary > $out/timing_ends.txt
