Sign-off of A0 from a clean checkout
====================================

signoff-01 was run on a layout that make had built stage by stage on one machine. For
signoff-02, main was cloned at commit ea9161d (the locked limits with the outline goal, and
`make signoff` pinned to six cores) into a fresh folder, build/ was made a link to an empty folder
under /var/cache, and `make signoff` ran once, start to end, with the default THREADS=4 and no
stage run by hand. It took 31 min 15 s of wall time: synthesis 12 s, the layout to GDS 2 min 10 s,
the whole sign-off 28 min and the project's own checks 34 s. The run ended::

    PASS  mutants      2 of 2 items passed, 1696 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bfwc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    ...
    PIVOT SLACK PASS: 795.0 ps into u_pivot.input_*, at least 700 ps in .../build/flow/final/bfwc.def
    OWN CHECKS PASS

Repeatability
-------------

The record check compared the run's figures with runs/signoff.csv and passed, and every
recorded figure came out exactly as in signoff-01, not only within the tolerance. The
synthesized netlist is byte-identical to the one of signoff-01, and the routed netlist, DEF and
SPEF differ only in their header lines. The build therefore repeats from committed files at the
pinned thread count, and nothing was recorded again.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - signoff-01
     - signoff-02
   * - setup slack, worst (func, SS)
     - 66.4 ps
     - 66.4 ps
   * - hold slack, worst (func, FF)
     - 11.2 ps
     - 11.2 ps
   * - clock latency, skew, slew (TT)
     - 414 ps, 26.0 ps, 30.2 ps
     - 414 ps, 26.0 ps, 30.2 ps
   * - port skew
     - 14.1 ps
     - 14.1 ps
   * - power on the workload (SS)
     - 94.29 mW
     - 94.29 mW
   * - static IR drop, worst rail
     - 0.98% (6.2 mV)
     - 0.98% (6.2 mV)
   * - DRC violations outside the stock classes
     - 0 (63 of 315 windows)
     - 0 (63 of 315 windows)
   * - synthesized cells, placed cells
     - 62,021, 74,200
     - 62,021, 74,200
   * - cell area, die area
     - 10,837.7 um2, 28,955.6 um2
     - 10,837.7 um2, 28,955.6 um2
   * - lane cycles per precoder
     - 51,273
     - 51,273
   * - wire length
     - 443,110 um
     - 443,110 um
   * - mutants caught (all, control)
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20
   * - lines and branches reached
     - 97.9%, 96.1%
     - 97.9%, 96.1%
   * - whole run
     - about 23 min of sign-off
     - 31 min 15 s, make signoff from a clean checkout

The signoff-01 record said 27 of 30 mutants over all modules; its report said 28 of 30, which is
the correct figure.

Release bars
------------

`signoff run signoff/bfwc.toml --release` on the same build gave SIGNOFF PASS with the same 29
checks in 30 min 41 s. At this size the release bars add no check and no sample: DRC still ran
on 63 of the 315 windows. Nothing went into signoff/pending.

Mutant survivors
----------------

Six mutants survived in signoff-02, two over all modules and four in control logic. A directed
check in the workload run now catches survivor 23; the other five change no output under the
interface description's protocol, for the reasons below. The RTL was not changed for any of
them. With the check added, `signoff run --only design,bench,mutants` gave 29 of 30 and 16 of
20.

