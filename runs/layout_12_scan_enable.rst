scan_en in the flow's constraints
=================================

The flow's constraints left scan_en free and held it to the CSI budget against clk, so that it
gets a buffer tree. scan_en also reaches the scan enable pins of chain 15, whose registers run
on reg_clk, and the clk to reg_clk bound of one clk period then timed the clk budget into
them. No mode has that path: func holds scan_en at 0, and shift times every register against
its own clock at 10 ns. At 1 GHz it read about -50 ps at global route in every run of the
grade and drew repair effort (release 1.2's grade, 5_1_grt)::

    setup wns -48.5 ps at slow  scan_en -> u_reg_cdc.reg_rdata[1]$_DFFE_PP_/SE

Change
------

The flow's constraints (constraints/bfwc_flow.sdc, section SCAN ENABLE AT THE REGISTER PORT)
now also hold scan_en to the register port's budget against reg_clk, and cut the clk budget
into reg_clk registers and the reg_clk budget into clk registers. Each false path names scan_en
and one pair of clocks, so the crossing bounds of every other path stay. scan_en keeps its clk
budget into the clk registers and its buffer tree. The sign-off modes do not read this file.

On release 1.2's A0 layout and parasitics, timed again with the new constraints at SS, no
scan_en path crosses between the clocks any more. The worst scan_en paths are::

    u_lane[1].u_unit.u_icg_rf.u_cell/SE (ICGx1_ASAP7_75t_R) 1232.45 1129.23  103.22 (MET)   clk
    u_reg_cdc.held_addr[14]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_R) 9741.06 4253.22 5487.84 (MET)  reg_clk

Effect on the layouts
---------------------

The change moves every layout, because the placer and the repairs weigh nets by their
slack. Each configuration was built again from the same commit with the old constraints
restored: A0's routed DEF then equals release 1.2's byte for byte (SHA-256 3ad4c472…), and so
does the grade's (a8508524…), so the new constraints alone made the difference. A1 is made
again from A0's new layout by its script (make a1), which found and used the spares it needs
(24 gates for the floor, 12 gates and a spare flop for the status bit).

The flow's own routed timing with the sign-off constraints, func, setup at SS and hold at FF:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Figure
     - A0, release 1.2 / layout-14
     - bfwc_1g, release 1.2 / grade-08
     - bfwc_compact, compact-01
   * - worst setup path at global route
     - +32.9 ps (scan_en to u_reg_cdc SE) / +32.8 ps (u_out)
     - -48.5 ps (scan_en to u_reg_cdc SE) / +32.2 ps (scan_en to a lane's clock gate SE, clk)
     - +32.4 ps (u_csi)
   * - routed setup, func
     - +54.4 / +37.5 ps
     - +21.5 / +38.0 ps
     - +41.6 ps
   * - routed hold, func, FF
     - +13.2 / +17.1 ps
     - +17.9 / +19.9 ps
     - +13.2 ps
   * - pivot input stage at SS
     - 795.0 / 892.9 ps
     - 754.7 / 782.0 ps
     - 838.9 ps
   * - area with taps and SRAMs
     - 15,152.9 / 15,105.1 um2
     - 15,352.9 / 15,317.8 um2
     - 15,152.4 um2

The routed worst paths afterwards are u_out.scale to u_out.m1_upper (A0), a lane's product
alignment (u_lane[0].u_unit.product_re to aligned_re, the grade) and the pivot's square
(u_pivot.square_x to partial_high, the derivative). A0's setup margin fell by 17 ps, within
its flow's 20 ps repair margin, and the grade's rose by 17 ps. The new figures and sign-offs
are recorded with release 1.3.
