Placed timing of the second full-size netlist
=============================================

The second synthesized netlist (73,557 cells, 13,426 registers) was placed on the core
of 392.688 x 81.0 um through detailed placement, with the setup repair after
detailed placement. Timing is the functional mode at SS (0.63 V, 100 C) with
scan flops, clock gates, 5% derates on cells and nets, 10% on the SRAMs, 35 ps
of setup uncertainty on clk and ideal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - WNS
     - 32.5 ps
   * - TNS
     - 0.0 ps
   * - worst hold slack, ideal clocks, before hold repair
     - 22.7 ps
   * - slack into the pivot input stage (``u_pivot.input_*``)
     - 874.0 ps
   * - utilization after swap and spares
     - 52.00%
   * - spare share, 36 clusters
     - 2.60%

The worst path ending in each unit, from the placement report::

    u_reg_cdc     553.1 ps  u_rst_sync_clk.stage2$_DFF_PN0_/QN -> u_reg_cdc.access$_SDFFE_PP0P_/D
    u_regs        359.4 ps  u_regs.precoder_count[4]$_SDFFE_PP0P_/QN -> u_regs.precoder_count[15]$_SDFFE_PP0P_/D
    u_csi          34.5 ps  u_csi.c_amplitude[2]$_DFF_P_/QN -> u_csi.d_lower_re[21]$_DFF_P_/D
    u_xbar        267.1 ps  u_seq.compute_ptr$_SDFFE_PP0P_/QN -> u_xbar.bank_data[255]$_DFF_P_/D
    u_seq          53.8 ps  u_seq.layout[0]$_DFFE_PP_/QN -> u_seq.g_op[336]$_DFFE_PP_/D
    u_pivot        47.3 ps  u_pivot.square_x[2]$_DFF_P_/QN -> u_pivot.partial_low[29]$_DFF_P_/D
    u_out          44.5 ps  u_out.scale[4]$_DFFE_PP_/QN -> u_out.m1_lower[22]$_DFF_P_/D
    u_lane[0]      46.5 ps  u_lane[0].u_unit.a_im[5]$_DFF_P_/QN -> u_lane[0].u_unit.prod_ii[28]$_DFF_P_/D
    u_lane[1]      40.4 ps  u_lane[1].u_unit.m_shift[17]$_DFF_P_/QN -> u_lane[1].u_unit.aligned_im[32]$_DFF_P_/D
    u_lane[2]      32.5 ps  u_lane[2].u_unit.a_re[3]$_DFF_P_/QN -> u_lane[2].u_unit.prod_ri[23]$_DFF_P_/D
    u_lane[3]      43.4 ps  u_lane[3].u_unit.a_im[2]$_DFF_P_/QN -> u_lane[3].u_unit.prod_ii[24]$_DFF_P_/D

The lanes' multipliers and alignment are the tightest paths, as in the
earlier runs; the CSI unit's coefficient decode follows. The placer put the
CSI unit, the register port and the output unit at the west end, the
sequencer and the pivot unit under the CH pairs and the first COV pairs, and
the lanes under the last COV pairs and east of the SRAM row.

The third netlist (74,628 cells, 13,421 registers) placed on the same core
at 52.15%, with 46.7 ps of setup slack, no failing endpoint, 20.4 ps of hold
slack with ideal clocks and 874.8 ps into the pivot input stage. The outline
stays until the RTL is frozen, when it is sized again by the same rule.

The placed netlist was proved equivalent to the synthesized one with scan_en
held low and the scan outputs removed. Not checked: the clock tree, hold at
FF, routing and extraction, which come with the next stages.
