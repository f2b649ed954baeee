Hand-off of BFWC: A0, A1, the 1 GHz grade, the compact derivative, the low-power revision and the parity derivative
==================================================================================================================

BFWC is handed to chip integration as two revisions of one block, both signed off: A0, and A1,
the next stepping, which adds the pivot floor and the sticky FLOOR status bit by a metal-only
change of A0 from V1 up. The 1 GHz grade bfwc_1g is A0's design at a shorter clock period, laid
out to fit A0's slot. The compact derivative bfwc_compact is A0's design at 900 MHz laid out
again in 80% of A0's die area, with A0's pin order. The low-power revision bfwc_lp is A0's
function with clock gates in front of the SRAMs and on rarely changing registers, laid out in
A0's outline with A0's pins. The parity derivative bfwc_parity is A0 with parity on every SRAM
word and the discard of a subband that read a failing word, laid out in A0's outline with A0's
pins. All six come from one build of this repository. This note says what is handed over, how
it is built, which spares A1 used and which are left, and the margin that each corner keeps.
The figures are those of the release 1.7 build (run records signoff-43 to signoff-49,
runs/signoff_43_release_1_7.rst), unless a line names another run. Every layout is new in that
release, because the repair of the column 31 discard changed A0's RTL (run record repair-01).
The parity derivative's layout was made again from placement with its input port buffers held
through the post-placement setup repair (run repair-02), and its figures are those of its
sign-off on that layout (signoff-49). All six are signed off.

Views
-----

`make handoff HANDOFF_REVISION=a0` and `make handoff HANDOFF_REVISION=a1` write the views of
each revision into build/handoff/a0/ and build/handoff/a1/, from the routed layout that
`make signoff` built, and `make handoff-1g`, `make handoff-compact`, `make handoff-lp` and `make
handoff-parity` those of the grade, the compact derivative, the low-power revision and the parity
derivative into build/1g/handoff/1g/, build/compact/handoff/compact/, build/lp/handoff/lp/ and
build/parity/handoff/parity/. They are build outputs and are not committed; SHA256SUMS in each folder
lists them.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - bfwc.gds
     - the layout, with the SRAMs as black boxes of their LEF (fakeram7_256x32)
   * - bfwc.lef
     - abstract: pins on M4 (west) and M5 (north, south), VDD and VSS as 32 M7 straps each,
       M1 to M7 obstructed over the block
   * - bfwc_func_SS.lib, _TT.lib, _FF.lib
     - timing model of the functional mode at each corner, each written in a session of its
       own with that corner's Liberty alone, its setup and hold tables then corrected against
       the block timed flat (see Timing model check)
   * - bfwc_shift_SS.lib, _TT.lib, _FF.lib
     - the same for the scan shift mode
   * - bfwc.v
     - routed netlist, scan chains stitched
   * - bfwc.spef
     - extracted parasitics; the kit's extraction rules hold one RC corner, so one SPEF
       serves SS, TT and FF
   * - bfwc_func.sdc, bfwc_shift.sdc
     - constraints of each mode as the block was signed off
   * - bfwc_pin_order.rst
     - edge, order, layer and position of every pin, as in doc/pin_order.rst

The pin order is the same in both revisions, because A1 keeps every pin. doc/pin_order.rst was
written from A0's routed DEF by scripts/pin_order.py (`make pin-order`).

The timing models give every check and delay against the block's clock ports, with the clock
tree's latency as the model's clock tree path. The parent should time them with propagated
clocks; with ideal clocks both the router's timer and OpenSTA take that latency off the port.
The clock-to-output arcs carry no derate, so they read 5% under the block timed flat. The setup checks
of rst_n and reg_rst_n are the exception: they count from the clock port without the clock
latency, and are to be timed with the block's set_max_delay -ignore_clock_latency on both resets
(see Timing model check).

Spares used and left
--------------------

A1 uses 24 spare gates for the pivot floor and its field's reset value, and 13 spare gates and
one spare flop for the FLOOR bit, against the limit of 30 gates for each change.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 60

   * - Change
     - Gates
     - Flops
     - Cells
   * - pivot floor
     - 24
     - 0
     - 7 MAJx2, 6 AOI22xp5, 4 OAI22xp5, 2 AO22x1, 3 INVx1, 1 NAND2xp5, 1 NOR2xp33
   * - FLOOR bit
     - 13
     - 1
     - 6 BUFx2, 3 NOR2xp33, 2 AO22x1, 1 OAI22xp5, 1 NAND2xp5, and one SDFHx1

After A1, 2,610 spare cells are left in the 33 clusters: 394 NAND2xp5, 393 INVx1,
392 NOR2xp33, 198 AO22x1, 198 XOR2xp5, 198 XNOR2xp5, 195 MAJx2, 193 OAI22xp5, 192 AOI22xp5,
192 BUFx2 and 65 SDFHx1. Twenty-nine clusters are untouched. The pivot cluster spare_3 keeps
3 MAJx2, 7 AO22x1, 2 OAI22xp5, no AOI22xp5 and one spare flop, so a further change at the pivot
input stage would draw AOI22 cells from the next nearest cluster, spare_21.
`make spare-check` writes the table of each cluster (build/a1/eco/spares_left.csv).

Margin left
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - A0
     - A1
     - Bound
   * - setup, func, SS / TT / FF
     - 54.5 / 269.7 / 355.1 ps
     - 54.5 / 269.1 / 355.9 ps
     - 0
   * - hold, func, FF / TT / SS
     - 14.7 / 23.0 / 32.1 ps
     - 14.7 / 23.0 / 32.1 ps
     - 0
   * - setup into the pivot input stage, SS
     - 780.6 ps
     - 328.8 ps
     - 700 ps in A0, 0 in A1
   * - static IR drop, worst rail, SS
     - 0.93% (5.9 mV)
     - 0.93% (5.9 mV)
     - 3%
   * - router violations, overflow
     - 0, 0
     - 0
     - 0

