# SCAN CHAINS
# The clk flops are cut into SCAN_CHAINS_CLK slabs from west to east, within
# one flop of each other, and the reg_clk flops make the last chain.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The clock of a flop is the port reached through clock gates and buffers.
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$driver findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
        set next [[$driver findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

set flops_by_clock [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_R"} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops_by_clock $port]} {
    utl::error FLW 940 "scan flop [$inst getName] is clocked from '$port', not clk or reg_clk"
  }
  lassign [$inst getLocation] x y
  dict lappend flops_by_clock $port [list $x $y $inst]
}

# Snake order: bands of rows, alternating direction.
proc snake {flops band} {
  set banded {}
  foreach flop $flops {
    lassign $flop x y inst
    set row [expr {$y / $band}]
    lappend banded [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set banded [lsort -integer -index 1 $banded]
  return [lmap item [lsort -integer -index 0 $banded] {lindex $item 2}]
}

set band [expr {round(4.0 * $dbu)}]
set chains {}
set clk_flops [lsort -integer -index 0 [dict get $flops_by_clock clk]]
set count [llength $clk_flops]
set chain_count $::env(SCAN_CHAINS_CLK)
set start 0
for {set k 0} {$k < $chain_count} {incr k} {
  set length [expr {$count / $chain_count + ($k < $count % $chain_count ? 1 : 0)}]
  lappend chains [snake [lrange $clk_flops $start [expr {$start + $length - 1}]] $band]
  incr start $length
}
lappend chains [snake [dict get $flops_by_clock reg_clk] $band]

# STITCHING
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
set sync_pattern {(^|[./])u_[A-Za-z0-9_]*sync[A-Za-z0-9_]*(\[[0-9]+\])?[./]}
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set k 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$k\]"]
    $scan_in connect $net
  }
  foreach flop $chain {
    if {[regexp $sync_pattern [$flop getName]]} {
      utl::error FLW 941 "synchronizer stage [$flop getName] is in scan chain $k"
    }
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${k}_[$flop getName]"]
      $output connect $net
    }
    puts $report "$k [$flop getName]"
  }

  # The RTL ties scan_out low; its tie cell goes once nothing else uses it.
  # The port gets a buffer of its own at its pin, since the last flop's output
  # may also feed logic.
  set old_net [$scan_out getNet]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
  set pin [$scan_out getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block "scan_out_port_$k"]
  [$buffer findITerm Y] connect $port_net
  $scan_out connect $port_net
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    set drivers {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength $drivers] == 1 && [string match TIE* [[[lindex $drivers 0] getMaster] getName]]} {
      foreach driver $drivers {
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $old_net
    }
  }
  utl::info FLW 942 "scan chain $k: [llength $chain] flops"
  incr k
}
close $report
global_connect
