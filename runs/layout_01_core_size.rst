Core size from the first full-size placement
============================================

The first synthesized netlist (72,539 cells, 12,981 registers, 10,311 um2 of
standard cells) was placed through detailed placement on a trial core of
376.704 x 81.0 um. That width came from an estimate: the synthesized area, the
SDFHx1 swap (0.073 um2 more per flop), 2.5% spares and about 110 um2 of taps,
with the SRAMs at their LEF size (12 x 351.1 um2), at 52%.

The floorplan check measured 53.5% after the scan swap and spare insertion.
The estimate had left out two steps that add area before the rule is taken:
the floorplan stage sizes cells for setup (the netlist reached 11,351 um2 with
the swap), and global placement adds port buffers and sizes cells again. The
placed design measured::

    FAIL  utilization 52 +- 1 % after swap and spares: 53.49 % (cells, taps and SRAMs 16320.3 um2, core 376.7 x 81.0 um)

The height stayed at 300 rows, which leaves 37 um of logic under the SRAM row
and puts the SRAMs' top edge on the core's edge with their M4 pins on track,
and widened the core to 16,320 / 0.52 / 81.0 = 387.5 um (7176 sites). The
aspect ratio is then 4.78.

.. list-table::
   :header-rows: 1

   * - core (um)
     - utilization after swap and spares
     - WNS at SS (ps)
     - TNS at SS (ps)
   * - 376.704 x 81.0
     - 53.49%
     - -46.7
     - -593.5
   * - 387.504 x 81.0
     - 51.99%
     - -11.5
     - -38.4

Timing is the functional mode at SS with ideal clocks, derates and
uncertainty, after detailed placement and before any setup repair. The wider
core relieved the lane multipliers (``prod_ir``, ``prod_ri``) most.

No region or fence is used. Every lane reads every COV bank through the
registered crossbar, so no lane has a bank of its own to sit under, and the
timing-driven placer put the sequencer and the pivot unit under the CH pairs,
the lanes under the COV pairs and east of them, the CSI unit and register port
at the west end and the output unit south-west, as the floorplan intends. The
lanes came out in the order 0, 2, 3, 1 from west to east, which the data flow
does not constrain.

The same run showed the core grid's M5 straps stopping 2 um short of each SRAM,
so the top rail of the rows below had no via within two strap pitches. The
SRAM grid's halo is 1 um on its bottom side since then.

The next synthesized netlist (73,557 cells, 13,426 registers, 10,487 um2)
came to 52.69% on that core. It was widened again by the same rule, to
392.688 um (7272 sites), which measured 52.00% after the swap and spares. On
this netlist the placed design has 32.5 ps of setup slack at SS with no
failing endpoint, and 874 ps into the pivot input stage.

Not checked here: routing, hold after the clock tree, and the drop of the
grid, which the sign-off run measures on the routed design.
