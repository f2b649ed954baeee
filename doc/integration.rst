BFWC integration notes
======================

The block is a hard macro placed as a strip between the uplink control
decoder (north) and the downlink precoding block (south). The chip holds eight
instances, two per 100 MHz carrier, and every instance is the same layout.
Port behaviour is specified in the interface description, and the clocks,
targets and floorplan in the specification.

Clocks
------

- clk and reg_clk enter on the west edge. The block builds its own clock
  trees, and the hand-off Liberty carries their insertion delays.
- The two clocks are asynchronous to each other. The block crosses between
  them in the register bridge only, through two-flop synchronizers.
- Both clocks must run while either reset is low, because each reset is
  released through a synchronizer and its state crosses to the other domain.
- reg_clk may stop while both resets are high and no register access is in
  progress. The streams go on, and the next access is answered once reg_clk
  runs again.
- In scan shift mode both clocks run at the period given in the
  specification's modes table. No scan chain mixes the two clocks, so their
  shift clocks need no alignment.

Resets
------

- rst_n resets the clk domain and reg_rst_n the reg_clk domain. Both may be
  asserted at any time, asynchronously, and each is released through the
  block's own synchronizer.
- The minimum length and what each reset does alone are given in the
  interface description.
- csi_ready, wgt_valid and reg_ack are ANDed with their domain's raw reset,
  so each falls as soon as its reset is asserted, between clock edges if the
  reset comes there. The path from each reset pin to those outputs is timed
  within one period of the domain's clock, port budget included. A neighbour
  that stays out of reset should treat a handshake in the cycle in which the
  reset is asserted as not taken.
- The downlink block must accept a precoder that ends without wgt_last,
  which is what a core reset in mid-precoder gives.
- After a core reset CONTROL.ENABLE is 0, so the chip's software must write
  the configuration and ENABLE again.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 52 12 24

   * - Side
     - Ports
     - Pins
     - Placement
   * - north
     - csi_valid, csi_last, csi_data[63:0], csi_ready
     - 67
     - M5, over the CSI unit at the west end
   * - south
     - wgt_valid, wgt_last, wgt_data[127:0], wgt_tag[15:0], wgt_ready
     - 147
     - M5, under the output unit at the west end
   * - west
     - clk, reg_clk, rst_n, reg_rst_n, reg_req, reg_we, reg_addr[15:0],
       reg_wdata[31:0], reg_ack, reg_rdata[31:0], test_mode, scan_en,
       scan_in[15:0], scan_out[15:0]
     - 121
     - M4
   * - east
     - none
     -
     -

The pin order is handed off with the views.

Supply pins
-----------

VDD and VSS are the block's pins on M7. Each net has 32 vertical straps that
run the full height of the core, and the chip grid above (M8 and up) must
connect to all 64 of them. The block routes nothing above M7. Positions are
taken from the die's lower-left corner (die 348.192 x 83.16 um).

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - First strap, x (um)
     - Last strap, x (um)
     - Extent, y (um)
   * - VSS
     - M7
     - 32
     - 0.544
     - 10.8
     - 2.808 to 3.352
     - 337.608 to 338.152
     - 1.071 to 82.089
   * - VDD
     - M7
     - 32
     - 0.544
     - 10.8
     - 3.480 to 4.024
     - 338.280 to 338.824
     - 1.071 to 82.089

Strap k of a net (k = 0 to 31) lies 10.8k um east of the net's first strap,
so each VDD strap sits 0.128 um east of a VSS strap. The routed DEF holds
these shapes as the pins of VDD and VSS.

The block's static drop at SS on the workload is 0.92% (5.8 mV) on VDD and
0.93% (5.9 mV) on VSS (A0, signoff-43). That analysis held every point of
every M7 strap at the supply, so the figure holds only when the chip connects
every strap. The chip's own drop adds to it, and that includes the drop along
each strap between the chip's connections to it. The specification's limit is
3% per rail (18.9 mV at 0.63 V), so the chip's grid may drop at most 13.0 mV
(2.1%) down to the straps if the cells are to stay within that limit.

The analysis took 94.0 mW per instance (about 149 mA at 0.63 V, signoff-43),
of which 78.6 mW is the SRAMs on their typical-only view. The drop and the
power are therefore estimates. The power figures that the grid was sized for
are in the specification, section Power grid.

What the chip must provide
--------------------------