The thinnest margin is hold at FF. The ten worst hold endpoints at FF in A0, as the
project's timer reads them (`make hold-report`, 13.5 ps at the worst where sign-off reads
14.7 ps), are scan shift paths, eight of them into the lanes' register files (13.5 to
18.2 ps). The register port's scan inputs follow at 19.6 ps and the register clock's reset
synchronizer at 20.6 ps. With so little margin, the parent should time these endpoints flat with the block's
netlist and SPEF. Routing closed with the stock reserve of a quarter of the tracks on M2 to M7,
except a tenth on M6, and detailed routing left no violation.

The 1 GHz grade
---------------

The grade bfwc_1g is A0's RTL at a clk period of 1.000 ns, laid out on its own in A0's outline
with A0's pins (section The 1 GHz grade as a drop-in). `make handoff-1g` writes the same views
as for A0 into build/1g/handoff/1g/. Its figures come from its sign-off in the release 1.7
build (signoff-45) and its own checks there.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - bfwc_1g
     - A0
     - Bound
   * - setup, func, SS / TT / FF
     - 56.3 / 214.0 / 289.3 ps
     - 54.5 / 269.7 / 355.1 ps
     - 0
   * - hold, func, FF / TT / SS
     - 18.5 / 32.1 / 48.1 ps
     - 14.7 / 23.0 / 32.1 ps
     - 0
   * - setup into the pivot input stage, SS
     - 754.1 ps
     - 780.6 ps
     - 700 ps
   * - static IR drop, worst rail, SS
     - 1.04% (6.5 mV)
     - 0.93% (5.9 mV)
     - 3%
   * - power on the workload, SS (SRAMs)
     - 104.7 mW (87.3 mW)
     - 94.0 mW (78.6 mW)
     -
   * - leakage, SS
     - 1.86 mW
     - 1.77 mW
     -
   * - LVT and SLVT share of placed cells
     - 28.5% and 0.0%
     - 17.3% and 0.0%
     - SLVT at most 28%
   * - spares, all unused
     - 2.46% of cell area, 33 clusters
     - 2.45%, 33 clusters
     - 2 to 3%
   * - router violations, overflow
     - 0, 0
     - 0, 0
     - 0

The grade's thinnest margin is hold at FF. Its worst setup path at SS, by the flow's routed
timing, ends at a lane's product register (u_lane[2].u_unit.prod_ri, +48.6 ps). Its route stage ends with a hold ECO
(runs/grade_1g_02_closure.rst). Its spares follow A0's rule, 33 clusters of the same mix on the
same grid, with the pivot cluster beside the pivot input stage, so a metal-only change such as
A1's finds the same kinds of cells, and the stage keeps the specification's 700 ps of reserve
for it. At the chip level the grade differs from A0 in its clock period, its power and the SRAM
power that the drop assumes; the integration notes list what the parent must provide.

The compact derivative
----------------------

The derivative bfwc_compact is A0's synthesized netlist laid out again in a die of
310.824 x 74.52 um, with A0's pin order (section The compact derivative's pin order). `make
handoff-compact` writes the same views as for A0 into build/compact/handoff/compact/. Its
figures come from its sign-off in the release 1.7 build (signoff-46) and its own checks
there.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - bfwc_compact
     - A0
     - Bound
   * - die, area
     - 310.824 x 74.52 um, 23,162.6 um2
     - 348.192 x 83.16 um, 28,955.6 um2
     - 23,164 um2 for the derivative
   * - setup, func, SS / TT / FF
     - 59.8 / 302.5 / 386.2 ps
     - 54.5 / 269.7 / 355.1 ps
     - 0
   * - hold, func, FF / TT / SS
     - 16.6 / 26.4 / 40.4 ps
     - 14.7 / 23.0 / 32.1 ps
     - 0
   * - setup into the pivot input stage, SS
     - 783.2 ps
     - 780.6 ps
     - 700 ps
   * - static IR drop, worst rail, SS
     - 0.87% (5.5 mV)
     - 0.93% (5.9 mV)
     - 3%
   * - power on the workload, SS (SRAMs)
     - 94.0 mW (78.6 mW)
     - 94.0 mW (78.6 mW)
     -
   * - leakage, SS
     - 1.79 mW
     - 1.77 mW
     -
   * - LVT and SLVT share of placed cells
     - 20.3% and 0.0%
     - 17.3% and 0.0%
     - SLVT at most 28%
   * - spares, all unused
     - 2.51% of cell area, 21 clusters
     - 2.45% of cell area, 33 clusters
     - 2 to 3%
   * - router violations, overflow
     - 0, 0
     - 0, 0
     - 0

The derivative's thinnest margin is hold at FF, on scan shift paths into the lanes' and the
sequencer's registers (16.6 ps at the worst by the flow's routed timing, as sign-off reads it).
Its spares follow A0's rule on the smaller core: 21 clusters of A0's mix with gates within
27.6 um and two flops within 24.4 um of every cell, and the pivot cluster beside the pivot input
stage, which keeps 783.2 ps for a metal-only floor such as A1's. At the chip level the derivative differs
from A0 in its outline, the places of its north and west pins, its 29 supply straps of each net
and its IR drop; the integration notes list them.

The low-power revision
----------------------

