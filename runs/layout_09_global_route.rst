Global route overflow at the SRAM pin edges
===========================================

Global routing of the tree's database on M2 to M7 with the platform's reserve
of a quarter of the tracks on every layer ended with a few gcell edges over
their derated capacity. The 9 edges were over it by 9 tracks in all, and every
one of them still had free tracks. The tightest area, (171.0, 70.7) to (173.3,
73.0) um, needed 98% of what detailed routing can fill, and 0.0% of the die was
above 100%. The router's own lines of this route and of the trial with M6 at
0.10 below are kept in tools/logs/layout_09_global_route.txt.

The congestion report places every one of them on an SRAM's pin edge, the edge
that faces its channel, in the upper half of the row (y from 69 to 83 um), or in
the strip between the core and the die above bank 0. These gcells lie half over
the SRAM, where only M5 to M7 are free, and the nets that cross the SRAM row
run horizontally over the SRAMs on M6 alone, between the grid's straps. The
placement density in the channels plays no part, so soft blockages over the
channel mouths would not help.

The reserve on the horizontal layers was tried at global route only (the
placement keeps its settings). Each trial below is one global route with its
repair on the same tree; "DR fill" is the router's own estimate of the tightest
area against what detailed routing can fill.

.. list-table::
   :header-rows: 1

   * - reserve
     - overflow, first route / end
     - DR fill, share of die over 100%
   * - 0.25 on all layers (stock)
     - 13 / 4 edges
     - 98%, 0.0%
   * - M4 0.20
     - 7 edges (old tree)
     - 97%, 0.0%
   * - M6 0.20
     - 1 edge (old tree)
     - 104%, 0.9%
   * - M6 0.15 (three runs, with or without M4 0.20)
     - 0 to 4 / 0 to 3 edges
     - 105%, 1.2%
   * - M2 to M7 0.20
     - 1 edge (old tree)
     - 106%, 1.2%
   * - M4 0.15, M6 0.10
     - 0 / 1 edge
     - 121%, 2.8%
   * - M6 0.10
     - 0 / 0
     - 120%, 2.9%

A region adjustment along the pin edges (``set_global_routing_region_adjustment``
with no reserve) took capacity away instead, and gave 1,393 overflowing edges;
it was dropped.

With M6 at 0.10 the route has no overflow, from the first route through every
incremental update after repair. It used 778,794 of 3,819,638 tracks (20.39%),
with an overflow of 0 horizontally, vertically and in total.

The estimate of the detailed routing's fill rises with less reserve, so both
ends were routed in detail: every variant closed in five passes, the stock
reserve from 6,292 violations and M6 at 0.10 from 7,256, in 12 to 14 s. The
flow keeps M6 at 0.10 in the hook before global routing. Setup at global route
is +25.7 ps at SS (a scan_en path into the register port, bounded by its
set_max_delay), hold +20.0 ps at FF, and 54.6% of the core is used by cells,
taps and SRAMs.
