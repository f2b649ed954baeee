BFWC interface
==============

The block takes CSI reports on a 64-bit valid/ready stream from the uplink
control decoder and sends precoder weights on a 128-bit valid/ready stream to
the downlink precoding block. A request/acknowledge register port carries the
configuration. The two streams run on clk and the register port on reg_clk,
which is asynchronous to clk.

Ports
-----

Inputs are sampled on the rising edge of their clock. A valid/ready transfer
takes place on a rising clk edge where both valid and ready are high. The
block does not require the sender to hold csi_valid until a beat is taken.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - clk
     - in
     - 1
     -
     - core clock
   * - rst_n
     - in
     - 1
     -
     - clk domain reset, active low, asserted asynchronously
   * - reg_clk
     - in
     - 1
     -
     - register port clock, asynchronous to clk
   * - reg_rst_n
     - in
     - 1
     -
     - reg_clk domain reset, active low, asserted asynchronously
   * - csi_valid
     - in
     - 1
     - clk
     - a CSI beat is offered
   * - csi_ready
     - out
     - 1
     - clk
     - the block takes the offered beat, forced low while rst_n is low
   * - csi_last
     - in
     - 1
     - clk
     - final beat of a report
   * - csi_data
     - in
     - 64
     - clk
     - CSI beat
   * - wgt_valid
     - out
     - 1
     - clk
     - a weight beat is offered, forced low while rst_n is low
   * - wgt_ready
     - in
     - 1
     - clk
     - the sink takes the offered beat
   * - wgt_last
     - out
     - 1
     - clk
     - final beat of a precoder
   * - wgt_data
     - out
     - 128
     - clk
     - four weights
   * - wgt_tag
     - out
     - 16
     - clk
     - ``{discard, tag[14:0]}``
   * - reg_req
     - in
     - 1
     - reg_clk
     - register request
   * - reg_we
     - in
     - 1
     - reg_clk
     - 1 for a write, 0 for a read
   * - reg_addr
     - in
     - 16
     - reg_clk
     - word address
   * - reg_wdata
     - in
     - 32
     - reg_clk
     - write data
   * - reg_ack
     - out
     - 1
     - reg_clk
     - acknowledge, forced low while reg_rst_n is low
   * - reg_rdata
     - out
     - 32
     - reg_clk
     - read data, valid while reg_ack is high
   * - test_mode
     - in
     - 1
     -
     - bypasses the reset synchronizers, 0 in function
   * - scan_en
     - in
     - 1
     -
     - scan shift enable and clock-gate test enable, 0 in function
   * - scan_in
     - in
     - 16
     -
     - scan chain inputs
   * - scan_out
     - out
     - 16
     -
     - scan chain outputs

CSI reports
-----------

A report is a header beat followed by two beats per layer, 1 + 2K beats in
all, with csi_last high on the final beat and low on every other.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 14 26 60

   * - Bits
     - Field
     - Valid values
   * - 63:48
     - marker
     - 16'hBF5C
   * - 47:33
     - tag
     - any
   * - 32:28
     - K, layers
     - 1 to 16
   * - 27:26
     - layout
     - 0 (8x2), 1 (4x4), 2 (16x1)
   * - 25:23
     - L, beams per layer
     - 2 to 4
   * - 22:0
     - reserved
     - 0

Layer l (0 to K - 1) takes beats 1 + 2l and 2 + 2l. The first holds beam 0 in
bits 31:0 and beam 1 in bits 63:32, the second beam 2 in bits 31:0 and beam 3
in bits 63:32.

.. list-table:: Beam field
   :header-rows: 1
   :widths: 14 40 46

   * - Bits
     - Field
     - Valid values
   * - 31:26
     - m1, first beam index
     - below 4 N1 (32, 16 or 64 for layouts 0, 1, 2)
   * - 25:22
     - m2, second beam index
     - below 4 N2 (8, 16 or 4)
   * - 21:19
     - amplitude code, polarization 0
     - any
   * - 18:16
     - phase code, polarization 0
     - any
   * - 15:13
     - amplitude code, polarization 1
     - any
   * - 12:10
     - phase code, polarization 1
     - any
   * - 9:0
     - reserved
     - 0

