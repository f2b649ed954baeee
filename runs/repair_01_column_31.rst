Repair: a pivot <= 0 in column 31 is discarded
==============================================

A subband whose factorization meets its first pivot <= 0 in column 31 left the block as an
ordinary precoder, computed with r = 0 for that column, and STATUS.DISCARDED stayed 0. The
specification discards a subband at any pivot <= 0. Pivots in columns 0 to 30 were discarded
correctly. Such reports arise with small loadings and zero variances.

Cause and fix
-------------

The sequencer qualified the pivot unit's discard with ``phase == PH_CHOL``. The phase register
runs one operation ahead of the operation held in ``g_op``: column 31's SUB_R operation sets the
next phase to PH_SOLVE when it is generated and then waits for the pivot result, so the discard
of column 31 arrived in PH_SOLVE and was dropped. The solves then ran on r = 0.

``abort`` is now qualified with ``diagonal_pending``, which is set when a diagonal pivot issues
and cleared at its result or in PH_ABORT (commit a7a5e30). The other places where a late result
meets the phase register were read, and none can see a phase that has moved on:

- the scale pivot's result, since the phase stays PH_SCALE until it arrives,
- the power sums and other lane results, since the solves end with a drain operation that waits
  until nothing is in flight,
- the parity derivative's failing reads, which are qualified with the buffer state, and no lane
  reads the SRAMs in PH_SCALE.

The parity derivative's patch carries the same fix. There a failing read flagged first also
clears ``diagonal_pending``, so that a pivot still on its way is not taken, as the derivative's
specification says.

Test
----

The pivot_discard case (model/gen_cases.py) holds a new report, tag 0x904: four layers of the
16x1 layout that hold the sixteen orthogonal beams of one oversampling group, one of them without
amplitude on polarization 1. Under the case's settings (LOADING 0) the matrix has rank 31,
pivots 0 to 30 stay at 108 or more and pivot 31 rounds to -36, so the model gives the discard
precoder (tag 0x8904) and STATUS.DISCARDED. The generator stops if the report no longer meets its
first pivot <= 0 in column 31 under A0's rules and under A1's with the floor off. It did stop
when given seed 6 in place of 0. The last good report moved from tag 0x904 to 0x905 with its
weights unchanged, and no other case changed.

The case was run alone in copies of the benches, and in the benches' full runs, on the RTL of
a7a5e30's parent and of a7a5e30:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Configuration
     - Before the fix
     - After
   * - A0
     - ``ERROR at 24731.416 ns: weight beat 88 mismatch: got last 0 tag 0904 data
       132706aa…, expected last 0 tag 8904 data 0…0``, BENCH FAIL
     - BENCH PASS
   * - A1, PIVOT_FLOOR at 0x80
     - the same line
     - BENCH PASS
   * - bfwc_parity
     - the same line
     - BENCH PASS

In the full runs, ``+test=cases +seed=3`` failed in all three configurations with the same
mismatch at weight beat 808 (210,112.876 ns), and A1's ``+test=floor +seed=12``, which runs
pivot_discard after writing 0x80 back, at beat 648 (249,088.978 ns). Every other run of the three
lists passed before and after. After the fix ``signoff run ... --only bench`` passed 16 of 16
runs in each of the three configurations (48.6 s for A0, 66 s for A1 and 562 s for the parity
derivative, four jobs each).

Layouts
-------

The fix changes A0's frozen RTL and so every configuration built from it. Each was laid out once
more from synthesis at four threads (run repair-01), with two changes of the flow and its checks
in the same pass:

- the CI floorplan check now holds the cluster nearest the pivot input stage to the
  specification's 10 MAJ and 10 AO22 (it passed 8 and 9). On A0's placed DEF with one MAJx2 of
  that cluster turned into a NAND3xp33 it printed ``FAIL pivot cluster holds 10 MAJ and 10 AO22:
  cluster 3, 12.9 um away: 9 MAJ, 10 AO22``,
- the stage report's comment now says that a set_max_delay on the pivot input stage's data pins
  holds the reserve.