- A connection from the chip grid to every VDD and VSS strap on M7, as
  listed under Supply pins.
- Port timing within the budgets of the specification's targets. The
  neighbours' own paths to and from the ports must fit in the rest of the
  clk period.
- Drivers at least as strong as BUFx2_ASAP7_75t_R on every input, and at most
  4 fF of load on every output, which puts the neighbours' port registers
  next to the boundary.
- test_mode and scan_en held low in function, and a test controller that
  drives the 16 chains in scan shift mode.
- A register bus that gives each instance its own request and acknowledge.
  The block decodes the full 16-bit address and answers every address.
- The uplink decoder sends the unused beam fields of a report as zero (see
  the interface description, section CSI reports).

Hand-off views
--------------

For each revision (A0 and A1), for the 1 GHz grade, for the compact
derivative and for the low-power revision the hand-off holds, from one clean
build:

- GDS and LEF of the block,
- Liberty of the block at each corner it is timed at,
- the routed netlist and its SPEF,
- the SDC of each mode,
- the pin order,
- a note of the spares used and the margin left.

`make handoff HANDOFF_REVISION=a0` and `HANDOFF_REVISION=a1` write them from
the routed layout of `make signoff`. The hand-off note lists the files, the
spares that A1 used and those left, and the margin left at each corner. The
pin order is in doc/pin_order.rst.

Revision A1
-----------

A1 has the same outline, pins, pin order, supply straps, clock trees and cell
placement as A0; only its wiring from V1 up differs, so either revision fits
the same place in the chip. Software sees two differences: PIVOT_FLOOR resets
to 0x80 instead of 0, which keeps the floor off until it is written, and
STATUS bit 4 (FLOOR) is a write-one-to-clear bit instead of reading 0. The
field should be written while STATUS.BUSY is 0, because it is not held per
subband. The LEF abstracts and pin orders of the two revisions are identical
(release 1.7 build). Their timing models differ only through the changed
wiring's parasitics; each is checked against its own revision timed flat
(hand-off note, section Timing model check).

Speed grade bfwc_1g
-------------------

The 1 GHz grade has A0's outline, ports, pin shapes, pin order and supply
straps, and its LEF abstract equals A0's (`make handoff-compare`), so it takes
A0's place in the chip unchanged. It has its own cells, placement, clock
trees and wiring, and its own hand-off views (`make handoff-1g`, in
build/1g/handoff/1g/). At the chip level it differs from A0 in these ways:

- clk runs at 1.000 ns instead of 1.111 ns. reg_clk and the shift clocks
  are unchanged.
- The port budgets are A0's absolute figures (CSI 400 ps, weights 450 ps,
  register port 4.0 ns), so the neighbours keep their share of the cycle and
  the block has 111 ps less.
- The block takes about 11% more power on the workload, most of it in the
  SRAMs, which the specification takes at 4.45 mW each when active, against
  4 mW at 900 MHz. The hand-off note gives the figures.
- Software sees no difference. A precoder takes 17,091 clk cycles in both
  grades, 17.1 us at 1 GHz.

Compact derivative bfwc_compact
-------------------------------

The compact derivative is A0's design at 900 MHz in a smaller outline, for a
strip that leaves the block at most 80% of A0's die area. It has A0's ports,
clocks, port budgets, registers and behaviour, and its own cells, placement,
clock trees, wiring and hand-off views (`make handoff-compact`, in
build/compact/handoff/compact/). At the chip level it differs from A0 in
these ways:

- The die is 310.824 x 74.52 um (23,162.6 um2) instead of 348.192 x 83.16 um,
  with the core 1.08 um inside it on every side as in A0.
- Every pin keeps A0's edge, layer and order. The 67 north pins keep their x
  on M5, at the new north edge, and the 147 south pins keep their place. The
  121 west pins on M4 are spread again over the shorter edge, in A0's order,
  from 2.124 um to 72.492 um, at least 0.096 um apart. The derivative's own
  pin order lists every place (build/compact/handoff/compact/bfwc_pin_order.rst),
  and `make handoff-compare` checks its order, edges, directions and layers
  against A0's.
- VDD and VSS have 29 M7 straps each instead of 32, at A0's width, pitch and
  first place, from 1.071 um to 73.449 um in y. The first VSS strap lies at
  x = 2.808 to 3.352 um and the last at 305.208 to 305.752 um, and each VDD
  strap lies 0.128 um east of a VSS strap. The chip grid must connect to all
  58.
