BFWC design review
==================

Before design work the architecture was reviewed independently, from the
requirements and the architecture alone. Each finding is a concrete case
worked through the design, and only faults that such a case shows are
listed. A second review read the fixed architecture the same way. Later
changes to the architecture, and corrections to the arithmetic, are recorded
at the end.

Bench runs are named by their plusargs. Every cover named in the tables exists
and passed in the release 1.3 build of both revisions, the 1 GHz grade and the
compact derivative (signoff-16 to signoff-20, commit cb6bf46): the bench runs
of A0, A1, the grade and the derivative, the cases named, gate-level
simulation and the project's own checks. The CI floorplan check passed in the
clean-clone CI run of the release commit. The core's unit testbench passed all
15 cases with three lanes at commit df486ec (release 1.0) and was not run
again; its sources have not changed since.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - After panel 0 with A'[4][4] = 2^-5, A'[5][5] = 1 and
       ``|A'[5][4]| = 2^-3``, rows of one column want different exponents,
       so an element saturates or loses bits, and a later exponent change
       rescales stored mantissas.
     - serious
     - Column exponents are fixed before the first write from the diagonal
       bounds and held in flops. Write-back only aligns and rounds.
     - +test=cases (case power_spread, over 1000:1 with nearly parallel port
       columns), bit-exact against the model
   * - R2
     - K = 8 writes 256 channel words, but loops over 16 layers read stale
       words of an earlier subband, or random words after reset.
     - serious
     - Every loop runs over the header's K, and a precoder is 8K beats.
     - +test=cases (cases layer_counts and layer_counts_after_reset, K = 1, 8
       and 15), gate-level runs of the sign-off tool from random memory
   * - R3
     - A background program sharing lane state with the factorization
       overwrites panel operands, or the scaling slips past 18 cycles.
     - serious
     - One phase at a time on all lanes. The subband order was changed again
       after the second review (case 1), and a bank and register-file
       scoreboard later replaced the drain between phases.
     - +test=workload, turnaround assertion in every run
   * - R4
     - The solves ask the two channel banks for 3 accesses a cycle, so each
       solve takes about 3,200 cycles and LANES = 5 has only a few percent of
       margin.
     - minor
     - Each lane keeps its right-hand side in its register file and L is
       broadcast from the covariance banks. The schedule is derived for the
       LANES chosen.
     - +test=workload (cycles per precoder against 65,536 / LANES). The
       core's unit testbench meets the target at LANES = 3, 4 and 5, at 5 by
       only 50 cycles.
   * - R5
     - Four twiddles a cycle from one table at the west end make the
       error-covariance pass take 3,200 cycles and collide with the rebuild.
     - minor
     - A small sine table in each lane. The CSI unit writes error descriptors
       into the filling covariance buffer.
     - +test=workload, +test=cases (case layouts, each layout and beam
       count)
   * - R6
     - A toggle handshake repeats a held write after a core reset, or
       acknowledges a write never done. A core reset shorter than a reg_clk
       period can be missed.
     - serious
     - Level request and acknowledge, each domain's reset state crossed to
       the other, the side that stays up drops its half, minimum reset length
       of five reg_clk periods.
     - +test=reset_sweep (each reset alone in every cycle of a register
       transfer, with an access in the first cycle after it),
       +test=both_resets (both together from a random start),
       +test=core_reset, +test=register_reset
   * - R7
     - Gated flops keep power-up values through reset, so wgt_valid can rise
       with a random tag. csi_ready takes a beat on the first edge of a
       reset.
     - serious
     - Synchronized reset ORed into every clock-gate enable, handshake flops
       on ungated leaves, csi_ready, wgt_valid and reg_ack ANDed with the raw
       reset.
     - the four-state reset simulation, gate-level runs of the sign-off tool,
       +test=core_reset (reset asserted with a beat offered)
   * - R8
     - A short report leaves channel words unwritten, the next beat after a
       core reset is taken as a header, and K above 16 wraps addresses.
     - serious
     - Framing on csi_last, a header with a marker and range checks, dropping
       through csi_last, a discard precoder for a rejected report.
     - +test=malformed (short, long, bad marker, out-of-range fields),
       +test=core_reset (core reset in mid-report)
   * - R9
     - A0 lacks what A1 needs. A spare flop on a gated leaf misses the event,
       the floor would act on the output scale, and no spare mix was given.
     - serious
     - Spare flops on ungated leaves, a diagonal flag in the pivot input
       stage, the A1 change listed gate by gate and the spare mix sized from
       it.
     - the model's A1 cases pivot_floor_02, pivot_floor_05 and
       pivot_floor_7f (the output scale never replaced), +test=floor of the
       A1 bench (a floor above the output scale's upper byte leaves FLOOR at
       0), A1 sign-off (signoff-04)
   * - R10
     - A 40 um spare grid against a 34.7 um channel pitch leaves a port
       register about 38 um from the nearest spares.
     - minor
     - One cluster at mid-height in every SRAM channel and a grid of about
       36 x 28 um in the logic.
     - the spare coverage rules of the CI floorplan check
   * - R11
     - Row segments of 10 um between macro halos get no taps, so the 30 um
       tap rule fails for some 900 port flops.
     - serious
     - The project's tap script puts a tap in every channel row segment.
     - signoff run --early, the CI floorplan check
   * - R12
     - With 300 ps of slack in the pivot input stage, the A1 floor (about
       600 ps) misses by about 300 ps and may resize nothing.
     - serious
     - An empty A0 stage with at least 700 ps of slack, the discard check one
       stage later (turnaround 14 of 18 cycles), spare MAJ and AO22 beside
       it.
     - the pivot stage slack check on A0 and A1 (795.0 and 261.6 ps), A1
       sign-off (signoff-04)
   * - R13
     - Sizing the core at 52% from the synthesized netlist lands near 56%
       after the scan swap, spares and taps.
     - minor
     - Utilization counts SDFHx1 area, spares and taps, measured after the
       swap and spare insertion.
     - the CI floorplan check
   * - R14
     - 1,000 spare cells and 32 flops are about 102 um2, 1.45% of the cell
       area.
     - minor
     - Spares sized from area, with a count of each cell type per cluster.
     - the spare share rule of the CI floorplan check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 1
     - With the order factor(n), accumulate(n + 1), solve(n), the solves of
       the last subband of a burst wait for a report that never comes, so its
       precoder never leaves.
     - serious
     - Fixed by the schedule change. The lanes finish one subband before the
       next, so every accepted report gives its precoder without further
       input.
     - +test=workload and +test=cases, whose final precoder follows the
       final report with no input after it
   * - 2
     - A register request that is already high when reg_rst_n ends is never
       acknowledged, because the port waits to see it low.
     - serious
     - Fixed in the register bridge. A request that is high when the
       synchronized release arrives is a new request. The wait for a low
       request stays only on the clk side of the crossing.
     - +test=register_reset (request raised during the reset and held until
       acknowledged)
   * - 3
     - L columns with different exponents are summed in one trailing-update
       accumulation before any alignment.
     - serious
     - Fixed by the per-product alignment stage in each lane, between the
       multiplier and the accumulator.
     - +test=cases (case power_spread), bit-exact against the model
   * - 4
     - Y and W have no exponent rule. With K = 1, one beam of amplitude 1/8
       on 16 ports and delta = 1/64, ``|w| = 0.47``, 3.8 times ``|h|``, and
       the weights saturate in the exponent of H.
     - serious
     - Fixed by the Y exponent 0 and the W exponent from the loading, with
       their bounds in the specification.
     - +test=cases (case weak_layers), the accuracy table
   * - 5
     - If the A1 floor compares the upper byte unsigned, a negative diagonal
       (0xFFF0 against floor 0x02) is not replaced.
     - serious
     - Fixed in the specification. The comparison is signed and the field's
       range is 0 to 127.
     - the model's A1 case pivot_floor_02 (negative and zero pivots
       replaced), +test=floor of the A1 bench
   * - 6
     - The discard precoder has no defined length when K is out of range
       (K = 0 gives zero beats, K = 17 gives 136).
     - serious
     - Fixed. A discard precoder is exactly 8 beats of zeros.
     - +test=malformed (K = 0 and K = 17)

