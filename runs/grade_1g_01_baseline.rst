1 GHz grade: baseline and closure plan
=====================================

Run grade-00 (``make baseline-1g``, scripts/setup_classes.tcl) timed A0's routed layout as
released (signoff-05; the same DEF, netlist and SPEF rebuilt on this machine, bit for bit) with
the grade's constraints: clk at 1,000 ps, everything else as in A0. The timer is the layout
tool's, at SS, with the flow's SPEF and the constraints' 5% derates. Hold at FF does not depend on
the period, and this run did not time it again.

Two sets of terms
-----------------

Sign-off fails an endpoint below 0 ps. The flow repairs every endpoint to a 20 ps margin, so an
endpoint below 20 ps is a repair target. On A0 the flow's routed timing read +54.4 ps and
sign-off's +66.4 ps (signoff-05), so the flow's figure is 12 ps pessimistic against sign-off's
on the same layout. Of A0's 47,225 timed endpoints, 387 fall below 20 ps at 1 GHz, and 232 of
them below 0 ps. The worst is -56.6 ps, and the total negative slack is -3,294 ps.

By unit and path kind
---------------------

No port, SRAM or crossing path comes within 20 ps. Every endpoint in the list is a
register-to-register path inside one unit:

.. list-table::
   :header-rows: 1

   * - unit
     - endpoints under 20 ps
     - under 0 ps
     - worst, ps
     - TNS, ps
     - TNS to the 20 ps margin, ps
   * - u_pivot
     - 43
     - 35
     - -56.6
     - -744.3
     - -1,520.7
   * - u_lane[0..2]
     - 264
     - 168
     - -45.4
     - -2,291.1
     - -6,713.7
   * - u_csi
     - 26
     - 8
     - -23.0
     - -78.7
     - -435.7
   * - u_out
     - 14
     - 5
     - -19.9
     - -38.9
     - -222.3
   * - u_seq
     - 40
     - 16
     - -19.4
     - -141.2
     - -698.0

The main classes by register pair (start -> end, bit and lane indices as ``[*]``); the full
list is in build/1g/baseline/setup_classes.txt:

.. list-table::
   :header-rows: 1

   * - class
     - under 20 ps
     - under 0 ps
     - worst, ps
     - TNS, ps
   * - pivot square root: u_pivot.factor_y -> u_pivot.r_m
     - 16
     - 16
     - -56.6
     - -561.7
   * - lane product: a_im -> prod_ii, a_re -> prod_rr, a_re -> prod_ri, b_re -> prod_ir
     - 159
     - 112
     - -45.4
     - -1,615.7
   * - lane alignment shifter: m_shift -> aligned_re, aligned_im
     - 105
     - 56
     - -32.7
     - -675.5
   * - CSI twiddle: c_twiddle_re/im -> d_upper_re/im
     - 10
     - 7
     - -23.0
     - -75.6
   * - pivot square and partial products: square, square_x -> partial_low, partial_high; seed_y -> square
     - 26
     - 19
     - -22.9
     - -182.5
   * - output scaling: arrival_word, scale -> m1_lower, m1_upper
     - 14
     - 5
     - -19.9
     - -38.9
   * - sequencer operand: cnt_p, cnt_base, cnt_row, cnt_step, sub -> g_op
     - 37
     - 16
     - -19.4
     - -141.2

A0's worst two classes at 1.111 ns, the square root (+54.4 ps in the flow) and a lane's 16x16
product (+65.6 ps), stand at -56.6 and -45.4 ps here, as the period's 111 ps predicts. The flow
must find about 77 ps on the square root and 65 ps on the products to reach its margin.

Closure plan
------------

Run grade-01, the A0 flow unchanged but for the period (the grade's own synthesis at 1,000 ps),
was made before this plan was written down; the plan takes its result as a second baseline. It
routed at +19.4 ps (func, SS, flow) with no SLVT cell, but the pivot input stage fell to
675.2 ps (u_pivot.forward_e -> input_e, a two-cell path).

#. Synthesis at the grade's clock. The synthesized netlist is the grade's own (64,364 cells
   against A0's 62,021; LVT 29.1% against 18.9%), so the multiplier, shifter and square-root
   trees are built for 1,000 ps.
#. Threshold voltage and sizing: the flow's repairs choose RVT or LVT cells and sizes, as in
   A0. SLVT goes in only if a class still fails after the runs below; it would then be allowed
   to the repair with a cap that the flow counts and enforces at the specification's 28%.
#. Pivot input stage: the flow bounds paths into u_pivot.input_* to the period less 700 ps from
   the clock tree on (flow/cts_post.tcl), so every repair holds the specification's reserve;
   the project's pivot check times it on the routed layout.
#. Repair margin: the flow's setup margin stays 20 ps unless the routed slack misses the flow's
   reading at global route by more than the margin; then it is raised for the grade alone.
#. Floorplan and placement: the outline, pins, SRAM row and scan targets stay A0's (the grade
   is a drop-in). The baseline has no port, SRAM or crossbar path within 20 ps, so the pivot
   unit and lanes keep the placer's positions; the crossbar's bank-to-lane wires need no change.
#. Useful skew: only if sizing leaves a class; the tree's skew limit (30 ps) stays.
#. Hold at FF and power are read at each routed run; the grade's sign-off gives power at the
   workload and the drop with the SRAMs at 4.45 mW each.
