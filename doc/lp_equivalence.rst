Low-power revision against A0
=============================

The low-power revision bfwc_lp is A0's RTL with the patch of ``lp/`` applied. Each of the twelve
banks gets a clock gate (``bfwc_icg``, SE tied low) enabled by its ce_in, which comes straight
from the register ``u_xbar.bank_ce[k]``. The reset synchronizer keeps its bypass term as a net
of its own. The bank address and write data registers and each stage of the sequencer's store
and pivot delay lines load only at the edges at which their next value differs from the held
one. The revision must behave as A0 at every port, clock for clock.

Why the models are needed
-------------------------

With the SRAMs as boxes a proof cannot see that a bank without a clock edge keeps its words and
rd_out. In the first idle cycle after reset, with bank_ce low, A0's bank gets an edge and the
revision's does not. The proof therefore reads the testbench's SRAM model
(``tb/models/fakeram7_256x32.sv``, which holds rd_out while ce_in is low) and its clock gate
model (``tb/models/ICGx1_ASAP7_75t_R.sv``, a latch open while the clock is low) in both designs.
The files are read where they lie and are not copied.

What the check runs
-------------------

``make equivalence-lp-a0`` writes each design flat with the models in place, the revision's also
as generic gates from the first bit-level stage of synthesis, and runs two proofs:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Job
     - Golden
     - Candidate
   * - translation
     - the revision's RTL
     - the revision's RTL in generic gates
   * - revision
     - A0's RTL
     - the revision's RTL in generic gates

The gate form is needed because the checker takes no word-level candidate. Both jobs start from
rst_n and reg_rst_n held low for four ticks, with clk and reg_clk as clocks, registers free (not
paired by name), and the one-way claim that every power-up of the candidate acts as some
power-up of the golden. Glitches on clocks and resets are not looked for. The job files,
reports and logs stay in ``build/lp/equivalence/lp_a0/``, and the verdict lines of a pass in
``build/lp/equivalence/lp_a0.pass``. The target fails unless both jobs end equivalent.
``LP_RTL_FILES``, ``LP_EQUIVALENCE_MODELS`` and ``LP_EQUIVALENCE_DIR`` take other inputs for a
trial. The tools and their settings are described in the README of ``tools/``.

Verdicts
--------

All runs are on four threads unless noted.

.. list-table::
   :header-rows: 1
   :widths: 44 16 12 28

   * - Run
     - Revision
     - Time
     - Result
   * - whole top, translation
     - c18b7e2 (gates only)
     - 79 s
     - equivalent
   * - whole top, revision
     - c18b7e2 (gates only)
     - 182 s
     - equivalent
   * - whole top, translation
     - ec2f02f
     - 124 s
     - equivalent
   * - whole top, revision, budget 3600 s
     - ec2f02f
     - 2445 s
     - no answer
   * - unit bfwc_xbar, revision, two threads, budget 1200 s
     - ec2f02f
     - 961 s
     - no answer
   * - unit bfwc_seq, revision, two threads, budget 1200 s
     - ec2f02f
     - 1100 s
     - no answer
   * - unit bfwc_sram (bank wrapper), revision, two threads
     - ec2f02f
     - 20 s
     - equivalent
   * - whole top, translation
     - lp-08 (gates and reset bypass)
     - 88 s
     - equivalent
   * - whole top, revision
     - lp-08 (gates and reset bypass)
     - 218 s
     - equivalent
   * - whole top, translation
     - lp-11 (releases 1.4 to 1.6)
     - 85 s
     - equivalent
   * - whole top, revision
     - lp-11 (releases 1.4 to 1.6)
     - 194 s
     - equivalent
   * - whole top, translation
     - release 1.7 (the revision as signed off, signoff-47)
     - 218 s
     - equivalent
   * - whole top, revision
     - release 1.7 (the revision as signed off, signoff-47)
     - 358 s
     - equivalent

The revision with the bank clock gates alone (commit c18b7e2) is proved equal to A0 over the
whole top in about 4.5 minutes. Commit ec2f02f also held the bank address, write data and
sequencer registers where they could not matter, and gave no answer: a held bank address
equals A0's only while its bank is selected, and the checker found no such relation between
the registers within the budget. Those loads were taken out. The revision as it stands (the
patch of lp-11, runs/lp_02_closure.rst, on the RTL of release 1.7) loads its registers only
where the next value differs from the held one, so every register equals A0's in every cycle,
and its RTL is proved equal to A0's over the whole top: ``make GRADE=lp equivalence-lp-a0``
passes, in 9.6 minutes in the release 1.7 build.

With the gates alone, a proof with both designs started by the reset (instead of the one-way
claim) and one that looks for glitches on clocks each gave no answer within 30 minutes on two
threads.

Bad inputs
----------

Each check was run once on an input that must fail. The bad files were written into the build
folder, not the repository.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Bad input
     - Time
     - Result
   * - bank wrapper whose gate takes the inverse of ce_in
     - 5 s
     - not equivalent at rd_out[0]
   * - SRAM model that loads rd_out at every edge, in both designs
     - 6 s
     - not equivalent at rd_out[10]

The bank wrapper runs use the target's own script with the top ``bfwc_sram``, no reset, and the
revision's file list with the wrapper or the model replaced. The commands are given in the
README of ``tools/``, section "Low-power revision against A0".

The whole-top target was run on two bad copies of the revision of lp-11, written
outside the repository, with ``LP_RTL_FILES`` naming the copy and ``LP_EQUIVALENCE_DIR`` a
folder of its own, on two threads:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Bad input
     - Time
     - Result
   * - reset synchronizer whose bypass term is rst_n_async OR test_mode
     - 11 s (translation 108 s)
     - not equivalent at reg_rdata[10]; make fails
   * - bank write data whose enable leaves out bit 31
     - 2,882 s (translation 110 s)
     - no answer (exit 2), no relation between the registers found; make fails

The target fails on both, but only the first is a difference found. In the second the
write data's bit 31 stays at its old value while the others load, and the difference reaches a
port only after a store, a read of that word and the computation behind it. The checker found
neither that trace nor a proof within its budget, so a fault of this kind shows as no answer,
which the target counts as a failure and never as a pass.

What is not proved
------------------

* Glitch freedom of the gated bank clocks: the jobs run with ``control_rule: off``. The
  sign-off's slack check times each gate's enable against its clock (gating checks).
* That the revision equals A0 from any power-up. The claim is one-way: every run of the
  revision that starts with four ticks of reset acts as some run of A0.
* That every gate's enable is its bank's ce_in register and its clock is clk, by a structural
  check of the netlist. The whole-top proof covers it at the RTL, and the revision's routed
  netlist is proved against its own RTL in its own checks.
