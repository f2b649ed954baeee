Release 1.3 build of A0, A1, the 1 GHz grade and the compact derivative
=======================================================================

For release 1.3, main was cloned at commit cb6bf46 into a fresh folder, build/ was made a link
to an empty folder under /var/cache, and `make signoff SIGNOFF_ARGS=--release` ran once, start
to end, at the pinned THREADS=4 and six cores for each sign-off. It built A0 to GDS, signed it
off at the release bars (signoff-16) and ran A0's own checks, built A1 from A0's routed
database, signed it off (signoff-17) with its spare counts and pivot stage slack as goals and
ran A1's own checks, and then built, signed off at the release bars and checked the 1 GHz grade
in build/1g (signoff-18) and the compact derivative in build/compact (signoff-19). Beside it,
once each configuration's sign-off had started, `make handoff` (or `make handoff-1g`, `make
handoff-compact`) and `make timing-model-check` wrote and checked that configuration's views.
After it, `signoff run --release` ran on A1 (signoff-20) and `make handoff-compare` compared the
grade's and the derivative's views with A0's. The commits after cb6bf46 up to the release change
only documents, pictures and run records, which no build step reads.

Every routed DEF and netlist of this build equals, byte for byte, the one that the sign-offs
with --record read (signoff-12 to signoff-15), and every figure that the sign-offs report equals
theirs:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Configuration
     - routed DEF (SHA-256)
     - earlier sign-off
   * - A0
     - 6310464485fcf277…
     - signoff-12
   * - A1
     - ab1e2a6b86bfc156…
     - signoff-13
   * - bfwc_1g
     - d7c8e217370fbad6…
     - signoff-15
   * - bfwc_compact
     - 4aadae7ec17c55de…
     - signoff-14

The sign-offs
-------------

`make signoff SIGNOFF_ARGS=--release` took 1 h 56 min 20 s and ended without an error. Each
sign-off compared its figures with runs/signoff.csv (record) and, but for A1's, ran at the
release bars, where nothing may be open::

    SIGNOFF PASS bfwc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    OWN CHECKS PASS
    SIGNOFF OPEN bfwc_a1 (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults
    A1 OWN CHECKS PASS
    SIGNOFF PASS bfwc_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
    OWN CHECKS PASS
    SIGNOFF PASS bfwc_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    OWN CHECKS PASS

A1's frozen check failed its layer/M1 item on 81 new V1 vias, the 'tool:' row of
signoff/pending. Under --release (signoff-20) the same item makes the run fail:

::

    FAIL  frozen       7 of 8 items passed, 128 s
            fail layer/M1: 81 changes: _0200_ (VIA12 new at 265.599 67.581), _0201_ (VIA12 new at 251.613 73.935), ... and 76 more [open: tool: ...]
    SIGNOFF FAIL bfwc_a1 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults

It took 1,220 s.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - A0 (signoff-16)
     - A1 (signoff-17)
     - bfwc_1g (signoff-18)
     - bfwc_compact (signoff-19)
   * - clk period, die area
     - 1.111 ns, 28,955.6 um2
     - 1.111 ns, 28,955.6 um2
     - 1.000 ns, 28,955.6 um2
     - 1.111 ns, 23,162.6 um2
   * - setup, func, SS / TT / FF (ps)
     - +45.9 / +286.8 / +376.5
     - +45.9 / +286.9 / +376.3
     - +52.1 / +250.4 / +310.3
     - +49.1 / +312.6 / +388.8
   * - hold, func, FF / TT / SS (ps)
     - +15.3 / +27.1 / +42.5
     - +15.3 / +27.2 / +42.6
     - +17.5 / +30.4 / +45.7
     - +14.6 / +26.5 / +42.4
   * - clock skew, port skew (ps)
     - 49.2, 33.8
     - 49.2, 33.8
     - 22.4, 13.0
     - 26.9, 13.4
   * - pivot input stage at SS (ps)
     - 892.9
     - 279.6
     - 782.0
     - 838.9
   * - power on the workload, SS
     - 94.1 mW
     - 94.1 mW
     - 104.7 mW
     - 94.3 mW
   * - static IR drop, worst rail
     - 0.93% (5.9 mV)
     - 0.93% (5.9 mV)
     - 1.03% (6.5 mV)
     - 1.07% (6.7 mV)
   * - cells synthesized, placed
     - 62,021, 74,278
     - 62,126, 74,278
     - 62,643, 76,653
     - 62,021, 74,828
   * - coverage, lines and branches
     - 98.7%, 97.7%
     - 98.7%, 97.7%
     - 98.7%, 97.7%
     - 98.7%, 97.7%
   * - mutants caught, all and control
     - 29 of 30, 16 of 20
     - 29 of 30, 17 of 20
     - 29 of 30, 16 of 20
     - 29 of 30, 16 of 20

The survivors are those of release 1.2 (31, 97, 99, 108 and 110; A1's floor run catches 97).
Mutant 20 was proved equivalent in every run. The DRC deck ran on 63 of 315 windows in A0, A1
and the grade, and on 52 of 256 in the derivative.

Hand-off and model checks
-------------------------

Each configuration's views were written and checked while the next one signed off:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Configuration
     - make handoff
     - make timing-model-check
     - worst difference
   * - A0
     - 128 s
     - 284 s, 12 of 12 cases
     - -0.82 ps, late clock to output, wgt_data[51]
   * - A1
     - 98 s
     - 277 s, 12 of 12 cases
     - -0.83 ps, late clock to output, wgt_data[51]
   * - bfwc_1g
     - 111 s
     - 252 s, 12 of 12 cases
     - -0.93 ps, late clock to output, wgt_data[125]
   * - bfwc_compact
     - 75 s
     - 221 s, 12 of 12 cases
     - -1.15 ps, late clock to output at 160 ps, scan_out[12]

Setup and hold agree within 0.04 ps in every case. The tables are in doc/handoff.rst, section
Timing model check. `make handoff-compare` then gave:

::

    LEF PIN COMPARE PASS: build/1g/handoff/1g/bfwc.lef and build/1g/handoff/1g/bfwc_pin_order.rst against build/handoff/a0/bfwc.lef and build/handoff/a0/bfwc_pin_order.rst: macro bfwc 348.192 by 83.16 um, 337 pins and 335 rows of pin order equal
    PIN ORDER COMPARE PASS: build/compact/handoff/compact/bfwc_pin_order.rst against build/handoff/a0/bfwc_pin_order.rst: 335 pins in the same order, edge, direction and layer on the north, south, west edges

Continuous integration
----------------------

A clean clone of cb6bf46 with an empty HOME ran `.ci/run` beside this build and printed
``ci: 12 passed, 0 failed`` after 18 min 14 s. A clean clone of the release commit c7e0a60, run
alone after the build, printed the same line after 12 min 3 s. The CI floorplan check read 51.94% for A0,
52.18% for the grade and 64.94% for the derivative against its planned 65.1%. Before the
derivative's CI steps were given A0's placed layout by its own path, a clean-clone run of
ae5960f counted them as failed (``ci: 10 passed, 2 failed: ci-place-compact ci-early-compact``),
and the count was also seen with steps that cannot run::

    make ci CI_STEPS="ci-model ci-missing ci-early-a0" EARLY_INPUT=/nonexistent/placed.def
    make[1]: *** No rule to make target 'ci-missing'.  Stop.
    make[1]: *** No rule to make target '/nonexistent/placed.def', needed by 'early'.  Stop.
    ci: 1 passed, 2 failed: ci-missing ci-early-a0

Not run
-------

The 80 and 320 ps rows of the timing models' clock axis were not timed, nor was the cause of
the late clock-to-output differences analysed. A1 is not signed off.
