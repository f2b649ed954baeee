Layout checks on bad inputs
===========================

The step after global placement stops the flow on an unconstrained endpoint,
a constraint that matches nothing, an illegal macro or an unconnected supply,
and the floorplan check fails a placed design that breaks a floorplan or scan
rule. Each was run once on a deliberately wrong input, made in a scratch
folder under the build tree from the first full-size netlist and the current
scripts.

.. list-table::
   :header-rows: 1

   * - bad input
     - what stopped it
   * - output delays of the weight stream removed from the flow's SDC
     - after global placement: ``CHECK FAILED timing`` with 146 unconstrained
       endpoints, flow exit 2
   * - ``set_false_path -to [get_ports wgt_nothing]`` added to the SDC
     - after global placement: ``CHECK FAILED constraints: 'get_ports
       wgt_nothing' matches nothing``, flow exit 2
   * - bank 0 moved onto bank 10 before global placement
     - after global placement: ``CHECK FAILED macros ... overlap``, flow exit 2
   * - SRAM grid without its M4-M5 vias
     - after global placement: ``CHECK FAILED supply: VDD grid`` and ``VSS
       grid``, flow exit 2
   * - SRAM row placed past the core (``SRAM_ROW_X=300``)
     - macro placement itself refused it, flow exit 2
   * - core 439 um wide and SRAM channels of 10 um
     - floorplan check: utilization 45.97% and six channels of 10.05 um,
       exit 1
   * - bank 8 unmirrored, taps of one channel replaced by fillers, and
       ``MAX_ROUTING_LAYER = M8`` in a copy of the settings
     - floorplan check: routing layer, pair 0 orientation ``R0 R0``, 163 of
       978 channel row segments without a tap, exit 1
   * - one spare flop's clock moved behind a clock gate, one spare input
       taken off its tie cell
     - floorplan check: ``1 gated or on another clock`` and ``1 not tied``,
       exit 1

A supply pin taken off its net before the spares were inserted was not
caught: the spare insertion runs ``global_connect``, which joins it again. The
check of each cell's supply pins therefore guards only against cells that no
connection rule covers. Cells are not on their rows yet after global
placement, so the grid is checked there as at the floorplan, and the hook
after detailed placement checks the cells on the rails.
