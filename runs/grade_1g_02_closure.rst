1 GHz grade: closure runs
========================

Each run below took the grade from synthesis to GDS with four threads, in three to four
minutes, so each was judged on its routed timing as well as at global route. Figures are the
flow's own routed timing with the sign-off constraints (func, setup at SS and hold at FF),
which read 12 ps more pessimistic than sign-off on A0. The flow's own constraints leave
scan_en free and time it against clk into the reg_clk registers as well, which shows as a
setup miss of about -50 ps at global route in every run (scan_en to u_reg_cdc.*/SE). That path
does not exist in either sign-off mode and is left out of the figures here.

Runs
----

grade-01 ran A0's flow unchanged but for the period, on the grade's own synthesis at
1,000 ps (64,364 cells). It routed at +19.4 ps, but the pivot input stage fell to 675.2 ps, a
two-cell path from u_pivot.forward_e to input_e whose flop drove three loads through an INVx1.

grade-02 held the stage's reserve with 735 ps of setup uncertainty on the stage's clock pins
from the clock tree on. Uncertainty on a clock pin counts for every input of the flop, so the
scan enable's paths into the stage's SE pins also read -526 ps in the flow's constraints. The
repair spent its effort there, and the run routed at -11.7 ps with 1.5 ps of hold.

grade-03 bounded only the stage's data pins instead, by set_max_delay at the period less
700 ps, which keeps clock latencies and uncertainty as a setup check does (a test on
grade-02's layout read 721.75 ps and then 21.75 ps against the bound). The stage held at
722.5 ps, but the lanes' products routed at -4.1 ps. They had read above the 20 ps margin at
global route, and lost it in routing and extraction.

grade-04 raised the grade's setup margin to 40 ps. It routed at +37.4 ps.

grade-05 also synthesized at high effort. The netlist met the period with 62,643 cells (2.7%
fewer), and the run routed at +41.7 ps with 253 um2 less cell area. A second build of the same
commit in another folder gave the same netlist and DEF, bit for bit. Its sign-off (signoff-07)
passed every check but [frozen]:

.. code-block:: text

   FAIL  frozen       2 of 4 items passed, 202 s
           fail pins: 299 changes: clk (was M4 0.0 38.016 0.084 38.04, is M4 0.0 37.728 0.084 37.752), ...
           fail pin_order: 292 changes: clk (was left edge after scan_out[8], is left edge after reg_wdata[11]), ...

The pin placer orders each edge's pins by the netlist, so the grade's netlist moved 299 of
335 pins along their edges. The hand-off LEF comparison found the same.

grade-06 placed every signal pin as in A0's placed layout (flow/pins.tcl reads A0's DEF and
places each pin with its layer, shape and place). It routed at +21.5 ps (the pivot's square
root now worst), but the worst hold at FF was 0.1 ps, at a scan input that a lane's register
drives with no cell between (u_lane[1].u_unit.b_re[7] to u_lane[2].u_unit.regfile[22][18]/SI).
The hold repairs before routing had ended at 2.8 ps (clock tree) and 4.0 ps (global route), each
warning that it could not repair every hold check within the margin, and the repair never put a
buffer on that path. The repair's own lines are kept in tools/logs/grade_1g_02_closure.txt.

grade-07 ends the route stage with a hold ECO on the routed design (flow/hold_eco.tcl): it
extracts the design, puts a BUFx2 in front of every endpoint under 20 ps at FF whose setup
keeps 40 ps, legalizes only the new buffers, and routes the split nets again. Two rounds took
22 s together::

    [INFO FLW-0963] hold ECO round 1: 77 endpoints under 20 ps at fast
    [INFO FLW-0964] u_lane[2].u_unit.regfile[22][18]$_DFFE_PP_/SI (0.1 ps) gets hold_eco_120638
    [INFO FLW-0963] hold ECO round 2: 2 endpoints under 20 ps at fast
    [INFO FLW-0966] hold ECO: 79 buffers, worst hold at fast 20.0 ps

The router left no violation. Setup and the pivot stage did not move.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup, ps
     - hold at FF, ps
     - pivot stage, ps
     - cell area, um2
   * - grade-01
     - A0's flow at 1,000 ps
     - +19.4
     - 14.9
     - 675.2
     - 15,479
   * - grade-02
     - stage reserve as clock uncertainty
     - -11.7
     - 1.5
     - 721.7
     - 15,425
   * - grade-03
     - stage reserve as a bound on data pins
     - -4.1
     - 16.8
     - 722.5
     - 15,481
   * - grade-04
     - setup margin 40 ps
     - +37.4
     - 16.7
     - 753.7
     - 15,485
   * - grade-05
     - synthesis at high effort
     - +41.7
     - 10.4
     - 790.9
     - 15,224
   * - grade-06
     - A0's pins
     - +21.5
     - 0.1
     - 754.7
     - 15,347
   * - grade-07
     - hold ECO after routing
     - +21.5
     - 17.9
     - 754.7
     - 15,353

Cell area counts taps and the SRAMs. No run used an SLVT cell, so the SLVT cap of the plan
was not needed. grade-07's final global route reported no overflow on any layer;
the earlier runs' congestion was not read, since their logs were overwritten by the next run.

Sign-off
--------

signoff-08 ran the whole sign-off on grade-07 (commit 59777f7, with --record, which wrote the
grade's rows of runs/signoff.csv) and gave::

    SIGNOFF PASS bfwc_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-07 (grade-05)
     - signoff-08 (grade-07)
   * - setup, func, SS
     - +50.0 ps
     - +29.6 ps
   * - hold, FF
     - +9.9 ps
     - +18.4 ps
   * - frozen pins, pin order
     - 299 and 292 changes
     - equal to A0's
   * - power on the workload, SS
     - 104.7 mW
     - 104.8 mW

Sign-off read setup 8 ps better than the flow's routed timing of grade-07 (+21.5 ps) and hold
0.5 ps better (17.9 ps). The project's own checks passed on grade-07 (scan shift through all 16
chains, the four-state reset on both netlists, SLVT 0.00%, the clock window, the pivot stage at
754.7 ps, and equivalence of the routed netlist with the RTL).
