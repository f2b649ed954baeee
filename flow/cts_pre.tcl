# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree's long wires
# run on M5 and above (19 ohm/um), so the tree is sized for M5.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# Left on the clock net, the SRAMs would get a macro tree of their own and be
# clocked well before their port registers. Their clock pins are taken off the
# net here and joined to the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm $::env(SRAM_CLOCK_PIN)]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 970 "SRAM [$inst getName] has no clock net"
  }
  # A clock gate in front of the SRAM (the low-power revision) leaves the net as well, so the
  # tree sees neither; both are joined to the register tree once it is built.
  set gate ""
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set gate [$driver getInst]
    set gate_clock [$gate findITerm CLK]
    set net [$gate_clock getNet]
    $gate_clock disconnect
  }
  lappend ::sram_clock_pins [list $iterm [$net getName] $gate]
  $iterm disconnect
}
utl::info FLW 971 "[llength $::sram_clock_pins] SRAM clock pins taken off their nets for the tree"