Beams b >= L are ignored and are not checked. Their fields should be sent as
zero, because a beat that carries 16'hBF5C in bits 63:48 is taken as a header
where a header is expected (after a reset in mid-report, for example).

The parser expects a header after rst_n and after every beat with csi_last.
The configuration that a report uses (LOADING and VARIANCE0 to VARIANCE7) is
snapshotted when its header is accepted.

csi_ready is low

- while rst_n is low,
- at a header while CONTROL.ENABLE is 0,
- at a header while the next buffer in turn is not free (section
  `Order, back-pressure and throughput`_),
- in the cycle after every accepted beat, so the block takes at most one
  beat every two cycles,
- while the block rebuilds a layer's channel, after the layer's second beat,
- for a few cycles after a report ends, while its buffer is handed on.

csi_ready comes from a flop, gated only by rst_n, and does not depend on
csi_valid or on the beat's content. So every header, with any marker, waits
for ENABLE and a free buffer. Beyond these rules the cycles in which
csi_ready is high are not specified.

Malformed reports
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Report
     - Outcome
   * - header with a wrong marker
     - beats dropped through the next csi_last (the header's own if it has
       one), no output, STATUS.DROPPED set
   * - right marker, a header field out of range (K = 0 or above 16, layout 3,
       L below 2 or above 4, reserved bits not 0)
     - rejected
   * - right marker, a beam b < L with m1 or m2 out of range or reserved bits
       not 0
     - rejected
   * - csi_last before beat 1 + 2K (short), the header itself included
     - rejected
   * - no csi_last on beat 1 + 2K (long)
     - rejected

Once a report is rejected, its remaining beats are taken and dropped through
the next csi_last. A rejected report sets STATUS.REJECTED and gives a discard
precoder with the header's tag. It keeps its place in the report order.

A subband whose factorization meets a pivot <= 0 also gives a discard
precoder, and sets STATUS.DISCARDED.

Weights
-------

A precoder for K layers is 8K beats, layer by layer. Beat 8l + q carries ports
4q to 4q + 3 of layer l, with port 4q + m in ``wgt_data[32m +: 32]`` as
``{im[15:0], re[15:0]}``. A weight is a 16-bit two's complement fraction
(value m x 2^-15). The weights of one precoder have unit total power up to
rounding, and they equal the reference model's output bit for bit.

wgt_tag carries ``{discard, tag}`` on every beat, with the tag of the report,
and wgt_last is high on the final beat only.

A discard precoder is exactly 8 beats of zero data with wgt_tag = {1, tag} and
wgt_last on the 8th beat, whatever K the header gave.

Once wgt_valid is high it stays high, with wgt_data, wgt_tag and wgt_last
unchanged, until the beat is taken. Only rst_n ends a beat early, and a
precoder cut by rst_n ends without wgt_last.

Order, back-pressure and throughput
-----------------------------------

- Every report with the right marker gives exactly one precoder, without
  further input, unless rst_n intervenes. Precoders leave in report order.
- No precoder starts before its report's final beat, the beat with csi_last,
  has been taken. This holds for a long report too, whose rejection is known
  earlier.
- The block holds two buffers. A report takes one from the acceptance of its
  header until its precoder's final beat has been taken. A header waits with
  csi_ready low until the next buffer in turn is free, so at most two reports
  are held.
- With wgt_ready low the block keeps its current beat, finishes computing the
  held subbands and stops taking reports once both buffers are full. Nothing
  is lost or reordered.
- In steady state, with 16-layer four-beam reports offered back to back and
  wgt_ready high, the block sends one precoder per 65,536 / LANES clk cycles
  or fewer (21,845 for the three lanes built). The workload run measures the
  cycles between the final beats of consecutive precoders.

Register port
-------------

The register port is a four-phase handshake on reg_clk.

1. The master drives reg_we, reg_addr and reg_wdata and raises reg_req. It
   holds all of them stable until reg_ack is high.
