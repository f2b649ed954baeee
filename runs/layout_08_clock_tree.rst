Clock tree on the placed three-lane design
==========================================

The first clock tree was built on the placement of layout-07 (72,000 cells,
11,429 registers on clk, 74 on reg_clk, eight ICGx1 gates behind bfwc_icg).
Three settings differ from the stock flow:

- The twelve SRAM clock pins are taken off clk before the tree is built and
  joined afterwards to the ungated leaf net whose driver stands nearest to each
  pin. Left on the net, the tree builder would give the SRAMs a macro tree of
  their own, clocked well before their port registers.
- Clock wires are estimated with M5's resistance (``set_wire_rc -clock -layer
  M5``) instead of the platform's 51 ohm/um, and the skew is bounded to 30 ps.
- Timing is not repaired inside the tree step. The hook after the tree sets
  ``clock_tree_built``, reads the flow constraints again, so that the port
  budgets count from the registers' mean arrival, and then repairs setup and
  hold at SS and FF together (corners ``slow fast``, with the SRAM's view in
  both) with 20 ps of hold margin, before detailed placement.

The tree builder added 557 clock buffers. It reported a clk latency of 426.1
to 433.7 ps, a skew of 7.6 ps, a largest slew at a register of 37.7 ps and
18,730 um of clock wire, and warned that clk reaches a clock gate 240.7 ps
before its last register. The tree builder's own lines are kept in
tools/logs/layout_08_clock_tree.txt.

Each SRAM joined a leaf 5 to 17 um from its clock pin, and the SRAM clock pins
arrive 424 to 500 ps (early to late at SS) against a register mean of 441 ps.
The clock gates sit about 240 ps up the tree, so their enables lose that much
of the cycle; the worst gated path still meets.

Repair after the tree resized 4,871 cells (3,583 of them to LVT) and added
3,701 hold buffers for 2,665 ends, most of them scan paths between neighbours
and the SRAM address and data inputs.

.. list-table::
   :header-rows: 1

   * - figure (SS setup, FF hold)
     - placed, ideal clocks
     - after the tree
   * - WNS
     - 36.3 ps
     - 27.3 ps
   * - TNS
     - 0
     - 0
   * - worst hold
     - 22.3 ps (SS, ideal)
     - 19.9 ps (FF)
   * - clk latency, mean (SS / FF)
     -
     - 441.3 / 244.9 ps
   * - clk register spread (SS / FF)
     -
     - 32.7 / 29.5 ps
   * - port registers, worst offset from the mean (SS)
     -
     - +23.5 ps
   * - reg_clk latency, spread (SS)
     -
     - 108.3 ps, 0.7 ps
   * - pivot input stage, setup
     - 841.7 ps
     - 831.1 ps
   * - cell area with taps and SRAMs
     - 14,549 um2
     - 14,988 um2

The port registers are those that an input with a delay reaches or that reach
an output, scan ports on clk included; all 246 lie within 24 ps of the mean,
against a window of 5% of the period (55.6 ps). The stage takes 22 s on four
threads and 1.4 GB. Not checked here: routing, extraction, the shift mode.
