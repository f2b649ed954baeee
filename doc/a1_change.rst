Respin A1 netlist change
========================

A1 adds the pivot floor and the sticky FLOOR status bit of the specification's
section "Respin A1" to the routed A0 database, using only the spare cells that
A0 placed. This note lists every gate of that change with its cell, its nets,
its polarity and the spare cluster it comes from, so that the change script can
be written from it. Net and instance names are those of the routed A0 netlist
(build/flow/final/bfwc.v, with the leading backslash of escaped names dropped).
New nets start with ``a1_``.

Placement, masters and every layer below V1 stay as in A0. A1 changes wiring
from V1 up only: spare inputs are lifted off their tie nets, and a few A0 pins
move from one net to another.

Polarity in A0
--------------

Every flop of A0 is an SDFHx1, which has QN only, so a stored bit is often
present only inverted. We use whichever polarity already exists as a net and
add inverters only where neither the operand nor the carry can absorb the
inversion.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Signal
     - True net
     - Inverted net
   * - ``forward_d[8+i]``, i = 0 to 7
     - ``u_pivot._1259_`` to ``u_pivot._1266_`` (INVx1 outputs, also the
       D nets of ``input_d[15:8]``)
     - ``u_pivot._0301_`` to ``u_pivot._0308_`` (QN)
   * - ``floor_q[i]``
     - none near the stage, except ``net6903`` for bit 0 (rebuffer at
       x = 238.6 um)
     - ``_0200_`` to ``_0207_`` (QN)
   * - ``forward_diagonal``
     - ``u_pivot._1269_`` (INVx1 at x = 198.4 um)
     - ``u_pivot._0321_`` (QN)
   * - ``valid[0]`` and not in reset
     - ``u_pivot._2510_`` (the D net of ``valid[1]``)
     - none
   * - ``status_clear``
     - ``u_regs._0083_``
     - ``u_regs._0021_`` (QN)
   * - ``bus_wdata[4]``
     - ``_1621_``
     - ``_0212_`` (QN)
   * - reset released, register file
     - ``net3820``
     - ``net3814``
   * - address is STATUS (0x0002)
     - none
     - ``u_regs._0042_`` (OR3x1, also used by STATUS bit 3)
   * - read data bit 4 before the read register
     - ``u_regs._0109_``
     - ``u_regs._0108_`` (AND4x1)

The floor field flops sit next to ``input_d`` and ``forward_d`` near x = 283 um,
but ``forward_diagonal``, ``input_diagonal`` and ``valid`` were placed near
x = 198 um, about 85 um to the west. The register file is at the west edge,
near x = 10 to 25 um, about 260 um from the pivot unit.

Pivot floor
-----------

Where the logic goes
~~~~~~~~~~~~~~~~~~~~

The floor goes between ``forward_d`` and the D pins of ``input_d[15:8]``. We
timed the routed A0 at SS with the functional constraints and the extracted
parasitics. The paths into the stage have 899.7 to 921.7 ps of setup slack at
``input_d[15:8]``, and 909 ps at ``input_diagonal``. The worst path of the stage
as a whole is ``forward_e[1]`` to ``input_e[1]`` with 795 ps, which the floor
does not touch. Behind the stage the discard check reads ``input_d``
combinationally, and the placed design's stage report gives 449 ps out of the
stage (``input_d[5]`` to ``discard_q``). The floor must act before the discard
check, so behind the flops it would sit in that 449 ps path. The zero detector
also reads the ``input_d`` QN nets directly, so behind the flops every replaced
bit would be needed in both polarities. In front of the flops only eight D pins
move.

Comparator
~~~~~~~~~~

With a = ``forward_d[15:8]`` and b = ``floor_q``, a < b unsigned when a + ~b + 1
has no carry out, so the carries are c0 = 1 and c(i+1) = MAJ(a(i), ~b(i), c(i)).
For the signed comparison both sign bits are inverted, so the last stage is
c8 = MAJ(~a7, b7, c7) and the result is lt = ~c8.

