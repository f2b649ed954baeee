First whole sign-off of A0
==========================

`signoff run signoff/bfwc.toml` ran on the routed layout-13 (netlist of the RTL
at commit 1ea215c, synthesized with three lanes), with six cores. The first run
passed every check but one::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bfwc: run once with --record, and commit it

The project had no recorded figures yet, so it ran again with `--record`, which
wrote runs/signoff.csv from that run's figures. Nothing else changed between the two
runs, and both read the same figures. The second run ended::

    PASS  ir           2 of 2 items passed, 964 s
    PASS  gatesim      22 of 22 items passed, 1129 s
    PASS  drc          3 of 3 items passed, 1147 s
    PASS  clocks       16 of 16 items passed, 1325 s
    PASS  mutants      2 of 2 items passed, 1392 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bfwc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (signoff-01)
     - value
   * - setup slack, worst mode and corner (func, SS)
     - 66.4 ps
   * - hold slack, worst (FF)
     - 11.2 ps
   * - clock latency, skew, slew at TT
     - 414 ps, 26.0 ps, 30.2 ps
   * - port skew
     - 14.1 ps
   * - power at SS on the workload
     - 94.3 mW (78.6 mW of it the SRAMs at 4 mW each plus their Liberty power)
   * - static IR drop, worst rail
     - 0.98% (6.2 mV)
   * - DRC violations outside the stock classes
     - 0 (on 63 of 315 windows)
   * - placed cells, utilization
     - 74,200, 54.1%
   * - lane cycles per precoder
     - 51,273 (limit 65,536)

The project's own checks (`make own-checks`) passed on the same routed design:
scan shift through all sixteen chains, the four-state reset simulation on the
synthesized and routed netlists, SLVT share 0.00% of 74,200 cells, clock port
registers within 15.6 ps of the mean, and 795.0 ps into the pivot input stage.

What this run leaves out: the SRAM timing and power rest on the typical-only
fakeram view and are estimates; DRC ran on a fifth of the die's windows; the A1
respin, its configuration and its sign-off are not built yet; 971 of 35,028
compare points of the RTL check rest on 20,000 random cycles, not on a proof.
Six mutants survived within the bars (28 of 30 and 16 of 20 caught); they are
listed in the report and want better tests.

The 971 compare points that the RTL check left to its 64 random runs of 20,000
cycles are listed in the check's points file. Every one is a register of an
arithmetic datapath, most of them at the inputs or outputs of a multiplier. The
random runs found no difference in them.

.. list-table::
   :header-rows: 1

   * - unit
     - points
     - registers
   * - lanes 0, 1 and 2
     - 200, 202, 206
     - multiplier operands (``a_*``, ``b_*``), partial products (``prod_*``) and
       combined product (``product_*``)
   * - output unit
     - 111
     - output scale partial products (``m1_upper``, ``m1_lower``) and their sum
       (``m2_product``)
   * - CSI unit
     - 92
     - beam phase (``b_psi``), amplitude by twiddle products (``d_upper_*``,
       ``d_lower_*``) and beam sum (``e_sum_*``)
   * - pivot unit
     - 81
     - Newton step products (``square``, ``partial_high``, ``partial_low``) and
       result (``r_m``)
   * - sequencer
     - 79
     - bank address fields of the generated operation (61 bits of ``g_op``), two
       shift bits of ``i_op``, one write queue address bit, and 15 bits of the
       output power sum (``power_acc``)
