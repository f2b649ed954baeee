Parity derivative: layout and closure
=====================================

parity-01 laid out the derivative's own synthesis (63,374 cells) in A0's outline with A0's
floorplan scripts and settings, the 256x34 SRAMs and A0's pins by shape, from the floorplan of
the run record "Parity derivative: sizing the floorplan". It took about three minutes from the
floorplan to GDS with four threads. Two more builds, after changes to comments and picture
names only, gave the same routed DEF byte for byte (SHA-256 212f2a47…). Every target of the
flow was met in this first layout, so no layout fix followed, and parity-01 is the derivative's
routed layout. The fixes that followed were in the checks' set-up, below.

Stages
------

The flow's stage reports of parity-01 give setup at SS and hold at FF, with A0's layout of the
same build beside them. Placement is timed with ideal clocks, and hold there is before repair.
From the clock tree on the figures are propagated, and the routed ones are extracted.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 20 18

   * - Stage
     - setup, SS
     - hold, FF
     - pivot input stage
     - cells, area (um2)
   * - placed
     - +45.8 ps (+25.6)
     - +28.7 ps (+27.5)
     - 915.5 ps (893.9)
     - 15,157.0 as placed
   * - clock tree
     - +37.3 ps (+30.4)
     - +12.6 ps (+20.0)
     - 904.2 ps (888.2)
     - 78,276, 15,601.6
   * - global route
     - +27.4 ps (+32.8)
     - +8.9 ps (+19.3)
     - 905.6 ps (890.9)
     - 79,311, 15,686.3
   * - routed, func
     - +36.9 ps (+37.5)
     - +13.0 ps (+17.1)
     - 904.1 ps (892.9)
     - 79,311, 15,686.3

A0's figures are in parentheses. The area counts cells, taps and SRAMs. Setup and hold in shift
mode were +7,238.5 ps and +13.0 ps on the routed layout.

- Setup. The worst paths stay in the lanes' multipliers and the pivot unit's squaring, as in A0
  (u_lane[1] m_shift to aligned_re on the routed layout, u_pivot square_x to partial_low at
  global route). The parity paths never come near: the read check into the flag registers kept
  133 ps at placement, and the flag into PARITY_COUNT 152 ps.
- Hold. The worst endpoint from the clock tree on is a parity bit's write data,
  u_xbar.u_bank[0].u_mem/wd_in[32]. Its tree is two full adders used as XOR3 behind bank_data,
  and the SRAM is clocked about 44 ps after the bank register at FF, so the path keeps 13.0 ps
  against the SRAM's 50 ps hold time. The repair's 20 ps margin was not reached there, but the
  slack stays positive at every stage, and the next endpoints are scan inputs at 15.8 ps and
  more.
- Slew and capacitance. Placement repair met 38 slew and 8 capacitance violations and mended
  them (A0: 38 and 23). The routed layout's limit reports list no violator in either mode.
- Congestion. Global route used 20.95% of the tracks (A0 20.14%), with M4 at 30.5% and M6 at
  27.7%. One gcell edge exceeded the adjusted capacity by one track and still had free tracks,
  as in A0. The tightest area, (151.6, 75.2) to (153.9, 77.5) um, lies over the west edge of
  bank 1, where only M5 to M7 pass over the macro, and needed 121% of what detailed routing can
  fill, as A0's tightest area over bank 0. 2.8% of the die was above 100% (A0 2.7%).
- Detailed routing went from 1,606 violations to none, and antenna repair found none.

Sign-off checks
---------------