Architecture changes
--------------------

The changes below were reviewed in the same way, against the throughput
budget, the bank access rates and the area.

.. list-table::
   :header-rows: 1
   :widths: 22 45 33

   * - Change
     - Reason
     - Cover
   * - sequential subband schedule
     - Second review case 1. The budget for K = 16 stays at about 12,500 of
       16,384 cycles, because the rebuild and the output overlap on the
       other buffer pair.
     - +test=workload
   * - 32-entry lane register file
     - A lane solves a whole right-hand side in place, with one rounding per
       element and no partial-sum exponents. It costs 512 flops a lane, which
       the outline, sized from the synthesized netlist, counts.
     - the CI floorplan check (utilization), +test=workload
   * - three lanes instead of four
     - Four lanes gave 74,636 synthesized cells against an estimate of about
       50,000. Three give 62,109 and 17,091 cycles per 16-layer precoder,
       22% inside the target of 21,845.
     - +test=workload (51,273 lane cycles against 65,536), the CI floorplan
       check

Corrections from the reference model
------------------------------------

Writing the reference model showed five faults in the bit-exact arithmetic
and one in the memory map. The specification holds the corrected rules.

.. list-table::
   :header-rows: 1
   :widths: 22 45 33

   * - Correction
     - Failing case
     - Cover
   * - conjugated error term in the Gram pass
     - The error covariance must match the Gram term ``conj(H_li) H_lc``.
       Unconjugated, the term was off by 1.5 against a magnitude of 1.7 in a
       random 4x4 report.
     - +test=cases, bit-exact against the model
   * - backward-solve product exponent eL_i
     - L_ki lies in column i. With eL_k the workload's first precoder had an
       error of -16 dB.
     - +test=workload, bit-exact against the model
   * - solve frames from the pivot exponent
     - eL_i follows the largest diagonal at or below row i, while L_ii of a
       nearly dependent port is far smaller, so t_i and u_i lost bits.
       ``L_ii <= 2^(1 - e_r(i))`` gives the tight frame.
     - +test=cases (case power_spread), the accuracy table
   * - difference-term exponent per polarization
     - A fixed exponent of 6 kept about 7 bits of T and capped the accuracy
       at about -44 dB.
     - the accuracy table
   * - normalized output power
     - With a fixed exponent of P, a one-layer precoder had a P mantissa of 1
       and its norm was 27% off.
     - +test=cases (case weak_layers, K = 1), the accuracy table
   * - matrix address within a column's words
     - The address cs4(c) + (i >> 2) reached 150 and overlapped the
       descriptors from address 144. Subtracting c >> 2 fills exactly 0 to
       143.
     - +test=cases, gate-level runs of the sign-off tool from random memory

