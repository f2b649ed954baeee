Lane count from the first full-size synthesis
=============================================

The lane count is the block's sizing parameter, allowed from 3 to 5. The complete RTL was synthesized
at four lanes first, then at three, at the slow corner with RVT and LVT
cells and before scan, clock tree and repair. Placement adds the SDFHx1 swap, taps,
spares and repair buffers on top of the synthesized count.

.. list-table::
   :header-rows: 1

   * - LANES
     - synthesized cells
     - registers
     - cell area (um2)
     - placed cells (no taps)
     - cycles per 16-layer precoder
     - lane cycles (limit 65,536)
   * - 4
     - 74,636
     - 13,592
     - 10,606
     - not placed at this RTL (an earlier four-lane netlist was, in layout-06)
     - 12,429
     - 49,716
   * - 3
     - 62,109
     - 11,425
     - 8,829
     - 68,481 (layout-07)
     - 17,091
     - 51,273

Three lanes come nearest the specification's estimate of about 50,000 placed cells
and still meet the throughput target of 65,536 / LANES = 21,845 cycles with 22% to
spare, so the package sets LANES = 3. Both figures are well above the estimate.
By unit, the three-lane netlist has 10,900 cells in each lane (1,900 registers, of
which 1,024 are the 32-entry operand register file), 14,200 in the sequencer (2,900
registers, mostly the issue pipeline and the 32 column exponents of each kind) and
4,100 in the CSI unit. The lane register file and the sequencer's operation
pipeline are where a later size reduction would start.

Cycles per precoder are the workload run's figure on the RTL (bench runs of
`signoff run --only bench` at both settings).

Open: the estimate of about 50,000 cells is not met at any allowed lane count.
