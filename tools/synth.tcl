set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out
set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
# Standard cells first, since the first library sets the units, and the SRAM last.
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# SOURCES
read_rtl -top $top {*}$env(SYNTH_RTL)

# REGISTERS
# Registers keep their names and polarity, and equal or constant ones stay, so that the
# layout pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units keep their names in the flat netlist, for counts and for the floorplan.
set_keep_hierarchy -all -across

# Synthesis keeps no margin of its own and builds right to the clock. Paths between registers
# are lengthened by 5% here to leave room for the layout's wires and tree; that cost 0.1% of area
# and moved the worst slack without wires from +33 to +91 ps.
set_layout_estimate -figures {derate 0.05}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# CLOCK GATES
# Inferred gates tie their test enable low; the layout joins it to scan_en after the scan swap.
if {[info exists env(SYNTH_CLOCK_GATE_MIN_BITS)] && $env(SYNTH_CLOCK_GATE_MIN_BITS) ne ""} {
  set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits $env(SYNTH_CLOCK_GATE_MIN_BITS)
}

# BUILD
# The build's effort, where SYNTH_EFFORT names one; otherwise the tool's default (medium).
if {[info exists env(SYNTH_EFFORT)] && $env(SYNTH_EFFORT) ne ""} {
  synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages
} else {
  synthesize -stages $out/stages
}
write_netlist -flat -paths $out/$top.v

# REPORTS
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt

# SUMMARY
# Counts by top-level instance and by threshold voltage, macros apart.
set totals [dict create cells 0 registers 0 area 0.0 macros 0 macro_area 0.0]
set units [dict create]
set vts [dict create R 0 L 0 SL 0]
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  set area [get_property $cell area]
  set path [split [get_full_name $cell] /]
  set unit [expr {[llength $path] > 1 ? [lindex $path 0] : $top}]
  if {[string match fakeram* $master]} {
    dict incr totals macros
    dict set totals macro_area [expr {[dict get $totals macro_area] + $area}]
    continue
  }
  set register [string match DFF* $master]
  dict incr totals cells
  dict incr totals registers $register
  dict set totals area [expr {[dict get $totals area] + $area}]
  if {![dict exists $units $unit]} { dict set units $unit {0 0 0.0} }
  lassign [dict get $units $unit] count flops sum
  dict set units $unit [list [incr count] [incr flops $register] [expr {$sum + $area}]]
  if {[regexp {_(R|L|SL)$} $master -> vt]} { dict incr vts $vt }
}

set report [open $out/summary.txt w]
set cells [dict get $totals cells]
puts $report [format "%-16s %8d" "cells" $cells]
puts $report [format "%-16s %8d" "registers" [dict get $totals registers]]
puts $report [format "%-16s %10.1f um2" "cell area" [dict get $totals area]]
puts $report [format "%-16s %8d  %.1f um2" "macros" [dict get $totals macros] [dict get $totals macro_area]]
dict for {vt count} $vts {
  puts $report [format "%-16s %8d  %5.1f %%" "${vt}VT cells" $count [expr {100.0 * $count / max($cells, 1)}]]
}
puts $report ""
puts $report [format "%-24s %8s %10s %10s" instance cells registers "area um2"]
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] count flops sum
  puts $report [format "%-24s %8d %10d %10.1f" $unit $count $flops $sum]
}
close $report