Review of the A1 change
-----------------------

The A1 RTL patch and the floor's rule were reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - A1-1
     - The floor is on at the field's reset value. A field that resets to 0 is
       a floor of 0, so after a reset A1 replaces negative pivots that A0
       discards. In case pivot_discard the pivot -1 of tag 0x902 becomes
       0x00ff and sets FLOOR, and with delta = 0 a four-layer report with
       negative pivots leaves weights instead of a discard precoder.
     - serious
     - The field resets to 0x80 (-128), below every upper byte, so A1 behaves
       as A0 until software writes it. The reference model takes the same
       reset value for A1.
     - A1 bench: +test=cases (pivot_discard at the reset value, A0's weights
       and STATUS), +test=floor (pivot_discard after the field is written
       back to 0x80), +test=registers and the reset runs (reset value 0x80)
   * - A1-2
     - The floor compares the upper byte, so its threshold is
       ``F x 2^(eA_j - 7)`` and rises with the strongest port's power. With
       delta = 0.25, uncorrelated ports at A_jj = 0.75 and ports at about 256
       give eA_j = 5 and pivots of 0x0300, which a field of 5 replaces.
     - serious
     - A0 is frozen and the upper byte is the requirement's own rule, so the
       fix is in the specification. Section "Respin A1" gives the threshold,
       the sizing from the column exponent's offset and the recommended field
       of 1.
     - the model's A1 case pivot_floor_weak_port (that example at a field of
       1, no pivot replaced, A0's weights), run by +test=floor of the A1
       bench

Review of the 1 GHz grade
-------------------------

