A1's frozen M1 item: the except list
====================================

A1 is A0's routed layout with spares rewired from V1 up. The specification's rule for the respin
is that placement, masters and the layers below V1 stay A0's, while wiring from V1 up may change.
The sign-off's [frozen] table compares A1's routed DEF with A0's, and its layer/M1 item counts a
new or removed V1 via as an M1 change, because the via's lower enclosure is on M1. Every spare
that the change connects needs such vias on its pins, so the item failed in every build since the
respin (81 changes in signoff-22 and signoff-26 of the release 1.4 build). It stood in the pending
list as a fault of the sign-off command. The table also takes ``except``, a list of names as the
failure prints them, with the table's reason, and that list had never been tried.

Where the list came from
------------------------

The item prints five names and a count. The list was built from its own output, by runs of
``signoff run signoff/bfwc_a1.toml --only frozen`` on the release 1.4 build's A1 layout (routed DEF
ab1e2a6b86bfc156), each with the names that the run before it printed added to the list. The
first run, without a list, printed the release build's line:

.. code-block:: text

   fail layer/M1: 81 changes: _0200_ (VIA12 new at 265.599 67.581), _0201_ (VIA12 new at
   251.613 73.935), _0202_ (VIA12 new at 265.761 67.581), _0203_ (VIA12 new at 258.579 73.359),
   _0204_ (VIA12 new at 266.49 69.309) and 76 more

The change script already names the nets that it creates with the change's prefix (``a1_floor_``
and ``a1_status_``, 36 nets), so one pattern, ``a1_*``, covers them and the script was left as
released. With the pattern alone the item printed 45 changes, and nine more runs took the count
down by five each:

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - Run
     - changes
     - names printed (added to the list for the next run)
   * - 0
     - 45
     - _0200_ to _0204_
   * - 1
     - 40
     - _0205_ to _0207_, net3807, net4584
   * - 2
     - 35
     - net6140, scan_chain_12_spare_30_flop_0, spare_0_low_7, spare_2_low_7, spare_30_low_0
   * - 3
     - 30
     - spare_30_low_1 to spare_30_low_5
   * - 4
     - 25
     - spare_30_low_6 to spare_30_low_8, spare_4_low_1, spare_4_low_2
   * - 5
     - 20
     - spare_4_low_7, spare_8_low_3, spare_9_low_3, u_csi._4176_, u_pivot._0301_
   * - 6
     - 15
     - u_pivot._0302_, _0304_, _0305_, _0306_, _0308_
   * - 7
     - 10
     - u_pivot._0321_, _1259_, _1260_, _1263_, _1265_
   * - 8
     - 5
     - u_pivot._2510_, u_regs._0021_, _0042_, _0108_, _0109_
   * - 9
     - 0
     - pass: 0 changes

Run 2 was made twice, once more after the run that collected the names learned that the item
also prints removed vias ("VIA12 gone from"); both gave the same line. Each of the 45 names had
exactly one change. 38 are new vias and 7 removed ones.

What the names are
------------------

- The change's own nets, ``a1_*`` (36 changes): the spare outputs of the floor and FLOOR bit
  changes.
- Nets of A0 that the change taps or leaves (23): the pivot's floor and diagonal terms
  (u_pivot._0301_ to _0321_, _1259_ to _1265_, _2510_, _0200_ to _0207_), the register block's
  decode, clear and read data (u_regs._0021_, _0042_, _0108_, _0109_), the reset nets net3807,
  net4584 and net6140, and the spare flop's scan net.
- Tie nets of the spares that the change uses (spare_30_low_0 to _8), whose pins left them or
  whose wiring was routed again.
- Nets beside the change's long routes that the router moved: tie nets of spare groups 0, 2, 4,
  8 and 9 and one net of the CSI unit (u_csi._4176_). Their pins are unchanged, and only the
  position of a V1 via differs.

Some nets that the change taps (u_pivot._0303_, for example) are not on the list, because their
new connection was made without a new V1 via.