- Its static drop at SS on the workload is 0.82% (5.2 mV) on VDD and 0.87%
  (5.5 mV) on VSS, worst at a cell of lane 0 near (238.8, 42.7) um, with
  94.0 mW per instance (signoff-46). The chip's grid may then drop at most
  13.4 mV (2.1%) down to the straps.
- Software, clocks, port budgets and the hand-off views' content are as in
  A0. The timing models differ from A0's by the derivative's own layout.

Figures that involve the SRAMs rest on a typical-only SRAM model and are
estimates.

Low-power revision bfwc_lp
--------------------------

The low-power revision is A0's function at 900 MHz with less power, for the
chip's next full-mask stepping. It has A0's outline, ports, pin shapes, pin
order and supply straps, and its LEF abstract equals A0's (`make
handoff-compare`), so it takes A0's place in the chip unchanged. It has its
own cells, placement, clock trees and wiring, and its own hand-off views
(`make handoff-lp`, in build/lp/handoff/lp/). At the chip level it differs
from A0 in these ways:

- It draws 66.2 mW on the sustained workload at SS instead of 94.0 mW
  (signoff-47 and signoff-43, estimates). The SRAMs take 52.5 mW instead of 78.6 mW, because
  each SRAM's clock pin now takes an edge only in the cycles in which its
  bank is selected, 8% to 11% of them on the workload. The cells and the
  clock tree take 13.7 mW instead of 15.4 mW.
- The power is drawn where the banks are selected, so it follows the work:
  the SRAM clock power of a bank is nearly zero while the block waits for
  reports, and returns when a subband starts. The chip's grid and decap see
  that step; its size was not analysed. The static IR drop on the workload
  is 0.62% (3.9 mV) at SS, against A0's 0.93%, with all twelve SRAMs at
  4 mW.
- Clocks, port budgets, registers, software and behaviour are A0's, cycle
  for cycle. The timing models differ from A0's by the revision's own
  layout.
- Scan: every inferred clock gate opens in shift by scan_en, so every chain
  shifts through the gated registers; the chains keep A0's scan ports. The
  bank clock gates have no test enable: in shift a bank takes a clock edge
  whenever its ce_in register, which shifts in its chain, holds 1.

Every power figure of the revision is an estimate: the SRAM view is typical
only, its clock energy ignores ce_in, and 4 mW is added to each SRAM.

Parity derivative bfwc_parity
-----------------------------

The parity derivative is A0 at 900 MHz with a parity bit on each half of
every SRAM word, for a chip whose reliability target asks that a soft error
in the block's buffers never reaches the downlink as an unflagged wrong
precoder. It keeps A0's outline, ports, pin shapes and pin order, held
against A0's routed layout, and is built with its own cells, placement,
clock trees and wiring. Without errors its precoders, registers and cycle
counts are A0's. At the chip level it differs from A0 in these ways:

- The receiving block must take a precoder's discard flag
  (``wgt_tag[15]``) from the precoder's final beat, the one with wgt_last,
  and drop the precoder when that beat carries the flag. A read that fails
  its parity check while a precoder is being sent sets the flag from the
  beat that holds the failing word to the final beat, with zero data, while
  the earlier beats have already left with the flag at 0. A block that
  applies a new weight set only after the set's last beat meets this
  without change. One that decides at the first beat does not. The
  interface description, section "Parity derivative bfwc_parity", gives the
  rule.
- All twelve SRAMs are fakeram7_256x34 (8.93 x 42 um) instead of
  fakeram7_256x32. They sit inside the block's outline, so the chip sees
  them only in its SRAM count, power and the kit's memory views, and each
  still counts at 4 mW in the IR analysis.
- Software finds the derivative by CAPABILITY bit 8. STATUS bit 5 (PARITY),
  PARITY_COUNT (0x0006) and PARITY_INJECT (0x0007) are new. Software that
  writes all ones to unlisted addresses, as a probe, must leave 0x0007
  alone on the derivative, because a write there can arm an injection that
  corrupts a later word.
- A discarded or cut subband is not sent again. It is recomputed from the
  user's next report.
- Clocks, resets, port budgets and the hand-off views' kinds are A0's. The
  timing models differ from A0's by the derivative's own layout.
