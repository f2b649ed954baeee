# UNITS WHERE A0 HAS THEM
# A derivative whose plan keeps A0's floorplan of units gives PLACE_SEED_DEF, a placed layout of
# A0. The flow's global placement always starts from the middle of the core, and on the
# derivatives it settled on other arrangements (the pivot unit at the west end), so the cells are
# placed again from the seed: every cell that A0 has by name starts at A0's place, the rest are
# put among them, and the placement goes on from there.
set seed {}
set channel [open $::env(PLACE_SEED_DEF)]
set inside 0
while {[gets $channel line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set inside 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+\S+.*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line \
                          -> name status x y]} {
    dict set seed [string map {\\ {}} $name] [list $x $y]
  }
}
close $channel
if {[dict size $seed] == 0} {
  utl::error FLW 954 "no placed cell in $::env(PLACE_SEED_DEF)"
}

set block [ord::get_db_block]
set seeded 0
set unseeded 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $seed $name]} {
    $inst setLocation {*}[dict get $seed $name]
    $inst setPlacementStatus PLACED
    incr seeded
  } else {
    $inst setPlacementStatus NONE
    incr unseeded
  }
}
utl::info FLW 955 "placement seeded from A0: $seeded cells at A0's places, $unseeded put among them"
if {$seeded < 2 * $unseeded} {
  utl::error FLW 956 "too few cells match the seed ($seeded of [expr {$seeded + $unseeded}])"
}

set seed_args [list -incremental -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend seed_args -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend seed_args -routability_driven
}
global_placement {*}$seed_args
estimate_parasitics -placement