M1 on the excepted nets is held by ``make layer-check`` (scripts/a1_layer_check.py), which merges
A0's and A1's GDS and finds every layer from the wells to M1 equal. That check was seen to fail
when it was written, on a copy of A1's GDS with one M1 box added.

Verdicts
--------

With the list in signoff/bfwc_a1.toml and the pending row taken out, ``make signoff-a1
SIGNOFF_ARGS=--release`` (run signoff-27) on the same layout (A1's routed DEF ab1e2a6b86bfc156, unchanged) gave
SIGNOFF PASS in 25 minutes, with the frozen check's lines:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 130 s
           note: layer/M1: frozen.except allows 81 changes
   SIGNOFF PASS bfwc_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ninth item, ``listed``, found 0 excepted names that match no change, so the list holds no
name that the layout does not need. A1's goals held (24 and 12 spare gates, 279.6 ps into the
pivot input stage) and its own checks ended ``A1 OWN CHECKS PASS``, the layer check among them.
The release 1.5 build repeats it from a clean checkout (runs/signoff_28_release_1_5.rst).

The list on the repaired A0 layout
----------------------------------

The repair of the column 31 discard changed A0's RTL, so A0 was laid out again (run repair-01,
routed DEF fa4464f1f5aa56bf) and A1 was mapped onto it anew: the home cluster is now
``spare_3`` and the FLOOR flop ``spare_3_flop_0``, and the read term is ORed in at the D pin of
``u_regs.bus_rdata[4]``. The release 1.6 list then failed both ways, since most of its names
belong to the old layout. The same procedure as above, with each run also taking out the names
that the ``listed`` item printed, reached a pass after seven runs of ``signoff run
signoff/bfwc_a1.toml --only frozen`` (A1's routed DEF cd8ac5e1e1240196):

.. list-table::
   :header-rows: 1
   :widths: 8 10 10 72

   * - Run
     - changes
     - unused
     - names added (a) and removed (r) for the next run
   * - 1
     - 27
     - 28
     - a: net12232, net3676, net3681, scan_chain_6_spare_3_flop_0, spare_10_low_0;
       r: net3807, net4584, net6140, scan_chain_12_spare_30_flop_0, spare_30_low_0
   * - 2
     - 22
     - 23
     - a: spare_10_low_1, _2, _4, spare_3_low_0, _1; r: spare_30_low_1 to _5
   * - 3
     - 17
     - 18
     - a: spare_3_low_2 to _5, _7; r: spare_30_low_6 to _8, spare_4_low_1, _2
   * - 4
     - 12
     - 13
     - a: spare_3_low_8, u_pivot._0303_, _0307_, _0421_, _0422_; r: spare_4_low_7,
       spare_8_low_3, spare_9_low_3, u_csi._4176_, u_pivot._0306_
   * - 5
     - 7
     - 8
     - a: u_pivot._0424_, _0425_, _0433_, _2479_, u_regs._0017_; r: u_pivot._1259_, _1260_,
       _1263_, _1265_, _2510_
   * - 6
     - 2
     - 3
     - a: u_regs._0050_, _0131_; r: u_regs._0042_, _0108_, _0109_
   * - 7
     - 0
     - 0
     - pass: ``layer/M1: frozen.except allows 81 changes``

The list now holds ``a1_*`` and 44 names. Of the release 1.6 names, ``_0200_`` to ``_0207_``,
the pivot nets ``u_pivot._0301_`` to ``_0321_`` that the comparator taps, ``u_regs._0021_`` and
the neighbouring tie nets ``spare_0_low_7`` and ``spare_2_low_7`` stay. The new ones are the
reset nets that the change reads here (net3676, net3681, net12232), the FLOOR flop's scan net,
the tie nets of clusters 3 and 10, the read strobe, STATUS decode and next state of
``u_regs.bus_rdata[4]`` (``u_regs._0017_``, ``_0050_``, ``_0131_``) and the floor's reset
term (``u_pivot._2479_``).