Flow figures, at SS for setup and the pivot input stage and at FF for hold, with release 1.6's
sign-off figures in parentheses:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 16 20 20

   * - Configuration
     - setup (ps)
     - hold (ps)
     - pivot stage (ps)
     - cells synthesized
     - routed DEF
   * - A0
     - +40.6 (+45.9)
     - +13.5 (+15.3)
     - 780.6 (892.9)
     - 62,381 (62,021)
     - fa4464f1f5aa56bf
   * - A1
     - +40.6 (+45.9)
     - +13.5 (+15.3)
     - 328.8 (279.6)
     - A0's layout
     - cd8ac5e1e1240196
   * - bfwc_1g
     - +48.6 (+52.1)
     - +20.0 (+17.5)
     - 754.1 (782.0)
     - 62,586 (62,643)
     - 11de7ab17ff54340
   * - bfwc_compact
     - +44.9 (+49.1)
     - +16.6 (+14.6)
     - 783.2 (838.9)
     - A0's netlist
     - afba9fb218bb84fd
   * - bfwc_lp
     - +39.4 (+61.0)
     - +14.2 (+13.3)
     - 788.7 (881.2)
     - 57,004 (57,849)
     - e35bc0cf6e1789b0
   * - bfwc_parity
     - +61.3 (+46.0)
     - +7.0 (+15.8)
     - 852.6 (768.9)
     - 64,940 (63,374)
     - 11ff6ee1037c1135

Every layout met the flow's targets with no change of its settings. The pivot stage of the
1 GHz grade and of the parity derivative is reported against the flow's 700 ps bound from the
clock tree on. Synthesis answered the small change with netlists of a few hundred cells more
or fewer, and the parity derivative's grew by 1,566 cells.

Two things stopped on the way and were mended:

- The A1 change script stopped twice on the new A0 netlist. ``floor_q[7]``'s next state reads
  the reset through two repeated nets of the reset tree, and ``u_regs.bus_rdata[4]``'s last
  gate is an OAI21 whose inputs mix the read strobe with the data, so it has no data pin of its
  own. The script now takes the reset net driven nearest the register, and ORs the term read
  AND STATUS AND FLOOR into the register's next state at its D pin (NOR2, NAND2, NOR2 and AO22),
  after a random check that the next state holds the bit while read is low and is 0 on a read
  of STATUS. That check failed as it should with address 3 or 4 in place of STATUS, and with the
  strobe and hold nets swapped. The change uses 24 and 13 spare gates (release 1.6: 24 and 12),
  home cluster ``spare_3`` and FLOOR flop ``spare_3_flop_0``, and the router moved no other net.
  A1's own checks passed (``A1 OWN CHECKS PASS``), the two-step proof among them, and its frozen
  M1 list was taken again from the check's output (runs/eco_a1_frozen_except.rst).
- The parity derivative's placed start measured 54.66% (15,320.2 um2) against the planned 53.5%,
  0.16% over the floorplan check's 1%. The plan is now 54.1%, from A0's 14,567.0 um2, the larger
  SRAMs' 287.28 um2 and the 300.6 um2 of parity logic that synthesis gives (specification,
  section Parity derivative bfwc_parity). Its layout was made again with the new setting and is
  the one in the table.

The CI floorplan check read 51.97% for A0, 52.17% for the grade, 65.16% for the compact
derivative (planned 65.1%), 50.80% for the low-power revision (planned 51.1%) and 54.66% for the
parity derivative (planned 54.1%), each with the pivot cluster at 10 MAJ and 10 AO22.

Record figures
--------------

Several main figures moved by more than the record check's 2% (the compact derivative's wire
length by -4.9%, the grade's by -3.4%), so ``signoff run ... --record --only
size,placement,routing,slack,power,sdc,constrained,exceptions`` renewed each configuration's
rows of runs/signoff.csv on these layouts before its whole sign-off. The bench, coverage and
mutant figures were not renewed. The whole sign-offs are in the run record of the release
build.
