Setup repair after detailed placement
=====================================

After the core was widened (``layout_01_core_size.rst``) the placed design
still missed setup by 11.5 ps at SS in the lane multipliers::

    wns -11.5 ps
    tns -38.4 ps
      u_lane[1]     -11.5 ps  u_lane[1].u_mac.a_re[9]$_DFF_P_/QN -> u_lane[1].u_mac.prod_ri[30]$_DFF_P_/D

The stock placement stage repairs only slew, capacitance and fanout after
global placement, and leaves setup to the clock tree stage. This run adds one setup
repair on the legal placement, with the flow's constraints, followed by
detailed placement, in the hook after detailed placement. It took 15 s on four
threads and lowered the cell area by 46 um2, since it also downsizes where
paths meet.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - worst hold, ideal clocks (ps)
     - pivot input stage (ps)
   * - without repair
     - -11.5
     - -38.4
     - not reported
     - 866
   * - with repair
     - 26.7
     - 0.0
     - 10.3
     - 869

The repair rebuilds some logic cones and swaps pins. The placed netlist, with
the scan swap, the chains, the spares and this repair, was proved equivalent to
the synthesized netlist with scan_en held low and the scan outputs removed from
both. The proof against the RTL waits for the next synthesis, since the RTL
has changed since this netlist was made. Hold is repaired after the clock tree
and is only reported here.
