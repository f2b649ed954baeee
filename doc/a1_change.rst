Respin A1 netlist change
========================

A1 adds the pivot floor and the sticky FLOOR status bit of the specification's section
"Respin A1" to the routed A0 layout, and makes PIVOT_FLOOR reset to 0x80, using only the spare
cells that A0 placed. `make a1` does it by script on A0's final database: flow/a1_eco_map.py
finds the nets and pins of the change and maps its gates onto free spares, and
flow/a1_eco.tcl rewires those spares, moves the pins that change nets and routes the changed
nets from M2 up. Placement, masters and every layer below V1 stay as in A0. This note gives the
logic, the rule that picks the spares and what the script checks. The spares and nets of one
build are in build/a1/eco/edits.json, and the run record eco-a1 lists those of the release
build.

Nets found by query
-------------------

Every flop of A0 is an SDFHx1, which has QN only, so a stored bit often exists only inverted.
The script starts from register and port names and checks each net it takes by evaluating
the logic cone that drives it, with the cells' Liberty functions over every input value. A net
that is missing, on a different function, or a pin that is on another net than expected stops
the script with an error before any edit.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Signal
     - Found as
   * - ``forward_d[8+i]``, inverted
     - QN of the register ``u_pivot.forward_d[8+i]``
   * - ``forward_d[8+i]``, true
     - the D net of ``u_pivot.input_d[8+i]``, checked to equal the register's value
   * - ``floor_q[i]``, inverted
     - QN of ``u_pivot.floor_q[i]``
   * - ``forward_diagonal``, inverted
     - QN of ``u_pivot.forward_diagonal``
   * - ``valid[0]`` out of reset
     - the D net of ``u_pivot.valid[1]``, checked to equal ``valid[0]`` AND the released reset
   * - the reset, either polarity
     - nets whose cone ends at the clk reset synchronizer and the ``rst_n`` and ``test_mode``
       ports and equals the released reset or its inverse
   * - ``status_clear`` and ``bus_wdata[4]``, inverted
     - QN of ``u_regs.status_clear`` and of ``u_reg_cdc.bus_wdata[4]``
   * - address is STATUS, inverted
     - the net in the cone of ``u_regs.bus_rdata[3]`` that depends on ``u_reg_cdc.bus_addr``
       alone and is low only for address 0x0002, checked over all 65,536 addresses
   * - next state of ``u_regs.bus_rdata[4]``
     - the net on the register's D pin, checked on 128 random values of its cone to hold the
       bit while ``read`` is low and to give 0 on a read of STATUS, whose bit 4 is free in A0.
       Where synthesis ends the next state in a hold multiplexer with a data pin of its own,
       the term goes into that pin instead, after a check over every input value

Pivot floor
-----------

The comparison is signed: a = ``forward_d[15:8]`` is below b = ``floor_q`` when
(a XOR 0x80) < (b XOR 0x80) unsigned, that is when a + ~b + 1 has no carry out with both sign
bits inverted. The carries are c1 = a0 OR ~b0, c(i+1) = MAJ(a(i), ~b(i), c(i)) for bits 1 to
6, and c8 = MAJ(~a7, b7, c7). The floor acts when c8 is low on a diagonal pivot, and each upper
bit then takes the floor's bit::

  replace = ~(c8 | ~diagonal)
  keep    =   c8 | ~diagonal
  d(i)    = replace ? b(i) : a(i),  i = 0 to 7

