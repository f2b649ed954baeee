# FLOORPLAN BEFORE THE SWAP
write_db $::env(RESULTS_DIR)/2_1_floorplan_unscanned.odb

# SCAN SWAP
# Every flop but the synchronizer stages becomes SDFHx1, which has QN only. A
# flop with QN keeps its nets pin for pin. A flop with Q gets an inverter on
# QN that drives the old Q net, so each register keeps its polarity and the
# netlist stays equivalent with scan_en low.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster SDFHx1_ASAP7_75t_R]
set inverter_master [$db findMaster INVx1_ASAP7_75t_R]
set sync_pattern {(^|[./])u_[A-Za-z0-9_]*sync[A-Za-z0-9_]*(\[[0-9]+\])?[./]}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set swapped 0
set inverted 0
set kept 0
foreach inst $flops {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {[regexp $sync_pattern $name]} {
    incr kept
    continue
  }
  if {[$inst findITerm RESETN] ne "NULL" || [$inst findITerm SETN] ne "NULL"} {
    utl::error FLW 910 "$name ($master_name) has an asynchronous set or reset and no scan twin"
  }
  if {![string match DFFH* $master_name]} {
    utl::error FLW 911 "$name ($master_name) is not a rising-edge flop"
  }

  set data_net [[$inst findITerm D] getNet]
  set clock_net [[$inst findITerm CLK] getNet]
  set qn_net "NULL"
  set q_net "NULL"
  if {[$inst findITerm QN] ne "NULL"} {
    set qn_net [[$inst findITerm QN] getNet]
  }
  if {[$inst findITerm Q] ne "NULL"} {
    set q_net [[$inst findITerm Q] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm D] connect $data_net
  [$scan_flop findITerm CLK] connect $clock_net
  [$scan_flop findITerm SE] connect $scan_enable
  if {$q_net ne "NULL"} {
    if {$qn_net eq "NULL"} {
      set qn_net [odb::dbNet_create $block "${name}_scan_qn"]
    }
    set inverter [odb::dbInst_create $block $inverter_master "${name}_scan_q"]
    [$inverter findITerm A] connect $qn_net
    [$inverter findITerm Y] connect $q_net
    incr inverted
  }
  if {$qn_net ne "NULL"} {
    [$scan_flop findITerm QN] connect $qn_net
  }
  incr swapped
}

utl::info FLW 912 "scan swap: $swapped flops to SDFHx1, $inverted with a Q inverter, $kept synchronizer stages kept"

# CLOCK GATES IN SHIFT
# A clock gate that synthesis put in front of registers comes with its test
# enable tied low. It is joined to scan_en here, so that every chain shifts
# through gated registers. A gate in front of an SRAM keeps its tie, since no
# SRAM sits in a chain.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set tie [[$test_enable getNet] getFirstOutput]
  if {$tie eq "NULL" || ![string match TIELO* [[[$tie getInst] getMaster] getName]]} {
    continue
  }
  set clocks_registers 0
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[regexp {^(SDFH|DFFH)} [[[$load getInst] getMaster] getName]]} {
      set clocks_registers 1
      break
    }
  }
  if {$clocks_registers} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr opened
  }
}
utl::info FLW 913 "scan swap: $opened clock gates opened by scan_en in shift"
