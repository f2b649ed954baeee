BFWC specification
==================

The block (top module ``bfwc``) computes one regularized MMSE precoder per
subband for the downlink of an FDD massive-MIMO baseband chip. A subband
carries Type II CSI for up to 16 layers on 32 dual-polarized ports. The block
rebuilds each layer's channel row from the report, forms

.. math::

   A = H^H H + E + \delta I \qquad W = A^{-1} H^H

and streams out W normalized to unit total power. A is 32 x 32 and Hermitian,
H is K x 32 for K layers, E is the covariance of the coefficients' quantization
error and delta is the programmed diagonal loading. A is factored by blocked
Cholesky (A = L L^H), and W follows from a forward and a backward solve.

The chip holds eight instances, two per 100 MHz carrier. The block is one flat
level. At this size a partition buys nothing that a floorplan with regions does
not give, and flat timing then needs no script of its own. The respin is the
level ``bfwc_a1``, built from the routed A0 database as described in section
`Respin A1`_.

The ports, the registers and the throughput target are specified in the
interface description.

Data flow
---------

A report enters on the CSI stream. The CSI unit rebuilds H into a channel
buffer and writes one error descriptor per coefficient into the matching
covariance buffer. The lanes then run the subband's phases one after the other
on that buffer pair:

- the error-covariance difference terms,
- the diagonal pass, which fixes every column's exponent,
- the Gram pass, which writes A with the loading and the error covariance,
- the blocked Cholesky factorization with the pivot unit,
- the forward and backward solves, which overwrite H with W, and the output
  power,
- the output scale, computed by the pivot unit.

The output unit then reads W, applies the scale and sends the weights. There
are two buffer pairs. While the lanes work on one pair, the output unit drains
the other pair's weights and the CSI unit then fills it with the next report,
so the lanes never wait for a report in steady state.

Units
-----

The lane count is the sizing parameter (``LANES`` in ``bfwc_pkg``). The
requirements accept 3 to 5 and the architecture planned 4. The block has 3. The
first full-size synthesis gave 74,636 cells with four lanes (synth-01) and
62,109 with three (synth-02), and three lanes still meet the throughput
target with 22% to spare (section `Schedule`_).

The table gives the cells of each unit as synthesized, before scan, clock
tree and repair. The synth-02 column is the synthesis that fixed the lane
count, and the signoff-01 columns are the netlist of the frozen RTL that was
signed off.

.. list-table::
   :header-rows: 1
   :widths: 13 15 40 12 12 8

   * - Unit
     - Instance
     - Content
     - Cells (synth-02)
     - Cells (signoff-01)
     - um2 (signoff-01)
   * - ``bfwc_csi``
     - ``u_csi``
     - report parser, beam phase generator, coefficient decode, one
       real-by-complex multiplier, variance lookup, H and descriptor writes,
       variance sums S_p
     - 4,114
     - 4,164
     - 586
   * - ``bfwc_lane``
     - ``u_lane[k].u_unit``
     - 16 x 16 complex multiplier, per-product alignment shifter, 40-bit
       complex accumulator with saturation, rounding, 32-entry operand
       register file, small sine table
     - 3 x 10,900
     - 10,902, 10,975 and 10,808
     - 1,579, 1,588 and 1,569
   * - ``bfwc_xbar``
     - ``u_xbar``
     - registered paths between the 12 banks and the lanes, broadcast bus,
       write-back steering, bank port selection by owner
     - 2,375
     - 2,406
     - 349
   * - ``bfwc_pivot``
     - ``u_pivot``
     - pivot input stage (empty in A0), discard check, reciprocal square
       root, output scale, pivot floor flops
     - 3,071
     - 3,083
     - 418
   * - ``bfwc_seq``
     - ``u_seq``
     - phase loop nests, bank addresses, buffer states, column exponents in
       flops, pivot interlock and turnaround assertion
     - 14,173
     - 13,998
     - 1,956
   * - ``bfwc_out``
     - ``u_out``
     - reads W, applies the output scale, rounds, packs four weights a beat,
       skid buffer
     - 3,707
     - 3,715
     - 541
   * - ``bfwc_regs``
     - ``u_regs``
     - configuration, status, capability (clk domain)
     - 579
     - 590
     - 100
   * - ``bfwc_reg_cdc``
     - ``u_reg_cdc``
     - reg_clk side of the register port, level handshake into clk and back
     - 402
     - 393
     - 63
   * - ``bfwc_sram``
     - ``u_xbar.u_bank[0]`` to ``u_xbar.u_bank[11]``
     - wrapper of fakeram7_256x32 (instance ``u_mem``)
     -
     -
     -
   * - ``bfwc_icg``, ``bfwc_sync``, ``bfwc_rst_sync``
     -
     - wrappers of ICGx1, two-flop synchronizer, reset synchronizer
       (``u_rst_sync_clk``, ``u_rst_sync_reg``)
     -
     -
     -
   * - ``bfwc``
     - top level
     - glue logic and the two reset synchronizers
     - 978
     - 987
     - 75
   * - total
     -
     -
     - 62,109
     - 62,021
     - 8,823
   * - spares
     - inserted by the flow
     - clusters of section `Spare cells`_
     -
     -
     - 2.5% of cells

The plan first estimated the block at about 50,000 cells and 8,500 flops. No
allowed lane count meets that estimate, so it was corrected to the size
measured on the frozen RTL with three lanes:

- 62,021 cells, 11,425 flops and 8,823 um2 as synthesized (signoff-01),
- 74,200 placed cells, with the scan flops, the clock tree, repair and port
  buffers, ties and spares, not counting the 3,489 taps and the fill
  (signoff-01).

The flops exceed the estimate mainly in the lanes' register files and in the
sequencer.

The lane register file has 32 entries of 32 bits (1,024 flops). The solves
need it at that size. A lane keeps a whole right-hand side of 32 elements and
solves it in place (conj(h), then y, then w), so every element is rounded
once and no partial sum needs an exponent of its own. The Gram pass uses up
to 16 entries (one column of H) and the trailing update uses 4. The 16 extra
entries cost 512 flops a lane.

Memories
--------

All twelve banks are fakeram7_256x32 (256 words of 32 bits, one port, read
data one cycle after the address). A word holds one complex value as
``{im[15:0], re[15:0]}``.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Buffer
     - Banks
     - Content
   * - COV0, COV1
     - 0 to 3, 4 to 7
     - lower triangle of A, then L in place, error descriptors, difference
       terms
   * - CH0, CH1
     - 8 and 9, 10 and 11
     - H, overwritten by W in place

Subband n uses COV[n mod 2] and CH[n mod 2]. Within a COV buffer whose banks
are 4b to 4b + 3:

- Element (i, c) of A or L, with i >= c and c = 4a + r, lies in bank
  (i + c) mod 4 at address ``cs4(c) + (i >> 2) - a``, where
  ``cs4(c) = 32a - 2a(a - 1) + r(8 - a)`` is the number of words per bank
  that the columns before c take. The triangle takes addresses 0 to 143.
  Four consecutive rows of one column, or four consecutive columns of one
  row, fall in four different banks.
