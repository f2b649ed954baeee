Release 1.6 build of A0, A1, the 1 GHz grade, the compact derivative, the low-power revision and the parity derivative
=====================================================================================================================

For release 1.6, main was cloned at commit 341fa29 into a fresh folder, build/ was made a link
to an empty folder under /var/cache, and `make signoff SIGNOFF_ARGS=--release` ran once, start
to end, at the pinned THREADS=4 and six cores for each sign-off. All six configurations ran at
the release bars: A0 (signoff-37), A1 built from A0's routed database with its spare counts and
pivot stage slack as goals (signoff-38), the 1 GHz grade (signoff-39), the compact derivative
(signoff-40), the low-power revision (signoff-41) and the parity derivative (signoff-42), each
followed by its own checks, and the low-power revision's step then proved its RTL equal to A0's.
Beside it, once each configuration's sign-off had started, `make handoff` (or `make
handoff-1g`, `make handoff-compact`, `make handoff-lp`, `make handoff-parity`) and `make
timing-model-check` wrote and checked that configuration's views, and `make handoff-compare`
ran at the end. A first start of the build, from commit 448ce38, was stopped during A0's
sign-off so that the parity tests added to the derivative's bench (runs/parity_03_placement.rst)
would be part of the release, and the build folder was emptied before the second start.

What is new is the parity derivative, on the layout of parity-03 with its units where A0 has
them. The other five routed DEFs equal release 1.4's and 1.5's byte for byte:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Configuration
     - routed DEF (SHA-256)
     - equal to
   * - A0
     - 6310464485fcf277…
     - release 1.5 (signoff-28)
   * - A1
     - ab1e2a6b86bfc156…
     - release 1.5 (signoff-29)
   * - bfwc_1g
     - d7c8e217370fbad6…
     - release 1.5 (signoff-30)
   * - bfwc_compact
     - 4aadae7ec17c55de…
     - release 1.5 (signoff-31)
   * - bfwc_lp
     - 94dbae3c9d315c38…
     - release 1.5 (signoff-32)
   * - bfwc_parity
     - b23f3a65cf87bb67…
     - parity-03 (signoff-35), new in this release

The sign-offs
-------------

`make signoff SIGNOFF_ARGS=--release` took 3 h 28 min 35 s (12,515 s), with CI and a placement trial on the same machine for part of it, and ended without an error. Each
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
    translation: exit 0 after 97 s
    revision: exit 0 after 241 s
    SIGNOFF PASS bfwc_parity: 30 passed; not applicable: antenna, rebuilt, levels, faults
    OWN CHECKS PASS

The last two of the low-power revision's lines are its RTL against A0's, both jobs EQUIVALENT.

The figures of the first five equal release 1.5's in every configuration (runs/signoff_28_release_1_5.rst);
the table gives A0's beside the parity derivative's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - A0 (signoff-37)
     - bfwc_parity (signoff-42)
   * - clk period, die area
     - 1.111 ns, 28,955.6 um2
     - 1.111 ns, 28,955.6 um2
   * - setup, func, SS / TT / FF (ps)
     - +45.9 / +286.8 / +376.5
     - +46.0 / +298.9 / +382.6
   * - hold, func, FF / TT / SS (ps)
     - +15.3 / +27.1 / +42.5
     - +15.8 / +25.8 / +43.3
   * - clock skew, port skew (ps)
     - 49.2, 33.8
     - 29.3, 13.9
   * - pivot input stage at SS (ps)
     - 892.9
     - 768.9 (held at 700 by the flow)
   * - power on the workload, SS (estimates)
     - 94.1 mW
     - 94.3 mW
   * - of which cells and clock tree
     - 15.5 mW
     - 15.7 mW
   * - static IR drop, worst rail
     - 0.93% (5.9 mV)
     - 0.92% (5.8 mV)
   * - cells synthesized, placed
     - 62,021, 74,278
     - 63,374, 76,130
   * - wire length
     - 442,615 um
     - 509,203 um
   * - bench: cycles a precoder, parity goals
     - 17,091
     - 17,091; 97 injected and read (at least 34), 0 missed
   * - coverage, lines and branches
     - 98.7%, 97.7%
     - 98.7%, 97.6%
   * - mutants caught, all and control
     - 29 of 30, 16 of 20
     - 30 of 30, 15 of 20

The parity derivative's routed DEF equals parity-03's of signoff-35 byte for byte, and every
layout figure equals signoff-35's. The bench figures are those of the added tests (signoff-36).
Its five control survivors are those of signoff-33 (97, 99, 108, 110 and 111), argued in the
bench's notes without a proof. Its RTL check proved all but 992 of 35,423 compare points,
which rest on random cycles as in the other configurations. The DRC deck ran on 63 of 315
windows. The own checks gave the pivot input stage at 768.9 ps and SLVT 0.00% of 76,130 cells,
and proved the routed netlist equal to the derivative's RTL.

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
     - 175 s
     - 494 s, 12 of 12 cases
     - -0.82 ps, late clock to output, wgt_data[51]
   * - A1
     - 105 s
     - 249 s, 12 of 12 cases
     - -0.83 ps, late clock to output, wgt_data[51]
   * - bfwc_1g
     - 109 s
     - 366 s, 12 of 12 cases
     - -0.93 ps, late clock to output, wgt_data[125]
   * - bfwc_compact
     - 82 s
     - 212 s, 12 of 12 cases
     - -1.15 ps, late clock to output at 160 ps, scan_out[12]
   * - bfwc_lp
     - 112 s
     - 207 s, 12 of 12 cases
     - -0.93 ps, late clock to output, wgt_last
   * - bfwc_parity
     - 129 s
     - 269 s, 12 of 12 cases
     - -0.94 ps, late clock to output, wgt_tag[13]

The tables that scripts/model_check_table.py writes from the comparison files of A0, A1, the
grade, the compact derivative and the low-power revision equal those of doc/handoff.rst,
section Timing model check, which came from release 1.4's files; the parity derivative's
table is new there. `make handoff-compare` gave::

    LEF PIN COMPARE PASS: build/1g/handoff/1g/bfwc.lef and build/1g/handoff/1g/bfwc_pin_order.rst against build/handoff/a0/bfwc.lef and build/handoff/a0/bfwc_pin_order.rst: macro bfwc 348.192 by 83.16 um, 337 pins and 335 rows of pin order equal
    LEF PIN COMPARE PASS: build/lp/handoff/lp/bfwc.lef and build/lp/handoff/lp/bfwc_pin_order.rst against build/handoff/a0/bfwc.lef and build/handoff/a0/bfwc_pin_order.rst: macro bfwc 348.192 by 83.16 um, 337 pins and 335 rows of pin order equal
    LEF PIN COMPARE PASS: build/parity/handoff/parity/bfwc.lef and build/parity/handoff/parity/bfwc_pin_order.rst against build/handoff/a0/bfwc.lef and build/handoff/a0/bfwc_pin_order.rst: macro bfwc 348.192 by 83.16 um, 337 pins and 335 rows of pin order equal
    PIN ORDER COMPARE PASS: build/compact/handoff/compact/bfwc_pin_order.rst against build/handoff/a0/bfwc_pin_order.rst: 335 pins in the same order, edge, direction and layer on the north, south, west edges

A0's timing models were also checked at the clock rows 0, 10, 80 and 320 ps on another build
of the same layout (run model-01, doc/handoff.rst): 24 of 24 cases passed.

Record
------

The sign-off command writes runs/signoff.csv only in a run without --release. The parity
derivative's rows were written by signoff-35 on the same layout and its bench figures renewed by
signoff-36 after the added tests; each sign-off's record check compared its figures with them
within 2%.

Not run
-------

No CI run was made on the release commit alone. A clean clone of 341fa29, the commit that the
release was built from, passed CI with an empty HOME beside the build (20 steps, 15 min 32 s).
The late clock-to-output differences of the timing models were not analysed. The placement
trial parity-04, with less wire and a thinner hold margin, was not adopted.