The low-power revision bfwc_lp is A0's function with a clock gate in front of each SRAM and
gated or held registers in the cells, laid out in A0's outline with A0's pins, pin order and
supply straps. `make handoff-lp` writes the same views as for A0 into build/lp/handoff/lp/.
Its figures come from its sign-off in the release 1.7 build (signoff-47) and its own checks
there. Power figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - bfwc_lp
     - A0
     - Bound
   * - setup, func, SS / TT / FF
     - 48.6 / 271.3 / 367.8 ps
     - 54.5 / 269.7 / 355.1 ps
     - 0
   * - hold, func, FF / TT / SS
     - 13.2 / 27.0 / 38.9 ps
     - 14.7 / 23.0 / 32.1 ps
     - 0
   * - setup into the pivot input stage, SS
     - 788.7 ps
     - 780.6 ps
     - 700 ps
   * - static IR drop, worst rail, SS
     - 0.62% (3.9 mV)
     - 0.93% (5.9 mV)
     - 3%
   * - power on the workload, SS (SRAMs)
     - 66.2 mW (52.5 mW)
     - 94.0 mW (78.6 mW)
     - 80.0 mW
   * - cells and clock tree on the workload, SS
     - 13.7 mW
     - 15.4 mW
     - 14.0 mW
   * - leakage, SS
     - 1.77 mW
     - 1.77 mW
     -
   * - LVT and SLVT share of placed cells
     - 15.4% and 0.0%
     - 17.3% and 0.0%
     - SLVT at most 28%
   * - spares, all unused
     - 2.55% of cell area, 33 clusters
     - 2.45% of cell area, 33 clusters
     - 2 to 3%
   * - SRAM clock after its port registers' mean, SS
     - 29.4 to 78.2 ps
     - 4.3 to 17.7 ps
     -
   * - router violations, overflow
     - 0, 0
     - 0, 0
     - 0

The revision's thinnest margin is hold at FF (13.2 ps), where the flow's routed timing puts
the worst path on a scan input of the sequencer's write queue (u_seq.write_queue_addr). Its spares follow A0's rule with A0's
33 clusters, gates within 25.1 um and two flops within 22.0 um of every cell. `make
handoff-compare` finds its LEF abstract and pin order equal to A0's, as for the 1 GHz grade
(section The 1 GHz grade as a drop-in).

The parity derivative
---------------------

The parity derivative bfwc_parity is A0 with a parity bit on each half of every SRAM word
(fakeram7_256x34), a check on every read and the discard of the subband whose computation read a
failing word, laid out in A0's outline with A0's pins, pin order and supply straps, and with its
units where A0 has them. `make handoff-parity` writes the same views as for A0 into
build/parity/handoff/parity/, with the GDS's SRAM boxes and the model's SRAM paths those of
fakeram7_256x34. Its figures come from its sign-off in the release 1.7 build (signoff-49) and its
own checks there, on the layout of run repair-02.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - bfwc_parity
     - A0
     - Bound
   * - setup, func, SS / TT / FF
     - 52.0 / 280.1 / 363.4 ps
     - 54.5 / 269.7 / 355.1 ps
     - 0
   * - hold, func, FF / TT / SS
     - 10.1 / 17.6 / 23.4 ps
     - 14.7 / 23.0 / 32.1 ps
     - 0
   * - setup into the pivot input stage, SS
     - 860.8 ps (held by the flow)
     - 780.6 ps
     - 700 ps
   * - static IR drop, worst rail, SS
     - 0.92% (5.8 mV)
     - 0.93% (5.9 mV)
     - 3%
   * - power on the workload, SS (SRAMs)
     - 94.3 mW (78.6 mW)
     - 94.0 mW (78.6 mW)
     -
   * - leakage, SS
     - 1.78 mW
     - 1.77 mW
     -
   * - LVT and SLVT share of placed cells
     - 16.8% and 0.0%
     - 17.3% and 0.0%
     - SLVT at most 28%
   * - spares, all unused
     - 2.72% of cell area, 33 clusters
     - 2.45% of cell area, 33 clusters
     - 2 to 3%
   * - wire length
     - 487,265 um
     - 436,385 um
     -
   * - router violations, overflow
     - 0, 0
     - 0, 0
     - 0

The derivative's thinnest margin is hold at FF (10.1 ps, a scan shift path from scan_in[4] into lane 0's register file, 6.8 ps by the flow's routed timing). Its spares follow A0's
rule with A0's 33 clusters, gates within 25.6 um and two flops within 21.6 um of every cell. `make handoff-compare` finds its LEF abstract and pin order equal to A0's. At the
chip level it differs from A0 in the weight stream's final-beat rule and the new registers,
which the integration notes give, and in its SRAM views.

Timing model check
------------------

`make timing-model-check HANDOFF_REVISION=a0` (or a1) compares every port figure of the six
timing models with the block timed flat from the handed-over bfwc.v and bfwc.spef. Each mode is
timed at SS, TT and FF, and each view, mode and corner in a session of its own. The model is
timed in a wrapper netlist that holds one instance of it. Both views read the constraints that
the models were written from (the committed ones less set_driving_cell) with propagated clocks,
the same 4 fF loads and one transition at every input, clocks included. Each case is timed
twice, at 40 ps and at 160 ps, two rows of the clock axis that the calibration of the models
(20 ps) did not time, and the check passes only when both rows pass. The port budgets
count from the clock port in both views, because the reference register of the signed-off
budgets exists only in the flat netlist.

The figure compared is the slack of the worst path, for each port, clock, edge at the port and
early or late timing:

- setup and hold at each input, against each clock that checks it
- clock to output, late and early, from each clock
- input to output paths (the resets to csi_ready, wgt_valid and reg_ack)

A path that one view has and the other lacks fails. A port without a setup, hold or output figure
in both views fails unless a rule of scripts/model_compare.py explains it. On this build the
rules cover clk and reg_clk (period and pulse width only), scan_en and test_mode (held by case
analysis), the hold of rst_n and reg_rst_n (false path) and reg_wdata[31:15], which drive no
cell because the registers take 15 bits of write data. The results stand in
build/handoff/check/<revision>/<transition>ps/<mode>_<corner>/compare.tsv, for example
build/handoff/check/a0/160ps/func_SS/compare.tsv.

Tolerance
~~~~~~~~~

A difference of model slack less flat slack beyond 1.5 ps fails. It is derived as follows.

- 40 ps is a point of every slew axis of the models, but for the clock axis of a few
  clock-to-output tables (0 and 80 ps), so the setup, hold and input to output figures are read
  on table points. 160 ps is a point of every slew axis of the models of A0, A1 and the 1 GHz
  grade, those tables included. The model then repeats the flat figure to the 0.01 ps to which
  its tables are written.