.. list-table::
   :header-rows: 1
   :widths: 6 14 8 28 44

   * - No.
     - Module
     - Line
     - Mutation
     - Test, or why no test can see it
   * - 23
     - bfwc_seq
     - 1358
     - ``g_op.read_mask`` bit of bank 4 inverted in the write queue's conflict check
     - Caught by the workload run: every computed subband gets one extra stall at the end of
       the first group's backward solve, so the interval between final beats is 17,092 cycles.
       ``check_workload_interval`` requires exactly the 17,091 of the specification's
       schedule with three lanes. No weight changes, because no read of that bank follows a
       write to the same address.
   * - 31
     - bfwc_seq
     - 1319
     - the late-store address of bank 1 from lane 0 stuck at 0
     - Equivalent. Late stores come only from lane 0 in the trailing update, whose schedule is
       the same in every subband. In the ten cycles that a late store stays queued, nothing
       reads its element or address 0 of bank 1; a probe over 2,586 late stores found none.
   * - 97
     - bfwc_pivot
     - 260
     - ``forward_diagonal`` captured in every cycle, not only at ``start``
     - Equivalent in A0. The flag only gates the discard check, which the sequencer reads only
       during the factorization. The one pivot without the flag is the output scale's, whose
       result is taken nine cycles later in the scale phase, so the changed flag is never read.
       In A1 the floor reads the same flag, and the A1 floor runs test it.
   * - 99
     - bfwc_seq
     - 1020
     - ``kind == K_LOAD`` stuck at 0 (a port pair never missing)
     - Equivalent. Port pairs 0 and 1 are loaded before the forward solve starts, and each
       later pair is loaded at least as fast as the solve reaches it, so the condition is never
       true. Its branch is unreached in the coverage report.
   * - 108
     - bfwc_seq
     - 1694
     - ``scale_busy`` stuck at 1
     - Equivalent. It is read only with ``pivot_valid`` in the scale phase, and the only pivot
       result in that phase is the output scale's own.
   * - 110
     - bfwc_reg_cdc
     - 110
     - ``port_accept`` inverted as the load condition of ``held_wdata``
     - Equivalent under the interface's protocol and clocks, not for every input sequence.
       The core reads ``held_wdata`` two or three clk cycles after the request crosses, and from
       the edge after acceptance the mutant holds ``reg_wdata``, which the master keeps stable
       until ``reg_ack``. A difference needs ``reg_wdata`` to change before the acknowledge,
       which the interface forbids.

Thinnest figure: hold at FF
---------------------------

The ten worst hold endpoints of signoff-02 (func mode, FF, the sign-off command's own report and
extraction):

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Slack
     - Class
     - Endpoint, from
   * - 11.2 ps
     - scan path
     - ``u_out.next_data[55]/SI``, from the port ``scan_in[0]``
   * - 13.5 ps
     - scan path
     - ``u_lane[2].u_unit.regfile[1][17]/SI``, from ``u_lane[1].u_unit.regfile[2][25]``
   * - 16.2 ps
     - SRAM input
     - ``u_xbar.u_bank[3].u_mem``, from ``u_xbar.bank_data[98]``
   * - 16.2 ps
     - SRAM input
     - ``u_xbar.u_bank[3].u_mem``, from ``u_xbar.bank_data[103]``
   * - 16.8 ps
     - SRAM input
     - ``u_xbar.u_bank[7].u_mem``, from ``u_xbar.bank_data[231]``
   * - 18.1 ps
     - scan path into a synchronizer
     - ``u_reg_cdc.reg_up/SI``, from the port ``scan_in[15]``
   * - 19.3 ps
     - scan path
     - ``u_reg_cdc.held_wdata[1]/SI``, from ``u_reg_cdc.held_addr[0]``
   * - 19.7 ps
     - scan path
     - ``u_reg_cdc.held_wdata[3]/SI``, from ``u_reg_cdc.held_wdata[1]``
   * - 20.2 ps
     - port register
     - ``u_reg_cdc.held_wdata[0]/D``, from the port ``reg_wdata[0]``
   * - 20.4 ps
     - port register
     - ``u_reg_cdc.held_addr[13]/D``, from the port ``reg_addr[13]``

Scan shift paths hold six of the ten, two of them from the chain's input port. No functional
register-to-register path and no synchronizer's data input is among them. The project's own
report at FF with the flow's extraction (`make hold-report`) puts the same scan path first at
13.9 ps; its extraction has 8% more capacitance than the sign-off command's.

What this run leaves out
------------------------

- SRAM timing and power rest on the typical-only fakeram view and are estimates.
- DRC ran on 63 of the 315 windows, also with `--release`.
- 971 of 35,028 compare points of the RTL check rest on 64 random runs of 20,000 cycles; the
  first sign-off record lists them by unit.
- The testbench changes made after commit ea9161d (random start values, the per-cycle reset
  sweeps, the random data run and the directed check above) are not in this run; they ran in
  `signoff run --only design,bench,coverage,mutants` on the later commit, and they run again in
  the release build of both revisions.
