Hand-off of BFWC, revisions A0 and A1
=====================================

BFWC is handed to chip integration as two revisions of one block: A0, signed off, and A1, the
next stepping, which adds the pivot floor and the sticky FLOOR status bit by a metal-only
change of A0 from V1 up. Both come from one build of this repository. This note says what is
handed over, how it is built, which spares A1 used and which are left, and the margin that
each corner keeps. The figures are those of the release build (run records signoff-03 and
eco-a1), unless a line names another run.

Views
-----

`make handoff HANDOFF_REVISION=a0` and `make handoff HANDOFF_REVISION=a1` write the views of
each revision into build/handoff/a0/ and build/handoff/a1/, from the routed layout that
`make signoff` built. They are build outputs and are not committed; SHA256SUMS in each folder
lists them.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - bfwc.gds
     - the layout, with the SRAMs as black boxes of their LEF (fakeram7_256x32)
   * - bfwc.lef
     - abstract: pins on M4 (west) and M5 (north, south), VDD and VSS as 32 M7 straps each,
       M1 to M7 obstructed over the block
   * - bfwc_func_SS.lib, _TT.lib, _FF.lib
     - timing model of the functional mode at each corner, each written in a session of its
       own with that corner's Liberty alone
   * - bfwc_shift_SS.lib, _TT.lib, _FF.lib
     - the same for the scan shift mode
   * - bfwc.v
     - routed netlist, scan chains stitched
   * - bfwc.spef
     - extracted parasitics; the kit's extraction rules hold one RC corner, so one SPEF
       serves SS, TT and FF
   * - bfwc_func.sdc, bfwc_shift.sdc
     - constraints of each mode as the block was signed off
   * - bfwc_pin_order.rst
     - edge, order, layer and position of every pin, as in doc/pin_order.rst

The pin order is the same in both revisions, because A1 keeps every pin. doc/pin_order.rst was
written from A0's routed DEF by scripts/pin_order.py (`make pin-order`).

The timing models give every check and delay against the block's clock ports, with the clock
tree's latency as the model's clock tree path. The parent should time them with propagated
clocks; with ideal clocks both the router's timer and OpenSTA take that latency off the port.
The clock-to-output arcs carry no derate, so they read 5% under the block timed flat.

Spares used and left
--------------------

A1 uses 24 spare gates for the pivot floor and its field's reset value, and 12 spare gates and
one spare flop for the FLOOR bit, against the limit of 30 gates for each change.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 60

   * - Change
     - Gates
     - Flops
     - Cells
   * - pivot floor
     - 24
     - 0
     - 7 MAJx2, 6 AOI22xp5, 4 OAI22xp5, 2 AO22x1, 3 INVx1, 1 NAND2xp5, 1 NOR2xp33
   * - FLOOR bit
     - 12
     - 1
     - 8 BUFx2, 2 OAI22xp5, 1 NOR2xp33, 1 AO22x1, and one SDFHx1

After A1, 2,611 spare cells are left in the 33 clusters: 395 NAND2xp5, 394 NOR2xp33,
393 INVx1, 199 AO22x1, 198 XOR2xp5, 198 XNOR2xp5, 195 MAJx2, 192 AOI22xp5, 192 OAI22xp5,
190 BUFx2 and 65 SDFHx1. Twenty-six clusters are untouched. The pivot cluster spare_30 keeps
3 MAJx2, 7 AO22x1, 2 OAI22xp5, no AOI22xp5 and one spare flop, so a further change at the pivot
input stage would draw AOI22 cells from the next cluster, spare_31, about 36 um away.
`make spare-check` writes the table of each cluster (build/a1/eco/spares_left.csv).

Margin left
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - A0
     - A1
     - Bound
   * - setup, func, SS / TT / FF
     - 66.4 / 309.7 / 385.3 ps
     - 66.4 / 310.1 / 384.9 ps
     - 0
   * - hold, func, FF / TT / SS
     - 11.2 / 21.7 / 42.3 ps
     - 10.8 / 22.1 / 42.3 ps
     - 0
   * - setup into the pivot input stage, SS
     - 795.0 ps
     - 261.6 ps
     - 700 ps in A0, 0 in A1
   * - static IR drop, worst rail, SS
     - 0.98% (6.2 mV)
     - 0.98% (6.2 mV)
     - 3%
   * - router violations, overflow
     - 0, 0
     - 0
     - 0

The thinnest margin is hold at FF. Of the ten worst hold endpoints at FF, six are scan shift
paths (the worst, 11.2 ps in A0, from scan_in[0] into u_out.next_data[55]), three are SRAM
inputs (16.2 to 16.8 ps) and two are register port flops fed from reg_wdata and reg_addr
(20.2 and 20.4 ps); the run record signoff-02 lists them. With so little margin, the parent
should time these endpoints flat with the block's netlist and SPEF. Routing closed with the stock reserve of a quarter of the tracks on M2 to
M7, except a tenth on M6, and detailed routing left no violation.

What rests on estimates
-----------------------

- The SRAM view is typical only: every path that touches fakeram7_256x32 at SS and FF, its
  hold of about 50 ps at each input, and its power (4 mW each, 78.6 of the 94.3 mW) are
  estimates. So is the IR drop, which follows from that power.
- The drop assumes supply at all 32 M7 straps of each rail; the integration notes say what the
  parent must connect, and its own drop adds to the block's.

What was not checked
--------------------

- DRC ran on 63 of the die's 315 windows, the sign-off command's sample for a die of this size,
  also at the release bars.
- 971 of A0's 35,028 compare points (964 of A1's 35,030) rest on 64 random runs of 20,000
  cycles, not on a proof. They are registers of the multipliers and adders of the lanes, the
  output scale, the CSI unit, the pivot's Newton step and the sequencer's address arithmetic.
- The timing models were checked against the block timed flat at a few ports (setup and hold
  of csi_valid, csi_data[0] and reg_addr[0] at SS and FF), not at every pin.
- In A1, the sign-off command's frozen check counts each new V1 via as a change of M1; the
  project's layer check compared the merged GDS layers from the wells to M1 instead and found
  them equal. The item stands open in signoff/pending.