The sign-off command checked parity-01's routed layout by parts, in three runs with `--only`
(parity-02): slack and electrical, then frozen, ir and clocks, then design, placement, grid,
macros, routing, sdc, constrained and exceptions. No whole sign-off was run.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Check
     - parity-02
     - A0 (signoff-21, release 1.4)
   * - slack
     - 42 of 42 passed, setup SS +45.7 ps (u_lane[2] a_im to prod_ii), hold FF +10.0 ps
       (bank 0 wd_in[32])
     - setup SS +45.9 ps, hold FF +15.3 ps
   * - setup, hold at TT
     - +304.2 ps, +25.9 ps
     - +286.8 ps, +27.1 ps
   * - electrical
     - 13 of 13 passed
     - passed
   * - ir, worst rail
     - 2 of 2 passed, VSS 0.93% (5.83 mV), VDD 0.92% (5.78 mV)
     - 0.93% (5.9 mV)
   * - clocks
     - 16 of 16 passed, clock skew 29.2 ps, port skew 16.3 ps
     - clock skew 49.2 ps, port skew 33.8 ps
   * - frozen (ports, pins, pin_order, outline against A0's routed DEF)
     - 4 of 4 passed
     - not applicable
   * - design, placement, grid, macros, routing
     - 14, 4, 7, 7 and 5 items, all passed
     - passed
   * - sdc, constrained, exceptions
     - 21, 19 and 3 items, all passed
     - passed

The first frozen run stopped before comparing anything::

    ERROR frozen       0 of 1 items passed, 89 s
            error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library cell referenced (fakeram7_256x32) for instance (u_xbar.u_bank\[0\].u_mem)

The check reads A0's routed layout with the configuration's macro views, and the derivative's
configuration named only fakeram7_256x34. signoff/bfwc_parity.toml now names A0's SRAM as a
second macro, for its view alone, and the check passed 4 of 4. The macros check notes that
fakeram7_256x32 is not placed in the derivative and compares no view of it. The sdc check found
the 10% derate on fakeram7_256x34, which the constraints take from SRAM_MASTER in both of the
derivative's modes.

The early check that CI runs on the other configurations' placed layouts also passed on
parity-01's placed DEF (lock 3, placement 2, sdc 21, constrained 19 and exceptions 3 items).

The static drop was taken with every SRAM at 4 mW and the sources on the 32 M7 pin shapes of
each net, and matches A0's because the grid and the strap count over each SRAM are A0's. The
timing of every path through an SRAM rests on the macro's typical-only view and is an estimate.

Own checks
----------

`make GRADE=parity own-checks` passed on the routed layout::

    SCAN SHIFT PASS
    RESET X PASS
    SLVT SHARE PASS: 0.00 % of 75810 cells (limit 28 %)
    CLOCK TREE PASS: port registers within their window
    PIVOT SLACK PASS: 904.1 ps into u_pivot.input_*, at least 700 ps
    OWN CHECKS PASS

The routed netlist, with its scan chains, was proved equal to the derivative's RTL in the same
target (equivalence-final), with the twelve SRAMs compared at their pins.

The first scan shift run stopped in the derivative's SRAM model, which ends a run at a read of a
word not written since time zero. Its assertion fired in bank 8 (u_xbar.u_bank[8].u_mem) at
6,915 ns, on a read of address xX. Shifting drives the banks' ports at random, and the model
lets such reads pass only when told so by +sram_unwritten_reads. The scan check now passes that
option, which A0's model ignores, and all 16 chains then shifted without a mismatch. A0's scan
check still passes with it.

Placement by unit
-----------------

.. image:: ../doc/placed_parity.png

.. image:: ../doc/routed_vt_parity.png

The placer put the units as in the low-power revision's layout rather than as in A0's: the
pivot unit lies west beside the output unit and lane 0 in the middle, where A0 has the pivot unit
at the east end. Placement is free in the derivative, and nothing in A0's floorplan fixes a
unit's region. The floorplan check's pivot rules (spare cluster mix and the floor field within
30 um of the input stage) passed, and the input stage keeps 904 ps at SS.

Whole sign-off (signoff-33)
---------------------------

`make signoff-parity` on a clean build of commit 807a486 rebuilt A0 and the derivative to GDS
(the derivative's routed DEF is parity-01's) and ran the whole sign-off at six cores. It
passed every check but one::

    SIGNOFF FAIL bfwc_parity (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The record check found no row for the derivative in runs/signoff.csv ("runs/signoff.csv has no
row for bfwc_parity: run once with --record, and commit it"). The sign-off command writes that
row only in a run of its own with --record, so make stopped there and the own checks did not
run in this build (they passed on the same layout in parity-02). That run (signoff-34, `signoff run
signoff/bfwc_parity.toml --record` on the same build) then wrote the derivative's 20 rows and
gave::

    SIGNOFF PASS bfwc_parity: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A whole sign-off that compares its figures with those rows has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure (signoff-33)
     - Value
   * - setup, func, SS / TT / FF
     - +45.7 / +304.2 / +386.4 ps
   * - hold, func, FF / TT / SS
     - +10.0 / +25.9 / +39.7 ps
   * - clock skew, port skew
     - 29.2 ps, 16.3 ps
   * - static IR drop, worst rail
     - 0.93% (5.8 mV)
   * - power on the workload, SS (estimates)
     - 94.4 mW, of which 15.7 mW in the cells and clock tree
   * - cells synthesized, placed
     - 63,374, 75,810
   * - parity goals
     - 42 injected words read (at least 34), 0 missed (at most 0)
   * - bench_precoder_cycles, lane_cycles_per_precoder
     - 17,091, 51,273 (at most 65,536)
   * - coverage, lines and branches
     - 98.7%, 97.6%
   * - mutants caught, all and control
     - 30 of 30, 15 of 20
   * - DRC
     - clean on 63 of 315 windows

On the same build, `make handoff-parity` wrote the derivative's views in 115 s and `make
GRADE=parity timing-model-check` passed 12 of 12 cases in 293 s (worst difference 0.69 ps, early
clock to output; setup and hold within 0.10 ps). `make handoff-compare` stopped at the 1 GHz
grade, whose layout that build had not made, so its parity comparison was run alone::

    LEF PIN COMPARE PASS: build/parity/handoff/parity/bfwc.lef and build/parity/handoff/parity/bfwc_pin_order.rst against build/handoff/a0/bfwc.lef and build/handoff/a0/bfwc_pin_order.rst: macro bfwc 348.192 by 83.16 um, 337 pins and 335 rows of pin order equal

The five control survivors are argued equivalent at the ports in the bench's notes (the
derivative's section of tb/README.rst, through its patch), with probe runs; none is proved.

Unchecked here
--------------

- The derivative's own checks were not run in the build of signoff-33, which stopped at the
  record check; they passed on the same layout in parity-02.
- The static drop was not estimated at placement or global route. The grid and the strap count
  over each SRAM are A0's, and the routed layout's check read 0.93%.
- The RTL may still change. A later RTL gives a new synthesis and a new layout, which must be
  judged again.
