Power grid pitches and a placed drop estimate
=============================================

The grid has M1 and M2 rails on the rows, M5 straps of 0.12 um at 5.4 um
pitch, M6 straps of 0.288 um at 5.4 um and M7 straps of 0.544 um at 10.8 um,
which are the block's supply pins. M5 straps of 0.12 um at 2.16 um over each
SRAM join its M4 supply bars to M6. The M6-M7 vias use a cut pitch of 0.34 x
0.08 um for the deck's V6 spacing.

The pitches were set by hand for the 3% limit per rail at SS (18.9 mV) with
logic at about 6.4 uA/um2 and the SRAMs at 18 uA/um2 (4 mW each): about 0.4 mV
along the rails between M5 straps, 0.9 mV in the M2-M5 via stack, 0.5 mV on
M5, 0.7 mV on M6 (1.9 mV over an SRAM) and about 1 mV in the upper vias.

The drop was then estimated on the placed design at SS, with every SRAM at
4 mW, a switching activity of 0.2 on all other nets and the sources on the M7
straps. This is an estimate: there is no clock tree and no extraction yet.

.. list-table::
   :header-rows: 1

   * - case
     - total power (mW)
     - worst drop VDD
     - worst drop VSS
   * - as placed
     - 75.9
     - 35.1 mV (5.58%)
     - 37.0 mV (5.87%)
   * - clock gate outputs at leaf-buffer power
     - 74.6
     - 6.9 mV (1.09%)
     - 7.5 mV (1.19%)

Both worst points lie in the channel of COV pair 3, at the east end of a rail
next to ``u_lane[0].u_mac.u_icg_lane``. Before the clock tree, that clock
gate drives the clock pins of a whole lane (about 1,850 flops) by itself, so
its current is that of the lane's clock network; the tree will spread it over
its buffers. With that current taken out, the worst drop is 1.1% to 1.2%.

The weakest part of the grid is the channel rows: each 10 um row segment has
one VDD and one VSS M5 strap, so its ends hang 5 um from a via stack. The
sign-off drop check on the routed design will tell whether the channels need
more straps.