- Stage 0 has c0 = 1, so c1 = a0 | ~b0, which is a NAND2 of ``net6903`` (b0)
  and ``u_pivot._0301_`` (~a0). No tie-high cell is needed.
- Stages 1 to 6 take the true data bit and the floor QN exactly as they exist.
- The sign stage needs b7 true, which does not exist near the stage. Because
  MAJ is self-dual, ~c8 = MAJ(a7, ~b7, ~c7), so one INVx1 on c7 gives lt
  directly from nets that exist. One inverter on the path (31 ps) is needed
  in any arrangement, because the select below needs lt true.
- The select is lt AND the diagonal flag. A MAJx2 with its third input left on
  its tie-low net is the AND, and it drives the ten select loads much faster
  than a NOR2xp33 could (71 ps against about 200 ps at 8 fF).

Byte multiplexer
~~~~~~~~~~~~~~~~

Each upper bit becomes sel ? floor(i) : d(i). Only the inverted floor bits
exist near the stage, so the multiplexers take both data inputs inverted and
invert once more: an AOI22 with (sel, ~floor), (~sel, ~d), or an OAI22 with
(~sel | ~floor) and (sel | ~d). Both give the true bit for the ``input_d`` D
pin. The pivot cluster has six of each, so we take four of each and leave two
of each. AO22 cells would need eight more inverters on the floor bits.

Floor gates
~~~~~~~~~~~

All floor gates come from the pivot cluster ``spare_30`` (centre 266.8, 67.7 um,
13 um from the input stage). Reach is the largest Manhattan distance from the
spare cell to a cell it connects to, which is what the wiring estimate below
assumes. ``C=tie`` keeps the input on its A0 tie-low net.

