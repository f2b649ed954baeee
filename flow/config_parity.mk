# PARITY DERIVATIVE
# bfwc_parity keeps A0's outline, pins and every setting above but the SRAM master, which the
# Makefile names (fakeram7_256x34, 8.93 x 42 um against 8.36 x 42).

# SRAM ROW
# The row keeps A0's west end and channel settings, so the CSI pins stay west of it. The macro
# placer snaps each SRAM to the site grid, which gives 14.02 um channels between the wider macros
# (A0 has 14.05) and 4.08 um pair gaps, so the row grows east by 6.51 um rather than 12 x 0.57.
# A channel row segment is 10.02 um between the 2 um row halos and takes one tap in its middle.

# GRID
# The SRAM grid's M5 straps at 2.16 um pitch (flow/pdn.tcl) put four of each net over the 8.93 um
# macro, as over A0's, and each reaches all of the macro's M4 supply bars.

# START
# Cells, taps and SRAMs fill 54.1% of A0's core at the placed start, from A0's 14,567.0 um2 with
# 287.28 um2 more of SRAM footprint and 300.6 um2 of parity logic, as synthesis gives it. The
# floorplan check holds the derivative to that figure within 1%.
export START_UTILIZATION_PCT = 54.1

# PLACEMENT
# The plan keeps the lanes, the pivot unit and the sequencer where A0 has them, so global
# placement goes on from A0's global placement (flow/place_seed.tcl), which lies beside the
# placed layout that gives the pins.
export PLACE_SEED_DEF = $(dir $(PIN_SOURCE_DEF))3_3_place_gp.def
# From A0's places the forward capture registers were drawn 135 um west towards their sources,
# and the pivot input stage ended at 683 ps at SS in the first such run, so the flow holds the
# stage at the specification's 700 ps from the clock tree on, as for the 1 GHz grade.
export PIVOT_STAGE_RESERVE_PS = 700
export KEEP_PORT_BUFFERS = 1
