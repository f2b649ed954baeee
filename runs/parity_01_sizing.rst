Parity derivative: sizing the floorplan
=======================================

The parity derivative keeps A0's outline, pins and floorplan structure, with every bank a
fakeram7_256x34. The floorplan was sized from the kit's LEF and A0's measured start before the
first layout (parity-01), and that layout's placed start and timing were then read against it.

The wider macro
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 25 20 25

   * - Macro
     - SIZE (um)
     - Area (um2)
     - Signal pins
   * - fakeram7_256x32 (A0)
     - 8.360 x 42.000
     - 351.12
     - 75
   * - fakeram7_256x34
     - 8.930 x 42.000
     - 375.06
     - 79

Both have their signal pins on one edge on M4, and 56 VDD and 56 VSS bars on M4 across their
whole width.

- The row keeps A0's west end (44.064 um), so that the CSI pins stay west of it. The macro
  placer snaps every SRAM to the 0.054 um site grid, so the same channel and pair gap settings
  (14.04 and 4.104 um) give 14.02 um channels and 4.08 um gaps, against A0's 14.05 and 4.11 um.
  The row then runs from 44.064 to 255.764 um (211.70 um long), 6.51 um longer than A0's
  instead of the 6.84 um that twelve macros add, and 89.3 um of logic are left east of it
  (95.9 um in A0).
- A channel row segment is 10.02 um between the 2 um row halos and takes one tap in its middle.
- The SRAM grid's M5 straps (0.12 um wide, 2.16 um pitch, 0.6 um offset) put four VDD and four
  VSS straps over an 8.93 um macro, the last VSS strap ending at 7.39 um, as over A0's 8.36 um
  one. A fifth pair would start at 9.24 um, outside either macro.

Starting utilization
--------------------

The specification's section "Parity derivative bfwc_parity" derives the planned start from A0's
14,549 um2 of cells, taps and SRAMs, with 287.28 um2 more of SRAM footprint and about 160 um2 of
parity logic: 14,996 um2, 53.5% of A0's 28,028.6 um2 core. That is the derivative's
START_UTILIZATION_PCT (flow/config_parity.mk). The placement density stays at A0's 0.60.

Synthesis of the derivative's RTL gave 63,374 cells and 9,056.7 um2, against A0's 62,021 cells
and 8,823.2 um2 in the same build, so the parity logic takes 1,353 cells and 233.5 um2.

First layout (parity-01)
------------------------

The CI floorplan check of parity-01's placed layout passed every rule::

    pass  utilization 53.5 +- 1 % after swap and spares: 53.82 % (cells, taps and SRAMs 15085.0 um2, core 346.0 x 81.0 um)
    pass  cells at the start below PLACE_DENSITY 0.60 of the free area: 0.497 (cells 10482.5 um2, free 21099.8 um2 = core 28028.6 - SRAMs with halos 6827.0 - taps 101.7)
    pass  pair 0 channel >= 14 um: 14.020 um
    pass  a tap in every SRAM channel row segment: 0 of 978 without
    pass  pin sides: 337 pins
    pass  spare share 2 to 3 %: 2.40 % (253.2 um2 of 10554.5 um2, 33 clusters)
    pass  spare gates within 30 um of every cell: worst 25.3 um at u_xbar._3096_
    pass  two spare flops within 30 um of every cell: worst 21.8 um at u_xbar._2568_
    pass  pivot cluster holds 8 MAJ and 9 AO22: cluster 21, 4.8 um away: 10 MAJ, 10 AO22

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - parity-01
     - A0, same build
   * - start, cells, taps and SRAMs
     - 15,085.0 um2, 53.82%
     - 14,558.5 um2, 51.94%
   * - cells at the start over the free area
     - 0.497
     - 0.479
   * - placed setup at SS, ideal clocks
     - +45.8 ps (u_lane[2])
     - +25.6 ps (u_lane[2])
   * - placed hold, ideal clocks
     - +28.7 ps
     - +27.5 ps
   * - pivot input stage at SS
     - 915.5 ps
     - 893.9 ps

The start is 0.32% over the plan, within the check's 1%. Of the 526.5 um2 by which it exceeds
A0's start in the same build, the SRAMs take 287.3 um2 and the cells and taps 239.2 um2, about
80 um2 more than the plan's 160 um2 of parity logic. The specification now gives the measured
figure beside the derivation, and the plan of 53.5% stays the setting.

The parity paths kept ample setup at placement::

    u_regs        151.8 ps  u_xbar.parity_error[2]$_SDFF_PP0_/QN -> u_regs.parity_count[15]$_SDFFE_PP0P_/D
    u_xbar        133.3 ps  u_xbar.u_bank[3].u_mem/rd_out[12] -> u_xbar.parity_error[3]$_SDFF_PP0_/D

The read check from rd_out through the 17-input tree into the flag register keeps 133 ps, and
the worst path of the layout stays in a lane's multiplier, as in A0. The later stages of
parity-01 are in the run record "Parity derivative: layout and closure".
