Release 1.5 build of A0, A1, the 1 GHz grade, the compact derivative and the low-power revision
===============================================================================================

For release 1.5, main was cloned at commit 4dcf2bc into a fresh folder, build/ was made a link
to an empty folder under /var/cache, and `make signoff SIGNOFF_ARGS=--release` ran once, start
to end, at the pinned THREADS=4 and six cores for each sign-off. With this release the option
reaches A1's sign-off as well, so all five configurations ran at the release bars: A0
(signoff-28), A1 built from A0's routed database with its spare counts and pivot stage slack as
goals (signoff-29), the 1 GHz grade (signoff-30), the compact derivative (signoff-31) and the
low-power revision (signoff-32), each followed by its own checks, and the revision's step then
proved its RTL equal to A0's. Beside it, once each configuration's sign-off had started, `make
handoff` (or `make handoff-1g`, `make handoff-compact`, `make handoff-lp`) and `make
timing-model-check` wrote and checked that configuration's views, and `make handoff-compare`
ran at the end. A first start of the build with `--release --record` together stopped at once,
because the sign-off command writes the record only in a run of its own; the build folder was
emptied and the build started again with `--release` alone.

What changed since release 1.4 is A1's [frozen] table, which now excepts the V1 vias of the
respin by net name (runs/eco_a1_frozen_except.rst), the empty pending list, the Makefile's
passing of SIGNOFF_ARGS to A1, a report target for the hold buffers (make hold-classes) and
documents. Every routed DEF equals release 1.4's byte for byte:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Configuration
     - routed DEF (SHA-256)
     - equal to
   * - A0
     - 6310464485fcf277…
     - release 1.4 (signoff-21)
   * - A1
     - ab1e2a6b86bfc156…
     - release 1.4 (signoff-22)
   * - bfwc_1g
     - d7c8e217370fbad6…
     - release 1.4 (signoff-23)
   * - bfwc_compact
     - 4aadae7ec17c55de…
     - release 1.4 (signoff-24)
   * - bfwc_lp
     - 94dbae3c9d315c38…
     - release 1.4 (signoff-25)

The sign-offs
-------------

`make signoff SIGNOFF_ARGS=--release` took 2 h 55 min 9 s (10,509 s, longer than release 1.4's 1 h 59 min because the parity derivative's checks and layouts ran on the same machine) and ended without an error. Each
sign-off compared its figures with runs/signoff.csv (record) and ran at the release bars, where
nothing may be open::

    SIGNOFF PASS bfwc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    OWN CHECKS PASS
    SIGNOFF PASS bfwc_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    A1 OWN CHECKS PASS
    SIGNOFF PASS bfwc_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
    OWN CHECKS PASS
    SIGNOFF PASS bfwc_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    OWN CHECKS PASS
    SIGNOFF PASS bfwc_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    OWN CHECKS PASS
    translation: exit 0 after 110 s
    revision: exit 0 after 239 s

The last two lines are the revision's RTL against A0's, both jobs EQUIVALENT. The revision's
goals passed with power_mw 66.117 (at most 80) and logic_power_mw 13.567 (at most 14).

A1's frozen check passed all nine items, its M1 item with the note ``layer/M1: frozen.except
allows 81 changes`` and its ``listed`` item with no excepted name left unused. A1's goals held
at 24 and 12 spare gates and 279.6 ps into the pivot input stage. The figures below equal
release 1.4's in every configuration.

.. list-table::
   :header-rows: 1
   :widths: 24 15 15 15 15 16

   * - Figure
     - A0 (signoff-28)
     - A1 (signoff-29)
     - bfwc_1g (signoff-30)
     - bfwc_compact (signoff-31)
     - bfwc_lp (signoff-32)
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


The survivors are those of release 1.4 (31, 97, 99, 108 and 110; A1's floor run catches 97),
and mutant 20 was proved equivalent in every run. The DRC deck ran on 63 of 315 windows in A0,
A1, the grade and the revision, and on 52 of 256 in the derivative.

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
     - 85 s
     - 276 s, 12 of 12 cases
     - -0.82 ps, late clock to output, wgt_data[51]
   * - A1
     - 148 s
     - 470 s, 12 of 12 cases
     - -0.83 ps, late clock to output, wgt_data[51]
   * - bfwc_1g
     - 125 s
     - 360 s, 12 of 12 cases
     - -0.93 ps, late clock to output, wgt_data[125]
   * - bfwc_compact
     - 130 s
     - 338 s, 12 of 12 cases
     - -1.15 ps, late clock to output at 160 ps, scan_out[12]
   * - bfwc_lp
     - 112 s
     - 265 s, 12 of 12 cases
     - -0.93 ps, late clock to output, wgt_last

Every comparison file of the model checks (twelve for each configuration) equals release 1.4's
byte for byte, so the tables of doc/handoff.rst, section Timing model check, stand. The views
equal release 1.4's too, but for each GDS, whose library and structure records carry the date
it was written. A0's GDS, read with those records' dates blanked, equals release 1.4's (12,655,309
records). The times are longer than release 1.4's because the checks of the parity derivative
ran on the same machine. `make handoff-compare` gave::

    LEF PIN COMPARE PASS: build/1g/handoff/1g/bfwc.lef and build/1g/handoff/1g/bfwc_pin_order.rst against build/handoff/a0/bfwc.lef and build/handoff/a0/bfwc_pin_order.rst: macro bfwc 348.192 by 83.16 um, 337 pins and 335 rows of pin order equal
    LEF PIN COMPARE PASS: build/lp/handoff/lp/bfwc.lef and build/lp/handoff/lp/bfwc_pin_order.rst against build/handoff/a0/bfwc.lef and build/handoff/a0/bfwc_pin_order.rst: macro bfwc 348.192 by 83.16 um, 337 pins and 335 rows of pin order equal
    PIN ORDER COMPARE PASS: build/compact/handoff/compact/bfwc_pin_order.rst against build/handoff/a0/bfwc_pin_order.rst: 335 pins in the same order, edge, direction and layer on the north, south, west edges

Record
------

The sign-off command writes runs/signoff.csv only in a run without --release. A1's rows there
were written by an earlier run with --record on the same layout, and they equal this build's
A1 figures (setup 0.045852 ns, hold 0.015328 ns, power 94.0953 mW, 62,126 synthesized cells,
444,248 um of wire, 24 and 12 spare gates, 279.6 ps); each sign-off's record check compared
them within 2%.

Not run
-------

No CI run was made on the release commit alone; the CI of the commits that follow it is in the
README. The 80 and 320 ps rows of the timing models' clock axis were not timed, nor was the
cause of the late clock-to-output differences analysed.