2. The block performs the access and raises reg_ack. For a read, reg_rdata
   is valid while reg_ack is high.
3. The master drops reg_req.
4. The block drops reg_ack. The master may raise reg_req for the next access
   only after reg_ack is low.

The latency from reg_req to reg_ack is not fixed, because the access is made
in the clk domain. Accesses are performed one at a time, in order.

Registers
---------

Addresses are word addresses. Reserved bits read 0 and ignore writes.
Unlisted addresses read 0 and ignore writes. Reads have no side effects.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 10 16 36

   * - Address
     - Register
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x0000
     - CAPABILITY
     - 31:16
     - RO
     - 16'hBF0C
     - block identifier
   * -
     -
     - 7:0
     - RO
     - LANES
     - lanes built (3)
   * - 0x0001
     - CONTROL
     - 0
     - RW
     - 0
     - ENABLE, reports are taken at a header only while 1
   * - 0x0002
     - STATUS
     - 0
     - RO
     - 0
     - BUSY
   * -
     -
     - 1
     - W1C
     - 0
     - REJECTED, a report was rejected
   * -
     -
     - 2
     - W1C
     - 0
     - DROPPED, beats were dropped for a wrong marker
   * -
     -
     - 3
     - W1C
     - 0
     - DISCARDED, a pivot <= 0 discarded a subband
   * -
     -
     - 4
     - reserved in A0, W1C in A1
     - 0
     - FLOOR, the pivot floor replaced a diagonal pivot (A1, reads 0 in A0)
   * - 0x0003
     - LOADING
     - 14:0
     - RW
     - 15'h0100
     - diagonal loading, delta = field x 2^-10
   * - 0x0004
     - PIVOT_FLOOR
     - 7:0
     - RW
     - 0 in A0, 8'h80 in A1
     - pivot floor, no effect in A0, meaningful range 0 to 127 in A1, off at
       reset
   * - 0x0005
     - PRECODER_COUNT
     - 15:0
     - RO
     - 0
     - precoders sent, discard precoders included, counted at the final
       beat's transfer, wrapping at 2^16
   * - 0x0008 to 0x000F
     - VARIANCE0 to VARIANCE7
     - 14:0
     - RW
     - 0
     - error variance of amplitude code n, value = field x 2^-15

BUSY is 1 while any buffer is not free, a report is being parsed or its beats
dropped, or the output unit is sending. Writing 1 to a W1C bit clears it, and
writing 0 leaves it. The cycle in which an event sets its bit is not specified
beyond this: DROPPED and REJECTED are set once the report's beat with csi_last
has been taken, and DISCARDED and FLOOR before the first beat of the
subband's precoder leaves.

In A1 PIVOT_FLOOR resets to 8'h80, which as a signed byte (-128) is below
every pivot's upper byte, so the floor is off after rst_n and the block
behaves as A0 until the field is written. Every diagonal pivot that the floor
replaces sets FLOOR once. The specification's section "Respin A1" gives the
floor's rule and threshold.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - rst_n alone
     - The clk domain returns to its reset state. The registers take their
       reset values, so CONTROL.ENABLE is 0 and no report is taken until it
       is written. Both buffers become free, the parser expects a header,
       and held subbands and a precoder being sent are lost. csi_ready and
       wgt_valid fall when rst_n falls. The reg_clk side keeps its state.
       A register request waits, with reg_ack low, until the core has left
       reset.
   * - reg_rst_n alone
     - The reg_clk side of the register bridge returns to its reset state and
       reg_ack falls when reg_rst_n falls. Registers, reports and precoders
       are not affected. The clk side sees the reg_clk side in reset and
       drops its acknowledge.
   * - both
     - Both of the above.

Each reset must stay low for at least five reg_clk periods (50 ns with
reg_clk at 10 ns), alone or together, with both clocks running. A reset's
state reaches the other domain through a two-flop synchronizer (two reg_clk
periods), and the register bridge then needs three more reg_clk periods to
drop its request or acknowledge and see the handshake low. The clk domain
needs far less.

