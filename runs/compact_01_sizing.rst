Compact derivative: sizing the outline
======================================

The compact derivative must fit a die of at most 23,164 um2, 80% of A0's 28,956 um2, as a strip
at least four times as wide as tall, with the twelve SRAMs (8.36 x 42 um each) standing on the
north edge and their M4 pins on track. The outline was sized from A0's measured areas before
the first layout.

A0's figures
------------

The CI floorplan check of A0's placed layout (layout-14, after the scan swap, the spares and
the taps) reads::

    pass  utilization 52 +- 1 % after swap and spares: 51.94 % (cells, taps and SRAMs 14558.5 um2, core 346.0 x 81.0 um)
    pass  cells at the start below PLACE_DENSITY 0.60 of the free area: 0.479 (cells 10243.3 um2, free 21400.8 um2 = core 28028.6 - SRAMs with halos 6526.1 - taps 101.7)

Release 1.2's layout measured 14,549 um2 at the same point. The SRAMs with their 2 um halos
block 6,526 um2 of any core that keeps them in one row on the north edge.

Row count
---------

The core keeps A0's margin of 1.08 um. The SRAMs' top edge meets the core's, so their origin
lies at 1.08 + 0.27 n - 42 um for n rows of 0.27 um, and their M4 pins are on track only if
that is a whole number of M4 pitches (0.048 um). In nm, 270 n - 40,920 must be a multiple of
48, which holds where n is 4 mod 8 (A0's 300 rows among them). For each row count the widest
core within 23,164 um2 is:

.. list-table::
   :header-rows: 1
   :widths: 10 16 18 18 14 12 12

   * - Rows
     - Die height (um)
     - Sites, die width (um)
     - Die area (um2)
     - Die ratio
     - Logic band (um)
     - SRAM pins
   * - 260
     - 72.36
     - 5888, 320.112
     - 23,163.3
     - 4.42
     - 26.2
     - on track
   * - 268
     - 74.52
     - 5716, 310.824
     - 23,162.6
     - 4.17
     - 28.4
     - on track
   * - 270
     - 75.06
     - 5674, 308.556
     - 23,160.2
     - 4.11
     - 28.9
     - 12 nm off
   * - 276
     - 76.68
     - 5554, 302.076
     - 23,163.2
     - 3.94
     - 30.5
     - on track

The logic band is the core height less the SRAMs and the 2 um halo below them. 276 rows leave
the die under 4 to 1, and 270 rows put every SRAM pin a quarter pitch off its track, so 268
rows is the tallest outline that meets both, and it keeps the most room below the SRAM row.
The derivative's setting is CORE_GRID = 5716 268 (flow/config_compact.mk): a core of
308.664 x 72.36 um and a die of 310.824 x 74.52 um, 23,162.6 um2, a die ratio of 4.17 and a core
ratio of 4.27.

Utilization and density
-----------------------

A0's 14,549 um2 fill 65.1% of the derivative's 22,334.9 um2 core, which is the derivative's
planned starting utilization. The free area for the placer is the core less the SRAMs with
their halos (6,526.1 um2) and the taps (about 85 um2), about 15,720 um2. A0's cells at the start
take 0.65 of it, above A0's placement density of 0.60, at which global placement would stop.
The derivative's density is 0.70, which leaves about 5% of the free area for the sizing and
buffering that follow. The same estimate, written before the layout, put the start at 0.62
after the scan swap and 0.65 after the spares and repair.

Estimates
---------

- The same current in 80% of the area raises A0's static drop of 0.98% (signoff-09) to about
  1.2% per rail with the same strap pitches, against a limit of 3%.
- The row of SRAMs stays 205 um long and ends 58.5 um short of the east edge (95.9 um in A0).

The first layout (compact-01, runs/compact_02_closure.rst) measured 64.94% at the start and
0.649 of the free area, and the CI floorplan check passed.