- The output load, 4 fF and the port's own wire and pin, lies between the first two load points
  of the clock-to-output tables (0.86 and 5.76 fF, or 2.88 and 5.76 fF), so the timer
  interpolates. Bounded by the tables' own second differences, the chord error is at most 1.3 ps
  on every output but wgt_tag[15] (2.6 ps, an overestimate, since its curvature is taken up to
  46 fF). 1.5 ps covers the rounding and the 1.3 ps.
- The clock-to-output and input to output arcs carry no derate, where the flat timing derates
  every cell and net on those paths by 1.05 late and 0.95 early. The check gives the model cell
  the same cell derate (HANDOFF_MODEL_DERATE), so both views scale those paths alike. No output
  path starts at an SRAM, whose 1.10 and 0.90 would leave a residue. The setup and hold arcs are
  checks, which no cell derate touches, and the model holds them derated already. Left
  underived, the model's late clock-to-output figures read 11 to 40 ps optimistic at SS and its
  input to output figures 6 to 10 ps, which the tolerance does not hide.

With the committed set_driving_cell instead of the transition, the driving buffer sees the
model pin as a lumped capacitance and the flat port net as wire resistance and capacitance. At
scan_in[11], the longest port net (10.9 fF of wire), that moves the setup figure by 4.8 ps, so
the check leaves the driving cell out.

Calibration of the models
~~~~~~~~~~~~~~~~~~~~~~~~~

As written, the models missed the block timed flat at 10 to 12 of about 1,257 figures in each
mode and corner, by up to 3.91 ps, for two causes in the model writer:

- Setup at scan inputs. The writer's setup tables are exact at a data transition of 0 and
  drift along the data transition axis. With every input at 0 ps both views agreed on every
  setup figure within 0.01 ps, at 40 ps on the clock alone as well, and at 40 ps on the data
  inputs the model was optimistic by up to 2.73 ps (scan_in[11] at SS). The drift grows up to
  about 40 ps and then stays (scan_in[11] at SS: 0.19, 0.73, 1.95, 2.73, 2.96 and 2.97 ps at 5,
  10, 20, 40, 80 and 160 ps), and does not follow the wire delay on the path (scan_in[12],
  64 ps of wire, read +0.59 ps, and scan_in[0], 5 ps, +1.50 ps). The writer's command has no
  option for its slew sweep. Six scan inputs were over the tolerance (scan_in[0], [7], [8],
  [11], [13], and [14] at FF), each on its setup only.
- Hold of wgt_ready. The model missed the fastest path, through the full adder u_out._5938_
  from B to CON and on from CON to SN into u_out.reserved[2]. The writer does not follow the
  cell's CON to SN arc: with that arc disabled in the flat timing, the flat figure was that of
  the model (-279.39 ps, into u_out.reserved[1]) exactly. The model was optimistic by 3.91 ps at
  SS, 0.65 ps at TT and 0.01 ps at FF, at every data transition.

`make handoff` therefore corrects each model after writing it. The flat netlist with its SPEF
and the model in its wrapper are timed once more, each in a session of its own, with the clocks
at 20 ps and every other input at each transition of the tables' data axis (0, 5, 10, 20, 40,
80, 160 and 320 ps). For each input, clock, check and data edge, scripts/model_calibrate.py adds
the difference of model slack less flat slack at each transition to that column of the model's
table, in every row. The writer ends the data axis of some tables between 299 and 320 ps
instead of at 320; those columns take the difference interpolated between 160 and 320 ps.
build/handoff/work/<revision>/calibration/<mode>_<corner>/corrections.tsv lists every
correction. The script stops on a table whose axes are not the clock and data transitions, a
column outside the timed transitions, a figure that one view has and the other lacks, and two
checks against one clock that a single figure cannot tell apart.

The calibration times the row of the clock axis at 20 ps; the model check times the rows at
40 and 160 ps, which the calibration did not time, so it tests that the corrections hold along the
clock axis too, as both causes above predicted (each lies on the data side of the check).

The first calibration stopped at reg_rst_n, whose setup tables named a template of another
shape. The reset checks are written again with ideal clocks (above) and spliced into the model,
and the spliced tables named the templates of the ideal model, which the first model numbers
differently. The writing session now copies those templates into the model under the names
ideal_<name>. In the earlier models the reset setup at TT in shift mode read 1.11 ps off; with
the templates copied it agrees within 0.01 ps.

Results
~~~~~~~

The tables give the worst difference of model slack less flat slack for each kind of figure, in
each mode and corner and at each clock transition. A positive figure means that the model is
optimistic. They come from the release 1.7 build (runs signoff-43 to signoff-48): `make
handoff` and `make timing-model-check` for A0 and A1, `make handoff-1g` and `make GRADE=1g
timing-model-check` for the 1 GHz grade, `make handoff-compact` and `make GRADE=compact
timing-model-check` for the compact derivative, `make handoff-lp` and `make GRADE=lp
timing-model-check` for the low-power revision, and `make handoff-parity` and `make
GRADE=parity timing-model-check` for the parity derivative. Every case passes in both rows, in
each of the six. Setup and hold agree within 0.09 ps everywhere. The largest differences are
the clock-to-output figures, all pessimistic: in the parity derivative up to -1.41 ps late (at
scan_out[12], clocks at 160 ps) and -1.37 ps early, and elsewhere up to -0.97 ps (late, in the
low-power revision).
scripts/model_check_table.py wrote them from the check's comparison files.

A0:

======  ==========================  =======  =======  =======  ========  ========  ========
Clocks  Figure                      func SS  func TT  func FF  shift SS  shift TT  shift FF
======  ==========================  =======  =======  =======  ========  ========  ========
40 ps   setup, rst_n and reg_rst_n  -0.01    +0.00    -0.00    +0.00     +0.00     -0.01
40 ps   setup, other inputs         +0.01    +0.01    -0.01    +0.01     +0.01     -0.01
40 ps   hold                        +0.01    +0.01    +0.01    +0.01     +0.01     +0.01
40 ps   clock to output, late       -0.75    -0.51    -0.51    -0.75     -0.51     -0.51
40 ps   clock to output, early      -0.52    -0.36    -0.32    -0.52     -0.36     -0.32
40 ps   input to output, late       +0.17    +0.18    +0.14    +0.17     +0.18     +0.14

160 ps  setup, rst_n and reg_rst_n  -0.01    -0.01    -0.01    -0.02     -0.02     -0.01
160 ps  setup, other inputs         +0.01    -0.01    +0.01    +0.01     -0.01     +0.01
160 ps  hold                        +0.01    -0.01    +0.01    +0.01     -0.01     +0.01
160 ps  clock to output, late       -0.75    -0.50    -0.51    -0.75     -0.50     -0.51
160 ps  clock to output, early      -0.53    -0.36    -0.33    -0.53     -0.36     -0.33
160 ps  input to output, late       +0.17    +0.18    +0.14    +0.17     +0.18     +0.14
======  ==========================  =======  =======  =======  ========  ========  ========