.. list-table:: Pivot floor gates
   :header-rows: 1
   :widths: 6 10 34 16 16 9 9

   * - Gate
     - Cell
     - Inputs
     - Output
     - Drives
     - Cluster
     - Reach (um)
   * - F1
     - NAND2xp5
     - ``A=net6903 B=u_pivot._0301_``
     - ``Y=a1_carry_1``
     - -
     - spare_30
     - 35
   * - F2
     - MAJx2
     - ``A=u_pivot._1260_ B=_0201_ C=a1_carry_1``
     - ``Y=a1_carry_2``
     - -
     - spare_30
     - 35
   * - F3
     - MAJx2
     - ``A=u_pivot._1261_ B=_0202_ C=a1_carry_2``
     - ``Y=a1_carry_3``
     - -
     - spare_30
     - 35
   * - F4
     - MAJx2
     - ``A=u_pivot._1262_ B=_0203_ C=a1_carry_3``
     - ``Y=a1_carry_4``
     - -
     - spare_30
     - 35
   * - F5
     - MAJx2
     - ``A=u_pivot._1263_ B=_0204_ C=a1_carry_4``
     - ``Y=a1_carry_5``
     - -
     - spare_30
     - 35
   * - F6
     - MAJx2
     - ``A=u_pivot._1264_ B=_0205_ C=a1_carry_5``
     - ``Y=a1_carry_6``
     - -
     - spare_30
     - 35
   * - F7
     - MAJx2
     - ``A=u_pivot._1265_ B=_0206_ C=a1_carry_6``
     - ``Y=a1_carry_7``
     - -
     - spare_30
     - 35
   * - F8
     - INVx1
     - ``A=a1_carry_7``
     - ``Y=a1_carry_7_n``
     - -
     - spare_30
     - 10
   * - F9
     - MAJx2
     - ``A=u_pivot._1266_ B=_0207_ C=a1_carry_7_n``
     - ``Y=a1_below``
     - -
     - spare_30
     - 35
   * - F10
     - MAJx2
     - ``A=a1_below B=u_pivot._1269_ C=tie``
     - ``Y=a1_replace``
     - -
     - spare_30
     - 75
   * - F11
     - INVx1
     - ``A=a1_replace``
     - ``Y=a1_keep``
     - -
     - spare_30
     - 10
   * - F12
     - AOI22xp5
     - ``A1=a1_replace A2=_0200_ B1=a1_keep B2=u_pivot._0301_``
     - ``Y=a1_pivot_d_8``
     - ``u_pivot.input_d[8]/D``
     - spare_30
     - 35
   * - F13
     - AOI22xp5
     - ``A1=a1_replace A2=_0201_ B1=a1_keep B2=u_pivot._0302_``
     - ``Y=a1_pivot_d_9``
     - ``u_pivot.input_d[9]/D``
     - spare_30
     - 35
   * - F14
     - AOI22xp5
     - ``A1=a1_replace A2=_0202_ B1=a1_keep B2=u_pivot._0303_``
     - ``Y=a1_pivot_d_10``
     - ``u_pivot.input_d[10]/D``
     - spare_30
     - 35
   * - F15
     - AOI22xp5
     - ``A1=a1_replace A2=_0203_ B1=a1_keep B2=u_pivot._0304_``
     - ``Y=a1_pivot_d_11``
     - ``u_pivot.input_d[11]/D``
     - spare_30
     - 35
   * - F16
     - OAI22xp5
     - ``A1=a1_keep A2=_0204_ B1=a1_replace B2=u_pivot._0305_``
     - ``Y=a1_pivot_d_12``
     - ``u_pivot.input_d[12]/D``
     - spare_30
     - 35
   * - F17
     - OAI22xp5
     - ``A1=a1_keep A2=_0205_ B1=a1_replace B2=u_pivot._0306_``
     - ``Y=a1_pivot_d_13``
     - ``u_pivot.input_d[13]/D``
     - spare_30
     - 35
   * - F18
     - OAI22xp5
     - ``A1=a1_keep A2=_0206_ B1=a1_replace B2=u_pivot._0307_``
     - ``Y=a1_pivot_d_14``
     - ``u_pivot.input_d[14]/D``
     - spare_30
     - 35
   * - F19
     - OAI22xp5
     - ``A1=a1_keep A2=_0207_ B1=a1_replace B2=u_pivot._0308_``
     - ``Y=a1_pivot_d_15``
     - ``u_pivot.input_d[15]/D``
     - spare_30
     - 35

The floor breaks eight A0 connections and makes no other change to A0 pins.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - A0 pin
     - A0 net, which it leaves
     - A1 net
   * - ``u_pivot.input_d[8]`` to ``input_d[15]``, pin D
     - ``u_pivot._1259_`` to ``u_pivot._1266_``
     - ``a1_pivot_d_8`` to ``a1_pivot_d_15``

The nets ``u_pivot._1259_`` to ``u_pivot._1266_`` keep their other load, the
hold multiplexer of ``forward_d``, and gain one MAJ input each (bit 8 only on
its QN net). The floor QN nets ``_0200_`` to ``_0207_`` gain one comparator
input and one multiplexer input each.

FLOOR status bit
----------------

The bit is set by every replacement of a diagonal pivot and cleared by writing
one to STATUS bit 4. Set wins over clear in the same cycle, and the bit resets
with the register file. The event is sel AND ``valid[0]``, so a pivot that is
held in ``forward_d`` for several cycles still gives one event, and the output
scale never sets the bit because its diagonal flag is 0. ``u_pivot._2510_``
already carries ``valid[0]`` and not in reset, so the next state is::

  next = sel & u_pivot._2510_ | floor & ~((status_clear & bus_wdata[4]) | reset)

