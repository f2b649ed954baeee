SRAM clock buffers and the routed block
=======================================

Layout-12 failed sign-off's clock slew at TT on 121 register clock pins::

    FAIL  clocks   fail slew/func/TT: 76.41 ps (at most 60), u_xbar.private_bank_q[17]$_DFF_P_/CLK; 121 of 11491 pins over

All of them were on the twelve leaf nets that also carried an SRAM clock pin:
the bank registers in the channels (``u_xbar.bank_addr``, ``bank_data``,
``bank_ce``, ``bank_we``, ``private_bank_q``) and a few sequencer and pivot
registers beside them. An SRAM clock pin loads 25 fF by its Liberty view, as
much as the leaf's 14 to 19 registers and its wire together, and the BUFx5 that
drove most of these leaves could not keep the edge within 60 ps.

The hook after the tree now gives each SRAM its own clock buffer: the same cell
as the nearest ungated leaf buffer, driven from that buffer's input net and
placed in the channel beside the SRAM's clock pin. The SRAM is then clocked at
the level of its port registers, and its load no longer slows theirs. The tree
builder's own results did not change: a clk latency of 416.7 to 424.9 ps, a
skew of 8.3 ps, a largest slew at a register of 37.4 ps and 19,076 um of clock
wire (its own line is kept in tools/logs/layout_11_sram_clock.txt). The hook's
line for bank 0 reads::

    [INFO FLW-0973] u_xbar.u_bank\[0\].u_mem clocked by clkbuf_sram_0 (BUFx24_ASAP7_75t_R) from clknet_7_24__f_clk, beside leaf clkbuf_leaf_193_clk

The repairs at global route route their nets incrementally, and those updates
left one gcell edge over the reserve after the first route had none. The hook
after global routing now routes the whole design once more, which ends with no
overflow. This run also takes the netlist of 00:34 (new CSI and output RTL),
so placement changed with it (placed WNS +26.8 ps, pivot input stage +803.9 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - layout-12
     - layout-13
   * - global route overflow
     - 0
     - 0
   * - router violations, sign-off DRC markers outside the stock classes
     - 0, 0
     - 0, 0
   * - WNS at SS (flow / sign-off)
     - +33.2 / +45.4 ps
     - +54.4 / +66.4 ps
   * - worst hold at FF (flow / sign-off)
     - +16.1 / +14.3 ps
     - +13.2 / +11.2 ps
   * - clock pin slew, worst at TT (sign-off)
     - 76.4 ps
     - 30.2 ps
   * - clk latency, mean at SS (sign-off)
     -
     - 414 ps
   * - clock skew, port skew (sign-off)
     -
     - 26.0 ps, 14.1 ps
   * - pivot input stage setup at SS (flow)
     - 852.6 ps
     - 795.0 ps
   * - cells, taps and SRAMs over the core
     - 54.56%
     - 54.06%

The flow's timing reads the final SPEF in a session for each mode. Sign-off
extracts again and reads 12 ps more setup slack and 2 ps less hold slack. The
worst setup ends are the pivot unit's square root (``u_pivot.factor_y`` to
``u_pivot.r_m``, +54.4 ps) and a lane's 16x16 product (+65.6 ps); the worst
hold ends are scan inputs at FF (``scan_in[0]`` to ``u_out.next_data[55]/SI``,
+13.2 ps). In the shift mode setup has 7.3 ns to spare and hold is the same as
in the functional mode. The registers on port paths lie within 16 ps of the
mean arrival at SS and 11 ps at FF.

Sign-off, run with placement, macros, grid, routing, antenna, slack, clocks,
electrical, parasitics, corners, sdc, constrained, exceptions, drc and lvs,
passed every one of them (antenna is not applicable on this kit; drc ran on 63
of 315 windows) in 19 minutes. Not run: the function checks on the final
netlist, power and the IR drop from the workload. The flow's own static
analysis at its default activity (158 mW) reads 24.8 mV on VDD and 26.2 mV on
VSS, over the specification's 3% of 0.63 V; that figure rests on default
switching and not on the workload, and the grid is to be judged with the
workload's power.