Other rows of A0's clock axis (run model-02). `make timing-model-check HANDOFF_REVISION=a0
HANDOFF_CHECK_TRANSITIONS="0 10 80 320"` timed A0's models of the release 1.7 layout (routed DEF
fa4464f1f5aa56bf…) at four more rows of the clock axis, again with every other input at the same
transition, and all 24 cases passed. The reset setup at 320 ps reads up to 0.09 ps
pessimistic, the largest setup or hold difference in these rows. The clock-to-output figures
stay within 0.01 ps of those of the 40 and 160 ps rows, except at 10 ps, where the early figure
is the larger.

======  ==========================  =======  =======  =======  ========  ========  ========
Clocks  Figure                      func SS  func TT  func FF  shift SS  shift TT  shift FF
======  ==========================  =======  =======  =======  ========  ========  ========
0 ps    setup, rst_n and reg_rst_n  -0.00    -0.00    -0.00    -0.00     -0.00     -0.01
0 ps    setup, other inputs         -0.01    +0.01    -0.02    -0.01     +0.01     -0.02
0 ps    hold                        -0.01    +0.01    -0.01    -0.01     +0.01     -0.01
0 ps    clock to output, late       -0.75    -0.51    -0.52    -0.75     -0.51     -0.52
0 ps    clock to output, early      -0.53    -0.36    -0.33    -0.53     -0.36     -0.33
0 ps    input to output, late       -0.18    +0.16    -0.14    -0.18     +0.16     -0.14

10 ps   setup, rst_n and reg_rst_n  +0.00    +0.00    -0.00    +0.00     +0.00     -0.01
10 ps   setup, other inputs         +0.01    -0.01    -0.01    +0.01     -0.01     -0.01
10 ps   hold                        -0.01    -0.01    -0.01    -0.01     -0.01     -0.01
10 ps   clock to output, late       -0.49    -0.39    -0.25    -0.49     -0.39     -0.25
10 ps   clock to output, early      -0.76    -0.49    -0.56    -0.76     -0.49     -0.56
10 ps   input to output, late       -0.30    -0.17    +0.18    -0.30     -0.17     +0.18

80 ps   setup, rst_n and reg_rst_n  -0.01    -0.01    -0.01    -0.01     -0.01     -0.01
80 ps   setup, other inputs         +0.01    -0.01    +0.01    +0.01     -0.01     +0.01
80 ps   hold                        +0.01    +0.01    -0.01    +0.01     +0.01     -0.01
80 ps   clock to output, late       -0.76    -0.51    -0.51    -0.76     -0.51     -0.51
80 ps   clock to output, early      -0.53    -0.36    -0.33    -0.53     -0.36     -0.33
80 ps   input to output, late       +0.17    +0.18    +0.15    +0.17     +0.18     +0.15

320 ps  setup, rst_n and reg_rst_n  -0.03    -0.07    -0.02    -0.06     -0.09     -0.02
320 ps  setup, other inputs         -0.01    +0.01    +0.01    -0.01     +0.01     +0.01
320 ps  hold                        -0.01    +0.01    -0.01    -0.01     +0.01     -0.01
320 ps  clock to output, late       -0.75    -0.51    -0.51    -0.75     -0.50     -0.51
320 ps  clock to output, early      -0.52    -0.36    -0.33    -0.52     -0.36     -0.33
320 ps  input to output, late       +0.17    +0.18    +0.14    +0.17     +0.18     +0.14
======  ==========================  =======  =======  =======  ========  ========  ========

A1:

======  ==========================  =======  =======  =======  ========  ========  ========
Clocks  Figure                      func SS  func TT  func FF  shift SS  shift TT  shift FF
======  ==========================  =======  =======  =======  ========  ========  ========
40 ps   setup, rst_n and reg_rst_n  -0.01    +0.01    -0.00    +0.00     +0.00     -0.01
40 ps   setup, other inputs         +0.01    +0.01    -0.01    +0.01     +0.01     -0.01
40 ps   hold                        +0.01    +0.01    +0.01    +0.01     +0.01     +0.01
40 ps   clock to output, late       -0.75    -0.50    -0.51    -0.75     -0.50     -0.51
40 ps   clock to output, early      -0.52    -0.36    -0.33    -0.52     -0.36     -0.33
40 ps   input to output, late       +0.17    +0.18    +0.14    +0.17     +0.18     +0.14

160 ps  setup, rst_n and reg_rst_n  -0.01    -0.01    -0.01    -0.02     -0.02     -0.01
160 ps  setup, other inputs         +0.01    -0.01    +0.01    +0.01     -0.01     +0.01
160 ps  hold                        +0.01    -0.01    +0.01    +0.01     -0.01     +0.01
160 ps  clock to output, late       -0.75    -0.51    -0.51    -0.75     -0.51     -0.51
160 ps  clock to output, early      -0.53    -0.36    -0.33    -0.53     -0.36     -0.33
160 ps  input to output, late       +0.17    +0.18    +0.14    +0.17     +0.18     +0.14
======  ==========================  =======  =======  =======  ========  ========  ========

The 1 GHz grade:

======  ==========================  =======  =======  =======  ========  ========  ========
Clocks  Figure                      func SS  func TT  func FF  shift SS  shift TT  shift FF
======  ==========================  =======  =======  =======  ========  ========  ========
40 ps   setup, rst_n and reg_rst_n  -0.01    -0.00    -0.01    -0.01     -0.01     -0.01
40 ps   setup, other inputs         +0.01    +0.01    -0.01    -0.01     +0.01     -0.01
40 ps   hold                        +0.01    +0.01    +0.01    +0.01     +0.01     +0.01
40 ps   clock to output, late       -0.73    -0.78    -0.35    -0.73     -0.78     -0.35
40 ps   clock to output, early      -0.81    -0.36    -0.24    -0.81     -0.36     -0.24
40 ps   input to output, late       -0.21    -0.14    -0.07    -0.21     -0.14     -0.07

160 ps  setup, rst_n and reg_rst_n  -0.03    -0.02    -0.01    -0.03     -0.01     -0.01
160 ps  setup, other inputs         +0.01    +0.01    -0.01    +0.01     +0.01     -0.01
160 ps  hold                        -0.01    -0.01    +0.01    -0.01     -0.01     +0.01
160 ps  clock to output, late       -0.73    -0.78    -0.35    -0.73     -0.78     -0.35
160 ps  clock to output, early      -0.81    -0.37    -0.24    -0.81     -0.37     -0.24
160 ps  input to output, late       -0.21    -0.14    -0.07    -0.21     -0.14     -0.07
======  ==========================  =======  =======  =======  ========  ========  ========

The compact derivative:

======  ==========================  =======  =======  =======  ========  ========  ========
Clocks  Figure                      func SS  func TT  func FF  shift SS  shift TT  shift FF
======  ==========================  =======  =======  =======  ========  ========  ========
40 ps   setup, rst_n and reg_rst_n  +0.01    +0.00    +0.00    +0.00     -0.00     -0.01
40 ps   setup, other inputs         -0.01    +0.01    -0.01    -0.01     -0.01     -0.01
40 ps   hold                        +0.01    +0.01    -0.01    +0.01     +0.01     -0.01
40 ps   clock to output, late       -0.87    -0.49    -0.55    -0.87     -0.49     -0.55
40 ps   clock to output, early      -0.41    -0.32    -0.25    -0.41     -0.32     -0.25
40 ps   input to output, late       -0.17    -0.17    -0.07    -0.17     -0.17     -0.07

160 ps  setup, rst_n and reg_rst_n  -0.03    -0.01    -0.02    -0.03     -0.01     -0.01
160 ps  setup, other inputs         +0.01    +0.01    +0.01    +0.01     +0.01     +0.01
160 ps  hold                        -0.01    +0.01    +0.01    -0.01     +0.01     +0.01
160 ps  clock to output, late       -0.87    -0.49    -0.55    -0.87     -0.49     -0.55
160 ps  clock to output, early      -0.41    -0.32    -0.25    -0.41     -0.32     -0.25
160 ps  input to output, late       -0.17    -0.17    -0.07    -0.17     -0.17     -0.07
======  ==========================  =======  =======  =======  ========  ========  ========

The low-power revision:

======  ==========================  =======  =======  =======  ========  ========  ========
Clocks  Figure                      func SS  func TT  func FF  shift SS  shift TT  shift FF
======  ==========================  =======  =======  =======  ========  ========  ========
40 ps   setup, rst_n and reg_rst_n  -0.00    +0.00    -0.00    +0.00     +0.00     -0.00
40 ps   setup, other inputs         +0.01    -0.01    +0.01    +0.01     -0.01     +0.01
40 ps   hold                        -0.01    +0.01    +0.01    -0.01     +0.01     +0.01
40 ps   clock to output, late       -0.97    -0.53    -0.55    -0.97     -0.53     -0.55
40 ps   clock to output, early      -0.50    -0.30    -0.20    -0.50     -0.30     -0.20
40 ps   input to output, late       -0.11    -0.17    -0.11    -0.11     -0.17     -0.11

160 ps  setup, rst_n and reg_rst_n  -0.04    -0.09    -0.04    -0.08     -0.09     -0.03
160 ps  setup, other inputs         +0.01    -0.01    +0.01    +0.01     +0.01     -0.01
160 ps  hold                        -0.01    +0.01    +0.01    -0.01     +0.01     +0.01
160 ps  clock to output, late       -0.97    -0.53    -0.56    -0.97     -0.53     -0.56
160 ps  clock to output, early      -0.50    -0.31    -0.20    -0.50     -0.31     -0.20
160 ps  input to output, late       -0.10    -0.17    -0.11    -0.10     -0.17     -0.11
======  ==========================  =======  =======  =======  ========  ========  ========

The parity derivative:

======  ==========================  =======  =======  =======  ========  ========  ========
Clocks  Figure                      func SS  func TT  func FF  shift SS  shift TT  shift FF
======  ==========================  =======  =======  =======  ========  ========  ========
40 ps   setup, rst_n and reg_rst_n  -0.00    +0.00    +0.00    +0.00     -0.01     +0.00
40 ps   setup, other inputs         -0.01    +0.01    +0.01    -0.01     +0.01     +0.01
40 ps   hold                        +0.01    -0.01    -0.01    +0.01     -0.01     -0.01
40 ps   clock to output, late       -0.61    -0.67    -0.37    -0.62     -0.67     -0.37
40 ps   clock to output, early      -1.37    -0.54    -0.27    -1.37     -0.54     -0.27
40 ps   input to output, late       -0.21    -0.17    -0.09    -0.21     -0.17     -0.09

160 ps  setup, rst_n and reg_rst_n  -0.01    -0.04    -0.01    -0.03     -0.05     -0.01
160 ps  setup, other inputs         -0.01    -0.01    -0.01    -0.01     -0.01     -0.01
160 ps  hold                        +0.01    +0.01    -0.01    +0.01     +0.01     -0.01
160 ps  clock to output, late       -1.41    -0.66    -0.37    -1.41     -0.66     -0.37
160 ps  clock to output, early      -0.77    -0.54    -0.27    -0.77     -0.54     -0.27
160 ps  input to output, late       -0.21    -0.16    -0.09    -0.21     -0.16     -0.09
======  ==========================  =======  =======  =======  ========  ========  ========

Setup and hold stay within 0.04 ps in every table, at 160 ps as at 40 ps, so the corrections
measured at a clock transition of 20 ps hold along the clock axis. The figure nearest the
tolerance is the compact derivative's late clock-to-output figure at SS in the 160 ps row,
-1.15 ps at scan_out[12], where the model is pessimistic. The same arc reads -1.10 ps (early)
at 40 ps. On the new layouts of A0, A1 and the grade the late clock-to-output figures no longer
grow with the clock transition (A0's worst is -0.82 ps at wgt_data[51] in both rows), where
release 1.2's A0 read -0.35 ps at 40 ps and -1.14 ps at 160 ps at scan_out[13]. The
clock-to-output tables are not corrected, and the cause of the difference was not analysed.

All figures are in ps. The resets are handled where the models are written:

- Resets. The resets carry set_max_delay with -ignore_clock_latency, but the model writer states
  every check against the clock port with the register's clock latency taken off, so a parent
  applying the same exception gained that latency (1427.4 ps of slack against the flat 1079.0 ps
  at u_rst_sync_clk.stage2, SS). The writing session writes the setup checks of rst_n and
  reg_rst_n again with ideal clocks, each clock given the transition that the tree gives the
  worst reset register, and puts them in place of the first ones. The model's reset checks
  therefore count from the clock port without latency, and the parent must time them with the
  block's own reset exceptions (set_max_delay -ignore_clock_latency from rst_n and reg_rst_n, as
  in bfwc_func.sdc and bfwc_shift.sdc). Without the exception they read pessimistic by the
  clock latency.

The check was seen to fail on a bad model: the FF model of the functional mode, timed in place of
the SS one against the flat SS timing, failed at 1,228 of 1,256 figures (the hold of csi_data[0]
by 118.85 ps, for one). The tools' notes give the commands and the output.

The check was also seen to fail in the 160 ps row alone. In A0's build of commit 45337fb, the
figures of the functional FF model at 160 ps were copied over those of the SS model at 160 ps
(160ps/func_FF/model.txt over 160ps/func_SS/model.txt), and `make timing-model-check
HANDOFF_REVISION=a0` compared them with the flat SS figures. The comparison listed 1,235
failures among 1,256 figures, and the target ended with::

    MODEL CHECK FAIL: func SS at 160 ps: hold csi_data[0] clk min fall: model slack -168.58 ps, flat -294.89 ps, difference +126.31 ps over 1.5 ps (flat path at u_csi.beat[0]$_DFFE_PP_/D)
    timing model check of a0, clocks at 40 ps: 6 of 6 cases passed
    timing model check of a0, clocks at 160 ps: 5 of 6 cases passed
    timing model check of a0 failed in: 160ps/func_SS

and make exited 2. With the copied figures and that case's comparison removed, the same target
timed the case again and passed all 12 cases.

The 1 GHz grade as a drop-in
----------------------------

The 1 GHz grade is meant to fit A0's slot in the parent unchanged. `make handoff-compare`
builds the hand-off views of A0 and of the grade (revision 1g, in build/1g/handoff/1g/) and
runs scripts/lef_pin_compare.py on the two abstracts and the two pin order tables. It compares
the macro's class, origin and size, the name, direction and use of every pin with the layer
and coordinates of each of its shapes, and every row of the pin order (edge, order, pin,
direction, layer and position). It prints one PASS line, or a FAIL line with the count of
differences and the first five, and then exits 1. A file that cannot be read, a statement or
table row that the script does not parse, and a file that ends inside a block are failures too.

In the release 1.7 build, A1 passes against A0::

    LEF PIN COMPARE PASS: build/handoff/a1/bfwc.lef and build/handoff/a1/bfwc_pin_order.rst against build/handoff/a0/bfwc.lef and build/handoff/a0/bfwc_pin_order.rst: macro bfwc 348.192 by 83.16 um, 337 pins and 335 rows of pin order equal

The grade's first layouts were not drop-ins. The size, the pin names, directions, uses and
layers, and the VDD and VSS straps were A0's, but 299 of the 335 signal pins lay elsewhere
along the same edge, by up to 26.0 um (6.9 um at the median), and 300 rows of the pin order
differed (67 north, 145 south and 88 west)::

    LEF PIN COMPARE FAIL: build/1g/handoff/1g/bfwc.lef and build/1g/handoff/1g/bfwc_pin_order.rst against build/handoff/a0/bfwc.lef and build/handoff/a0/bfwc_pin_order.rst: 599 differences: pin clk shape M4 RECT 0 38.016 0.084 38.04 against M4 RECT 0 37.728 0.084 37.752 | pin csi_data[0] shape M5 RECT 25.824 83.076 25.848 83.16 against M5 RECT 18.528 83.076 18.552 83.16 | pin csi_data[10] shape M5 RECT 33.6 83.076 33.624 83.16 against M5 RECT 25.056 83.076 25.08 83.16 | pin csi_data[11] shape M5 RECT 33.792 83.076 33.816 83.16 against M5 RECT 22.656 83.076 22.68 83.16 | pin csi_data[12] shape M5 RECT 28.032 83.076 28.056 83.16 against M5 RECT 29.856 83.076 29.88 83.16, and 594 more

The floorplan's pin script fixed only the edge and the range of each group of pins and left the
order within it to the pin placer, which follows the netlist, and the grade's netlist is its
own. The grade's floorplan now places every signal pin with the layer, shape and place that it
has in A0's placed layout (flow/pins.tcl). The grade's sign-off found the same fault in its
frozen table (signoff-07) and passes it since (run grade-07 on). With that layout the check
passes::

    LEF PIN COMPARE PASS: build/1g/handoff/1g/bfwc.lef and build/1g/handoff/1g/bfwc_pin_order.rst against build/handoff/a0/bfwc.lef and build/handoff/a0/bfwc_pin_order.rst: macro bfwc 348.192 by 83.16 um, 337 pins and 335 rows of pin order equal

The check was seen to fail on a bad input. A copy of the grade's abstract with one shape of
csi_data[0] moved by 0.096 um (build/1g/handoff/bad/bfwc.lef) was compared with the grade's own
abstract::

    python3 scripts/lef_pin_compare.py --lef build/1g/handoff/1g/bfwc.lef build/1g/handoff/bad/bfwc.lef \
      --pin-order build/1g/handoff/1g/bfwc_pin_order.rst build/1g/handoff/1g/bfwc_pin_order.rst

It exited 1 with::

    LEF PIN COMPARE FAIL: build/1g/handoff/bad/bfwc.lef and build/1g/handoff/1g/bfwc_pin_order.rst against build/1g/handoff/1g/bfwc.lef and build/1g/handoff/1g/bfwc_pin_order.rst: 1 difference: pin csi_data[0] shape M5 RECT 18.528 83.076 18.552 83.16 against M5 RECT 18.624 83.076 18.648 83.16

With wgt_ready renamed to wgt_rdy in another copy, it named both pins, each missing from one
file. A copy cut off after its first 150 lines gave ``LEF PIN COMPARE FAIL:
build/1g/handoff/bad/bfwc_cut.lef:150: unexpected end of file``.

The compact derivative's pin order
----------------------------------

The compact derivative keeps A0's pin order in a smaller outline, so its abstract differs from
A0's in size and in the place of the north and west pins, by design. `make handoff-compare`
builds its hand-off views too (revision compact, in build/compact/handoff/compact/) and runs
scripts/lef_pin_compare.py --order-only on A0's pin order table and the derivative's. It
compares, row by row, each pin's edge, order, name, direction and layer, and leaves out the
positions. It prints one PASS line, or a FAIL line with the count of differences and the first
five and exits 1, and it fails on a file that it cannot read or a row that it does not parse.

In the release 1.7 build::

    PIN ORDER COMPARE PASS: build/compact/handoff/compact/bfwc_pin_order.rst against build/handoff/a0/bfwc_pin_order.rst: 335 pins in the same order, edge, direction and layer on the north, south, west edges

The check was seen to fail on a bad input. In a copy of the derivative's table with the names
of north rows 5 and 6 swapped, and everything else unchanged, it exited 1 with::

    PIN ORDER COMPARE FAIL: build/compact/handoff/bad/bfwc_pin_order_swapped.rst against build/handoff/a0/bfwc_pin_order.rst: 2 differences: pin order row north 5 csi_data[4] input M5 against north 5 csi_data[13] input M5 | pin order row north 6 csi_data[13] input M5 against north 6 csi_data[4] input M5

A copy cut off after its first 150 lines, inside the table, failed with ``the pin table has 2
rules, expected 3``.

What rests on estimates
-----------------------

- The SRAM view is typical only: every path that touches fakeram7_256x32 at SS and FF, its
  hold of about 50 ps at each input, and its power (4 mW each, 78.6 of the 94.0 mW) are
  estimates. So is the IR drop, which follows from that power.
- The drop assumes supply at all 32 M7 straps of each rail; the integration notes say what the
  parent must connect, and its own drop adds to the block's.

What was not checked
--------------------

- DRC ran on 63 of the die's 315 windows (52 of 256 in the compact derivative), the sign-off
  command's sample for a die of this size, also at the release bars.
- In the sign-off command's rtl check, 963 of A0's 35,027 compare points (965 of A1's 35,029,
  972 of the grade's 35,025, 962 of the compact derivative's 35,010, 947 of the low-power
  revision's 35,036 and 985 of the parity derivative's 35,429) rest on 64 random runs of
  20,000 cycles, not on a proof. They are registers of the multipliers and adders of the lanes, the
  output scale, the CSI unit, the pivot's Newton step and the sequencer's address arithmetic.
  Every routed netlist is proved equal to its RTL in full by other means: A0's, the grade's,
  the derivatives' and the low-power revision's by one equivalence job against its RTL each
  (`make equivalence-final`), A1's
  by two, the RTL against A1's synthesized netlist and that netlist against the routed one
  (`make equivalence-a1`, see the A1 change note). The sign-off command's equiv check proves the
  routed netlist against the synthesized one as well, with every point decided.
- The model check times each model at two points of its tables, 40 and 160 ps at every input
  and 4 fF at every output; the calibration times the data axis at a clock transition of 20 ps.
  The other rows of the setup and hold tables carry the corrections measured in the row at
  20 ps. For A0 alone the rows at 0, 10, 80 and 320 ps were timed as well (run model-02, section
  Timing model check), and every case passed there too; the row at 5 ps and the other
  configurations' rows other than 40 and 160 ps were not timed. Data and clock transitions that differ from each other were timed by the
  calibration only. The clock-to-output tables are not corrected. Pulse width, period and clock
  latency of the models were not compared.
- In A1, the sign-off command's frozen check counts each new V1 via as a change of M1. The
  81 vias of the respin are excepted by the names of their nets (signoff/bfwc_a1.toml, the A1
  change note), and M1 on those nets rests on the project's layer check, which finds the merged
  GDS layers from the wells to M1 equal to A0's. The frozen check itself does not compare M1
  shapes on the excepted nets.
