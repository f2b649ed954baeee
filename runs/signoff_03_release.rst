Release build of A0 and A1
==========================

For release 1.0, main was cloned at commit df486ec into a fresh folder, build/ was made a link to an
empty folder under /var/cache, and `make signoff` ran once, start to end, at the pinned
THREADS=4 and six cores for each sign-off. It built A0 to GDS, signed it off (signoff-03) and
ran A0's own checks, then built A1 from A0's routed database, counted its spares, timed its
pivot stage and ran A1's whole sign-off with those figures as goals, which stopped on its record
check (below). That took 57 min: A0 to GDS in 2.5 min, A0's whole sign-off in 26 min, A1's change
in 1 min and its sign-off in 26 min. On the same build, A1's sign-off then ran again with
`--record` (signoff-04), A1's own checks, `make handoff` for both revisions, and
`signoff run --release` on both configurations.

Every built file equals the one of the working build in which the A1 change was developed:
the synthesized netlists of both revisions, and the routed netlists, DEFs and SPEFs, differ
only in their header lines. A0's routed layout also equals signoff-02's.

A0 (signoff-03)
---------------

::

    PASS  mutants      2 of 2 items passed, 1548 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bfwc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    ...
    PIVOT SLACK PASS: 795.0 ps into u_pivot.input_*, at least 700 ps in .../build/flow/final/bfwc.def
    OWN CHECKS PASS

The release bars gave the same verdict, ``SIGNOFF PASS bfwc: 29 passed`` in 20 min 36 s, with
nothing pending. Every recorded figure is the same as in
signoff-02 (the record check passed); the testbench now reaches 98.7% of lines and 97.7% of
branches and catches 29 of 30 and 16 of 20 mutants.

A1 (signoff-04)
---------------

::

    OPEN  frozen       7 of 8 items passed, 281 s
            fail layer/M1: 82 changes: _0201_ (VIA12 new at 266.031 67.689), ... and 77 more
    PASS  mutants      2 of 2 items passed, 1582 s
    PASS  goals        5 of 5 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bfwc_a1: run once with --record, and commit it
    SIGNOFF FAIL bfwc_a1 (not signed off): 28 passed; failed: record; open: frozen; ...

A1 had no recorded figures yet, so this first run failed its record check and make stopped
there, before A1's own checks. A1's whole sign-off ran again on the same build with
`--record`, which wrote its 21 figures to runs/signoff.csv (committed with this record) and
ended::

    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN bfwc_a1 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

signoff-04 is that second run. A1's own checks were then run with `make own-checks-a1` on the
same build. With the row committed, `make signoff` runs through to A1's own checks.

The one item that fails is the frozen check's layer/M1: the check counts each new V1 via of
the respin as a change of M1 (82 vias on the cells' M1 pins). It stands in signoff/pending
with a reason that starts with 'tool:', so the verdict is SIGNOFF OPEN and A1 is not signed
off. The project's layer check stands in for it and passed: the merged GDS layers from the
wells to M1 of A1 equal A0's (14 layers, no area of difference). Under the release bars, where
nothing may be open, the same item fails the run: ``SIGNOFF FAIL bfwc_a1 (not signed off): 29
passed; failed: frozen`` in 21 min 57 s, where the record check also passed against the row
that signoff-04 wrote.

A1's own checks (`make own-checks-a1`) passed: scan shift through all 16 chains with the FLOOR
flop in chain 12, the four-state reset run on A1's synthesized and routed netlists, SLVT share
0.00%, the clock window, 261.6 ps into the pivot input stage, the spare count (24 and 12 gates,
1 flop), the layer check and the route comparison (six other signal nets moved, no clock net).

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - A0 (signoff-03)
     - A1 (signoff-04)
   * - setup slack, worst (func, SS)
     - 66.4 ps
     - 66.4 ps
   * - hold slack, worst (func, FF)
     - 11.2 ps
     - 10.8 ps
   * - clock latency, skew, slew (TT)
     - 414 ps, 26.0 ps, 30.2 ps
     - 414 ps, 25.6 ps, 30.2 ps
   * - port skew
     - 14.1 ps
     - 14.0 ps
   * - power on the workload (SS)
     - 94.29 mW
     - 94.29 mW
   * - static IR drop, worst rail
     - 0.98% (6.2 mV)
     - 0.98% (6.2 mV)
   * - DRC violations outside the stock classes
     - 0 (63 of 315 windows)
     - 0 (63 of 315 windows)
   * - synthesized cells, placed cells
     - 62,021, 74,200
     - 62,126, 74,200
   * - wire length
     - 443,110 um
     - 444,717 um
   * - lane cycles per precoder
     - 51,273
     - 51,273
   * - lines and branches reached
     - 98.7%, 97.7%
     - 98.7%, 97.7%
   * - mutants caught (all, control)
     - 29 of 30, 16 of 20
     - 29 of 30, 17 of 20
   * - setup into the pivot input stage (SS)
     - 795.0 ps
     - 261.6 ps
   * - spare gates used (floor, FLOOR bit)
     - 
     - 24, 12 and 1 flop
   * - cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0

What these runs leave out
-------------------------

- SRAM timing and power rest on the typical-only fakeram view and are estimates, and so are
  power and IR drop.
- DRC ran on 63 of the die's 315 windows, also at the release bars.
- 971 of A0's 35,028 and 964 of A1's 35,030 compare points of the RTL check rest on 64 random
  runs of 20,000 cycles.
- The equivalence job on A1's routed netlist (`make equivalence-a1`) gave no answer within its
  hour and is not part of A1's own checks; the sign-off command's equiv and rtl checks passed on
  that netlist.