After a reset the first access behaves as follows:

- A CSI beat offered in the first cycle after rst_n rises is not taken,
  because CONTROL.ENABLE is 0 until it is written.
- A register request that is high in the first reg_clk cycle after reg_rst_n
  rises is a new request. It is taken when the synchronized release reaches
  the bridge, performed and acknowledged.
- A register request made in the first reg_clk cycle after rst_n rises waits
  until the core's release has crossed to the reg_clk side, then is performed
  and acknowledged.

.. list-table:: Register transfer cut by a reset
   :header-rows: 1
   :widths: 18 36 46

   * - Reset
     - Point of the transfer
     - Outcome
   * - rst_n
     - reg_req high, reg_ack still low
     - reg_ack stays low while the core is in reset. The access is then
       performed once after the core leaves reset, on the reset register
       values, and acknowledged. If the core had performed the access just
       before the reset and its acknowledge was already crossing, reg_ack
       rises for it without a new access, and a write is undone by the
       reset. A written register therefore holds the written value or its
       reset value, and the reset value if reg_ack rose before rst_n fell.
   * - rst_n
     - reg_ack high, reg_req not yet dropped
     - The transfer is complete and reg_ack falls once reg_req falls. A write
       is undone by the reset.
   * - reg_rst_n
     - reg_req high, reg_ack still low
     - reg_ack is low from the assertion. A write has been performed once or
       not at all, depending on whether the request had reached the core. A
       read returns nothing. If reg_req is still high when the reset ends, the
       access is made again as a new request.
   * - reg_rst_n
     - reg_ack high
     - the access has been performed. reg_ack falls at the assertion. If
       reg_req is still high when the reset ends, the access is made again.
   * - both
     - any
     - the registers are reset. If reg_req is still high when both resets
       have ended, the access is made as a new request.

Every request that the block takes gets exactly one acknowledge. A repeated
write has no effect beyond the first, except on a W1C bit that an event set
in between, which the repeat clears.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - register write while a subband is running
     - The configuration is snapshotted at each header. Reports whose header
       is accepted after the write's reg_ack rises use the new value, reports
       whose header was accepted before reg_req rose use the old one, and a
       header accepted in between may use either.
   * - event and W1C write on the same STATUS bit in one cycle
     - the set wins and the bit stays 1
   * - PIVOT_FLOOR written while a subband is held (A1)
     - PIVOT_FLOOR is not snapshotted at the header. Each pivot is compared
       with the field's value when it enters the pivot unit, so a subband
       being factored can meet both values. Software writes the field while
       BUSY is 0 to give every subband one floor.
   * - report header while both buffers are held
     - csi_ready stays low at the header until a buffer is free
   * - CONTROL.ENABLE cleared in mid-report
     - the report completes and gives its precoder, and the next header waits
       with csi_ready low
   * - CONTROL.ENABLE cleared while subbands are held
     - they are computed and sent
   * - wgt_ready held low
     - see section `Order, back-pressure and throughput`_
   * - rst_n in mid-report
     - The report is lost and the parser expects a header. Once ENABLE has
       been written, the rest of the old report is dropped on its marker
       with STATUS.DROPPED set.
   * - rst_n in mid-precoder
     - the precoder ends without wgt_last and is not sent again
   * - reset during a register transfer
     - table above

Test pins
---------

test_mode and scan_en must be 0 in function. Scan shift mode and the chains
are described in the specification, section Scan and clock gating.

Parity derivative bfwc_parity
-----------------------------

bfwc_parity has A0's ports, clocks, resets, CSI reports and register
port. Its SRAM words carry a parity bit on each half, every read is checked,
and a subband that read a failing word leaves flagged. With no error every
precoder, register and cycle count is A0's. This section gives only what
differs. The specification, section "Parity derivative bfwc_parity", gives
the design.

Weights
~~~~~~~

A failing read in the computation of a subband (any read by the lanes) makes
its precoder a discard precoder as defined above: 8 beats of zero data,
``wgt_tag = {1, tag}``, wgt_last on the 8th beat, in the subband's place in
the report order.