.. list-table:: Gates of the pivot floor
   :header-rows: 1
   :widths: 30 12 58

   * - Function
     - Cells
     - Inputs
   * - true floor bits 0 and 7
     - 2 INVx1
     - ``floor_q[0]`` and ``floor_q[7]`` QN. Bit 7 is early and off the carry chain.
   * - stage 0, c1
     - NAND2xp5
     - true ``floor_q[0]``, ``forward_d[8]`` QN
   * - stages 1 to 6
     - 6 MAJx2
     - true ``forward_d[9+i]``, ``floor_q[1+i]`` QN, the carry before
   * - sign stage, c8
     - MAJx2
     - ``forward_d[15]`` QN, true ``floor_q[7]``, c7
   * - replace, in two copies
     - 2 AOI22xp5
     - c8 on both A inputs, ``forward_diagonal`` QN on both B inputs
   * - keep, in two copies
     - 2 AO22x1
     - the same
   * - upper bits 8 to 11
     - 4 AOI22xp5
     - (replace, ``floor_q`` QN) and (keep, ``forward_d`` QN)
   * - upper bits 12 to 15
     - 4 OAI22xp5
     - (keep, ``floor_q`` QN) and (replace, ``forward_d`` QN)

Each multiplexer takes both data bits inverted and gives the true bit, because only the
inverted floor bits exist near the stage. The eight multiplexer outputs take the D pins of
``input_d[15:8]`` from A0's nets, which keep their other load, the hold multiplexer of
``forward_d``. The select and its inverse are made side by side from c8, and each copy drives
four multiplexers (the first copy of replace also the FLOOR event), so that no inverter stands
between the comparator and the multiplexers.

All gates of the comparator, the select and the multiplexers come from one cluster: the one
nearest to the pivot input stage among those that hold every cell the change needs (7 MAJ,
6 AOI22, 4 OAI22, 2 AO22, 2 INV, 1 NAND2). On A0 that is ``spare_3``, 12.9 um from the
stage. A first mapping that took each gate from the nearest cluster alone mixed two clusters
in the carry chain and missed setup by 140 ps (eco-a1 record).

Reset value of the field
------------------------

``floor_q[7]`` resets to one, so that the field reads 0x80 after reset and the floor is off
until software writes it (design review, finding A1-1). Its next state is ORed with the reset
by a NOR2xp33 and an INVx1, placed at the driver of the next state, ahead of the two
repeaters that carry it about 166 um from the register file's write logic to the flop. There
the reset net that the next state already reads runs close by, while at the flop the reset
nets are long and slow (400 ps of slew at SS in an earlier layout). Where repeaters feed the
next state from several nets of the reset tree, the one driven nearest the register is taken.

The pivot floor therefore uses 24 spare gates of the 30 allowed.

FLOOR status bit
----------------

The bit lives in a spare flop: the free spare SDFHx1 nearest to the home cluster on a clk leaf
that is reached from the clk port through buffers only, so that no clock gate can hide an event
from it. On A0 that is ``spare_3_flop_0``. It stays in its scan chain with its SI, SE and CLK
as in A0, and its QN keeps the next SI load. Its next state is::

  next = replace & valid0 | floor & ~((status_clear & bus_wdata[4]) | reset)

.. list-table:: Gates of the FLOOR bit
   :header-rows: 1
   :widths: 30 12 58

   * - Function
     - Cells
     - Inputs
   * - clear or reset, beside the register file
     - OAI22xp5
     - ``status_clear`` QN and ``bus_wdata[4]`` QN, the released reset on both B inputs
   * - clear to the flop
     - BUFx2 chain
     - one beside the OAI22 and one every 70 um on the way
   * - hold
     - NOR2xp33
     - the flop's QN, the clear
   * - next state
     - AO22x1
     - (replace, ``valid[0]`` out of reset) and (hold, hold)
   * - read to the register file
     - BUFx2 chain
     - one beside the flop and one every 70 um on the way
   * - read of STATUS
     - NOR2xp33
     - ``read`` QN, STATUS decode inverted
   * - read of STATUS out of reset
     - NAND2xp5
     - the read of STATUS, the released reset
   * - FLOOR term
     - NOR2xp33
     - the inverted read of STATUS, the flop's QN at the end of the read chain
   * - read data bit 4
     - AO22x1
     - (FLOOR term, FLOOR term) and (A0's next state, A0's next state), which gives A0's next
       state OR (read AND STATUS AND FLOOR); it takes the D pin of ``u_regs.bus_rdata[4]``

