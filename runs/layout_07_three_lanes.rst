Placement of the three-lane netlist
===================================

With LANES = 3 the synthesized cell area fell from 10,606 to 8,829 um2, so the core
was sized again by the 52% rule. It kept the 300 rows (81.0 um) and took the growth
factor measured on the four-lane netlist (synthesized area to placed area with
SDFHx1 flops, sizing, port buffers, taps and spares: 1.175) to get about 10,360 um2
of standard cells. With the SRAMs at their LEF size this gives a 346.0 um wide core
(6,408 sites), aspect 4.27.

The first check on it failed on the scan chains::

    FAIL  16 chains scan_in to scan_out, one clock each: {chain 14 does not reach scan_out[14]} {chain 14 clocks '', wanted clk}
    FAIL  every scan flop in a chain: 760 of 11479 outside

Placement repair had driven scan_in[14] to the first flop of its chain, at the east
end, through four inverters, one of them a CKINVDCx20. The check's chain trace
followed BUF, INV and HB cells but not CKINV. With CKINV added the trace reaches
scan_out[14] and every rule passes::

    pass  utilization 52 +- 1 % after swap and spares: 51.91 % (cells, taps and SRAMs 14549.1 um2, core 346.0 x 81.0 um)
    pass  aspect ratio >= 4: 4.27
    pass  16 chains scan_in to scan_out, one clock each: lengths 761 761 761 761 761 761 761 761 761 761 761 760 760 760 760 68
    pass  spare share 2 to 3 %: 2.48 % (253.2 um2 of 10221.7 um2, 33 clusters)

Timing at SS with the func constraints, ideal clocks, OCV and uncertainty::

    wns 36.3 ps
    tns 0.0 ps
    worst hold slack 22.3 ps (ideal clocks, before hold repair)
    into the stage      841.7 ps  u_pivot.forward_d[12]$_DFFE_PP_/QN -> u_pivot.input_d[12]$_DFF_P_/D

The worst paths are a lane's 16x16 product stage (a_re to prod_rr, 36 ps) and the
alignment shifter (m_shift to aligned_re, 56 ps), then the sequencer's operation
generator (55 ps). Not run here: clock tree, routing, hold at FF.