The plan for the 1 GHz grade bfwc_1g was reviewed against the requirements,
its locked limits and A0's documents and records in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - G-1
     - A grade with 600 ps of setup slack at u_pivot.input_d would leave A1's
       floor, which took 605 ps there in A0 (eco-a1), at about -5 ps.
     - serious
     - The grade keeps the specification's 700 ps at the whole pivot input
       stage. Its flow bounds paths into the stage's data pins to the period
       less 700 ps from the clock tree on.
     - the project's pivot check at 700 ps on the grade's routed layout
   * - G-2
     - A grade configuration that reused design.json would run the bench and
       the workload at 1.111 ns, and the power check fails on a workload more
       than 1% slower than the SDC's clock.
     - serious
     - The grade has its own design file (design_1g.json) with clk at
       1.000 ns, from which the bench takes its period.
     - the grade's whole sign-off (bench, power, IR drop, precoder_time_ns)
   * - G-3
     - A throughput goal with a typed period would pass a grade built at the
       wrong clock.
     - moderate
     - precoder_time_ns is the bench's cycle count times the main mode's
       clk period as the timing check reads it.
     - the goals check of the grade's sign-off
   * - G-4
     - The flow repairs to a 20 ps margin, so endpoints that sign-off passes
       can still be repair targets, and a budget read in sign-off's terms
       alone understates the work.
     - moderate
     - The baseline lists the endpoints by unit and path kind against 0 ps
       and against the flow's margin.
     - the baseline record (grade-00)
   * - G-5
     - reg_clk's 300 ps setup uncertainty was held in func only. The shift
       constraints already set it, so a grade that dropped it would not be
       seen.
     - minor
     - The grade's limits hold reg_clk at 300 ps in shift too.
     - the grade's timing check in shift mode
   * - G-6
     - The pin placer orders the pins by the netlist, so the grade's own
       netlist moved 299 of 335 pins along their edges (grade-05 and the
       hand-off comparison). The grade would not fit A0's slot.
     - serious
     - The grade's floorplan places every signal pin as in A0's placed
       layout.
     - the [frozen] pins and pin_order items of the grade's sign-off, and
       the hand-off LEF and pin order comparison

Review of the compact derivative
--------------------------------

The plan for the compact derivative bfwc_compact was reviewed against the
requirements, its locked limits and A0's documents and records in the same
way.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R22
     - 270 rows put the core top at 73.98 um and the SRAM origin at
       31.98 um, 666.25 M4 pitches. Rounded down, every SRAM stops 12 nm
       short of the north edge; placed flush, every pin is a quarter pitch
       off track. A 306.4 um core also rounds to a die of 23,164.3 um2.
     - serious
     - The row count is 4 mod 8 with A0's core margin. 268 rows and 5716
       sites give a die of 310.824 x 74.52 um (23,162.6 um2, 4.17 to 1).
     - the CI floorplan check of the derivative's placed layout (SRAMs on
       the north edge, on the grid), the goals check of its sign-off
       (die_area_um2)
   * - R23
     - The derivative measures 65.1% by A0's rule, and a check held to
       52 +- 1% fails it. No outline under 23,164 um2 reaches 52%.
     - serious
     - A0's 52% rule stays A0's. The derivative's planned figure (65.1%)
       stands in its own settings, and the check reads it from there.
     - the CI floorplan check of the derivative (64.94% at compact-01)
   * - R24
     - A0's cells at the start need 0.62 to 0.65 of the derivative's free
       area, above A0's placement density of 0.60, and global placement
       stops.
     - serious
     - The derivative sets a placement density of 0.70 with its outline.
       The CI floorplan check fails a start that needs more.
     - the derivative's placement and floorplan check in CI (0.649 of the
       free area)
   * - R25
     - The pin placer orders the pins by the netlist and placement, and
       A0's coordinates put the north pins and the upper west pins outside
       the smaller die.
     - serious
     - Each pin keeps A0's edge, layer and order, read from A0's routed
       DEF. North and south pins keep their x, and the west pins are spread
       again over the shorter edge.
     - the [frozen] ports and pin_order items of the derivative's sign-off,
       the hand-off pin order comparison with A0 (seen to fail on a swapped
       pair)
   * - R26
     - The platform's adjustment of 0.25 on M2 to M7 might be applied after
       the flow's M6 setting of 0.10 and overwrite it. Not confirmed.
     - minor
     - None to the plan. The derivative's global-route record quotes the
       adjustment applied on each layer.
     - the global-route lines in runs/compact_02_closure.rst (M6 10%, the
       others 25%)

