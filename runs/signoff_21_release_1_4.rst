Release 1.4 build of A0, A1, the 1 GHz grade, the compact derivative and the low-power revision
===============================================================================================

For release 1.4, main was cloned at commit 6610ced into a fresh folder, build/ was made a link
to an empty folder under /var/cache, and `make signoff SIGNOFF_ARGS=--release` ran once, start
to end, at the pinned THREADS=4 and six cores for each sign-off. It built A0 to GDS, signed it
off at the release bars (signoff-21) and ran A0's own checks, built A1 from A0's routed
database, signed it off (signoff-22) with its spare counts and pivot stage slack as goals and
ran A1's own checks, and then built, signed off at the release bars and checked the 1 GHz grade
in build/1g (signoff-23), the compact derivative in build/compact (signoff-24) and the
low-power revision in build/lp (signoff-25). The revision's step then proved its RTL equal to
A0's (`make equivalence-lp-a0`). Beside it, once each configuration's sign-off had started,
`make handoff` (or `make handoff-1g`, `make handoff-compact`, `make handoff-lp`) and `make
timing-model-check` wrote and checked that configuration's views. After it, `signoff run
--release` ran on A1 (signoff-26) and `make handoff-compare` compared the grade's, the
derivative's and the revision's views with A0's. The commits after 6610ced up to the release
add report lines to the clock check (its per-SRAM and bank gate figures, which no sign-off
reads), and otherwise change only documents, tool notes, pictures and run records.

A0's, A1's, the grade's and the derivative's routed DEFs equal release 1.3's byte for byte, and
the revision's equals the one that its sign-off with --record read (lp-12):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Configuration
     - routed DEF (SHA-256)
     - equal to
   * - A0
     - 6310464485fcf277…
     - release 1.3 (signoff-16)
   * - A1
     - ab1e2a6b86bfc156…
     - release 1.3 (signoff-17)
   * - bfwc_1g
     - d7c8e217370fbad6…
     - release 1.3 (signoff-18)
   * - bfwc_compact
     - 4aadae7ec17c55de…
     - release 1.3 (signoff-19)
   * - bfwc_lp
     - 94dbae3c9d315c38…
     - lp-12

The sign-offs
-------------

`make signoff SIGNOFF_ARGS=--release` took 1 h 59 min 5 s and ended without an error. Each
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
    SIGNOFF PASS bfwc_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    OWN CHECKS PASS
    translation: exit 0 after 93 s
    revision: exit 0 after 240 s

The last two lines are the revision's RTL against A0's, both jobs EQUIVALENT. The revision's
goals passed as::

    lane_cycles_per_precoder 51273 (at most 65536)
    power_mw 66.117 (at most 80)
    logic_power_mw 13.567 (at most 14)
    die_area_um2 28956 (at most 28956)

and its frozen table found 0 changes in ports, pins, pin order and outline against A0's routed
DEF.

A1's frozen check failed its layer/M1 item on 81 new V1 vias, the 'tool:' row of
signoff/pending, tried again in this build with sign-off 1.6d. Under --release (signoff-26)
the same item makes the run fail::

    FAIL  frozen       7 of 8 items passed, 160 s
            fail layer/M1: 81 changes: _0200_ (VIA12 new at 265.599 67.581), _0201_ (VIA12 new at 251.613 73.935), ... and 76 more [open: tool: ...]
    SIGNOFF FAIL bfwc_a1 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults

It took 1,271 s.

.. list-table::
   :header-rows: 1
   :widths: 24 15 15 15 15 16

   * - Figure
     - A0 (signoff-21)
     - A1 (signoff-22)
     - bfwc_1g (signoff-23)
     - bfwc_compact (signoff-24)
     - bfwc_lp (signoff-25)
   * - clk period, die area
     - 1.111 ns, 28,955.6 um2
     - 1.111 ns, 28,955.6 um2
     - 1.000 ns, 28,955.6 um2
     - 1.111 ns, 23,162.6 um2
     - 1.111 ns, 28,955.6 um2
   * - setup, func, SS / TT / FF (ps)
     - +45.9 / +286.8 / +376.5
     - +45.9 / +286.9 / +376.3
     - +52.1 / +250.4 / +310.3
     - +49.1 / +312.6 / +388.8
     - +61.0 / +260.2 / +351.7
   * - hold, func, FF / TT / SS (ps)
     - +15.3 / +27.1 / +42.5
     - +15.3 / +27.2 / +42.6
     - +17.5 / +30.4 / +45.7
     - +14.6 / +26.5 / +42.4
     - +13.3 / +23.6 / +39.1
   * - clock skew, port skew (ps)
     - 49.2, 33.8
     - 49.2, 33.8
     - 22.4, 13.0
     - 26.9, 13.4
     - 59.0, 44.3
   * - pivot input stage at SS (ps)
     - 892.9
     - 279.6
     - 782.0
     - 838.9
     - 881.2
   * - power on the workload, SS (estimates)
     - 94.1 mW
     - 94.1 mW
     - 104.7 mW
     - 94.3 mW
     - 66.1 mW
   * - of which cells and clock tree
     - 15.5 mW
     - 15.5 mW
     - 17.4 mW
     - 15.7 mW
     - 13.6 mW
   * - static IR drop, worst rail
     - 0.93% (5.9 mV)
     - 0.93% (5.9 mV)
     - 1.03% (6.5 mV)
     - 1.07% (6.7 mV)
     - 0.65% (4.1 mV)
   * - cells synthesized, placed
     - 62,021, 74,278
     - 62,126, 74,278
     - 62,643, 76,653
     - 62,021, 74,828
     - 57,849, 76,535
   * - coverage, lines and branches
     - 98.7%, 97.7%
     - 98.7%, 97.7%
     - 98.7%, 97.7%
     - 98.7%, 97.7%
     - 98.7%, 97.8%
   * - mutants caught, all and control
     - 29 of 30, 16 of 20
     - 29 of 30, 17 of 20
     - 29 of 30, 16 of 20
     - 29 of 30, 16 of 20
     - 29 of 30, 16 of 20

The survivors are those of release 1.3 (31, 97, 99, 108 and 110; A1's floor run catches 97),
in the revision as in A0. Mutant 20 was proved equivalent in every run. The DRC deck ran on 63
of 315 windows in A0, A1, the grade and the revision, and on 52 of 256 in the derivative.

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
     - 93 s
     - 198 s, 12 of 12 cases
     - -0.82 ps, late clock to output, wgt_data[51]
   * - A1
     - 69 s
     - 176 s, 12 of 12 cases
     - -0.83 ps, late clock to output, wgt_data[51]
   * - bfwc_1g
     - 67 s
     - 172 s, 12 of 12 cases
     - -0.93 ps, late clock to output, wgt_data[125]
   * - bfwc_compact
     - 63 s
     - 168 s, 12 of 12 cases
     - -1.15 ps, late clock to output at 160 ps, scan_out[12]
   * - bfwc_lp
     - 63 s
     - 188 s, 12 of 12 cases
     - -0.93 ps, late clock to output, wgt_last

Setup and hold agree within 0.04 ps in every case (within 0.02 ps in the revision). The tables
are in doc/handoff.rst, section Timing model check. `make handoff-compare` then gave:

::

    LEF PIN COMPARE PASS: build/1g/handoff/1g/bfwc.lef and build/1g/handoff/1g/bfwc_pin_order.rst against build/handoff/a0/bfwc.lef and build/handoff/a0/bfwc_pin_order.rst: macro bfwc 348.192 by 83.16 um, 337 pins and 335 rows of pin order equal
    LEF PIN COMPARE PASS: build/lp/handoff/lp/bfwc.lef and build/lp/handoff/lp/bfwc_pin_order.rst against build/handoff/a0/bfwc.lef and build/handoff/a0/bfwc_pin_order.rst: macro bfwc 348.192 by 83.16 um, 337 pins and 335 rows of pin order equal
    PIN ORDER COMPARE PASS: build/compact/handoff/compact/bfwc_pin_order.rst against build/handoff/a0/bfwc_pin_order.rst: 335 pins in the same order, edge, direction and layer on the north, south, west edges

Continuous integration
----------------------

A clean clone of 8be5aff with an empty HOME ran `.ci/run` beside this build and printed
``ci: 16 passed, 0 failed`` after 881 s (14 min 41 s), with the revision's four steps in the
default list. An earlier clean clone of the commit that added them, also run beside a sign-off,
took 16 min 1 s. A clean clone of the release commit fdcee6b, run alone after the build, printed
the same line after 877 s (14 min 37 s). The CI floorplan check read 51.94% for A0, 52.18% for the grade, 64.94% for the
derivative against its planned 65.1%, and 51.10% for the revision against its planned 51.1%.

Not run
-------

The 80 and 320 ps rows of the timing models' clock axis were not timed, nor was the cause of
the late clock-to-output differences analysed. A1 is not signed off.