The flop is the spare ``spare_30_flop_0`` in the pivot cluster, on
``clknet_leaf_240_clk``, the leaf of ``input_d[10]``. That leaf is driven from
the clk port through buffers only. The event is ready late in the cycle (after
the comparator, about 690 ps after the clock pin of ``forward_d``), so it cannot
also travel the 260 um to the register file in the same cycle. The clear strobe
and the read term are flop-to-flop paths with a whole cycle each, so they make
the long trip instead, each through three BUFx2 repeaters in the clusters on the
way (``spare_8``, ``spare_1``, ``spare_4``, ``spare_30``), with no segment
longer than about 105 um.

The clear is built next to the register file as one OAI22 of
``u_regs._0021_`` (~status_clear), ``_0212_`` (~bus_wdata[4]) and ``net3820``
(reset released) on both B inputs, which gives clear OR reset. The read term
joins read data bit 4 at the input of the read register's hold multiplexer
(AO32x1 ``u_regs._0577_``, pin B2). In A0 that pin takes ``u_regs._0109_``, an
inverter of ``u_regs._0108_``. An OAI22 of the STATUS decode ``u_regs._0042_``
(active low), the flop's QN and ``u_regs._0108_`` on both B inputs gives
read_data[4] OR (STATUS AND FLOOR), so the new term needs no inverter.

The flop stays in scan chain 12 with its SI, SE and CLK as in A0. Its QN net
``scan_chain_12_spare_30_flop_0`` keeps the next SI load and gains the hold
NOR2 and the first read repeater.

.. list-table:: FLOOR status gates
   :header-rows: 1
   :widths: 6 10 34 16 16 9 9

   * - Gate
     - Cell
     - Inputs
     - Output
     - Drives
     - Cluster
     - Reach (um)
   * - S1
     - OAI22xp5
     - ``A1=u_regs._0021_ A2=_0212_ B1=net3820 B2=net3820``
     - ``Y=a1_floor_clear_0``
     - -
     - spare_8
     - 25
   * - S2
     - BUFx2
     - ``A=a1_floor_clear_0``
     - ``Y=a1_floor_clear_1``
     - -
     - spare_8
     - 110
   * - S3
     - BUFx2
     - ``A=a1_floor_clear_1``
     - ``Y=a1_floor_clear_2``
     - -
     - spare_1
     - 110
   * - S4
     - BUFx2
     - ``A=a1_floor_clear_2``
     - ``Y=a1_floor_clear_3``
     - -
     - spare_4
     - 110
   * - S5
     - NOR2xp33
     - ``A=scan_chain_12_spare_30_flop_0 B=a1_floor_clear_3``
     - ``Y=a1_floor_hold``
     - -
     - spare_30
     - 75
   * - S6
     - AO22x1
     - ``A1=a1_replace A2=u_pivot._2510_ B1=a1_floor_hold B2=a1_floor_hold``
     - ``Y=a1_floor_next``
     - -
     - spare_30
     - 75
   * - S7
     - SDFHx1
     - ``D=a1_floor_next``
     - ``QN=scan_chain_12_spare_30_flop_0``
     - -
     - spare_30
     - 5
   * - S8
     - BUFx2
     - ``A=scan_chain_12_spare_30_flop_0``
     - ``Y=a1_floor_read_1``
     - -
     - spare_30
     - 75
   * - S9
     - BUFx2
     - ``A=a1_floor_read_1``
     - ``Y=a1_floor_read_2``
     - -
     - spare_4
     - 110
   * - S10
     - BUFx2
     - ``A=a1_floor_read_2``
     - ``Y=a1_floor_read_3``
     - -
     - spare_1
     - 110
   * - S11
     - OAI22xp5
     - ``A1=u_regs._0042_ A2=a1_floor_read_3 B1=u_regs._0108_ B2=u_regs._0108_``
     - ``Y=a1_read_data_4``
     - ``u_regs._0577_/B2``
     - spare_8
     - 110

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - A0 pin
     - A0 net, which it leaves
     - A1 net
   * - ``spare_30_flop_0``, pin D
     - ``spare_30_low_8`` (tie low)
     - ``a1_floor_next``
   * - ``u_regs._0577_``, pin B2
     - ``u_regs._0109_``
     - ``a1_read_data_4``