Review of release 1.2
---------------------

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - F1
     - The flow's constraints timed scan_en's clk budget into chain 15's
       reg_clk registers through the clk to reg_clk bound, about -50 ps in
       every 1 GHz run, a path that neither mode has.
     - moderate
     - scan_en is held to the register port's budget at the reg_clk
       registers, and each budget is cut from the other clock's registers.
       Every layout changed with it.
     - runs/layout_12_scan_enable.rst (worst flow path of each
       configuration, and each layout rebuilt with the old constraints)
   * - F2
     - make ci ended with a typed line, "ci: 10 passed, 0 failed", which
       counted nothing.
     - minor
     - make ci runs its steps one by one and counts those that passed and
       failed.
     - the CI run's last line, and a run with a failing step
   * - F3
     - The grade's closure record could not give the congestion of its
       earlier runs, because each run overwrote the last one's logs.
     - minor
     - Each layout run's record keeps its global-route congestion lines and
       layer adjustments.
     - runs/compact_02_closure.rst

Review of the low-power revision
--------------------------------

The covers of this table ran in the release 1.4 build: the revision's
sign-off at the release bars (signoff-25), its own checks and the proof of
its RTL against A0's, on the layout of lp-11 (runs/lp_02_closure.rst,
runs/signoff_21_release_1_4.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R27
     - An ICGx1 driving an SRAM clock pin (about 27 fF with wire) gives
       about 240 ps of slew at TT against the 60 ps limit, and about 190 ps
       of delay at SS after the port registers. The SRAM clock steps would
       also find no load on the gated net.
     - serious
     - The gate stands in front of the per-SRAM clock buffer and takes the
       leaf's input net, and the buffer keeps the pin. The SRAM clock steps
       take the gate off the net with the pin and join both after the tree.
       A0's tree database comes out unchanged.
     - the revision's sign-off clocks and slack items (signoff-25), the
       SRAM clock table of runs/lp_02_closure.rst (slew and arrival
       against each bank's port registers), A0's routed DEF hash
   * - R28
     - With the SRAMs as boxes, a proof against A0 cannot see that a bank
       without a clock edge keeps its words and rd_out, for example in the
       first idle cycle after reset.
     - minor
     - The revision's RTL is proved against A0's with the testbench's SRAM
       and clock gate models in place of the boxes.
     - make GRADE=lp equivalence-lp-a0, part of make signoff-lp: the
       revision's RTL proved equal to A0's over the whole top (lp-11,
       doc/lp_equivalence.rst)
   * - R29
     - The plan named 17,091 lane_cycles_per_precoder. That figure is
       bench_precoder_cycles, and lane_cycles_per_precoder is 51,273 with
       three lanes.
     - minor
     - Both are named with their values in the specification.
     - the revision's sign-off goals (lane_cycles_per_precoder at most
       65,536) and bench figures

Review of release 1.4
---------------------

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - G1
     - A1's frozen check failed its layer/M1 item on the respin's V1 vias,
       which the specification's rule for A1 allows, and the pending row
       called it a fault of the sign-off command. The [frozen] table takes
       a list of excepted names with a reason, which had never been tried.
     - serious
     - signoff/bfwc_a1.toml excepts the 46 names that the item printed
       (the change's own nets by their prefix ``a1_``, the rest by name), with
       the reason, and the pending row is gone. The GDS layer check holds
       M1 on those nets.
     - A1's sign-off at the release bars, runs/eco_a1_frozen_except.rst
   * - G2
     - bfwc_lp holds 9,498 hold buffers against A0's 4,919, and the
       closure record gave no cause.
     - minor
     - None in this release. The buffers were counted by the endpoints
       they serve: the SRAMs behind their bank gates are clocked 40 ps
       after the registers at FF (A0 12 ps), and scan hops between the
       small gated clock nets see uncommon clock path. An earlier bank
       clock and a stitch order that keeps each gate's flops together
       would save about 0.09 mW at most, against 13.57 mW of logic.
     - make GRADE=lp hold-classes (scripts/hold_buffer_classes.tcl),
       runs/lp_02_closure.rst section Hold buffers by class
   * - G3
     - The separator row of the README's table of folders had three cells
       for two columns.
     - minor
     - The row has two cells.
     - README, section Layout of the repository

Review of release 1.5
---------------------

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - H1
     - The parity derivative's first layout (parity-01) put the pivot unit
       at the west end of the strip, where the plan keeps the lanes, the
       pivot unit and the sequencer where A0 has them. Nothing in the
       floorplan held the units.
     - minor
     - Global placement goes on from A0's global placement
       (flow/place_seed.tcl, parity-03), and the flow holds the pivot
       input stage at 700 ps from the clock tree on, since the forward
       capture registers drift towards their sources (683.2 ps unheld).
       The layout has 11% more wire than parity-01.
     - doc/placed_parity.png against doc/placed.png; the pivot input
       stage in the own checks (768.9 ps); runs/parity_03_placement.rst
   * - H2
     - The interface description said that the order of the weight
       writes is not part of the interface, yet named the beat that a
       write number cuts for a layer alone in its group, which needs that
       order.
     - minor
     - The description gives the order for such a layer (groups in layer
       order, word 15 first) and leaves only the order among a group's
       layers free.
     - the cases run's weight injections with a known beat
   * - H3
     - The parity bench left untested a cut at beat 0 of a multi-layer
       precoder, an injection armed while its bank is written and a clear
       of STATUS.PARITY near a failing read.
     - minor
     - The cases run sweeps all 32 weight writes of one channel bank in a
       two-layer report (every beat cut twice, beat 0 included), cuts
       reports of 2 to 16 layers at a random weight write, arms nine
       injections during writes against the interface's window, and
       clears the flag near five failing reads. Two failing reads in one
       cycle, a clear in the very cycle of a failing read and the count's
       wrap stay untested, with the reasons in the bench's notes.
     - the derivative's bench check (parity_injected 97, missed 0,
       signoff-36 and the release build)
   * - H4
     - CI on the head of main after release 1.5 took 1,297 s, over the
       20 minutes that the project aims at.
     - minor
     - CI runs four lanes after A0's placement, with four cores for each
       sign-off step.
     - the README's CI figure (15 min 32 s on a clean clone of 341fa29)

