Pivot floor field beside the pivot input stage
==============================================

The respin compares the eight-bit pivot floor field with the diagonal on its
way from ``forward_d`` into ``input_d`` in the pivot unit, and muxes the field
in, from spare MAJ and AO22 cells of the cluster nearest to that stage. The
placer had put ``forward_d`` and ``input_d`` in the SRAM channel of the COV
pair 3 (banks 3 and 7, x = 234 um), close to the crossbar registers that feed
them, but the field's flops ``floor_q`` by the register file at x = 20 um,
215 um away. The respin's compare path would then start with a 215 um wire
and use up much of the stage's margin.

The flops of the field are only written from the register bus and read back,
so their own paths have a whole period. The hook after global placement now
moves them beside the centre of ``input_d`` before the spares are inserted,
and detailed placement legalizes them there. The floorplan check holds them
within 30 um of the stage.

.. list-table::
   :header-rows: 1

   * - run
     - floor_q to input_d
     - pivot cluster to input_d
     - slack into the stage (ps)
     - WNS (ps)
   * - before
     - 215 um
     - 16.1 um
     - 869
     - 26.7
   * - after
     - 17.5 um at most
     - 13.1 um
     - 859
     - 28.1

The pivot cluster holds 10 MAJ and 10 AO22. The slack into the stage stays
above the 700 ps that the respin needs. The respin's own path does not exist
in this netlist, so its timing is not checked here.