After the change the A0 inverter ``u_regs._0509_`` drives nothing. It keeps its
place and master, and its output net ``u_regs._0109_`` is left without a load.

Timing estimate
---------------

The delays below are from the SS RVT Liberty tables (0.63 V, 100 C) at the
input slew and load given, with the wire taken at 32.3 ohm/um and 0.173 fF/um
(the platform's signal wire values), and 5% late derate on the sum. The A0
figures are from our timing run of the routed netlist with the extracted
parasitics. This is an estimate, not a timing run of A1.

.. list-table:: Floor path, forward_d[8] to input_d[8+i]
   :header-rows: 1
   :widths: 44 14 14 14

   * - Step
     - Load (fF)
     - Slew in (ps)
     - Delay (ps)
   * - ``forward_d[8]`` QN, extra load of the branch to the cluster (25 um)
     - 7.0
     - 32
     - +41
   * - wire to the cluster
     - 
     - 
     - 5
   * - F1 NAND2xp5
     - 2
     - 40
     - 40
   * - F2 to F7, six MAJx2 from input C
     - 2
     - 40
     - 318
   * - F8 INVx1
     - 2
     - 40
     - 31
   * - F9 MAJx2
     - 2
     - 40
     - 53
   * - F10 MAJx2, select
     - 8
     - 40
     - 71
   * - F11 INVx1, inverted select
     - 6.5
     - 70
     - 72
   * - F12 to F19, AOI22xp5 or OAI22xp5 (27 um to the D pin)
     - 5.3
     - 80
     - 103
   * - wire to ``input_d``
     - 
     - 
     - 5
   * - A0 inverter ``u_pivot._4331_`` no longer in the D path
     - 
     - 
     - -29
   * - total with 5% derate
     - 
     - 
     - 745

The A0 slack at ``input_d[15:8]`` is 899.7 to 921.7 ps, so about 155 ps
remain at the worst of them (``input_d[12]``). The ripple carry from stage 0 is
the critical part. The data bits of the higher stages and the floor bits arrive
early, and so does the diagonal flag, although it comes 70 um from the west
(``u_pivot._1269_`` arrives about 220 ps after its clock pin, against about
610 ps for lt at F10). The figure is above the 600 ps that the specification's
section "Pivot path" assumed, mainly because the select drives ten loads and
its inverse eight. No cell can be resized in A1, so this margin must be
confirmed by the A1 timing sign-off.

.. list-table:: FLOOR status paths
   :header-rows: 1
   :widths: 52 16 16 16

   * - Path
     - A0 slack (ps)
     - Added (ps)
     - A1 slack (ps)
   * - ``forward_d[8]`` through F10 and S6 to ``spare_30_flop_0`` D
     - 
     - 
     - about 300
   * - ``status_clear`` through S1 to S6 to ``spare_30_flop_0`` D (three
       repeaters)
     - 
     - 
     - about 350
   * - ``spare_30_flop_0`` QN through S8 to S11 to ``u_regs.bus_rdata[4]`` D
     - 
     - 
     - about 400
   * - ``u_regs._0108_`` through S11 to ``u_regs.bus_rdata[4]`` D
     - 450.4
     - +36
     - about 414

Hold is not worse than in A0 on any of these endpoints, because each new path
has more cell delay than the A0 path that it replaces. Hold and slew of A1
were not timed.

What changes and what stays
---------------------------

- Stays: every placement, every master and every layer below V1, the clock
  tree, the scan chains and the tie cells.
- Changes: wiring from V1 up on the nets named in the tables above. Spare
  inputs leave their tie nets, spare outputs get their first wires, and the
  D pins of ``input_d[15:8]``, the D pin of ``spare_30_flop_0`` and pin B2 of
  ``u_regs._0577_`` change nets.
- Not written yet: the A1 RTL change (a patch in eco/ that puts the floor on
  ``input_d`` and the FLOOR bit in the register file, with the event taken as
  ``valid[0]``, the diagonal flag and the comparison), the change script, and
  the A1 sign-off configuration (signoff/bfwc_a1.toml with a ``[frozen]``
  table and the same limits).

Spare check
-----------

scripts/a1_spare_check.py reads the gate tables of this note, the routed DEF and
the routed netlist. A spare is free when its inputs are all on tie nets and its
output is unconnected, and a spare flop also needs its D on a tie net and a
clock leaf reached from the clk port through buffers only. The script takes the
free spares of each cluster in name order, checks that each change has at most
30 gates and each cluster enough free cells of every type, and measures the
reach of every gate. It prints PASS or FAIL and exits non-zero on a failure.

On the routed A0 the script gives PASS with the result below. The largest reach
is the largest over the gates of that cluster and type.

.. list-table::
   :header-rows: 1
   :widths: 16 16 14 14 20 20

   * - Cluster
     - Cell
     - Needed
     - Free
     - Largest reach (um)
     - Reach assumed (um)
   * - spare_30
     - MAJx2
     - 8
     - 10
     - 69.9
     - 75
   * - spare_30
     - AOI22xp5
     - 4
     - 6
     - 30.9
     - 35
   * - spare_30
     - OAI22xp5
     - 4
     - 6
     - 27.8
     - 35
   * - spare_30
     - INVx1
     - 2
     - 12
     - 6.5
     - 10
   * - spare_30
     - NAND2xp5
     - 1
     - 12
     - 32.7
     - 35
   * - spare_30
     - NOR2xp33
     - 1
     - 12
     - 72.2
     - 75
   * - spare_30
     - AO22x1
     - 1
     - 10
     - 71.5
     - 75
   * - spare_30
     - BUFx2
     - 1
     - 6
     - 73.8
     - 75
   * - spare_30
     - SDFHx1
     - 1
     - 2
     - 3.2
     - 5
   * - spare_4
     - BUFx2
     - 2
     - 6
     - 104.9
     - 110
   * - spare_1
     - BUFx2
     - 2
     - 6
     - 105.7
     - 110
   * - spare_8
     - OAI22xp5
     - 2
     - 6
     - 105.7
     - 110
   * - spare_8
     - BUFx2
     - 1
     - 6
     - 103.1
     - 110

The pivot floor uses 19 gates and the FLOOR bit 10 gates and one flop. After
A1 the pivot cluster keeps 2 MAJ, 2 AOI22, 2 OAI22, 9 AO22 and one spare flop.
The script fails, as it should, on a copy of this note whose multiplexers ask
for MAJ cells (12 MAJ against 10 in ``spare_30``), and on a copy that assumes
20 um where the comparator needs up to 32.7 um.

We also simulated both gate tables against the reference model's floor
function over every upper byte, floor value and diagonal flag, and against the
STATUS set, clear, reset and read rule, with no mismatch. That was a one-off
check outside the repository. The change script and the equivalence proof of
A1 will cover the same ground.

Open points
-----------

- The specification's section "Respin A1" and section "Pivot path" still give
  about 20 floor gates with eight AO22, about 6 gates for the FLOOR bit and
  about 600 ps for the floor. This note needs 19 gates with four AOI22 and four
  OAI22, 10 gates for the FLOOR bit (six of them repeaters) and about 745 ps.
- The CI floorplan check asks the pivot cluster for 8 MAJ and 9 AO22. The
  change needs 8 MAJ, 4 AOI22, 4 OAI22 and 1 AO22, which the current mix
  holds, but the check does not look at AOI22 and OAI22.
- The FLOOR flop is placed in the pivot cluster, while the A1 RTL keeps the bit
  in the register file. The equivalence proof will need ``spare_30_flop_0``
  matched to that register by name or by a mapping.
- The floor path keeps about 155 ps at SS by this estimate, with no resizing
  possible. A1's timing sign-off decides it.
