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

The synthesized netlists of A0, A1 and the grade are release 1.2's, byte for byte, because
synthesis reads the functional constraints and not the flow's. The change moves every layout,
because the placer and the repairs weigh nets by their slack. Each configuration was built again from the same commit with the old constraints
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
its flow's 20 ps repair margin, and the grade's rose by 17 ps.

Global route
------------

Both layouts applied the same layer adjustments, and their last global routes, after the
repairs, ended with no edge short of tracks (5_1_grt logs of layout-14 and grade-08). The
router's own lines are kept in tools/logs/layout_12_scan_enable.txt.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Last global route
     - layout-14
     - grade-08
   * - layer adjustments
     - M2 to M5 25%, M6 10%, M7 25%
     - M2 to M5 25%, M6 10%, M7 25%
   * - gcell edges over the adjusted capacity, all with free tracks
     - 1, by 1 track
     - 4, by 4 tracks
   * - tracks used
     - 769,345 of 3,819,695 (20.14%)
     - 804,055 of 3,819,491 (21.05%)
   * - overflow, horizontal / vertical / total
     - 1 / 0 / 1
     - 0 / 0 / 0
   * - tightest area, share of what detailed routing can fill
     - (117.4, 73.0) to (119.7, 75.2) um, 121%
     - (107.2, 75.2) to (109.4, 77.5) um, 120%
   * - share of the die above 100%
     - 2.7%
     - 2.6%

Detailed routing left no violation in either.

Sign-off
--------

A0 and A1 were signed off again on the new layouts, with --record (signoff-12 and signoff-13),
and the grade on its own (signoff-15):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - A0, signoff-09
     - A0, signoff-12
     - A1, signoff-13
   * - verdict
     - PASS
     - PASS
     - OPEN (frozen layer/M1, 81 vias)
   * - setup, func, SS / TT / FF
     - +66.4 / +309.7 / +385.3 ps
     - +45.9 / +286.8 / +376.5 ps
     - +45.9 / +286.9 / +376.3 ps
   * - hold, func, FF / TT / SS
     - +11.2 / +21.7 / +42.3 ps
     - +15.3 / +27.1 / +42.5 ps
     - +15.3 / +27.2 / +42.6 ps
   * - clock skew, port skew
     - 26.0 ps, 14.1 ps
     - 49.2 ps, 33.8 ps
     - 49.2 ps, 33.8 ps
   * - static IR drop, worst rail
     - 0.98%
     - 0.93% (5.9 mV)
     - 0.93% (5.9 mV)
   * - power on the workload, SS
     - 94.3 mW
     - 94.1 mW
     - 94.1 mW
   * - setup into the pivot input stage, SS
     - 795.0 ps
     - 892.9 ps
     - 279.6 ps (A1's goal: not negative)

The grade was signed off again on grade-08 with --record (signoff-15): SIGNOFF PASS, setup
+52.1 ps at SS (release 1.2: +29.6 ps), hold +17.5 ps at FF (+18.4 ps), clock and port skew
22.4 and 13.0 ps (28.1 and 16.5 ps), 104.7 mW, IR drop 1.03%, and 782.0 ps into the pivot input
stage (754.7 ps). How much of the grade's 22.5 ps of setup came from repairs no longer
spent on the scan_en path, and how much from the placement's own variation, was not separated.

All three passed their own checks. A1's change used the same spares by kind as before (24 gates
for the floor, 12 gates and spare_30's flop for the FLOOR bit, 2,611 spare cells left in 33
clusters), and its frozen check's layer/M1 item counted 81 new V1 vias instead of 82, which
stays open with its 'tool:' reason.

A0's clock skew grew from 26.0 to 49.2 ps and its port skew from 14.1 to 33.8 ps, both within
the sign-off command's clock check. The tree builder placed the SRAMs' clock pins later on the
new placement (434.7 to 467.9 ps at SS, against a mean register arrival of 424.8 ps, where
release 1.2 had 412.3 to 433.7 ps against 402.8 ps), and a crossbar port register,
u_xbar.private_bank_q[6], now lies 35.4 ps from the mean. The flow's -max_skew of 30 ps bounds
the tree's own skew, which was 9.5 ps, and not the arrival spread that routing adds. This was
not mended: every target holds, and the change of the layout was a side effect of the
constraint.