- After the factorization the diagonal location (c, c) holds the pivot's
  reciprocal square root as ``{16'h0, r_m}``.
- Descriptor q (0 to 127) lies in bank q mod 4 at address 144 + (q >> 2).
- Difference term T_p(t) is written to all four banks at address
  176 + 25p + t.

In a CH buffer element (l, i) of H or W lies in bank i mod 2 at address
16l + (i >> 1).

Every loop runs over the K layers of the report's header, and no word is read
before it has been written in the same subband. Gate-level simulation starts
the memories at random, so a read of an unwritten word shows up as a
mismatch.

Number format
-------------

A value is a 16-bit two's complement mantissa m with a signed exponent e, and
is worth m x 2^(e - 15), so its magnitude is below 2^e. Complex values carry
one exponent for both parts. Exponents fit in 6 bits and are computed with 7.
The constant ONE is mantissa 0x4000 with exponent 1.

Matrix columns carry one exponent each (block floating point). A column's
exponent is fixed before its first element is written, from bounds held in
flops, and write-back only aligns and rounds into it. An exponent changes
only in a pass that writes its whole column.

The model and the RTL follow the rules below bit for bit.

Lane operation
~~~~~~~~~~~~~~

Every lane computation is a sequence of multiply-accumulate steps into a
complex accumulator of 40 bits per part, followed by one rounding. For each
step:

- Both operands are 16-bit complex mantissas, each optionally conjugated. The
  product p is exact (33 bits per part).
- The product's exponent is eA + eB, and the shift into the destination frame
  eD is ``s = eA + eB - eD``, clamped to [-64, 63].
- ``align(p, s)`` shifts left by s and saturates to 40 bits when s >= 0. When
  s < 0 it shifts right arithmetically by -s (rounding toward minus
  infinity), and a shift of 40 or more gives 0 or -1.
- The first step loads ``align(p, s)`` or ``sat40(0 - align(p, s))``. Later
  steps add or subtract ``align(p, s)`` and saturate with sat40, which clamps
  to [-2^39, 2^39 - 1].
- The accumulator's LSB is worth 2^(eD - 30).

The result is ``rnd16(acc) = (acc + 2^14) >>> 15``, computed wide and clamped
to [-32768, 32767], with exponent eD. Real and imaginary parts are handled
separately throughout. An initial value v with exponent ev enters as the step
v x ONE, with shift ev + 1 - eD.

The alignment stage sits between the multiplier and the accumulator, so each
product is aligned on its own before it is summed. The accumulate is a
one-cycle loop (the 40-bit complex add with saturation).

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

The pivot unit computes r = 1 / sqrt(d) for the pivots and for the output
scale. The input is a real mantissa d with exponent e, and the output is a
mantissa r_m with exponent e_r.

1. For a pivot, d <= 0 discards the subband. For the output scale, d <= 0
   gives r_m = 0 and e_r = 0.
2. Normalize: ``n = 14 - floor(log2(d))``, ``x15 = d << n`` (16384 to 32767),
   ``E' = e - n``.
3. Make the exponent even: if E' is even, ``X = x15 << 1`` and ``E = E'``,
   otherwise ``X = x15`` and ``E = E' + 1``. X is 16 bits (16384 to 65534).
4. Seed: ``y0 = T[X >> 8]`` with the table
   ``T[i] = round(2^14 / sqrt((i + 0.5) / 256))`` for i = 64 to 255, rounded
   half up. Every entry is below 32768 (T[64] = 32641, T[255] = 16400).
5. One Newton step: ``s = y0 * y0``, ``u = (X * s) >> 28``,
   ``v = 3 * 2^16 - u``, ``y1 = (y0 * v) >> 17``.
6. ``r_m = min(y1, 32767)`` and ``e_r = 1 - E / 2``.

Over every input r_m lies in 16384 to 32767 and is within 6.2 x 10^-5 of the
exact value. The RTL takes 6 cycles for this.

Exponents and bounds
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Quantity
     - Exponent
     - Value or bound
   * - H, and conj(H) as right-hand side
     - eH = 2
     - at most four beams of magnitude below 1, so ``|H| < 4``
   * - variance sigma^2 (15-bit unsigned)
     - 0
     - below 1
   * - twiddle W64[k]
     - 0
     - ``(round(32767 cos(2 pi k/64)), round(32767 sin(2 pi k/64)))``
   * - difference terms T_p of polarization p
     - ``eT_p = bitlen(S_p) - 15``
     - ``|T_p(t)| <= S_p x 2^-15``, where S_p is the sum of the polarization's
       variance fields (l < K, b < L), at most 21 bits
   * - loading delta (15-bit field)
     - 5
     - delta = field x 2^-10, below 32
   * - diagonal pass frame
     - 10
     - ``delta + T_p(0,0) + sum |H_li|^2 < 32 + 64 + 512``, since eT_p <= 6
   * - Y
     - eY = 0
     - ``||y|| < 1``, proof below
   * - W
     - ``eW = (12 - bitlen(field)) >>> 1``
     - ``||w|| < 1 / sqrt(delta)``, proof below
   * - forward solve t_i
     - ``e_t(i) = 1 - e_r(i)``
     - ``|t_i| = L_ii |y_i| < 2^e_t(i)``
   * - backward solve u_i
     - e_t(i) + eW
     - ``|u_i| = L_ii |w_i| < 2^(e_t(i) + eW)``
   * - output power sum
     - 2 eW + 2
     - below 2^38 LSBs, proof in section `Output power and normalization`_
   * - output weights
     - 0
     - unit total power

Here bitlen(x) is floor(log2 x) + 1 for x > 0 and bitlen(0) = 0, so
LOADING = 0 gives eW = 6, and a polarization whose variances are all 0 gets
eT_p = -15 and T_p = 0. The CSI unit adds up S_p as it writes the descriptors.
The exponents of T_p, t_i, u_i and P follow the data, because fixed ones
would leave them with too few bits. A fixed eT = 6 keeps about 7 bits of T,
and a fixed exponent for P leaves a one-layer precoder's P with a mantissa
of 1.

Y and W are bounded because A is at least the part that one layer and the
loading contribute. For layer l with row h, A >= h^H h + delta I, since E and
the other layers' terms are positive semidefinite. The forward solve gives
y = L^-1 h^H, so

.. math::

   \|y\|^2 = h A^{-1} h^H \le \frac{\|h\|^2}{\|h\|^2 + \delta} < 1 .

The backward solve gives w = L^-H y, and the smallest singular value of L is
sqrt(lambda_min(A)) >= sqrt(delta), so
``||w|| <= ||y|| / sqrt(delta) < 1 / sqrt(delta)``. A field of bit length f
means delta >= 2^(f - 11), so 1 / sqrt(delta) <= 2^((11 - f) / 2) <= 2^eW.
With LOADING = 0 there is no bound, and the weights saturate where A is close
to singular.

Column exponents
~~~~~~~~~~~~~~~~

The diagonal pass computes every A_ii in frame 10 before any column is
written. From its accumulator value acc (LSB 2^-20) the pass takes

- ``b_i = bitlen(acc_re) + 10 - 30``, or -20 when acc_re <= 0, so that
  A_ii < 2^b_i,
- ``Bmax_c`` = the largest b_i over i >= c,
- ``eA_c = (Bmax_c + b_c + 1) >>> 1`` for column c of A and of every Schur
  complement,
- ``eL_c = (Bmax_c + 1) >>> 1`` for column c of L.

The sequencer holds eA, eL and the pivot exponents e_r in flops, 32 of each
per buffer.

The exponents rest on three facts about a Hermitian positive definite matrix:

- Every 2 x 2 principal submatrix has a non-negative determinant, so
  ``|A_ij| <= sqrt(A_ii A_jj)``.
- The Schur complement S = A22 - A21 A11^-1 A12 left after each panel is
  again positive definite, so the same inequality holds for every S.
- The subtracted term A21 A11^-1 A12 is positive semidefinite, so
  S_ii <= A_ii.

Hence for i >= c, in A and in every Schur complement,
``|A_ic| <= sqrt(A_ii A_cc) < 2^((b_i + b_c) / 2) <= 2^eA_c``. For L,
``|L_ic| = |S_ic| / sqrt(S_cc) <= sqrt(S_ii) < 2^(b_i / 2) <= 2^eL_c``.

The solves divide by L_ii = 1 / r_i. Since r_m >= 16384,
``L_ii <= 2^(1 - e_r(i))``, which sets the frames e_t(i) of t_i and
e_t(i) + eW of u_i.

The diagonal pass truncates each product, so its acc can lie a few LSBs of
2^-20 below the Gram pass value of A_ii. Where that crosses a power of two,
the Gram pass's rnd16 clamps the mantissa at 32767.

Algorithm
---------

The 32 ports are 2 polarizations of N1 x N2. Port i = 16p + N2 n1 + n2 for
polarization p, 0 <= n1 < N1 and 0 <= n2 < N2. The layouts are 8x2, 4x4 and
16x1 (codes 0, 1 and 2). Beams are oversampled by 4 in both dimensions
(m1 < 4 N1, m2 < 4 N2). All phase indices are taken modulo 64 as a
non-negative remainder. Sums run in ascending index order unless stated.

CSI rebuild
~~~~~~~~~~~

For layer l < K and port i in polarization p, with beams b < L:

- ``AMP = {0, 4096, 5793, 8192, 11585, 16384, 23170, 32767}`` for the
  amplitude code a.
- Beam phase ``phi = (m1 n1 (16/N1) + m2 n2 (16/N2)) mod 64``, and with the
  phase code c, ``psi = (phi + 8c) mod 64``.
- ``sum = sum over b of AMP[a] * W64[psi]``, exact, per part.
- ``H_li = clamp16((sum + 2^16) >>> 17)`` per part, with exponent 2.

The CSI unit computes one real-by-complex product a cycle. It also writes one
error descriptor for each (l, b, p) as ``{7'b0, m2[3:0], m1[5:0], var[14:0]}``
with ``var = VARIANCE[a]`` from the table snapshotted at the report's header.
The descriptor's index is q = 64p + 4l + b.

Error covariance by difference terms
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each coefficient adds sigma^2 b b^H for its beam vector b on its
polarization. Element (i, c) of that term depends only on the port difference
(n1(i) - n1(c), n2(i) - n2(c)), so the lanes compute one sum per difference
and polarization instead of a rank-one update per coefficient. This needs
3,200 real-by-complex products for 16 layers of four beams, against 17,408
for direct updates.

The canonical differences (d1, d2) of a layout are d1 = 0 with d2 = 0 to
N2 - 1, then d1 = 1 to N1 - 1 with d2 = -(N2 - 1) to N2 - 1, numbered t in
that order. A layout has 16 (16x1), 23 (8x2) or 25 (4x4) of them. For each p
and t, in frame eT_p:

.. code-block:: text

   T_p(t) = rnd16( sum over l < K, then b < L, of
                   W64[(m1 d1 (16/N1) + m2 d2 (16/N2)) mod 64] * var(l, b, p) )

Each step has shift -eT_p. The imaginary part of T_p(0,0) is exactly 0. Each
lane takes one term and walks the descriptors, which the banks broadcast,
with the twiddles from its own sine table.

Diagonal pass and Gram with loading
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The diagonal pass accumulates, for every port i in frame 10, the steps
delta x ONE (shift -4), T_p(0,0) x ONE (shift eT_p - 9) and conj(H_li) x H_li
for l < K (shift -6). It gives the b_i of section `Column exponents`_ and writes
nothing to the banks.

The Gram pass then writes A_ic for every c and every i >= c in frame eA_c:

- delta x ONE when i = c (shift 6 - eA_c),
- E_ic x ONE when ports i and c share a polarization (shift
  eT_p + 1 - eA_c),
- conj(H_li) x H_lc for l < K (shift 4 - eA_c),

and stores ``A_ic = rnd16(acc)``. For the difference d = (n1(i) - n1(c),
n2(i) - n2(c)), E_ic is conj(T_p(d)) when d is canonical and T_p(-d)
otherwise. The conjugate matches the Gram term, which is
``sum conj(H_li) H_lc``, so the lane loads T_p(d) with its operand
conjugated. Each lane holds one column of a four-column block in its register
file, and a channel bank broadcasts h_l[i] one word a cycle.

Blocked Cholesky
~~~~~~~~~~~~~~~~

The factorization is right-looking with panels of width 4. For panel
P = 0 to 7, with c0 = 4P, columns j = c0 to c0 + 3 are processed in turn:

a. When j > c0, every A_ij with i >= j is updated in frame eA_j as
   ``rnd16(A_ij x ONE - sum over k = c0 .. j-1 of L_ik conj(L_jk))``, with
   shift 1 for the first step and 2 eL_k - eA_j for the products.
b. The pivot unit computes ``(r_m, e_r(j)) = rsqrt(A_jj.re, eA_j)``. A pivot
   <= 0 discards the subband. The value ``{16'h0, r_m}`` is stored at the
   diagonal location and e_r(j) in the sequencer's flops.
c. Every i > j gets ``L_ij = rnd16(A_ij x r_j)`` in frame eL_j, with shift
   eA_j + e_r(j) - eL_j.

When P < 7 the trailing update follows. For every k = c0 + 4 to 31 and
every i >= k,
``A_ik = rnd16(A_ik x ONE - sum over j = c0 .. c0+3 of L_ij conj(L_kj))``
in frame eA_k, with shift 1 for the first step and 2 eL_j - eA_k for the
products. Each lane holds four panel elements of its own column k, the panel
row of i is broadcast, and each lane reads and writes one element every four
cycles.

Forward and backward solves
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lanes solve LANES layers at a time, one right-hand side per lane, held in
the register file while L is broadcast from the covariance banks. For layer l
the right-hand side is b_i = conj(H_li).

Forward, for i = 0 to 31:

- ``t_i = rnd16(conj(H_li) x ONE - sum over k < i of L_ik y_k)`` in frame
  e_t(i), with shifts 3 - e_t(i) and eL_k - e_t(i),
- ``y_i = rnd16(t_i x r_i)`` in frame 0, with shift 1.

Backward, for i = 31 down to 0, with the sum over k = i + 1 to 31 ascending:

- ``u_i = rnd16(y_i x ONE - sum of conj(L_ki) w_k)`` in frame e_t(i) + eW,
  with shifts 1 - e_t(i) - eW and eL_i - e_t(i), because L_ki lies in
  column i,
- ``w_i = rnd16(u_i x r_i)`` in frame eW, with shift 1.

W_li = w_i is written over H_li.

Output power and normalization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output power sums ``align(conj(w_li) w_li, -2)`` over l < K and i < 32
into P_acc, in frame 2 eW + 2. Each aligned term is at most 2^29, so the sum
of 512 terms stays below 2^38, never saturates and does not depend on the
order in which the lanes add. P_acc is then normalized:

- ``n = bitlen(P_acc)`` (real part) and ``eP = n + 2 eW - 28``,
- ``P = rnd16(align(P_acc, 30 - n))``, a mantissa of 2^14 to 2^15 clamped
  as usual.

The output scale is ``(g_m, e_g) = rsqrt(P, eP)``, and P_acc = 0 gives
g = 0. The output unit sends ``rnd16(align(w_li g, eW + e_g))``, a single
step saturated to 40 bits and rounded, with exponent 0.

Discard
~~~~~~~

A subband is discarded when its report was rejected or when a pivot was
<= 0. It leaves as the discard precoder of the interface description, and the
lanes skip its remaining phases.

Schedule
--------

The lanes work on one subband at a time and run its phases in order, all
lanes in the same phase. The sequencer issues the lanes' operations and holds
an operation back while it would read a bank word or register-file entry that
an earlier operation has yet to write, or would meet a write on the same bank
port. A phase can therefore start before the previous one has drained, and
operations already issued always complete. The solves take the layers in
groups of LANES. For each group the lanes load
conj(h) into their register files, run the forward solve, the backward solve
and the power sum, and store W. The output scale follows the last group.

Each buffer pair goes through the states FREE, FILLING (CSI unit), READY,
COMPUTING (lanes), DRAINING (output unit) and back to FREE. The CSI unit fills
a buffer only when it is FREE, and a report takes its buffer when its header
is accepted. The sequencer owns the states. Every accepted report gives its
precoder without further input, and precoders leave in report order.

The budget below is derived for K = 16, four beams and LANES = 4. The
measured column comes from the core's unit testbench on the workload reports
at steady state.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Phase
     - Products
     - Budget
     - Measured
   * - difference terms
     - 3,200
     - 940
     - 898
   * - diagonal pass
     - 576
     - 270
     - 288
   * - Gram with loading and error covariance
     - 8,448
     - 2,650
     - 2,460
   * - Cholesky, 32 pivot turnarounds
     - 6,000
     - 2,800
     - 3,014
   * - solves and power, 4 groups
     - 17,450
     - 5,800
     - 5,740
   * - output scale
     -
     - 20
     - 27
   * - total
     -
     - 12,500
     - 12,429

The CSI unit's rebuild (2,048 products, one a cycle) and the output unit's 128
beats overlap the lanes' work on the other buffer, so they do not add to the
period.

The difference terms, the diagonal pass, the Gram pass and the trailing
update scale as 4 / LANES. A solve group costs about 1,450 cycles whatever
LANES is, because each lane takes one right-hand side and the time per group
is set by the broadcast of L, so the solves scale with ceil(16 / LANES). The
pivot turnarounds do not scale. The bounds below assume no bank conflict.

.. list-table::
   :header-rows: 1
   :widths: 10 48 14 14 14

   * - LANES
     - Bound
     - Cycles
     - Measured
     - Target
   * - 3
     - everything but the solves scales by 4/3, solves in 6 groups
     - 17,600
     - 17,091
     - 21,845
   * - 4
     - budget above
     - 12,500
     - 12,429
     - 16,384
   * - 5
     - only the first three phases scale, solves in 4 groups
     - 11,700
     - 13,057
     - 13,107

LANES = 3, the value built, meets its target with 22% to spare, and the
workload run of the testbench gives the same 17,091 cycles. LANES = 4 has 24%
to spare. LANES = 5 meets its target by only 50 cycles. The solves take four
groups at both four and five lanes, and with five lanes the trailing update
asks each covariance bank for 3.5 accesses in four cycles (3 with four
lanes), so a fifth lane gains less than its share.

Pivot path
----------

The pivot turnaround runs from the last update of a diagonal element to its
column's first scaled element. The diagonal is forwarded from the lane, and
the sub-diagonal element is read from its bank in parallel.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - lane rounding and alignment
     - 1
   * - forward to the pivot unit
     - 1
   * - pivot input stage (empty in A0)
     - 1
   * - discard check
     - 1
   * - reciprocal square root
     - 6
   * - broadcast to the lanes
     - 1
   * - lane scaling of the sub-diagonal element
     - 3
   * - total (bank read of 3 cycles in parallel)
     - 14

The bound is 18 cycles, which leaves 4 cycles of margin. An assertion in the
sequencer fails every run in which a turnaround is longer. The core's unit
testbench measures at most 17 cycles with three or five lanes and 16 with
four, so the built path is longer than the table by up to 3 cycles.

In A0 the pivot input stage is a register-to-register stage with no logic,
and it must keep at least 700 ps of setup slack at SS with OCV. A1 puts the
pivot floor there from spare cells and may resize nothing. The floor is an
8-bit ripple comparator of MAJ cells, the select and its inverse, and eight
AOI22 and OAI22 multiplexers in front of the stage's upper byte. On the routed
A1 the stage keeps 261.6 ps of setup slack at SS (eco-a1), against 866.8 ps at
those pins in A0; a first mapping that spread the comparator over two spare
clusters missed by 140 ps. The stage
carries a flag that marks a diagonal, so that the floor never acts on the
output scale, which takes the same path.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 20 28 36

   * - Mode
     - clk
     - reg_clk
     - Held by case analysis
   * - func
     - 1.111 ns (1.000 ns in grade bfwc_1g)
     - 10 ns, asynchronous to clk
     - scan_en = 0, test_mode = 0
   * - shift
     - 10 ns
     - 10 ns
     - scan_en = 1, test_mode = 1

The configuration registers live in the clk domain. Only the register
bridge's port side runs on reg_clk, and it crosses a level request into clk
and a level acknowledge back through two-flop synchronizers, with address and
data held stable meanwhile.

Each reset is asserted asynchronously and released through its own
synchronizer, which test_mode bypasses. Behind the synchronizers every
control flop resets synchronously, because no ASAP7 scan flop has an
asynchronous reset. Data flops (register files and datapath) have no reset.
The synchronized reset is ORed into every clock-gate enable, so gated flops
reset too. The port handshake flops and their data registers sit on ungated
leaves, and csi_ready, wgt_valid and reg_ack are ANDed with their domain's
raw reset input, so no port takes or offers a transfer from the moment its
reset is asserted. Each domain's reset state also crosses to the other domain
through a synchronizer of its own. What each reset does and its minimum
length are specified in the interface description.

Scan and clock gating
---------------------

Every flop except the synchronizer stages is a scan flop (SDFHx1). Its QN
output inverts, so the shift data inverts at every such flop, and the scan
shift simulation accounts for it. There are 16 chains (scan_in[k] to
scan_out[k]). Chains 0 to 14 hold the clk flops, balanced within one flop, and
chain 15 holds the reg_clk flops. No chain mixes clocks. Flops are swapped to
scan flops after the floorplan and stitched by location after global
placement, the spare flops included. The current placement has 11,479 scan
flops, with 760 or 761 in each clk chain and 68 in the reg_clk chain.

Clock gates are ICGx1 behind ``bfwc_icg``, with the enable ORed with the
synchronized reset and the test enable on scan_en. Each lane, each lane's
register file, the CSI unit and the output unit has a gate of its own, eight
in all for LANES = 3.

Floorplan
---------

The block is a strip between the uplink decoder (north) and the downlink
precoding block (south).

.. code-block:: text

   north: csi_* over the CSI unit
   +------+---------+--------------------------------------------+---------+
   | regs | CSI     | CH pair | CH pair | COV pairs, banks 0 to 3 |         |
   | cdc  | unit    |   SRAM row of six facing pairs, north edge   | lanes   |
   |      +---------+---------+---------+------------------------+ 2, 3    |
   |      | output  | sequencer, pivot  | lane 0  | lane 1  |     ...       |
   +------+---------+-------------------+---------+---------+---------------+
   west: clk, reg_*, resets, scan      south: wgt_* under the output unit

- The twelve SRAMs (8.36 x 42 um) stand upright in one row on the north edge,
  in six facing pairs. One SRAM of each pair is mirrored, so both pin edges
  face a shared channel of at least 14 um that holds the two banks' port
  registers. A pair with the gap to the next takes about 34.9 um, and the
  row about 205 um, starting 48 um from the west edge of the core.
- COV pair k holds bank k of COV0 and bank k of COV1, so either buffer spans
  the same four pairs and every lane below reaches all its banks within
  about 130 um.
- The lanes sit in bank order along the south band and continue to the east
  end. The sequencer and the pivot unit sit between the channel pairs and
  lane 0.
- The crossbar is registered at the bank (in the channel) and at the lane, so
  a read takes three cycles from address to lane and no path crosses the
  strip in one cycle.
- The stock tap script leaves row segments under 14 um beside a macro without
  taps. The project's tap script puts a tap in every row segment of the channels.
- Signals route on M2 to M7. Pins are placed as listed in the integration
  notes.

The outline is fixed at RTL freeze from 52% starting utilization, counting
the SRAMs and the standard cells after the scan swap, the spare insertion and
the taps. The figures below are estimates until RTL freeze, when the outline
is sized again from the frozen netlist.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - um2
   * - standard cells as synthesized (LANES = 3)
     - 8,829
   * - placed, with SDFHx1 flops, sizing, port buffers, taps and spares
       (growth factor 1.175, measured on the four-lane netlist)
     - about 10,360
   * - 12 SRAMs by Liberty area, 12 x 343.985
     - 4,128
   * - cells and SRAMs
     - about 14,490
   * - core at 52%
     - about 27,860

The placer and the CI floorplan check count the SRAMs' LEF footprint
(8.36 x 42 um, 4,213 um2 for twelve), which asks for a core of about
28,030 um2, 0.6% more. The layout takes that figure. Its core is
346.032 x 81.0 um (300 rows), an aspect ratio of 4.27, and the placed design
measures 51.97% (14,567.0 um2 of cells, taps and SRAMs, run repair-01). The height leaves
37 um of logic below the SRAM row, and with 300 rows the SRAMs' top edge
meets the core's with their M4 pins on track. The first trial outline, a
core of about 300 x 72 um, was sized for the first cell estimate.

The CI floorplan check measures utilization, aspect ratio, pin sides, macro
orientation, keep-outs, routing layers, taps in the channel rows, the scan
chains, and the spares' share and coverage on the placed design.

Power grid
----------

- M1 and M2 rails follow the standard-cell rows.
- Straps run on M5 (vertical), M6 (horizontal) and M7 (vertical).
- The M7 straps are the block's supply pins (VDD and VSS), fed by the chip
  grid above.
- Each SRAM's M4 supply bars are joined by M5 straps over the macro, at a
  pitch of 2.16 um, which land on the core grid's M6.
- The M6 to M7 vias use a wider cut pitch than the default arrays, which the
  DRC deck rejects.

The pitches are set for the static IR drop target of section `Targets`_,
which is 18.9 mV per rail at 0.63 V. The logic is taken at about 6.4 uA/um2
and each SRAM at its target power (about 18 uA/um2). All twelve SRAMs at once
bound the case of eight active.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Part of the path
     - Strap width and pitch (um)
     - Estimated drop (mV)
   * - M1 and M2 rails between M5 straps
     - 0.018, rows
     - 0.4
   * - via stack from M2 to M5
     -
     - 0.9
   * - M5
     - 0.12, 5.4
     - 0.5
   * - M6 (over an SRAM)
     - 0.288, 5.4
     - 0.7 (1.9)
   * - vias to M7
     -
     - about 1
   * - worst case per rail
     - M7 0.544, 10.8
     - about 5

The estimate leaves most of the 18.9 mV unused. An analysis of the placed
design, before the clock tree, gives 1.1 to 1.2% per rail once the current of
each lane's clock gate is spread as a tree will spread it. The channel rows
are the weakest part of the grid, with one strap of each net per 10 um row
segment. The sign-off IR analysis on the routed block gives the figure.

Spare cells
-----------

Spare clusters are placed after global placement. A cluster holds whole units
of the mix below, two SDFHx1 flops and tie cells. The number of units per
cluster is chosen so that the spares come to 2.5% of the cell area. The
cluster nearest the pivot input stage holds at least 10 MAJ and 10 AO22,
which covers the pivot floor of section `Respin A1`_.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Cell (ASAP7 RVT)
     - Per unit
     - um2
   * - NAND2xp5, NOR2xp33
     - 2 each
     - 0.23
   * - INVx1
     - 2
     - 0.09
   * - AOI22xp5, OAI22xp5
     - 1 each
     - 0.17
   * - AO22x1, MAJx2
     - 1 each
     - 0.26
   * - XOR2xp5, XNOR2xp5
     - 1 each
     - 0.26
   * - BUFx2
     - 1
     - 0.07
   * - unit
     - 13
     - 1.09

- One cluster sits at mid-height in every SRAM channel (six). Its farthest
  port register is about 22 um away.
- The rest sit on a grid of about 36 x 28 um over the logic outside the SRAM
  row. A point inside a grid cell is at most 22.8 um from a node, which
  leaves room for the cluster's own extent within 30 um.
- The current placement has 33 clusters of 6 units each, 2,847 gates and
  ties, 66 flops and 253.2 um2, which is 2.48% of the cell area. Every cell
  has spare gates within 25.3 um and two spare flops within 21.9 um.
- The spare flops are inserted before clock tree synthesis on ungated clk
  leaves, with their scan enable on scan_en, and stitched into the chains. A
  flop on a gated leaf would miss an event while its gate is closed.
- Spare inputs are tied low through signal wiring above M1, so that A1 can
  rewire them from V1 up.

The CI floorplan check holds the share to 2 to 3% and checks that every
placed cell has spare gates and two spare flops within 30 um.

Respin A1
---------

A1 adds two changes awaiting the system team's link-level approval. A0
carries everything they need.

- Pivot floor. For diagonal pivots only, before the discard check, if
  ``signed(d[15:8]) < signed(PIVOT_FLOOR[7:0])`` then
  ``d = {PIVOT_FLOOR[7:0], d[7:0]}``. The comparison is signed, so a
  negative diagonal (0xFFF0 against a floor of 0x02, say) is replaced. The
  field's meaningful range is 0 to 127. A larger value acts as a negative
  floor, and the replaced pivot is still discarded. The floor sits in the
  pivot input stage and keeps the turnaround within 18 cycles.
- Sticky status. Each replacement sets STATUS.FLOOR, which writing one
  clears. It reuses the write-one-to-clear strobe of the existing status bits.
  A replaced pivot gives one event, in the cycle after it enters the pivot
  unit, however long it is held there.

In A0 the PIVOT_FLOOR field is in flops in the pivot unit, readable and
otherwise unused, and STATUS.FLOOR reads 0. In A1 the field resets to 0x80
instead of 0. As a signed byte that is -128, below every upper byte, so the
floor is off after a reset and A1 behaves exactly as A0 until software writes
the field. Writing 0x80 turns it off again. The pivot input stage keeps the
slack of section `Pivot path`_.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Change
     - Spare cells
     - Gates
   * - pivot floor
     - 7 MAJ and 1 NAND2 comparator with 2 INV for the true floor bits, the
       select and its inverse side by side (2 AOI22, 2 AO22), 4 AOI22 and
       4 OAI22 byte multiplexer, 1 NOR2 and 1 INV for the field's reset value
     - 24
   * - sticky FLOOR bit
     - 1 spare flop, 2 OAI22, 1 NOR2, 1 AO22, 8 BUF repeaters across the 250 um
       to the register file
     - 12

Each change uses at most 30 spare gates. The logic of each change, the rule
that picks its spares and the checks of the result are in the A1 change
description (doc/a1_change.rst); the project's spare count finds the numbers
above on the routed netlists of A0 and A1. A1 is a script
on A0's routed database that rewires spares from V1 up. Placement, masters
and every layer below V1 stay as in A0. A1's netlist is proved equivalent to
A1's RTL, which is A0's RTL with the two changes applied as a patch, and A1
signs off against the same targets.

Floor threshold
~~~~~~~~~~~~~~~

The floor compares the upper byte of the pivot's mantissa, whose LSB is worth
``2^(eA_j - 7)`` in column j (section `Number format`_). A field F of 0 to 127
therefore replaces every diagonal pivot below ``F x 2^(eA_j - 7)``, and the
replaced pivot lies between that value and ``(F + 1) x 2^(eA_j - 7)``.

The threshold is not a fixed value. eA_j follows the largest diagonal at or
below j (section `Column exponents`_), so the threshold of a weak port rises
with the power of the strong ones. For example, with LOADING at its reset
value (delta = 0.25), weak ports with A_jj = 0.75 and a strong port at about
256 give b_j = 0, Bmax_j = 9 and eA_j = 5. Pivot 0 is then 0x0300, and a field
of 5 (threshold 1.25) replaces it, although the port is uncorrelated and its
pivot is three times delta.

The system team sizes the field from the offset of the column exponent over
the port's own bound, ``o_j = eA_j - b_j = (Bmax_j - b_j + 1) >>> 1``, which
is half the spread in octaves between the strongest diagonal at or below j
and the port's own. Two rules follow:

- An uncorrelated port keeps its diagonal as its pivot, at least
  ``2^(b_j - 1)``, whose upper byte is then at least ``2^(6 - o_j)``. A field
  of at most ``2^(6 - o)`` leaves every such port alone up to an offset o.
- In exact arithmetic every pivot of A is at least the smallest eigenvalue
  of A, which is at least delta. In column j delta has the upper byte
  ``LOADING >> (eA_j + 3)``, so a field at or below that value leaves every
  pivot that is at least delta.

The recommended field is 1. It is the smallest value that also replaces a zero
pivot, since a field of 0 replaces negative pivots only and a zero pivot then
still discards. It leaves uncorrelated ports alone up to an offset of 6, that
is for diagonals within a ratio of 2^12 of each other, and leaves every pivot
of at least delta in the columns where ``eA_j <= bitlen(LOADING) - 4`` (eA_j
up to 5 at the reset loading). A larger field raises the threshold of every
column in proportion, and at an offset of 5 a field of 3 can already replace
the pivot of a weak, uncorrelated port.

Speed grade bfwc_1g
-------------------

With three lanes the block takes 17,091 clk cycles per 16-layer precoder
(signoff-05), 18,990 ns at 900 MHz. The requirements name 16,384 cycles at
900 MHz, which is 18,204 ns, for the planned four lanes. The grade bfwc_1g
is A0's RTL, testbench and floorplan at a clk period of 1.000 ns, so that the
same precoder takes 17,091 ns. It is a drop-in for A0. It has the same
outline, ports, pin shapes and pin order, so that either grade fits the same
slot on the chip. A0 and A1 stay as released.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Item
     - bfwc_1g
     - A0 and A1
   * - clk period in func
     - 1.000 ns
     - 1.111 ns
   * - clk uncertainty, setup and hold
     - 35 ps and 8 ps
     - 35 ps and 8 ps
   * - reg_clk period and setup uncertainty, func and shift
     - 10 ns, 300 ps
     - 10 ns, 300 ps
   * - CSI ports, weight ports, register port
     - 400 ps, 450 ps, 4.0 ns
     - 400 ps, 450 ps, 4.0 ns
   * - each active SRAM
     - 4.45 mW
     - 4 mW
   * - precoder time (cycles x clk period)
     - at most 18,204 ns
     - not a limit
   * - lane cycles per precoder
     - at most 65,536
     - at most 65,536
   * - die area
     - at most 28,956 um2
     - at most 28,956 um2

The figures follow from A0's:

- The period is the largest round figure that meets the precoder time. The
  bound itself is 18,204 / 17,091 = 1.065 ns, so 1.000 ns leaves 6% for a
  schedule that grows by up to 1,100 cycles.
- The port budgets keep A0's absolute values. At the shorter period they
  leave less of the cycle inside the block (CSI 60% against 64%, weights 55%
  against 59.5%), because the neighbours' delays do not shrink with the clock.
- An SRAM's power scales with the access rate, so 4 mW at 900 MHz is
  4.44 mW at 1 GHz, rounded up to 4.45 mW. Eight SRAMs are active at once, and
  the static IR drop stays within 3% per rail (18.9 mV at 0.63 V).
- The outline is A0's: die 348.192 x 83.16 um, which is 28,956 um2.
- The precoder time is the bench's cycle count times the main mode's clk
  period as the sign-off timing check reads it, so a grade built with the
  wrong period fails the goal.

Everything else is as in A0. SLVT cells are at most 28% of the cells. Spares
make up 2 to 3% of the cell area, with gates and two flops within 30 um of
every cell. Hold is signed off at FF, with SS and TT timed too. Signals route
on M2 to M7. The floorplan, the SRAM row, the scan chains and the 52%
starting utilization are A0's, in the same outline.

The pivot input stage keeps at least 700 ps of setup slack at SS, as in A0.
A1's floor landed on u_pivot.input_d* and took 605 ps of it there (866.8 ps
before the change and 261.6 ps after, eco-a1). A grade with 600 ps at those
pins would leave the same change at about -5 ps, so the 700 ps are a reserve
for a metal-only floor on this grade too. The rest of the stage
(u_pivot.input_*) is held to the same 700 ps. At 1 GHz the stage's two-cell
paths no longer keep it unaided (675.2 ps in the first layout), so from the
clock tree on the grade's flow bounds every path into the stage's data pins
to the period less 700 ps. The project's pivot check times the routed layout.

Compact derivative bfwc_compact
-------------------------------

bfwc_compact is A0 at 900 MHz in a smaller outline, for a chip whose strip
between the uplink decoder and the downlink precoding block leaves the block
at most 80% of A0's die area, 23,164 um2 against 28,956 um2. It runs A0's
RTL, testbench, design file and constraints, and lays out A0's synthesized
netlist again. Every target of section `Targets`_ holds as in A0, with
reg_clk's 300 ps setup uncertainty in shift as well. Its ports and the order
of its pins along each edge are A0's, so that the neighbours' wiring keeps its
order. The pin places, the placement and the wiring are its own.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Item
     - bfwc_compact
     - A0
   * - core, rows by sites
     - 308.664 x 72.36 um, 268 by 5716
     - 346.032 x 81.0 um, 300 by 6408
   * - die, area, aspect ratio
     - 310.824 x 74.52 um, 23,162.6 um2, 4.17
     - 348.192 x 83.16 um, 28,955.6 um2, 4.19
   * - starting utilization (A0's counting rule)
     - 65.1%
     - 52%
   * - placement density
     - 0.70
     - 0.60
   * - logic band below the SRAM row, logic east of it
     - 28.4 um, 58.5 um
     - 37.0 um, 95.9 um

The outline comes from one setting, CORE_GRID (sites by rows), with A0's core
margin of 1.08 um on each side:

- The SRAMs' top edge meets the core's, and their M4 pins stay on the M4
  tracks (0.048 um) only if the SRAM origin, 1.08 + 0.27 n - 42 um for n rows,
  is a whole number of M4 pitches. That holds where n is 4 mod 8. At 270 rows
  the origin falls a quarter pitch off the track.
- 268 rows is the tallest such count that fits the area with a ratio of at
  least 4. At 276 rows the die is 76.68 um tall, and a 4 to 1 die would take
  23,519 um2.
- At 268 rows, 5716 sites is the widest core within 23,164 um2. One more site
  gives 23,166.6 um2.

Starting utilization follows from the outline. When the derivative was sized,
the placed start of A0, after the scan swap, the spares and the taps, held
14,549 um2 of cells, taps and SRAMs, which is 65.1% of the derivative's core. A0's 52% rule sized A0's
outline and stays A0's. The CI floorplan check holds the derivative to its
own planned figure within 1%, read from the derivative's settings.

The placement density is set from the free area. The core less the SRAMs with
their halos and the taps leaves about 15,720 um2, against about 10,210 um2 of
cells at the placed start, which is 0.65 and above A0's 0.60. A density of
0.70 leaves the placer about 5% of the free area beyond the start for sizing
and buffering. The CI floorplan check fails a start that needs more of the
free area than the setting allows.

The floorplan is A0's, by query and on the new outline. Each part was judged
on A0's congestion map and placed timing and on the derivative's first layout
(runs/compact_02_closure.rst):

- SRAM row. One row of six facing pairs stays on the north edge, with the same
  order, mirroring, 14.04 um channels and 4.1 um gaps, starting 44.064 um from
  the west edge. Two rows of 42 um SRAMs do not fit 72.36 um, and the row
  keeps the CSI unit at its west end under the north pins. The row ends
  58.5 um short of the east edge, where A0 had 95.9 um.
- Channels and lanes. A0's tightest global-route areas lie over the SRAMs,
  where only M5 to M7 pass, and not in the channels or the logic band, so the
  channels keep their width. The lanes are placed by the placer without
  fences, as in A0.
- Spare grid. The grid of about 36 x 28 um is refined by the spare script
  until every cell is within reach, and gives 21 clusters on the smaller core
  at 2.5% of the cell area.
- Power grid. The strap pitches stay. The path from a cell to the M7 pins does
  not grow with the outline, and the same current in about 80% of the area
  raises A0's drop of 0.98% to about 1.2% by estimate, within 3%.

Pins keep A0's edge, layer and order, read from A0's routed DEF. The west end
of the floorplan does not move, so the 67 north pins keep their x on M5 at the
new north edge and the 147 south pins keep their x and y. The 121 west pins
on M4 are spread again over the shorter edge, in A0's order, from 2.124 um to
72.492 um, no closer than A0's 0.096 um. Copying A0's coordinates would put
the north pins and the upper west pins outside the die, and the pin placer
alone orders the pins by the netlist and the placement.

Low-power revision bfwc_lp
--------------------------

bfwc_lp is A0's function at 900 MHz with less power on the same workload, for
the chip's next full-mask stepping. It is a drop-in for A0, with the same
outline, ports, pin shapes and pin order, held to A0's routed layout by the
[frozen] table of its sign-off configuration. Its cells, placement, clock
trees and wiring are its own. Every target of section `Targets`_ holds as in
A0, with reg_clk's 300 ps setup uncertainty in shift as well, and two power
goals are added on the sustained workload at SS: power_mw at most 80.0 mW,
and logic_power_mw (power_mw less macro_power_mw, the cells and the clock
tree) at most 14.0 mW. Its function is A0's cycle for cycle. The testbench
passes unchanged with bench_precoder_cycles of 17,091 and
lane_cycles_per_precoder of 51,273 with three lanes.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

A0 draws 94.1 mW on the workload at SS (signoff-16, runs/lp_01_power_breakdown.rst).
The sign-off adds 4.0 mW to each SRAM whatever its activity, 48 mW for the
twelve. The SRAM view charges 1.345 pJ on each clock edge whether ce_in is
high or not, and every SRAM clock pin sits on an ungated leaf, so the twelve
clock pins draw 29.05 mW. The banks are selected in only 8.4% to 11.4% of the
workload's cycles. The cells and the clock tree draw 15.46 mW: 6.99 mW in the
flops, 3.14 mW in the clock tree, and the rest in logic, repair and hold
buffers. Of the flops, 4,542 in ungated register groups whose data changes in
under a tenth of the cycles draw 3.90 mW.

Every power figure here is an estimate. The SRAM view is typical only and its
clock energy ignores ce_in, and 4 mW is added to each SRAM.

Bank clock gates
~~~~~~~~~~~~~~~~

Each bank's clock passes an ICGx1 enabled by the bank's ce_in, which comes
straight from the bank's ce_in register in the crossbar (bank_ce). That
register is launched one clock ahead of the edge at which the bank samples
ce_in, so the gate's latch holds the value that the bank samples, and the gate
needs no earlier copy of it. A bank without ce_in neither writes nor changes
rd_out, so the gate changes nothing at any port or register. Scan does not
open the gate, since no bank sits in a chain.

An ICGx1 driving the pin would give several times the sign-off's 60 ps clock
slew. The gate therefore stands in front of the per-SRAM clock buffer that A0
places beside each pin. Before the tree is built, the flow takes the gate's
clock pin off the net together with the SRAM's. After it, the gate takes the
input net of the ungated leaf buffer nearest to the pin and drives the buffer,
which keeps the pin. A0's layouts do not change with these steps, and A0's
routed DEF stays 6310464485fcf277.

Cells and clock tree
~~~~~~~~~~~~~~~~~~~~

The recovery works on the register groups that the per-instance report shows
clocked without new data:

- Synthesis turns every register enable of 7 bits or more into an ICGx1,
  1,110 gates for 7,167 bits, with the test enable tied low. The scan swap
  joins the test enable of every gate in front of registers to scan_en, so
  that every chain shifts through them. Seven bits is the least that takes in
  the sequencer's column exponents, whose entries load a few times in each
  subband. Lower thresholds split the same registers among more and smaller
  gates, whose clock tree drew more than the registers saved (lp-09, lp-10).
- The bank address and write data of each bank, and each stage of the
  sequencer's store and pivot delay lines, were loaded in every cycle, mostly
  with the value that they already held. Each now loads only at the edges at
  which its next value differs from the held one, and synthesis gates its
  clock. Where the enable is low the next value is the held one, so every
  register holds A0's value in every cycle, and the proof of the revision
  against A0 needs no relation between registers. These registers have no
  reset, so the reset input's exception does not reach their enables.
- The write queue's addresses, the issue register, the variance registers
  and the output word still take a clock edge in most cycles. Each has a
  synchronous reset, whose input's exception keeps its enable a multiplexer.
  Loads that held them only where they may hold a value (lp-04) kept each
  register equal to A0's only through a relation between registers, which
  the equivalence checker did not find, and were taken out.
- The clock tree keeps A0's settings. A tree with clustered sinks drew
  0.21 mW more (lp-06).

The reset synchronizer's bypass keeps the pin's term as a net of its own
(rst_n_async AND test_mode), which test_mode low holds at zero in func. With
the bypass written as a multiplexer, synthesis merged it into the gated
registers' enables, and the sign-off's crossings check found the raw rst_n
reaching the core's registers and gates in func (lp-07).

The revision's RTL is A0's with the patch lp/bfwc_lp_rtl.patch, which make
applies to a copy in build/lp/src. A0's sources in rtl/ do not change and
still build A0's netlist and layouts byte for byte.

Expected and measured figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (mW, estimates)
     - A0, signoff-16
     - expected
     - bfwc_lp, signoff-47
   * - power_mw
     - 94.10
     - 66.55
     - 66.21
   * - macro_power_mw
     - 78.63
     - 52.55
     - 52.55
   * - logic_power_mw
     - 15.46
     - 14.0 (goal)
     - 13.66
   * - clock tree and gates (clock_power_mw)
     - 3.30
     -
     - 3.51
   * - flops (sequential_power_mw)
     - 6.99
     -
     - 4.91

The revision is signed off on the layout of the release 1.7 build: its
sign-off at the release bars (signoff-47) gave SIGNOFF PASS with the figures
above, and its RTL is proved equal to A0's over the whole top with the
testbench's SRAM and clock gate models in place of the boxes (`make GRADE=lp
equivalence-lp-a0`, doc/lp_equivalence.rst).

Against A0 of the same build (signoff-43, 93.98 mW), the saving of 27.77 mW
splits into 26.08 mW at the SRAM clocks and 1.69 mW in the cells and the
clock tree. The expected figures come from A0's duties and
report, before the first layout (runs/lp_01_power_breakdown.rst), and the
runs that led to the measured ones are in runs/lp_02_closure.rst.

Parity derivative bfwc_parity
-----------------------------

bfwc_parity is A0 with an even-parity bit on each half of every SRAM word.
A single-bit upset in a buffer is then caught when the word is read, and the
subband that read it leaves flagged instead of as a wrong precoder. The
derivative keeps A0's outline, ports, pin shapes and pin order, its clocks
and modes, and A0's function and cycle counts whenever no error occurs.
Status, count and test injection use free addresses of the register port.
The weight stream gains one rule, the cut precoder below, which the
receiving block must follow. The interface description, section "Parity
derivative bfwc_parity", gives what is seen at the ports and registers.

Word layout
~~~~~~~~~~~

All twelve banks become fakeram7_256x34: 256 words of 34 bits, one port,
read data one cycle after the address, on the same pin edge and pin layer as
fakeram7_256x32, with 79 signal pins against 75. The buffers, banks and
addresses of section `Memories`_ are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - 15:0
     - re, as in A0
   * - 31:16
     - im, as in A0
   * - 32
     - even parity of bits 15:0 (the XOR of bits 15:0)
   * - 33
     - even parity of bits 31:16

A half is checked as 17 bits (its 16 data bits and its parity bit), and it
fails when their XOR is 1. One flipped bit in a half, data or parity, fails
that half. Two flipped bits in one half cancel and are not seen, while one in
each half fails both. Nothing is corrected. A discarded subband is recomputed
from the user's next report, which is the system's own recovery.

Write path
~~~~~~~~~~

Every write reaches a bank through the channel's bank registers
(``bank_data``, ``bank_addr``, ``bank_ce``, ``bank_we`` in ``bfwc_xbar``).
``bank_data`` takes the lanes' store (``result`` of each lane, written back
by the lane's rounding) or the CSI unit's rebuild (``csi_wr_data``). The two
parity bits are formed from ``bank_data`` between the register and the
SRAM's wd_in pins, with one pair of 16-input XOR trees per bank in the
channel. The injection of a test error then inverts one of the 34 bits on
the same path, after the parity bits are formed, so that the stored word
carries exactly one wrong bit.

The choice comes from A0's routed timing at SS. The paths were timed again on
the routed database, SS parasitics and constraints of the release 1.4 build
(signoff-21), with 5% OCV and 35 ps uncertainty as signed off. The worst
slacks into ``bank_data`` (193 ps) and into wd_in (639 ps) equal those of the
sign-off's own timing of that build.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Path (worst of the group)
     - Setup slack (ps)
     - Where
   * - lane ``sum`` to ``result``, the rounding and write-back
     - 172
     - lane 2
   * - lane ``result`` to ``bank_data``, the lanes' store
     - 362
     - lane 0 to bank 8
   * - CSI rebuild to ``csi_wr_data``
     - 355
     - CSI unit
   * - ``csi_wr_data`` to ``bank_data``
     - 376
     - to bank 3
   * - any start point to ``bank_data`` (the buffer-state select)
     - 193
     - ``u_seq.buffer_state`` to bank 1
   * - ``bank_data`` to wd_in
     - 639
     - bank 9 (banks 0, 4, 8, 10, 11: 673, 672, 768, 780, 665)
   * - rd_out to the lanes' operand registers
     - 372
     - bank 10 to lane 0

A tree of four XOR2 stages costs 160 to 200 ps at SS. At the source it would
sit on the lane's write-back (172 ps) or in front of the crossbar's
multiplexer, whose select path already has only 193 ps, and it would add two
bits to every lane's store bus. Between ``bank_data`` and wd_in it leaves
about 390 ps of the 639 ps after the tree and the injection's XOR2, and the
data bits gain only that one XOR2. No register is added on the write path,
so every write reaches its bank in the cycle that it does in A0.

Read path
~~~~~~~~~

rd_out is checked where it leaves each SRAM, in the channel, in parallel with
the read-return multiplexer, so no data path gains a cycle. Each bank has one
flag flop. A read presents ``bank_ce`` high and ``bank_we`` low to the SRAM
at edge E, its word appears on rd_out after E and reaches its first register
at edge E + 1 (a lane's operand register, or ``out_rd_data`` for the output
unit). The bank's flag is loaded at the same edge E + 1 with the failing
check, qualified by the read's issue, that is ``bank_ce`` high and
``bank_we`` low as the SRAM sampled them at edge E. Because the bank
registers may already hold the next access after E, the issue is kept for
that one cycle in a flop of its own per bank (``read_issue``). The
qualification is needed because rd_out also changes on a write and holds
while the bank is not selected.

The check tree (four or five XOR2 stages, 200 to 250 ps at SS) ends in a
flop beside the bank, while the word itself goes on to the lanes on a path
that had 372 ps of slack in signoff-21, so the check fits in the cycle. The
pivot turnaround (14 of 18 cycles), READ_LATENCY, OUT_READ_LATENCY and every
cycle count stay as A0's, so the workload run measures 17,091 cycles per
precoder with three lanes, as A0.

Which subband a failing read belongs to
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A subband owns its buffer pair b from the acceptance of its header until its
precoder's final beat has been taken. Pair b is COV[b] and CH[b]:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Pair
     - Banks
     - Content
   * - 0
     - 0 to 3, 8 and 9
     - COV0 (A, L in place, error descriptors, difference terms), CH0 (H,
       then W in place)
   * - 1
     - 4 to 7, 10 and 11
     - COV1, CH1 likewise

W is held in the channel banks. The lanes keep conj(h), y and w of a group
in their register files and store W over H at the group's end, so the output
unit reads only CH banks, each W word exactly once, while the pair is
DRAINING. The lanes read a pair only while it is COMPUTING, and nothing reads
a pair that is FREE, FILLING or READY. A failing read of bank k therefore
belongs to the subband that owns k's pair. Its pair cannot change state
between the read and its flag: a pair leaves COMPUTING only when the lanes
have drained, and it leaves DRAINING only after the final beat has been
taken, at least four cycles after the last read's flag.

In the RTL the pair's discard bit is bit 54 of ``buffer_info`` in
``bfwc_seq``, set today by a rejected report. It is read only when the pair
starts COMPUTING, where it loads the sequencer's ``discard_flag``. A flag
raised while the pair is COMPUTING must therefore act on ``discard_flag``
directly, as the pivot abort does, and a flag raised while it is DRAINING
acts in the output unit.

Discard and cut
~~~~~~~~~~~~~~~

A failing read by the lanes, in the difference terms, the diagonal pass, the
Gram pass, the factorization, the solves or the power sum, discards the
subband. The sequencer takes it as it takes a pivot <= 0 in the
factorization: it issues nothing more for the subband, waits until nothing
is in flight, and hands the pair to the output unit with the discard flag
set. The subband leaves as a discard precoder (8 beats of zero data,
``wgt_tag = {1, tag}``, wgt_last on the 8th beat) in its place in the report
order. A pivot <= 0 still sets STATUS.DISCARDED, and a failing read sets
STATUS.PARITY and not DISCARDED. A subband that meets both sets both,
where a pivot <= 0 counts only when the sequencer takes it, before the first
failing read of the subband or in the same cycle. A failing read flagged
first ends the subband, and a pivot result still on its way is dropped. The
cycle at which the discard precoder starts is not part of the interface, but
it is never later than the subband's full computation would have ended.

A failing read by the output unit cannot recall the beats already sent. The
beat that holds the failing word, and every later beat of that precoder,
leave with zero data and ``wgt_tag = {1, tag}``. Earlier beats leave as
computed, with ``{0, tag}``. The precoder keeps its 8K beats, its wgt_last
and its timing, and the output unit keeps reading W on A0's schedule, so
each further failing read is counted as well. A beat enters the beat store
only with the flags of its four words, and wgt_valid's hold rule is A0's.
The receiving block decides on the final beat's flag. A discard precoder
reads no bank.

No word read before it is written
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check must never fire on a word that was not written, because the SRAMs
power up at random and rst_n does not clear them. The rule of section
`Memories`_ covers this: every word that a subband reads has been written
in the same subband, including reads whose data a lane does not use. The
schedule gives it in three places. The CSI unit writes H and the error
descriptors while the pair is FILLING, before it becomes READY. The lanes'
loops run over the K layers of the header and read A, L, the difference
terms and W only where an earlier phase of the same subband wrote them, and
the sequencer holds a read back while a write to its address is in flight.
The output unit reads only the 16K W words of each CH bank that the solves
wrote.

A word written by an earlier subband has good parity, so a stale read would
not fire, but it would still be a fault of the schedule. With A0's RTL and a
bank model that logs every access, the cases, random_data and malformed runs
of the testbench (seeds 3, 11 and 4) read 503,087 words and read no word
that had not been written since its pair last became FILLING. The
derivative's bank model, fakeram7_256x34 in the testbench, carries an
assertion that fails the run on every read (ce_in high, we_in low) of a word
that has an unknown bit, so a read of a word never written since time zero
stops the run.

Registers
~~~~~~~~~

The derivative uses A0's free addresses 0x0006 and 0x0007 and free bits of
STATUS and CAPABILITY. The interface description gives the fields and reset
values. All parity state lives in the clk domain: the bank flags, the
sequencer's and the output unit's discard flags, STATUS.PARITY,
PARITY_COUNT and PARITY_INJECT with its write counter. rst_n clears all of
it, and reg_rst_n clears none of it. The arm and the count need no crossing
of their own, because the register file is in the clk domain and the
register bridge already carries every access as a level handshake with the
read data captured in one clk cycle and held.

PARITY_COUNT counts failing reads, not discarded subbands. In a cycle with
several bank flags the count rises by the number of flags and the bank field
takes the highest bank number among them.

PARITY_INJECT counts the selected bank's write requests, from the first
cycle after the edge at which the register write is performed. A request
counted in a cycle loads ``bank_ce`` and ``bank_we`` high at the next edge,
so a write whose bank registers were loaded at the edge of the register
write itself is not counted. Write number WRITES, counted from 0, gets bit
BIT inverted at wd_in, and ARM clears at the edge at which its injection
flop is loaded. The injection flops select the write in its request cycle,
one cycle ahead of wd_in, like ``bank_we``.

What is not detected
~~~~~~~~~~~~~~~~~~~~

- two flipped bits in one half of a word,
- an error in a word that is never read again, or that is overwritten before
  it is read (it changes nothing),
- an error in a flop or in logic, including the lanes' register files, the
  pivot unit, the column exponents and the path from a lane or the CSI unit
  to ``bank_data``, because the parity is formed after ``bank_data``,
- an address fault (a word written or read at the wrong address keeps good
  parity), and a write that does not happen,
- an error in the parity trees themselves that makes a good word fail is
  seen as a failing read and discards a good subband,
- a failing read of an output word after the receiving block has already
  applied the earlier beats, if the receiving block does not follow the
  final-beat rule.

Size and floorplan
~~~~~~~~~~~~~~~~~~

The logic adds about 1,300 cells, 2% over A0's 62,021 as synthesized, and
about 160 um2: the check trees at the reads (about 400 XOR2 and the flags),
the write trees (about 360 XOR2), the injection's 34 XOR2 per bank and its
bit decoder (about 410 cells), 12 flag, 12 read-issue and 12 injection
flops, the 12-bit write counter, the two registers and the output unit's cut
flag.

The macro's footprint comes from the kit's LEF files:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Macro
     - SIZE (um)
     - Area (um2)
   * - fakeram7_256x32
     - 8.360 x 42.000
     - 351.12
   * - fakeram7_256x34
     - 8.930 x 42.000
     - 375.06

Each macro grows by (8.93 - 8.36) x 42 = 0.57 x 42 = 23.94 um2, and twelve by
287.28 um2. A0's placed design holds 14,567.0 um2 of cells, taps and SRAMs in
its 346.032 x 81.0 um core (28,028.6 um2), 51.97% by the CI floorplan check on
the layout of run repair-01. The derivative's synthesis gives 300.6 um2 more
logic than A0's, besides the SRAMs, so the derivative starts at

    14,567.0 + 287.28 + 300.6 = 15,154.9 um2, 15,154.9 / 28,028.6 = 54.1%

by A0's rule, after the scan swap, the spares and the taps. 54.1% is the
derivative's own planned starting utilization, held within 1% by the CI
floorplan check. The SRAM row is 211.70 um long, 6.51 um longer than A0's,
because the macro placer snaps every SRAM to the site grid (channels of
14.02 um and pair gaps of 4.08 um), as the run record "Parity derivative:
sizing the floorplan" gives. Placed on from A0's global placement (below),
the derivative measures 54.66% (15,320.2 um2, run repair-01). The incremental
placement's timing repair adds cells, and the spare rule then gives each of
the 33 clusters seven units of the mix instead of six (2.72% of the cell
area).

- The macro row grows by 12 x 0.57 = 6.84 um, from about 205 um to about
  212 um, and each facing pair by 1.14 um. Each pair keeps its channel of at
  least 14 um with the taps in it, and the logic east of the row narrows by
  6.84 um.
- Each SRAM's channel takes four more signal pins (wd_in[33:32],
  rd_out[33:32]) on the same pin edge, with the write trees, the check trees
  and the flag flops beside the bank registers.
- Every SRAM's M4 supply bars must still be reached by the M5 straps at
  2.16 um pitch over the macro, now 8.93 um wide.
- The lanes, the pivot unit, the sequencer and the pins stay where A0 has
  them. Placed from the middle of the core as A0 is, the derivative's
  units settled in another arrangement, with the pivot unit at the west
  end (parity-01), so global placement goes on from A0's: every cell whose
  name A0 has starts at A0's place, and the rest are put among them
  (parity-03). The forward capture registers then drift towards their
  sources, so the pivot input stage is held at 700 ps from the clock tree
  on, as in the 1 GHz grade.
- The released scripts name the SRAM master in the macro placement, the
  power grid's cell list, the SRAM derate in the constraints and the
  sign-off's macro model. The master becomes one setting whose default is
  A0's, so A0's layouts and constraints stay as released.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Target
   * - setup corner
     - SS, 0.63 V, 100 C, 5% OCV early and late on cells and nets (10% on
       the SRAMs, whose view is typical only)
   * - hold corners
     - SS and FF, TT timed too
   * - setup uncertainty
     - clk 35 ps, reg_clk 300 ps
   * - hold uncertainty
     - 8 ps
   * - CSI ports, both directions
     - 400 ps external delay
   * - weight ports, both directions
     - 450 ps external delay
   * - register port, both directions
     - 4.0 ns external delay
   * - scan ports in func
     - as the CSI ports for chains 0 to 14, as the register port for chain 15
   * - every port in shift
     - 2.0 ns external delay, a fifth of the shift period
   * - every port
     - driven by BUFx2_ASAP7_75t_R, loaded with 4 fF
   * - SLVT share
     - at most 28% of cells
   * - static IR drop
     - within 3% per rail at SS, each SRAM at 4 mW
   * - spares
     - 2 to 3% of cell area, gates and two flops within 30 um of every cell
   * - pivot turnaround
     - at most 18 cycles
   * - A0 pivot input stage
     - at least 700 ps setup slack at SS with OCV
   * - starting utilization
     - 52%, aspect ratio at least 4

These are A0's and A1's targets. The 1 GHz grade's differ as section
`Speed grade bfwc_1g`_ gives. The compact derivative keeps them all but the
outline: its die is at most 23,164 um2, and its starting utilization is its
own planned figure, as section `Compact derivative bfwc_compact`_ gives.
The low-power revision keeps them all and adds two power goals, as section
`Low-power revision bfwc_lp`_ gives.
The parity derivative keeps them all, as section
`Parity derivative bfwc_parity`_ gives.

signoff/bfwc.limits.toml, signoff/bfwc_1g.limits.toml,
signoff/bfwc_compact.limits.toml and signoff/bfwc_lp.limits.toml hold the targets that the sign-off command
judges.
Project scripts measure the rest. Timing figures that involve the SRAMs rest
on a typical-only SRAM model and are estimates.

Accuracy
--------

The 16-bit block floating point is compared with a double-precision MMSE
precoder, ``W_double = (H^H H + E + delta I)^-1 H^H`` scaled to unit norm, on
the same reports. The figure is the relative error
``||W - W_double||_F / ||W_double||_F`` in dB, taken before and after the
output rounding. The random rows hold 20 reports each at delta = 0.25 with
the default variance table, and the case rows hold the reports of the named
test cases that give weights. The figures hold at the LOADING values of those
reports (delta = 0.25 in the random rows, the case's own in the case rows),
and no accuracy is specified at other values. With a small LOADING and zero
variances the specified arithmetic can send precoders that are far from
W_double without a discard.

The figures below are the output of ``python3 model/accuracy.py`` (fixed seeds) on the
model as committed with this table.

.. list-table::
   :header-rows: 2
   :widths: 28 10 14 14 14 14

   * - Reports
     - Count
     - Before rounding
     -
     - After rounding
     -
   * -
     -
     - median (dB)
     - worst (dB)
     - median (dB)
     - worst (dB)
   * - random, K = 1
     - 20
     - -49.6
     - -47.3
     - -49.6
     - -47.3
   * - random, K = 2
     - 20
     - -48.0
     - -42.5
     - -48.0
     - -42.5
   * - random, K = 4
     - 20
     - -44.6
     - -41.7
     - -44.6
     - -41.7
   * - random, K = 8
     - 20
     - -42.6
     - -39.3
     - -42.6
     - -39.3
   * - random, K = 16
     - 20
     - -40.3
     - -38.8
     - -40.3
     - -38.8
   * - case workload
     - 6
     - -38.4
     - -37.5
     - -38.4
     - -37.5
   * - case power_spread
     - 2
     - -19.5
     - -18.7
     - -19.5
     - -18.7
   * - case weak_layers
     - 3
     - -31.1
     - -30.2
     - -31.1
     - -30.3
   * - case layouts
     - 9
     - -48.5
     - -45.6
     - -48.5
     - -45.6
   * - case random_mixed
     - 7
     - -41.5
     - -40.2
     - -41.5
     - -40.2

RTL freeze
----------

The RTL is frozen at commit a7a5e30, the RTL of the signed-off A0. The outline
was fixed from the 52% rule on the three-lane netlist of the first freeze (run
signoff-01): die 348.192 x 83.16 um, core 346.032 x 81.0 um, 51.91% after the
scan swap and spares. The run record repair-01 gives the one change since. From here an RTL change needs a reason from a report, a review or a
failing test, written in its commit and in runs/. A1's change is a patch
applied to a copy of this RTL, never an edit of it.
