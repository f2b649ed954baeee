# SEED FROM A0
if {[info exists ::env(PLACE_SEED_DEF)] && $::env(PLACE_SEED_DEF) ne ""} {
  source $::env(FLOW_DIR)/place_seed.tcl
}

# GLOBAL PLACEMENT BEFORE SPARES
write_db $::env(RESULTS_DIR)/3_3_place_gp_bare.odb

# PIVOT FLOOR FIELD
# The respin compares the pivot floor field with the diagonal on its way into
# the pivot input stage and muxes it in there, from spare cells. The placer
# leaves the field's flops by the register file, so they are moved beside the
# stage's data register, to keep the respin's wires short; their own paths to
# and from the register bus have a whole period.
set block [ord::get_db_block]
set stage_x 0
set stage_y 0
set stage {}
set field {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match $::env(PIVOT_FLOOR_STAGE) $name]} {
    lappend stage $inst
  } elseif {[string match $::env(PIVOT_FLOOR_FIELD) $name]} {
    lappend field $inst
  }
}
if {[llength $stage] == 0 || [llength $field] == 0} {
  utl::error FLW 952 "no cells match $::env(PIVOT_FLOOR_STAGE) or $::env(PIVOT_FLOOR_FIELD)"
}
foreach inst $stage {
  lassign [$inst getLocation] x y
  incr stage_x $x
  incr stage_y $y
}
set stage_x [expr {$stage_x / [llength $stage]}]
set stage_y [expr {$stage_y / [llength $stage]}]
set offset 0
foreach inst $field {
  $inst setLocation [expr {$stage_x + $offset}] $stage_y
  incr offset [[$inst getMaster] getWidth]
}
utl::info FLW 953 [format "pivot floor field (%d flops) moved beside the input stage at %.1f %.1f" \
  [llength $field] [expr {$stage_x / double([$block getDbUnitsPerMicron])}] \
  [expr {$stage_y / double([$block getDbUnitsPerMicron])}]]

# SPARES AND CHAINS
source $::env(FLOW_DIR)/spares.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
estimate_parasitics -placement

# CHECKS
# The flow stops here on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or a supply pin off its net.
set failures {}

# Unconstrained endpoints
set setup_report $::env(REPORTS_DIR)/3_3_check_setup.txt
check_setup -verbose -unconstrained_endpoints > $setup_report
set text [read [set channel [open $setup_report]]]
close $channel
if {[regexp -line {^.*unconstrained endpoint.*$} $text line]} {
  lappend failures "timing: $line (see $setup_report)"
}

# Constraints that match nothing
# Each SDC of the flow and of the sign-off modes is run again in an interpreter
# of its own, where only the object queries act; every query must find
# something.
proc checked_query {command args} {
  set found [$command -quiet {*}$args]
  set options [lrange $args 0 end-1]
  if {[llength $args] > 0 && ![string match -* [lindex $args end]] \
      && [lindex $options end] ni {-filter -of_objects -hsc}} {
    foreach pattern [lindex $args end] {
      if {[llength [$command -quiet {*}$options [list $pattern]]] == 0} {
        lappend ::unmatched "$command $pattern"
      }
    }
  } elseif {[llength $found] == 0} {
    lappend ::unmatched "$command $args"
  }
  return $found
}
foreach sdc_file $::env(CHECKED_SDC_FILES) {
  set ::unmatched {}
  set sdc_interp [interp create]
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    interp alias $sdc_interp $command {} checked_query $command
  }
  foreach command {all_inputs all_outputs all_clocks all_registers} {
    interp alias $sdc_interp $command {} $command
  }
  $sdc_interp eval {proc unknown {args} {return ""}}
  $sdc_interp eval [list source $sdc_file]
  interp delete $sdc_interp
  foreach query $::unmatched {
    lappend failures "constraints: '$query' in [file tail $sdc_file] matches nothing"
  }
}

# Macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
  foreach value [list [$box xMin] [$box yMin]] {
    if {$value % [[ord::get_db_tech] getManufacturingGrid]} {
      lappend failures "macro [$inst getName] is off the manufacturing grid"
    }
  }
}
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    if {$first ne $second && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] \
        && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# Supplies
# Cells are not on their rows yet, so the grid is checked as at the floorplan,
# with the SRAM pins, and each cell's supply pins by net; detailed placement
# checks the cells on the rails.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply: $net grid: $message"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}

# VERDICT
foreach failure [lrange $failures 0 49] {
  puts "CHECK FAILED $failure"
}
if {[llength $failures] > 0} {
  utl::error FLW 950 "[llength $failures] checks failed after global placement"
}
utl::info FLW 951 "checks after global placement passed: endpoints, constraints, macros, supplies"

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
