Parity derivative: units where A0 has them
==========================================

The plan keeps the derivative's lanes, pivot unit and sequencer where A0 has them. parity-01
met every target, but its placement did not: the pivot unit stood at the west end of the strip,
beside the output unit, where A0 has it at the east end under lane 0 (doc/placed.png against
the earlier doc/placed_parity.png). Nothing in the floorplan holds the units. The global placer
starts every cell from the middle of the core, and the derivative's slightly different netlist
and 6.5 um longer SRAM row were enough for it to settle on the mirror arrangement, as the
low-power revision's layout did.

Fix
---

flow/place_seed.tcl runs after the flow's own global placement when PLACE_SEED_DEF names a
placed layout of A0. Every cell whose name A0 has is put at A0's place, the others are left
unplaced, and the placement goes on incrementally from there, so that the new cells are put
among their neighbours and the whole is spread again to the target density. Only the parity
derivative sets PLACE_SEED_DEF (flow/config_parity.mk), so the other configurations' layouts
are unchanged.

- The first seed was A0's detailed placement. 61,689 of 67,557 cells matched, and the plain
  wire length estimate of the placement ended at 440,069 um, against 362,391 um from the middle
  of the core.
- The second seed, kept, is A0's global placement before legalization (3_3_place_gp.def beside
  the placed DEF that gives the pins), whose density is already the target's. 62,243 cells
  matched and the estimate ended at 435,918 um. The units then stand as in A0
  (doc/placed_parity.png): the pivot unit at the east end, lane 0 north-east, lane 2 east of
  the middle, lane 1 in the middle, the sequencer and the output unit in the west.
- From A0's places the pivot unit's forward capture registers (u_pivot.forward_*) were drawn
  about 135 um west towards their sources, and the pivot input stage ended at 683.2 ps at SS in
  the routed layout, under the specification's 700 ps. The derivative now sets
  PIVOT_STAGE_RESERVE_PS = 700, as the 1 GHz grade does, so that the flow bounds the paths into
  the stage from the clock tree on. The stage then ended at 768.9 ps. This layout is parity-03.

Stages
------

Flow figures of parity-03, with parity-01 in parentheses. Setup is at SS and hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 20 18

   * - Stage
     - setup, SS
     - hold, FF
     - pivot input stage
     - cells, area (um2)
   * - placed
     - +46.6 ps (+45.8)
     - +30.3 ps (+28.7)
     - 758.2 ps (915.5)
     - as placed
   * - clock tree
     - +28.7 ps (+37.3)
     - +19.4 ps (+12.6)
     - 748.7 ps (904.2)
     - 78,824, 15,578.7
   * - global route
     - +32.5 ps (+27.4)
     - +17.7 ps (+8.9)
     - 750.6 ps (905.6)
     - 79,631, 15,657.7
   * - routed
     - +36.0 ps (+37.6)
     - +18.1 ps (+13.0)
     - 768.9 ps (904.1)
     - 79,631, 15,657.7

Global route used 23.27% of the tracks (parity-01 20.95%), with M4 at 33.2% and M6 at 32.1%,
and left no overflow. Detailed routing and antenna repair ended with no violation. The routed
layout's DEF has SHA-256 b23f3a65….

Sign-off
--------

signoff-35 was the whole sign-off of parity-03 from commit b95ff78 with --record. It passed 29
checks, with the record check not applicable in such a run, and wrote the derivative's rows in
runs/signoff.csv again::

    SIGNOFF PASS bfwc_parity: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - signoff-35 (parity-03)
     - signoff-33 (parity-01)
   * - setup at SS, hold at FF
     - +46.0 ps, +15.8 ps
     - +45.7 ps, +10.0 ps
   * - clock skew, port skew
     - 29.3 ps, 13.9 ps
     - 29.2 ps, 16.3 ps
   * - IR drop, worst rail
     - 0.92% (VSS, 5.82 mV)
     - 0.93%
   * - wire length
     - 509,203 um
     - 456,941 um
   * - cell area
     - 11,055.3 um2
     - 11,083.9 um2
   * - power on the workload
     - 94.34 mW
     - 94.39 mW
   * - parity goals, coverage, mutants
     - 42 and 0; 98.7% and 97.6%; 30 of 30, 15 of 20
     - the same

The own checks passed on the same build: scan shift, the four-state reset run, SLVT 0.00% of
76,130 cells, the clock window, the pivot input stage at 768.9 ps, and the routed netlist
proved equal to the derivative's RTL.

Open
----

- The seeded layout has 11% more wire than parity-01 (509,203 against 456,941 um) and 15% more
  than A0 (442,620 um in signoff-28). The estimate grew during the incremental placement, which
  started at an overflow of 0.33 because the longer SRAM row and the unmatched cells overlap
  A0's places, while the weight of density started low. Power moved by 0.05 mW.
- parity-04, a trial made while the release 1.6 build was running and not adopted, started the
  incremental placement with a density weight of 0.001 (-init_density_penalty) in a clone of
  its own. The placement estimate ended at 374,159 um, the units stood as in A0 with the output
  unit back at the south-west, and the routed layout had 466,567 um of wire, setup +38.3 ps at SS
  and hold +12.4 ps at FF (flow figures), and 866.6 ps into the pivot input stage, far above the
  reserve. The sign-off's slack, electrical, clocks and ir checks, run on it with `--only` in
  a folder of its own, passed: setup +45.7 ps at SS, but hold only +6.4 ps at FF (parity-03
  +15.8 ps), clock skew 36.0 ps and port skew 25.0 ps, IR drop 0.93%. Its frozen item could not
  run there, since A0's routed DEF was copied into that build only after the run had started.
  With less wire but a thinner hold margin it is not clearly better. Release 1.6 keeps
  parity-03, from which its build had already started.
- The pivot input stage keeps 768.9 ps only because the flow holds it, against 892.9 ps in A0.

Added parity tests
------------------

After signoff-35 the derivative's bench gained the tests that its notes had listed as missing
where the ports can show them: weights cut in a free order in reports of 2 to 16 layers (a sweep
of all 32 weight writes of one channel bank cuts every beat of a two-layer precoder twice, beat 0
included), injections armed while the bank is written, judged against the window that the
interface allows, and clears of STATUS.PARITY near a failing read. The cases run now takes
about 9.7 s and the twelve runs 14.8 s together. signoff-36 (`--record --only bench`) renewed
the bench figures in runs/signoff.csv: parity_injected 97, parity_missed 0, and 17,091 cycles a
precoder as before. Coverage and mutants were checked on the new bench by `--only` runs: all
passed, with the same five control survivors. Still untested, with the reasons in the bench
notes: two failing reads in one cycle, a clear in the very cycle of a failing read, and
PARITY_COUNT's wrap at 2^16.