The event is ready late in the cycle, after the comparator, so it cannot also travel the
160 um to the register file in the same cycle; the flop sits in the pivot cluster and the clear
strobe and the read term, each a flop-to-flop path with a whole cycle, make the trip instead.
In an earlier layout, with three repeaters on each leg at 110 um, the OAI22 that drives the
clear's first leg reached 321 ps of slew at SS against the limit of 320 ps, so each leg has a
repeater beside its driver and one every 70 um, three on each side over the 160 um of this layout. The FLOOR bit
uses 13 spare gates and one spare flop.

Routing
-------

The script reconnects the spare pins, takes their inputs off their tie nets, moves the A0 pins
that change nets, removes the wires of every net whose pins changed, and routes them again
with an incremental global and detailed route on M2 to M7. In this layout the router moved no
other signal net, no clock net and no supply wire (route-check).
`make own-checks-a1` compares the routed DEF with A0's (cells, pins, supply wiring and clock
nets must be equal; moved nets are listed) and the GDS layers below V1 with A0's, where every
layer from the wells to M1 must be equal after merging. The new V1 vias land on the cells' M1
pins, so the M1 mask does not change.

Holding every other net as special wiring, as the closing notes of the sign-off command
describe, was tried: the held wires shut a spare output in and left shorts in the pivot cluster
that did not clear, and with nearby nets released in turn until the route closed, 81 other nets
moved. The record eco-a1 gives those runs.

Checks
------

- ``spare-check`` counts, on the routed netlists, the spares that each change uses (24 and 13
  gates, 1 flop) against the limit of 30 gates, and those left by type and cluster. It feeds
  the two goals of signoff/bfwc_a1.toml.
- ``layer-check``, ``route-check`` as above.
- ``equivalence-a1`` proves the routed A1 netlist equal to A1's RTL in two steps, each of which
  must end in a proof: A1's RTL against A1's synthesized netlist, then that netlist against the
  routed one. The RTL keeps the FLOOR bit in the register file as ``u_regs.floored``, and the
  routed netlist holds it in the spare flop ``spare_3_flop_0``. The second step therefore reads
  a copy of the routed netlist in which that flop carries the register's name, found by
  scripts/a1_register_names.py from the change's edit record (the one spare flop that the
  change used, and the one synthesized register without a flop of its name). A rename changes
  no connection, so the proof holds for the netlist as routed. With the flop under its own name,
  and against the RTL directly, the job found no relation between the registers within its
  budget. On the release 1.6 layout, a copy with one of the change's gates (``spare_30_23``)
  turned from NOR2 into NAND2 failed the second step at ``reg_rdata[4]``.
- ``pivot-check`` on A1 reports the setup slack into the pivot input stage at SS, A1's own
  target, which must not be negative.

Sign-off
--------

A1 is signed off at the release bars (``signoff run signoff/bfwc_a1.toml --release``). Its
[frozen] table holds A1's placement, base layers, clock tree, pins, pin order, outline and ports
to A0's routed layout, and compares M1 with an except list. Each new or removed V1 via counts as
an M1 change, because the via's lower enclosure lies on M1, so the respin's 81 vias are listed
by the names that the check prints:

- ``a1_*``, the change's own nets,
- the nets of A0 that the change taps or leaves, such as ``u_pivot._0301_``, ``_0200_``,
  ``u_regs._0131_`` and the reset nets ``net3676``, ``net3681`` and ``net12232``,
- the tie nets of the spares that it uses (``spare_3_low_0`` to ``_8`` and ``spare_10_low_*``),
  and the FLOOR flop's scan net,
- nets beside the change's routes whose V1 via the router moved (tie nets of spare groups 0
  and 2).

The list was taken from the check's own output, and the run record eco-a1-frozen-except
(runs/eco_a1_frozen_except.rst) gives each step. The check's ``listed`` item finds no listed
name that matches no change. Every via lands on an M1 pin of a cell that does not change, and
``layer-check`` holds M1 on these nets: the merged GDS layers from the wells to M1 equal A0's.
A new layout of A0, or a new change of A1, takes its list from the check's output in the same
way, removing the names that the ``listed`` item prints.