A failing read of a weight while the precoder is being sent cuts the
precoder:

- The beats before the one that holds the failing word leave as computed,
  with ``wgt_tag = {0, tag}``.
- That beat and every later beat of the precoder, through the final beat,
  carry zero data and ``wgt_tag = {1, tag}``.
- The precoder keeps its 8K beats, and wgt_last stays on the final beat.

This changes A0's rule that the flag is the same on every beat. The
receiving block must take a precoder's discard flag from its final beat, and
must drop a precoder whose final beat carries the flag. A precoder whose
final beat has the flag 0 equals A0's bit for bit. When an error hits the
word of beat 0 all 8K beats are zero and flagged, which still differs from
a discard precoder by its length. The cycle at which a discard precoder
caused by a failing read starts is not specified, but precoders keep the
report order. wgt_valid's hold rule is A0's.

Registers
~~~~~~~~~

These rows add to the register table above. Every other row, and the rules
for reserved bits and unlisted addresses, stay as A0's.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 10 10 42

   * - Address
     - Register
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x0000
     - CAPABILITY
     - 8
     - RO
     - 1
     - PARITY, the banks carry parity (0 in A0)
   * - 0x0002
     - STATUS
     - 4
     - reserved
     - 0
     - reads 0
   * -
     -
     - 5
     - W1C
     - 0
     - PARITY, a read failed its parity check
   * - 0x0006
     - PARITY_COUNT
     - 15:0
     - RO
     - 0
     - COUNT, failing reads since rst_n, wrapping at 2^16
   * -
     -
     - 19:16
     - RO
     - 0
     - BANK, bank (0 to 11) of the last failing read
   * - 0x0007
     - PARITY_INJECT
     - 3:0
     - RW
     - 0
     - BANK, bank whose write is corrupted (12 to 15 select none)
   * -
     -
     - 13:8
     - RW
     - 0
     - BIT, bit of the 34-bit stored word that is inverted (0 to 33)
   * -
     -
     - 27:16
     - RW
     - 0
     - WRITES, writes to BANK let through before the one corrupted
   * -
     -
     - 31
     - RW, self-clearing
     - 0
     - ARM, 1 while the injection waits for its write

CAPABILITY reads ``{16'hBF0C, 7'h0, 1'b1, 8'd3}`` (0xBF0C0103) with three
lanes. PARITY_COUNT bits 31:20 and PARITY_INJECT bits 7:4, 15:14 and 30:28
are reserved. STATUS.PARITY follows A0's W1C rules and its set wins over a
clear in the same cycle. A write to PARITY_COUNT is ignored.

Stored word. Bits 31:0 hold ``{im, re}`` as in A0. Bit 32 is the even parity
of bits 15:0 and bit 33 that of bits 31:16, so BIT 0 to 15 and 32 hit the
lower half and BIT 16 to 31 and 33 the upper half.

Counting. Every read whose word fails its check adds one to COUNT, sets
STATUS.PARITY and puts its bank in BANK. Reads are counted whether or not
their subband is already discarded. A corrupted word adds one for each time
it is read: exactly one for a weight read while sending, and one or more for
a word read by the lanes, because the lanes may read a word several times
before the subband stops. PRECODER_COUNT counts discard and cut precoders
like any other.

Injection. Writing PARITY_INJECT with ARM = 1 arms an injection. From the
next clk cycle after the write is performed, the block counts the writes
to bank BANK. Write number WRITES (0 is the first) is stored with bit BIT
inverted, after the parity bits have been formed, and ARM then reads 0. The
other fields read back as written, before and after. Writing ARM = 0
disarms a waiting injection, and a new write with ARM = 1 re-arms it with
its own fields and starts the count again. With BANK 12 to 15 the injection
never fires and ARM stays 1. With BIT 34 to 63 the selected write is stored
unchanged and ARM clears.

A corrupted word gives one of three outcomes:

- it is read by the lanes, and the subband gives a discard precoder,
- it is a weight read while sending, and the precoder is cut at the beat that
  holds it,
