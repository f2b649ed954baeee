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
lp-11 are scan shift paths into the sequencer's gated registers (scan_in to u_seq.exp_r at FF).
Their power is 0.09 mW more than A0's. The area they take is in the layout's 51.1% start. The
next section counts them by class and gives the cause.

Hold buffers by class
---------------------

The hold buffers of lp-11 were counted by the endpoints that they serve, on the routed DEF that
signoff-25 read (SHA-256 94dbae3c9d315c38…, the release 1.4 build's build/lp/flow/final/bfwc.def,
byte for byte the flow's 6_final.def) with the flow's SPEF, at FF. The same report ran on A0's
routed DEF of signoff-21 (6310464485fcf277…). The commands were ``make GRADE=lp hold-classes`` and
``make hold-classes`` with CHECK_STAGE=routed, once with the func SDC and once with the shift SDC
(scripts/hold_buffer_classes.tcl). Both modes time the scan inputs and gave the same classes, so
the figures below are the func run's.

The repair names its hold buffers hold<N>. lp-11 holds 9,498 of them (8,194 placed after the
clock tree, 1,304 after global route) and A0 holds 4,919 (4,051 and 868). Each buffer is traced
forward through buffers and inverters to the pins that it feeds, and back to the register or
port that drives its chain. Where a chain feeds logic, the buffer serves the endpoints whose worst
hold path passes it. A buffer that serves several endpoints is counted once, with its endpoint of
least hold slack. The clock term of an endpoint is the capture clock's late arrival less the
launch clock's early arrival, less the reconvergence credit. It is the clock's share of the hold
requirement, before the 8 ps of uncertainty and the library hold time.

.. list-table:: Hold buffers at FF by endpoint and clock gates (func SDC, flow SPEF)
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Endpoint, launching and capturing clock
     - lp-11 buffers
     - lp-11 endpoints
     - A0 buffers
     - A0 endpoints
     - mean clock term lp-11 / A0 (ps)
   * - SRAM input, from a gated register
     - 3,178
     - 480
     - 0
     - 0
     - 51.0 / -
   * - SRAM input, from an ungated register
     - 110
     - 24
     - 1,470
     - 503
     - 34.2 / 13.7
   * - SI, between two synthesis gates
     - 2,855
     - 2,775
     - 0
     - 0
     - 9.1 / -
   * - SI, between other gates or a gate and ungated registers
     - 2,082
     - 1,288
     - 1,976
     - 1,350
     - 12 to 26 / 17 to 22
   * - SI, between ungated registers
     - 275
     - 270
     - 635
     - 584
     - 10.4 / 8.2
   * - SI, within one gate
     - 177
     - 177
     - 314
     - 314
     - 7.5 / 6.8
   * - SI, from a scan_in port
     - 23
     - 10
     - 20
     - 9
     - 
   * - D and output ports
     - 798
     - 474
     - 504
     - 254
     - 12 to 24 / 13 to 23
   * - Total
     - 9,498
     - 5,498
     - 4,919
     - 3,014
     - 

Of the 4,579 buffers that lp-11 adds, 1,818 are at SRAM inputs, 2,467 at scan inputs and 294 at
data pins. Two causes stand behind them, and neither is the one suspected.

The suspected cause does not hold for registers. At FF the gated registers of lp-11 are clocked
3.6 ps earlier than the ungated ones on average, not later, and the spread of each group is of
the same size. Clock arrival at FF, midway between early and late:

.. list-table:: Clock arrival at the sinks of clk at FF (ps)
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Sinks
     - lp-11 count
     - lp-11 mean
     - lp-11 sd
     - A0 count
     - A0 mean
     - A0 sd
   * - ungated registers
     - 1,742
     - 253.5
     - 3.8
     - 4,480
     - 234.7
     - 3.9
   * - registers behind synthesis gates
     - 7,135
     - 249.9
     - 3.1
     - 0
     - 
     - 
   * - registers behind RTL gates
     - 2,540
     - 249.7
     - 2.5
     - 6,937
     - 232.4
     - 2.2
   * - SRAMs
     - 12
     - 290.2
     - 5.0
     - 12
     - 245.3
     - 3.0

The SRAMs are the exception. Behind its bank gate each SRAM is clocked 40 ps after the
registers at FF, against A0's 12 ps, and the clock term of an SRAM input rose from 13.7 to
50.2 ps on average. With the SRAM's 50 ps hold time that takes 6.5 buffers per SRAM pin against
A0's 2.9.

The scan inputs need buffers where a hop changes clock net. Of lp-11's 11,479 scan hops, 4,790
stay on one clock net (the buffer behind one gate, or one leaf buffer), and 18 of those needed
a hold buffer. All 2,521 hops within one synthesis gate have a clock term of 0.1 ps and none.
The 6,673 hops that change net needed buffers in 4,623 cases. A0's chains, stitched the same
way, keep 7,154 hops on one net (27 buffered) and change net in 4,309 (2,339 buffered). Each of
the 1,110 synthesis gates drives its own net of six or seven flops, where A0's leaf buffers drive
about 24, so the chains, stitched in snake order by location, leave a net far more often. A hop that changes net sees
each side's leaf, gate and gate buffer as uncommon path, with the 5% derate on both and their
own skew, which gives a clock term of 8 to 25 ps. With a clock-to-QN of about 37 ps at FF, 8 ps
of uncertainty and the repair's 20 ps margin, a few ps more take most such hops under the margin.

The paths below are from the same layout and SPEF at FF (func), in report_checks -path_delay
min -format full_clock_expanded. The lines after the common clock point of two hops of the
sequencer's exponents, the first across two gates under neighbouring leaves and the second
within one gate:

.. code-block:: text

   u_seq.exp_r[4][1] -> u_seq.exp_r[6][1]/SI
     24.8  202.1 ^ clkbuf_leaf_37_clk/Y (BUFx12f_ASAP7_75t_R)
     12.1  214.1 ^ u_seq.clockgate$_17/GCLK (ICGx1_ASAP7_75t_R)
     16.6  230.8 ^ clkbuf_0_u_seq__02593_/Y (BUFx2_ASAP7_75t_R)
     14.6  282.1 v hold14127/Y (BUFx2_ASAP7_75t_R)
     30.6  233.8 ^ clkbuf_leaf_39_clk/Y (BUFx12f_ASAP7_75t_R)
     13.2  247.0 ^ u_seq.clockgate$_19/GCLK (ICGx1_ASAP7_75t_R)
     18.9  265.9 ^ clkbuf_0_u_seq__02595_/Y (BUFx2_ASAP7_75t_R)
    -25.9  248.3   clock reconvergence pessimism
           25.1   slack (MET)

   u_seq.exp_r[10][4] -> u_seq.exp_r[10][3]/SI
     16.2  230.2 ^ clkbuf_0_u_seq__02599_/Y (BUFx2_ASAP7_75t_R)
     38.1  268.6 v u_seq.exp_r[10][4]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
     19.4  268.2 ^ clkbuf_0_u_seq__02599_/Y (BUFx2_ASAP7_75t_R)
    -37.9  238.6   clock reconvergence pessimism
           23.4   slack (MET)

.. list-table:: Hold paths at FF (ps)
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Path
     - launch clock (early)
     - capture clock (late)
     - clock term
     - hold buffers
     - slack
   * - lp-11, exp_r[4][1] to exp_r[6][1] SI, two gates
     - 231.0
     - 266.2
     - 9.3
     - 1
     - 25.1
   * - lp-11, exp_r[10][4] to exp_r[10][3] SI, one gate
     - 230.5
     - 268.5
     - 0.1
     - 0
     - 23.4
   * - lp-11, bank_addr[8] to bank 1 addr_in[0]
     - 234.3
     - 316.3
     - 54.4
     - 9
     - 49.7
   * - A0, bank_addr[8] to bank 1 addr_in[0]
     - 228.6
     - 268.4
     - 11.5
     - 3
     - 24.4
   * - lp-11, scan_in[5] to exp_r[30][4] SI
     - 231.0 (port)
     - 269.5
     - 
     - 1
     - 15.1

The last is the flow's worst hold path. It starts at a port, whose input delay counts from the
mean register arrival, and its class holds 23 buffers, so it does not stand for the increase.
After the common point, lp-11's bank 1 clock passes two tree buffers (47.6 ps), the bank gate
(24.6 ps) and clkbuf_sram_1 (25.9 ps), while the launching register's clock passes two leaf
buffers and its gate (48.0 ps). In A0 the SRAM's buffer follows the common point directly.

What the clock tree would need
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Registers. Gated and ungated registers lie within 3.6 ps of each other on average, about the
  spread of either group, and the ungated ones are the later. Balancing them would take 3.6 ps
  out of the ungated leaves, not add to them. That would help the scan hops from gated into
  ungated registers (skew +3.9 ps, 446 buffers) and cost those the other way (-3.4 ps, 160
  buffers), each by a third of a BUFx2's 11 ps, so the saving is a few tens of buffers at most.
  The buffers of the cross-net hops come from uncommon path, which no setting of the tree builder
  removes. A stitch order that keeps each clock gate's flops together in its chain would keep
  most hops on one net. Today 4,646 hops enter a synthesis gate's flops from another net and carry
  3,816 buffers. With one entering hop per gate (1,110) that is up to 2,900 fewer buffers, 0.057 mW
  at 19.6 nW each. This changes the stitching, not the tree, and was not tried. Its effect on the
  chains' wiring is unknown.
- SRAMs. The bank clock would need to come about 28 ps earlier at FF (about 60 ps at SS, by the
  SRAM clock pins at SS in "SRAM clocks against their port registers") to sit where A0's does,
  12 ps after the registers. The tree builder never sees the SRAMs or their gates, which
  flow/cts_pre.tcl takes off the clock net, so no CTS setting reaches them. In flow/cts_post.tcl
  the gate could take the net one level above the leaf's input (20 to 30 ps per level at FF in
  the paths above), or a stronger gate cell could drive the pin without the BUFx24 (25.9 ps).
  Back at A0's clock term of 13.7 ps, the SRAM inputs would need 2.9 buffers per pin, not 6.5. At
  about 11 ps per BUFx2 at FF, 28 ps of clock term is 2.5 buffers per pin. Over 504 pins that is
  1,300 to 1,800 fewer buffers, 0.027 to 0.037 mW at the 20.5 nW that an SRAM input's hold buffer
  draws in signoff-25's power report. The SRAM inputs' setup windows shrink by the same amount.

By signoff-25's power report the hold buffers draw 0.209 mW (20.5 nW each at SRAM inputs,
19.6 nW at scan inputs, 43.9 nW at data pins). The SRAM change would save about 0.03 mW and the
stitch order up to about 0.06 mW more, against a logic_power_mw of 13.57 mW. These are estimates.
No layout was made for either.

Not checked in this analysis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The figures use the flow's SPEF. The sign-off extracts its own and read +13.3 ps of hold at FF
  (lp-12 and signoff-25), on the scan_in path above, which reads +15.1 ps here.
- 8,194 of the buffers were placed after the clock tree, on placement estimates and the flow's
  SDC. The classes are taken on the routed layout. The SRAM path above keeps 49.7 ps of slack
  against the 20 ps margin, and the over-repair at that stage was not traced.
- The SRAM inputs' setup at SS with an earlier bank clock was not timed.
- The 294 added buffers at data pins are mostly inputs into gated registers (376 buffers, 97
  endpoints, against A0's 280 and 85 into ungated ones) and were not analysed further.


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
