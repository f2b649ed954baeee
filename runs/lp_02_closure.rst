Low-power revision: layouts and power closure
=============================================

Each run laid out the revision from its own synthesis with A0's floorplan, settings and pins
(read from A0's placed DEF by shape), in about two minutes from the floorplan to GDS with four
threads, and was judged by the sign-off's power check on the workload at SS (`signoff run
--only power`) and by its slack, clocks, electrical and frozen checks. Every power figure is an
estimate: the SRAM view is typical only, its clock energy ignores ce_in, and 4 mW is added to
each SRAM. logic_power_mw is power_mw less macro_power_mw.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 9 41 10 10 10 10 10

   * - Run
     - Change
     - clock gates
     - power_mw
     - macro_power_mw
     - logic_power_mw
     - flops mW
   * - signoff-16
     - A0
     - 8
     - 94.10
     - 78.63
     - 15.46
     - 6.99
   * - lp-02
     - a gate per SRAM bank, synthesis gates enables of 16 bits and more
     - 368
     - 67.53
     - 52.55
     - 14.98
     - 6.42
   * - lp-03
     - enables of 8 bits and more
     - 788
     - 66.93
     - 52.55
     - 14.38
     - 5.86
   * - lp-04
     - lp-03 with the RTL patch's loads of the bank address and data, the issue register, the
       store delay line and the write queue's addresses
     - 989
     - 66.74
     - 52.55
     - 14.20
     - 5.41
   * - lp-05
     - enables of 7 bits and more
     - 1,205
     - 66.44
     - 52.55
     - 13.89
     - 5.21
   * - lp-06
     - lp-05 with a clock tree of clustered sinks (24 sinks, 40 um)
     - 1,205
     - 66.73
     - 52.55
     - 14.18
     - 5.22
   * - lp-08
     - the bank gates and the kept reset bypass alone (the conditional loads of lp-04 taken out),
       enables of 7 bits and more
     - 968
     - 66.83
     - 52.55
     - 14.28
     - 5.67
   * - lp-09
     - lp-08 with enables of 6 bits and more
     - 1,178
     - 67.48
     - 52.55
     - 14.93
     - 5.69
   * - lp-10
     - lp-08 with enables of 5 bits and more (4 bits gave the same netlist)
     - 1,179
     - 67.19
     - 52.55
     - 14.64
     - 5.70
   * - lp-11
     - lp-08 with the bank address and data and the store and pivot delay lines loaded only at
       the edges at which they change
     - 1,130
     - 66.12
     - 52.55
     - 13.57
     - 4.92
The gate counts include the eight gates of A0's RTL and the twelve bank gates.

The bank gates
--------------

lp-02 put an ICGx1 in front of each bank's clock buffer and brought macro_power_mw from 78.63
to 52.55 mW, 26.08 mW less, as the duties of runs/lp_01_power_breakdown.rst predicted
(8.4% to 11.4% of the cycles). The SRAM clock lines of the flow's report of lp-02, at SS:

.. code-block:: text

   clk slow: 11429 registers, latency min 433.3 mean 444.3 max 495.1 ps, spread 61.8 ps
     SRAM clock pins: 12, latency 478.5 to 495.1 ps

With the tree built, the gate adds its delay to the bank clock, so the banks are clocked 34 to
51 ps after the mean register instead of A0's 0 to 43 ps. The sign-off's slack check passed on
lp-02 (setup +55.3 ps, hold +15.9 ps), and its clocks check passed.

Cells and clock tree
--------------------

The cells and the clock tree fell only 0.48 mW in lp-02. The per-instance report still showed
3.15 mW in 3,643 ungated flops whose data changes in under a tenth of the cycles. The largest were
the write queue's addresses (432 flops), the bank write data (384), the issue register and its
store delay line (629) and the sequencer's column exponents (672). Their enables were either
narrower than 16 bits or absent, because these registers loaded zeros in every idle cycle.

- lp-03 lowered the gating threshold to 8 bits, which took in the column exponents' paired
  entries and the diagonal bits: 0.60 mW less.
- lp-04 added the RTL patch's loads. Each of those registers now loads only where it or the
  stage before it may hold a value, so synthesis could gate it. It gained only 0.19 mW, because
  issues come often: the write queue's addresses still take 91% of the edges, the store delay
  line 89% and the issue register 89%. The bank address and data take the bank's duty and fell
  from 0.43 to about 0.05 mW. A first version held the reset in the enables, and synthesis gated
  none of them, because the reset input's exception reaches every enable that reads the reset.
  The reset now reaches them through their data only.
- lp-05 lowered the threshold to 7 bits, which takes in exp_r, whose 32 entries of 7 bits each
  load about once a subband: 0.31 mW less, and the goal of 14.0 mW is met with 0.11 mW to spare.
- lp-06 tried a clock tree with clustered sinks, for less buffer and wire. It drew 0.21 mW more
  in the tree and was dropped.

In lp-05 the flow's report showed 99.9 ps of clock slew at bank 3's clock pin. Behind the gates
the nearest ungated leaf to banks 3 and 7 was a BUFx3, because gated registers leave the ungated
clusters small, and the flow gives each SRAM's buffer the leaf's cell. A gated SRAM now gets a
BUFx24, and the worst clock pin slew is 46.1 ps, at a register (lp-07, the layout of the
revision's sign-off).

Unchecked here
--------------

- The power of lp-02 to lp-06 is the sign-off's estimate on each layout. No other corner or
  workload was run.
- lp-03's and lp-04's timing was read from the flow's reports only. lp-04's own checks passed.

First sign-off and the reset bypass
-----------------------------------

lp-07 is lp-05's settings with a BUFx24 behind each bank gate, signed off whole (`make GRADE=lp
signoff-grade SIGNOFF_ARGS=--record`). Every check passed but crossings, the power goals among
them. The crossings check found the raw rst_n reaching the core's registers and clock gates in
func, 1,297 endpoints, where A0 shows only the synchronizer stages. Synthesis had merged the
synchronizer's bypass multiplexer (test_mode ? rst_n_async : stage2) into the gated registers'
enables, where the case analysis on test_mode no longer cuts the pin's term. The patch now keeps
the pin's term as a net of its own (rst_n_async AND test_mode), which test_mode low holds at
zero. A layout with it passed the crossings check alone. It has not had a whole sign-off, and its
power, slack and clock figures are not measured yet; lp-07's figures were not kept in
runs/signoff.csv.

Loads that a proof can follow
-----------------------------

The conditional loads of lp-04 keep every register equal to A0's after reset, but only through a
relation between registers: a held bank address equals A0's only while its bank is selected.
The equivalence checker found no such relation, and the revision's RTL against A0's gave no
answer (doc/lp_equivalence.rst). The loads were therefore taken out, and lp-08 to lp-11 are
laid out from a patch that keeps only the bank gates and the kept reset bypass, then adds loads
that leave every register equal to A0's in every cycle.

- lp-08 is the bank gates and the bypass alone, with enables of 7 bits and more: 14.28 mW, 0.28
  over the goal. Against lp-05 it lacks the bank address and data's 0.33 mW and the sequencer's
  delay lines.
- lp-09 and lp-10 lowered the threshold to 6 and 5 bits. Synthesis then gave the same registers
  (6,168 and 6,173 bits) more and smaller gates, and the clock tree to them drew 0.45 and 0.27 mW
  more than lp-08's: 14.93 and 14.64 mW. A threshold of 4 bits gave lp-10's netlist byte for
  byte.
- lp-11 loads the bank address and write data of each bank, and each stage of the store and
  pivot delay lines (the store banks and address, the pivot exponent and the capture index),
  only at the edges at which the next value differs from the held one. Where such an enable is
  low, the next value is the held one, so every register holds A0's value in every cycle, and
  the proof needs no relation between registers. The per-instance report of lp-08 showed these
  registers clocked in every cycle with data that changes in 0.2% to 3.6% of them, and they are
  not reset, so the reset input's exception does not reach their enables. Synthesis gives them
  162 more gates (1,110 inferred) for 999 more bits.

.. list-table:: lp-08 against lp-11 by unit (mW, estimates)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - lp-08
     - lp-11
     - saving
   * - u_xbar (bank address and data)
     - 0.567
     - 0.242
     - 0.325
   * - u_seq (store and pivot delay lines)
     - 1.883
     - 1.592
     - 0.291
   * - clock tree and SRAM clock drivers
     - 3.191
     - 3.013
     - 0.178
   * - logic_power_mw
     - 14.279
     - 13.567
     - 0.712

lp-11 meets the logic goal with 0.43 mW to spare (13.57 mW). Its flow report gives setup +53.2 ps
at SS and hold +14.0 ps at FF, and the floorplan check finds 51.10% utilization at the placed
start, against A0's 52%, which flow/config_lp.mk now holds. The layouts of lp-08 to lp-11 are
deterministic at four threads: lp-10's two runs at 4 and 5 bits gave the same routed DEF.

Left in the ungated flops of lp-11, by the same report: the write queue's addresses (0.385 mW),
the issue register (0.196 mW), the variance registers (0.103 mW) and the output word (0.102 mW).
Each has a synchronous reset, whose input's exception keeps its enable a multiplexer, and was
not changed.

Sign-off of lp-11 (lp-12)
-------------------------

lp-12 is the whole sign-off of lp-11's layout (`make GRADE=lp signoff-grade
SIGNOFF_ARGS=--record`, with the routed DEF of lp-11 unchanged) and gave SIGNOFF PASS with 29
checks passed. Its figures (runs/signoff.csv, rows bfwc_lp):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - lp-12
   * - power_mw, logic_power_mw on the workload at SS (estimates)
     - 66.12 mW, 13.57 mW
   * - setup at SS, hold at FF (func; shift no worse)
     - +61.0 ps, +13.3 ps
   * - clock skew, port skew, clock-pin slew at TT
     - 59.0 ps, 44.3 ps, 29.7 ps
   * - static IR drop per rail
     - 0.65% (4.1 mV)
   * - mutants, control mutants
     - 96.7%, 80.0% (29 of 30, 16 of 20)
   * - lines, branches
     - 98.7%, 97.8%
   * - synthesized cells
     - 57,849

The slack check times every clock gate's enable at each corner along with setup and hold. The
own checks then passed (scan shift through 16 chains, the four-state reset run on the
synthesized and routed netlists, SLVT 0.00% of 76,535 cells, the clock window). The flow's
clock report of lp-12 gives the twelve SRAM clock pins +54.4 to +91.6 ps after the mean
register of clk, against A0's 0 to 43 ps; the gate adds its delay in front of each bank's
buffer. The slack check covers the SRAM paths at that arrival.

SRAM clocks against their port registers
----------------------------------------

``make GRADE=lp clock-check`` on lp-11's layout (the routed DEF of lp-12) and ``make clock-check``
on A0's (the routed DEF 6310464485fcf277) give each SRAM's clock arrival at SS against the 42
registers that drive its other pins (ce_in, we_in, addr_in, wd_in), midway between early and
late arrival, and the clock pin's slew at SS:

.. list-table:: SRAM clock pins at SS (ps)
   :header-rows: 1
   :widths: 10 18 24 14 18 16

   * - Bank
     - bfwc_lp, after its registers' mean
     - bfwc_lp, after each register
     - bfwc_lp slew
     - A0, after its registers' mean
     - A0 slew
   * - 0
     - +71.5
     - +28.1 to +74.9
     - 24.5
     - +17.5
     - 34.1
   * - 1
     - +85.7
     - +51.4 to +89.9
     - 25.7
     - +24.1
     - 38.1
   * - 2
     - +74.7
     - +51.4 to +79.8
     - 25.6
     - +10.8
     - 44.7
   * - 3
     - +71.7
     - +54.1 to +74.7
     - 24.5
     - +9.4
     - 37.3
   * - 4
     - +86.6
     - +43.1 to +90.1
     - 24.2
     - +17.0
     - 33.8
   * - 5
     - +80.2
     - +44.0 to +83.4
     - 23.5
     - +21.9
     - 25.7
   * - 6
     - +69.6
     - +46.7 to +73.5
     - 23.7
     - +7.7
     - 33.0
   * - 7
     - +69.5
     - +48.5 to +76.2
     - 23.4
     - +9.3
     - 36.6
   * - 8
     - +59.5
     - +41.4 to +63.2
     - 25.1
     - +9.3
     - 33.4
   * - 9
     - +70.1
     - +48.6 to +73.4
     - 24.8
     - +10.1
     - 37.2
   * - 10
     - +58.8
     - +40.4 to +61.1
     - 23.5
     - +10.0
     - 37.5
   * - 11
     - +67.8
     - +46.3 to +71.2
     - 25.4
     - +6.7
     - 36.8

Each bank is clocked 59 to 87 ps after its port registers, against A0's 7 to 24 ps, since the
gate's delay comes in front of the bank's buffer. That shortens each SRAM input's setup window
by the same and lengthens its hold window; the sign-off's slack check passed both at every
corner (lp-12). The BUFx24 behind each gate gives 23 to 26 ps of slew at SS, less than A0's
26 to 45 ps, whose pins sit on ordinary leaf buffers.

Hold and repair buffers
-----------------------

By the per-instance power report, lp-11 holds 9,498 hold buffers (0.21 mW) against A0's 4,919
(0.12 mW, signoff-16), and 3,767 repair buffers (0.80 mW) against A0's 4,283 (0.93 mW). The
hold buffers almost doubled with the clock gates. The flow's worst hold paths of lp-08 to
lp-11 are scan shift paths into the sequencer's gated registers (scan_in to u_seq.exp_r at FF),
which suggests that the gates' delay sets gated and ungated registers apart on shift paths, but
the endpoints of the added buffers were not counted by class, and the cause is not analysed.
Their power is 0.09 mW more than A0's; the area they take is in the layout's 51.1% start.

lp-11 stage by stage
--------------------

The flow's summaries of lp-11 (the layout of lp-12), worst setup at SS and hold at FF:

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 45

   * - Stage
     - setup
     - hold
     - notes
   * - after the clock tree
     - +31.3 ps
     - +20.0 ps
     - setup at wgt_ready into the output unit
   * - global route
     - +39.3 ps
     - +15.4 ps
     - no overflow left after five extra rounds (12,911 tracks short after the first routes);
       18.7% of the tracks used, M4 the fullest at 28.4%
   * - routed
     - +53.2 ps
     - +14.0 ps
     - no router violation; sign-off reads +61.0 ps and +13.3 ps (lp-12)

lp-08 and lp-10 reached global route the same way, with no overflow left (lp-09's log was not
kept). The router's own lines of lp-11 are kept in tools/logs/lp_02_closure.txt.

The same check gives each bank clock gate's enable slack at SS on lp-11's layout: setup +536.6
to +653.3 ps and hold +302.8 to +333.9 ps (bank 0 the least in setup, bank 8 in hold). Each
enable comes straight from its bank's ce_in register. The sign-off's slack check times these
enables with every other endpoint at each corner and mode (lp-12).