Review of the parity derivative
-------------------------------

The covers of this table ran in the release 1.6 build, on the derivative's layout of parity-03:
its whole sign-off at the release bars (signoff-42), the sign-off's bench, coverage and mutant
checks, and its own checks (runs/signoff_37_release_1_6.rst). The first covers ran on parity-01
(signoff-33, runs/parity_02_closure.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R30
     - With the injections spread over several runs, the sign-off takes
       each parity figure from one run only and never sums them, so a
       count can fail its goal and a miss in another run goes unjudged.
     - serious
     - Every injection is in the cases run, which alone prints
       ``FIGURE parity_injected`` and ``FIGURE parity_missed`` and fails by
       itself on any miss. The workload run is A0's.
     - the derivative's bench check and its two goals: 97 injected
       (at least 34), 0 missed, signoff-42
   * - R31
     - Write and read trees that share one wrong bit range agree with each
       other, so injecting parity bits alone would not find a data bit
       left out of both.
     - serious
     - PARITY_INJECT inverts any bit 0 to 33 after the parity bits are
       formed. The cases run injects every bank, both halves and every bit
       position.
     - the cases run's injections and FIGURE lines, signoff-42; the sign-off's
       mutant draw, whose mutants in the upper half's write parity tree,
       the injection's bit decode and register and the output unit's cut
       were all caught
   * - R32
     - A precoder cut by a failing read of the output unit carries the
       flag only from the failing beat on, which a receiving block that
       decides at the first beat would use.
     - serious
     - The specification, the interface description and the integration
       notes state the final-beat rule as a requirement on the receiving
       block.
     - the cases run's weight injections, checked beat by beat (beat 0,
       the final beat, and beats 121, 124 and 127 of a 16-layer
       precoder), and its sweep of a two-layer precoder, which cuts every
       beat twice, beat 0 included; doc/interface.rst and
       doc/integration.rst, sections on the parity derivative
   * - R33
     - The locked registers run probes 0x0006 and 0x0007 and compares
       CAPABILITY whole, so on the derivative it arms an injection and
       fails.
     - minor
     - The derivative's bench patch probes other unlisted addresses,
       checks the new registers' reset values, read-back and self-disarm,
       and expects CAPABILITY bit 8. The changed checks are listed in the
       bench's notes.
     - the derivative's registers run, signoff-42
   * - R34
     - The area, the tree delay and the SRAM master named in the released
       scripts were misstated or fixed in the plan.
     - minor
     - The start is derived from the LEF footprint (53.5% planned, 53.82%
       measured on parity-01, 54.34% on parity-03). The write parity is formed between bank_data and wd_in,
       where A0's placed timing leaves 639 ps at SS (signoff-21). The SRAM
       master is one setting whose default is A0's, and the derivative's
       [[macro]] entry stands in its own configuration.
     - the CI floorplan check; the routed DEFs of A0, A1, the grade, the
       compact derivative and the low-power revision, byte for byte those
       of release 1.4 in the release 1.5 and 1.6 builds
