Release 1.2 build of A0, A1 and the 1 GHz grade
===============================================

For release 1.2, main was cloned at commit 4e80cb3 into a fresh folder, build/ was made a link
to an empty folder under /var/cache, and `make signoff` ran once, start to end, at the pinned
THREADS=4 and six cores for each sign-off. It built A0 to GDS, signed it off (signoff-09) and
ran A0's own checks, built A1 from A0's routed database, signed it off (signoff-10) with its
spare counts and pivot stage slack as goals and ran A1's own checks, and then built the 1 GHz
grade in build/1g, signed it off (signoff-11) and ran its own checks. That took 1 h 28 min 5 s
and ended without an error. On the same build, `make handoff` and `make timing-model-check` ran
for A0, A1 and the grade, then `make handoff-compare`, and then `signoff run --release` on the
three configurations, one after the other. The commits after 4e80cb3 up to the release change
only documents, pictures, the pending row's text and run records, which no build step reads.

A0's and A1's layouts are those of release 1.1: the routed DEF of A0 equals, byte for byte, the
one built before the constraints took the clock period from the speed grade, and every figure
that the sign-offs report equals release 1.1's (signoff-05 and signoff-06), but for the mutant
draw (below). The grade's layout equals that of run grade-07, byte for byte, and its figures
equal signoff-08's.

A0 (signoff-09)
---------------

::

    PASS  mutants      2 of 2 items passed, 1385 s
            note: survivor 31 (all): rtl/bfwc_seq.sv:1319: ...
            note: survivor 97 (control), 99 (control), 108 (control), 110 (control)
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bfwc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    ...
    PIVOT SLACK PASS: 795.0 ps into u_pivot.input_*, at least 700 ps in .../build/flow/final/bfwc.def
    OWN CHECKS PASS

The mutant check caught 29 of 30 and 16 of 20 in control logic. Mutant 20, a survivor in
release 1.1, was proved equivalent again, as in release 1.0; the command's bounded proof
decides it on some runs and not on others. Setup +66.4 ps (func, SS), hold +11.2 ps (FF),
clock skew 26.0 ps, port skew 14.1 ps, 94.3 mW on the workload and 0.98% of IR drop are
release 1.1's figures.

A1 (signoff-10)
---------------

::

    OPEN  frozen       7 of 8 items passed, 218 s
            fail layer/M1: 82 changes: _0201_ (VIA12 new at 266.031 67.689), _0202_ (VIA12 new at 265.707 67.689), ... and 77 more [open: tool: ...]
    SIGNOFF OPEN bfwc_a1 (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults
    ...
    SPARE COUNT PASS
    PIVOT SLACK PASS: 261.6 ps into u_pivot.input_*, at least 0 ps in .../build/a1/final/bfwc.def
    A1 OWN CHECKS PASS

The frozen check's layer/M1 item stands open in signoff/pending as before; sign-off 1.6d, tried
again here, counted the same 82 vias. A1's mutants gave 29 of 30 and 17 of 20, as in release
1.1, and every other figure equals release 1.1's.

1 GHz grade (signoff-11)
------------------------

::

    PASS  frozen       4 of 4 items passed, 150 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bfwc_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
    ...
    SLVT SHARE PASS: 0.00 % of 76616 cells (limit 28 %) in .../build/1g/flow/final/bfwc.def
    PIVOT SLACK PASS: 754.7 ps into u_pivot.input_*, at least 700 ps in .../build/1g/flow/final/bfwc.def
    OWN CHECKS PASS

.. list-table::
   :header-rows: 1

   * - figure
     - bfwc_1g (signoff-11)
     - A0 (signoff-09)
   * - clk period, precoder time
     - 1.000 ns, 17,091 ns
     - 1.111 ns, 18,988 ns
   * - setup, func, SS / TT / FF
     - +29.6 / +206.7 / +280.4 ps
     - +66.4 / +309.7 / +385.3 ps
   * - hold, func, FF / TT / SS
     - +18.4 / +27.6 / +36.5 ps
     - +11.2 / +21.7 / +42.3 ps
   * - clock skew, port skew
     - 28.1 ps, 16.5 ps
     - 26.0 ps, 14.1 ps
   * - power on the workload, SS (SRAMs, leakage)
     - 104.8 mW (87.3, 1.87)
     - 94.3 mW
   * - static IR drop, worst rail
     - 1.04% (6.5 mV)
     - 0.98% (6.2 mV)
   * - cells synthesized, placed
     - 62,643, 76,616
     - 62,021, 74,200
   * - wire length
     - 454,839 um
     - 443,110 um
   * - coverage, lines and branches
     - 98.7%, 97.7%
     - 98.7%, 97.7%
   * - mutants caught, all and control
     - 29 of 30, 16 of 20
     - 29 of 30, 16 of 20

The grade's bench ran at its own clock (+period_ns=1.000 from its design file), with the same
cycle counts as A0. Its survivors are A0's (31, 97, 99, 108 and 110).

Release bars
------------

`signoff run --release` ran on the same build, one configuration after the other, each into a
folder of its own:

::

    SIGNOFF PASS bfwc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL bfwc_a1 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bfwc_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults

They took 21 min 13 s, 21 min 2 s and 20 min 53 s. A1 fails on the frozen check's layer/M1 item
alone, as expected, since under the release bars a pending item fails the run. The figures,
mutant counts included, equal those of the runs above.

Hand-off and CI
---------------

`make handoff` and `make timing-model-check` passed for A0, A1 and the grade, every case in the
40 ps and 160 ps rows (worst 1.14, 1.15 and 1.18 ps against the 1.5 ps tolerance, all
pessimistic clock-to-output figures; doc/handoff.rst has the tables), and `make
handoff-compare` printed::

    LEF PIN COMPARE PASS: build/1g/handoff/1g/bfwc.lef and build/1g/handoff/1g/bfwc_pin_order.rst against build/handoff/a0/bfwc.lef and build/handoff/a0/bfwc_pin_order.rst: macro bfwc 348.192 by 83.16 um, 337 pins and 335 rows of pin order equal

The CI test (`.ci/run` on a clean clone of commit 53307ee with an empty HOME) passed in
11 min 5 s, beside A0's release run: ``ci: 10 passed, 0 failed``.

Not run or not checked
----------------------

- DRC ran on 63 of the die's 315 windows in each configuration, the command's sample.
- SRAM timing and power rest on the typical-only SRAM view; power and IR drop are estimates.
- The floorplan check (utilization, spares, chains) runs in CI, not in `make signoff`; its
  figures in the README come from the CI test above.
