First routed layouts and their sign-off findings
===============================================

The tree of layout-08 was routed to GDS twice, with the stock reserve and with
M6 at 0.15 (see "Global route overflow at the SRAM pin edges"), both from the
placement of the netlist of 23:35. Detailed routing on M2 to M7 closed in five passes each time, in 12 to
14 s on four threads and 1.5 GB. The antenna check found nothing, as the
platform's LEF has no antenna rules. Fill cells (FILLER and FILLERxp5 only,
because decaps placed after routing can break spacing to the wires), the final
report and the KLayout merge followed. Timing is read on the extracted SPEF at
SS for setup and at FF for hold, with the functional constraints, in a session
for each mode.

.. list-table::
   :header-rows: 1

   * - figure
     - stock reserve (layout-10)
     - M6 at 0.15 (layout-11)
   * - global route overflow
     - 9 edges over the reserve
     - 0
   * - router violations at the end
     - 0
     - 0
   * - WNS at SS, extracted
     - +67.2 ps
     - +17.8 ps
   * - worst hold at FF, extracted
     - +16.5 ps
     - +16.3 ps
   * - pivot input stage at SS
     - 820.2 ps
     - 820.2 ps

The difference in setup comes from the repairs at global route, not from the
wires: the worst path of the second run is a 24-level normalization in the
sequencer (``u_seq.power_acc`` to ``u_seq.power_mant``), which the first run had
sized differently. Setup repair after the tree and at global route now keeps
20 ps in hand (SETUP_SLACK_MARGIN), which gave +37.1 ps on the same database.

The sign-off command, run on the second GDS with the layout and timing checks,
passed slack (all 42 items), placement, grid and routing, and failed two checks::

    FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[15]
    FAIL  parasitics   fail SS: 265 of 74416 loaded nets have no or partial parasitics (unrouted or open?): spare_0_tie_0, ...

- The scan stitch connected each scan_out port to the last flop's output net.
  Placement repair had buffered the long ones, but the reg_clk chain ends beside
  its pin and its flop's output also feeds logic. The stitch now puts a BUFx2 at
  every scan_out pin.
- The spare clusters' tie nets had the names of their tie cells, so the
  extractor's SPEF nodes (``spare_0_tie_0:68``) were read as pins of the cell
  and the nets lost their parasitics. The nets are now named ``spare_N_low_M``.

Both fixes change the placement stage. With them, and with M6 at 0.10, the
flow ran from the floorplan through `make gds` (layout-12): no overflow, no
router violation, +33.2 ps of setup at SS and +16.1 ps of hold at FF. Sign-off
then passed placement, macros, grid, routing, drc (no marker outside the stock
classes, on 63 of 315 windows), lvs, parasitics, electrical, slack, corners,
sdc, constrained and exceptions, and read +45.4 ps of setup at SS and +14.3 ps
of hold at FF. It failed the clock slew at TT::

    FAIL  clocks   fail slew/func/TT: 76.41 ps (at most 60), u_xbar.private_bank_q[17]$_DFF_P_/CLK; 121 of 11491 pins over

That is the subject of the record on the SRAM clock buffers (layout-13). The routed netlist of this run
was proved equivalent to the RTL with scan_en held low and scan_out removed.
Not run here: power, IR drop from the workload, and the function checks on the
final netlist.
