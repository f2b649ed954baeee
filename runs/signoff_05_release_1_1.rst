Release 1.1 build of A0 and A1
==============================

For release 1.1, main was cloned at commit cdaab83 into a fresh folder on a newly set-up build
machine, build/ was made a link to an empty folder under /var/cache, and `make signoff` ran
once, start to end, at the pinned THREADS=4 and six cores for each sign-off. It built A0 to GDS,
signed it off (signoff-05) and ran A0's own checks, then built A1 from A0's routed database and
signed it off (signoff-06) with its spare counts and pivot stage slack as goals, and ran A1's
own checks. That took 1 h 50 min 32 s and ended without an error: A0 to GDS in about 6 min,
A0's whole sign-off in 48 min and A1's in 46 min, each at six cores. The sign-off checks took
about twice as long as in release 1.0, on another machine. On the same build, `make handoff`
and `make timing-model-check` ran for both revisions (during A1's sign-off, two cases side by
side on four threads each), and then `signoff run --release` on both configurations, one after
the other. The commits after cdaab83 up to the release change only documents, the tools' notes
and run records, which no build step reads. The CI test (`.ci/run` on a clean clone with an
empty HOME) passed on commit bca6da2 in 19 min, beside the release sign-off:
``ci: 7 passed, 0 failed``.

A first clean-checkout build of commit 8c4395d was stopped during A0's sign-off, once the
hand-off models had to change (below). Its routed A0 served to develop the correction of the
models; no figure here comes from it.

Against release 1.0 the layout did not change: every figure that both sign-offs report equals
release 1.0's (signoff-03 and signoff-04), but for A0's mutants (below). What changed is the
testbench (phase sweeps of the register clock in the reset runs, A1's floor written during a
factorization and FLOOR cleared among replaced pivots), the model's self-test, the equivalence
of A1 and of A0 in the own checks, and the hand-off timing models, now corrected against flat
timing and checked at every port.

A0 (signoff-05)
---------------

::

    PASS  mutants      2 of 2 items passed, 2872 s
            note: survivor 20 (all): rtl/bfwc_seq.sv:710: the case match for 'PH_CHOL: begin' stuck at 1, in the logic of u_seq.nxt_early
            note: survivor 31 (all): rtl/bfwc_seq.sv:1319: ...
            note: survivor 97 (control), 99 (control), 108 (control), 110 (control)
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bfwc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    ...
    PIVOT SLACK PASS: 795.0 ps into u_pivot.input_*, at least 700 ps in .../build/flow/final/bfwc.def
    ...
    OWN CHECKS PASS

The mutant check caught 28 of 30 (2 others proved equivalent) and 16 of 20 in control logic
(3 proved equivalent), against 29 of 30 and 16 of 20 in release 1.0. Mutant 20 survived: on
this machine the command's bounded proof did not decide it, where on the release 1.0 machine it
proved it equivalent. The testbench's README argues that it changes nothing the interface shows.
Both counts stay above the bars (26 of 30 and 14 of 20). A0's own checks end with the
equivalence of the routed netlist and the RTL, which passed. The equivalence checker's verdict
lines of A0 and A1 are kept in tools/logs/signoff_05_release_1_1.txt. Under the release bars:
``SIGNOFF PASS bfwc: 29 passed`` in 49 min 46 s, with nothing pending for A0 (mutants again 28 of
30 and 16 of 20, survivor 20 among them).

A1 (signoff-06)
---------------

