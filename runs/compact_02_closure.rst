Compact derivative: first layout and closure
============================================

compact-01 laid out A0's synthesized netlist in the outline of runs/compact_01_sizing.rst, with
A0's floorplan scripts and settings but for the outline (CORE_GRID = 5716 268), the planned
starting utilization (65.1%), the placement density (0.70) and the pins, which keep A0's edge,
layer and order (PIN_SOURCE_MODE = order). It took 1 min 25 s from the floorplan to GDS with
four threads.

Placement
---------

The CI floorplan check of the placed layout passed every rule::

    pass  utilization 65.1 +- 1 % after swap and spares: 64.94 % (cells, taps and SRAMs 14505.1 um2, core 308.7 x 72.4 um)
    pass  aspect ratio >= 4: 4.27
    pass  cells at the start below PLACE_DENSITY 0.70 of the free area: 0.649 (cells 10207.0 um2, free 15724.3 um2 = core 22334.9 - SRAMs with halos 6526.1 - taps 84.6)
    pass  spare share 2 to 3 %: 2.51 % (256.9 um2 of 10245.5 um2, 21 clusters)
    pass  spare gates within 30 um of every cell: worst 27.5 um at u_csi._5319_
    pass  two spare flops within 30 um of every cell: worst 24.3 um at u_csi._5319_

The pins took A0's order (floorplan log)::

    [INFO FLW-0984] 121 west pins on M4 from 2.124 to 72.492 um, at least 0.096 um apart
    [INFO FLW-0979] 335 pins placed from .../build/flow/final/bfwc.def by order

Placed timing at SS with ideal clocks was +47.1 ps (u_csi), against +25.6 ps for A0's placed
layout (layout-14). The strip is 37 um shorter, so the crossbar's paths from the SRAM row to the
lanes and the CSI unit's paths shrink with it. The pivot input stage kept 901.5 ps.

Global route
------------

The layer adjustments applied (M2 to M5 25%, M6 10%, M7 25%). The first routes overflowed by
28,072 tracks on 8,906 gcell edges, and 6,362 edges were short of tracks. After the repairs'
second route, 1 gcell edge exceeded the adjusted capacity by 1 track and still had free tracks.
The tightest area, (106.0, 62.7) to (108.3, 65.0) um, needed 121% of what detailed routing can
fill, and 4.2% of the die was above 100%. The final congestion by layer is below, and the
router's own lines are kept in tools/logs/compact_02_closure.txt.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 16 26

   * - Layer
     - capacity (tracks)
     - demand (tracks)
     - usage
     - overflow, horizontal / vertical / total
   * - M2
     - 420,068
     - 89,005
     - 21.19%
     - 1 / 0 / 1
   * - M3
     - 650,941
     - 193,569
     - 29.74%
     - 0 / 0 / 0
   * - M4
     - 488,994
     - 181,057
     - 37.03%
     - 0 / 0 / 0
   * - M5
     - 555,802
     - 93,651
     - 16.85%
     - 0 / 0 / 0
   * - M6
     - 467,176
     - 172,603
     - 36.95%
     - 0 / 0 / 0
   * - M7
     - 369,097
     - 57,039
     - 15.45%
     - 0 / 0 / 0
   * - total
     - 2,952,078
     - 786,924
     - 26.66%
     - 1 / 0 / 1

The M6 setting of 0.10 is applied after the platform's 0.25 on M2 to M7, as the review case R26
expected. The one edge over the adjusted capacity still has free tracks. A0's layout-14 used
20.1% of its tracks (M4 30.4%, M6 27.7%) with 2.7% of the die above 100%, and its tightest area
lay over bank 0 of the SRAM row. The derivative's lies over bank 11, where only M5 to M7 pass
over the macro, so the channels and the logic band are not the limit. Setup at SS read +32.4 ps
at global route (u_csi.f_port to variance_sum) and hold at FF +19.4 ps.

Detailed routing went from 6,837 violations to none in five passes.

Routed timing
-------------

The flow's own routed timing with the sign-off constraints (func, setup at SS and hold at FF):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - compact-01
     - A0, layout-14
   * - setup, func, SS
     - +41.6 ps (u_pivot.square_x to partial_high)
     - +37.5 ps (u_out.scale to m1_upper)
   * - hold, func, FF
     - +13.2 ps (scan_in[9] to a lane register file's SI)
     - +17.1 ps
   * - pivot input stage, SS
     - 838.9 ps
     - 892.9 ps
   * - cells, area with taps and SRAMs
     - 77,741, 15,152.4 um2
     - 77,779, 15,105.1 um2
   * - utilization as routed
     - 67.8%
     - 53.9%
   * - global-route overflow, router violations
     - 0 over the raw capacity, 0
     - 0, 0

The first layout met every flow target, so the floorplan parts were kept as in A0 and argued in
the specification, section Compact derivative bfwc_compact. The route stage ends without the hold
ECO that the 1 GHz grade needs, because the worst hold at FF is positive in both modes. A second build from the same commit, with the outline written as CORE_GRID instead of
the two areas, gave the same routed DEF byte for byte (SHA-256 4aadae7e…).

Sign-off
--------

`make signoff-compact SIGNOFF_ARGS=--record` signed the layout off and wrote its figures to
runs/signoff.csv (signoff-14, on the build of commit febb6ed)::

    PASS  frozen       2 of 2 items passed, 196 s
    PASS  slack        42 of 42 items passed, 430 s
    PASS  ir           2 of 2 items passed, 946 s
            note: static, with ideal supplies: VDD over its 29 pin shapes on M7; VSS over its 29 pin shapes on M7
    PASS  drc          3 of 3 items passed, 1324 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS bfwc_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    ...
    SLVT SHARE PASS: 0.00 % of 74828 cells (limit 28 %) in .../build/compact/flow/final/bfwc.def
    PIVOT SLACK PASS: 838.9 ps into u_pivot.input_*, at least 700 ps in .../build/compact/flow/final/bfwc.def
    OWN CHECKS PASS

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - bfwc_compact (signoff-14)
     - A0 (signoff-12)
   * - setup, func, SS / TT / FF
     - +49.1 / +312.6 / +388.8 ps
     - +45.9 / +286.8 / +376.5 ps
   * - hold, func, FF / TT / SS
     - +14.6 / +26.5 / +42.4 ps
     - +15.3 / +27.1 / +42.5 ps
   * - clock skew, port skew
     - 26.9 ps, 13.4 ps
     - 49.2 ps, 33.8 ps
   * - static IR drop, worst rail
     - 1.07% (6.7 mV)
     - 0.93% (5.9 mV)
   * - power on the workload, SS (SRAMs)
     - 94.3 mW (78.6 mW)
     - 94.1 mW (78.6 mW)
   * - die, placed cells, cell area
     - 23,162.6 um2, 74,828, 10,854.4 um2
     - 28,955.6 um2, 74,278, 10,789.9 um2
   * - wire length
     - 453,400 um
     - 442,615 um
   * - mutants caught, all and control
     - 29 of 30, 16 of 20
     - 29 of 30, 16 of 20

The [frozen] table's ports and pin_order items passed against A0's routed layout, and the die
area goal (at most 23,164 um2) passed. The IR drop came out under the sizing's estimate of about
1.2%, with 29 straps of each net instead of A0's 32. The derivative's clock tree is tighter than
A0's new one: A0's SRAM clock pins arrive up to 43 ps after its mean register (layout-14), the
derivative's up to 21.9 ps. The DRC deck ran on 52 of the die's 256 windows, the command's
sample.