- it is overwritten, or never read, before its buffer is reused, and nothing
  is seen (no flag, no count, exact precoders).

Banks and writes. Pair 0 is banks 0 to 3 (covariance) and 8 and 9
(channel), pair 1 is banks 4 to 7 and 10 and 11. Reports that give a
precoder take the pairs in turn from rst_n, the first one pair 0, rejected
reports included, so the n-th such report since rst_n uses pair (n - 1)
mod 2. Beats dropped for a wrong marker take no pair, and a rejected report
may have written some words before it was rejected, which count as writes.
A report with K layers writes each of its two channel banks exactly
32K times: first 16K words of H while the report is taken, then 16K words of
W during the solves, where word l x 16 + i of a bank holds port 2i or
2i + 1 (bank 8 + 2b or 9 + 2b) of layer l. With the block idle (BUSY 0) an
injection into channel bank k with WRITES below 16K therefore hits H of the
next report that uses k's pair and gives a discard precoder, and with WRITES
from 16K to 32K - 1 it hits a weight and cuts that precoder. The solves
write W a group of lanes' layers at a time, the groups in layer order from
layer 0 and each group in the backward solve's order, word 15 first and
word 0 last. The order among a group's layers at one word is not part of
the interface, so the beat that a given write number cuts is known only
where a layer is alone in its group (every layer of a one-layer report, and
layer 15 of a 16-layer report with three lanes). There, write 16K + 16f +
15 - i holds word i of layer f. The number and order of the writes to a covariance bank depend on K, the layout and the
beams, and are not part of the interface. A corrupted covariance word that is
read gives a discard precoder.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - PARITY_INJECT armed while writes to its bank are under way
     - The count starts at the clk cycle in which the register write is
       performed, which the register port does not fix against the streams.
       The corrupted write is one of those made from reg_req's rise to
       WRITES + 1 writes after reg_ack's rise, and which one is free. To hit
       a known word, arm while BUSY is 0 and before sending the report.
   * - W1C write to STATUS.PARITY in the cycle of a new failing read
     - the set wins and the bit stays 1, and COUNT counts the read
   * - two failing reads in one cycle
     - COUNT rises by 2 and BANK takes the higher bank number. Each read acts
       on the subband that owns its bank.
   * - failing read in the cycle a buffer is released
     - The read belongs to the other buffer, because a buffer's last read is
       flagged several cycles before its precoder's final beat is taken. It
       acts on the subband that owns that buffer. A released buffer is never
       read before its next report has written the word.
   * - failing read in a subband already discarded (rejected, pivot <= 0 or
       an earlier failing read)
     - COUNT and STATUS.PARITY count it, and the precoder is the discard
       precoder as before
   * - pivot <= 0 and failing read in one subband
     - one discard precoder and STATUS.PARITY set. STATUS.DISCARDED is set
       as well when the pivot <= 0 is taken before the first failing read of
       the subband is flagged, or in the same cycle. A failing read flagged
       first ends the subband, and a pivot still being computed is not taken.
   * - rst_n with an injection armed
     - ARM and every other field return to 0, and no later write is
       corrupted. A corrupted word already stored stays in the SRAM, which
       rst_n does not clear, but it is written again before it is next read.
   * - rst_n alone
     - As in A0, and also clears STATUS.PARITY, PARITY_COUNT, PARITY_INJECT
       and every flag in flight. A precoder cut by the reset ends without
       wgt_last as in A0.
   * - reg_rst_n alone
     - As in A0. STATUS.PARITY, PARITY_COUNT and an armed injection keep
       their state, because they live in the clk domain. A write to
       PARITY_INJECT cut by the reset is performed once or not at all, as
       for every register.
   * - PARITY_COUNT read while reads fail
     - The value is taken in one clk cycle and held on reg_rdata, so it is
       never a mix of two counts. A failing read in the cycle of the access
       may be in the value or not.
   * - PARITY_INJECT read while its write is made
     - ARM reads 1 or 0. After the precoder that holds the selected write
       has been sent, ARM reads 0.