::

    OPEN  frozen       7 of 8 items passed, 478 s
            fail layer/M1: 82 changes: _0201_ (VIA12 new at 266.031 67.689), ... and 77 more
    PASS  equiv        6 of 6 items passed, 582 s
    PASS  mutants      2 of 2 items passed, 2760 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF OPEN bfwc_a1 (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults
    ...
    SPARE COUNT PASS
    PASS 14 layers below GDS layer 20 are equal
    ROUTE COMPARE PASS: cells, pins, supply wiring and clock nets as in A0
    A1 REGISTER NAMES: spare_30_flop_0 (SDFHx1_ASAP7_75t_R) holds u_regs.floored$_SDFF_PP0_
    ...
    A1 OWN CHECKS PASS

The frozen check's layer/M1 item stands open in signoff/pending as in release 1.0. It was tried
again here with the sign-off command 1.6d and counted the same 82 new V1 vias as changes of M1.
A1's own checks passed: scan shift, the four-state reset run on A1's synthesized and routed
netlists, SLVT 0.00%, the clock window, 261.6 ps into the pivot input stage, the spare count
(24 and 12 gates, 1 flop, 2,611 cells left in 33 clusters), the layer check (14 layers below GDS
layer 20 equal), the route comparison (6 other signal nets moved, no clock net), and both
equivalence proofs, A1's RTL against its synthesized netlist and that netlist against the routed
one. A1's mutants gave 29 of 30 and 17 of 20, as in release 1.0. Under the release bars:
``SIGNOFF FAIL bfwc_a1 (not signed off): 29 passed; failed: frozen`` in 50 min 35 s, as
expected: under the release bars a pending item fails the run, and the frozen check's layer/M1
item failed on the same 82 vias. Every other check passed.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - A0 (signoff-05)
     - A1 (signoff-06)
   * - setup slack, worst (func, SS)
     - 66.4 ps
     - 66.4 ps
   * - hold slack, worst (func, FF)
     - 11.2 ps
     - 10.8 ps
   * - clock latency, skew (SS)
     - 414 ps, 26.0 ps
     - 414 ps, 25.6 ps
   * - port skew
     - 14.1 ps
     - 14.0 ps
   * - power on the workload (SS)
     - 94.29 mW
     - 94.29 mW
   * - static IR drop, worst rail
     - 0.98% (6.2 mV)
     - 0.98% (6.2 mV)
   * - synthesized cells, placed cells
     - 62,021, 74,200
     - 62,126, 74,200
   * - wire length
     - 443,110 um
     - 444,717 um
   * - lines and branches reached
     - 98.7%, 97.7%
     - 98.7%, 97.7%
   * - mutants caught (all, control)
     - 28 of 30, 16 of 20
     - 29 of 30, 17 of 20
   * - setup into the pivot input stage (SS)
     - 795.0 ps
     - 261.6 ps
   * - spare gates used (floor, FLOOR bit)
     -
     - 24, 12 and 1 flop
   * - cells added, removed, resized, moved; nets rerouted
     -
     - 0, 0, 0, 0; 95

Every figure but A0's mutants equals release 1.0's. The testbench's RTL run took 8.0 s for A0
in the bench check, against 4.4 s in the first release 1.1 attempt and 5.4 s in release 1.0, on
another machine.

Hand-off views and their timing models
--------------------------------------

`make handoff` wrote every view of both revisions (90 s for A0, 120 s for A1, two cases side by
side on four threads each). Each model was written, timed with the flat netlist at eight data
transitions, and corrected: 466 tables in each functional model and 468 in each shift model,
largest corrections 3.91 ps (SS), 3.03 ps (TT) and 2.99 ps (FF) in A0 and 3.91, 3.03 and
3.00 ps in A1; the largest is the hold of wgt_ready at SS, the others the setup of scan_in[11].

`make timing-model-check` passed all six cases of each revision (137 s and 164 s). Worst
difference of model slack less flat slack, in ps, over the six cases of each revision:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - A0
     - A1
   * - setup, rst_n and reg_rst_n
     - +0.01, -0.01
     - -0.01
   * - setup, other inputs
     - +0.01 (+0.02 shift TT)
     - +0.01
   * - hold
     - +0.01, -0.01
     - +0.01, -0.01
   * - clock to output, late
     - -0.56 (TT)
     - -0.56 (TT)
   * - clock to output, early
     - -1.08 (SS)
     - -1.08 (SS)
   * - input to output, late
     - -0.20 (TT)
     - -0.19 (TT)

The tolerance is 1.5 ps. The check was run again on a bad model, the functional FF model timed
in place of the SS one, and failed at 1,229 of 1,256 figures.

What these runs leave out
-------------------------

- SRAM timing and power rest on the typical-only fakeram view and are estimates, and so are
  power and IR drop.
- DRC ran on 63 of the die's 315 windows, also at the release bars.
- 971 of A0's 35,028 and 964 of A1's 35,030 compare points of the sign-off command's rtl check
  rest on 64 random runs of 20,000 cycles. Both routed netlists are proved equal to their RTL in
  full by the own checks' equivalence jobs.
- The mutant figures are one draw at the command's default seed; no other seed was run.
- The model check times each model at one point of its tables (40 ps at every input, 4 fF at
  every output); the rows of the clock axis from 80 to 320 ps carry the corrections measured at
  20 ps and were not timed.
