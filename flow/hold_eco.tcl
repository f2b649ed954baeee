# HOLD ECO ON THE ROUTED DESIGN
# The hold repairs before routing stop short of their margin at a few scan inputs, where a
# lane's register drives the next chain link with no cell between them, and detailed routing
# takes a few picoseconds more. After detailed routing the design is extracted and every
# endpoint under HOLD_ECO_MARGIN_PS at FF gets a buffer in front of its pin, up to
# HOLD_ECO_ROUNDS rounds. Only the new buffers are placed, and only the nets that they split are
# routed again.
set block [ord::get_db_block]
set margin $::env(HOLD_ECO_MARGIN_PS)
set buffer_cell $::env(HOLD_ECO_BUFFER)
set fast [lindex $::env(CORNERS) end]
set slow [lindex $::env(CORNERS) 0]
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef

proc hold_eco_extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set inserted 0
for {set round 1} {$round <= $::env(HOLD_ECO_ROUNDS)} {incr round} {
  hold_eco_extract $spef

  # ENDPOINTS UNDER THE MARGIN
  # A data pin gets a buffer only where setup at SS keeps twice the margin after it.
  set ends [find_timing_paths -path_delay min -scenes $fast -slack_max $margin \
    -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set pins {}
  foreach path $ends {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {[llength [get_ports -quiet $name]]} {
      utl::warn FLW 961 [format "hold at output %s is %.1f ps, below %s ps: left to the port budget" \
        $name [get_property $path slack] $margin]
      continue
    }
    set setup [get_property [lindex [find_timing_paths -path_delay max -scenes $slow -to $pin] 0] slack]
    if {$setup ne "" && $setup < 2 * $margin} {
      utl::warn FLW 962 [format "hold at %s is %.1f ps, but setup there is %.1f ps: left" \
        $name [get_property $path slack] $setup]
      continue
    }
    lappend pins [list $pin [get_property $path slack]]
  }
  if {[llength $pins] == 0} {
    break
  }
  utl::info FLW 963 "hold ECO round $round: [llength $pins] endpoints under $margin ps at $fast"

  # BUFFERS
  # Placed cells are locked while the new buffers are legalized beside their loads.
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set split {}
  foreach item $pins {
    lassign $item pin slack
    lappend split [[sta::sta_to_db_pin $pin] getNet]
    incr inserted
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
      -buffer_name hold_eco_$inserted -net_name hold_eco_net_$inserted]
    utl::info FLW 964 [format "%s (%.1f ps) gets %s" [get_full_name $pin] $slack [get_full_name $buffer]]
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net [lsort -unique $split] {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
  if {[file exists $::env(REPORTS_DIR)/5_route_eco_drc.rpt] && [file size $::env(REPORTS_DIR)/5_route_eco_drc.rpt] > 0} {
    utl::error FLW 965 "detailed routing after the hold ECO left violations, see $::env(REPORTS_DIR)/5_route_eco_drc.rpt"
  }
}

# RESULT
hold_eco_extract $spef
set worst [lindex [find_timing_paths -path_delay min -scenes $fast -group_path_count 1] 0]
utl::info FLW 966 [format "hold ECO: %d buffers, worst hold at %s %.1f ps" $inserted $fast [get_property $worst slack]]
