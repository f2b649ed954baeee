# OUTLINE
# A0 at 900 MHz in at most 80% of A0's die, set by CORE_GRID alone (sites by rows, with A0's
# core margin of 1.08 um). 268 rows (4 mod 8, so that with the SRAMs' top edge on the core's
# their M4 pins stay on track) and 5716 sites give a core of 308.664 x 72.36 um and a die of
# 310.824 x 74.52 um: 23,162.6 um2 and 4.17 to 1. A0's 14,549 um2 of cells, taps and SRAMs at
# the placed start fill 65.1% of that core.
export CORE_GRID = 5716 268
CORE_MARGIN = 1.08
outline = $(shell awk -v sites=$(word 1,$(CORE_GRID)) -v rows=$(word 2,$(CORE_GRID)) -v margin=$(CORE_MARGIN) \
  'BEGIN { printf "%.3f %.3f", margin * $(1) + sites * 0.054, margin * $(1) + rows * 0.27 }')
export CORE_AREA = $(CORE_MARGIN) $(CORE_MARGIN) $(call outline,1)
export DIE_AREA = 0 0 $(call outline,2)
export START_UTILIZATION_PCT = 65.1

# PINS
# Each pin keeps A0's edge, layer and order (flow/pins.tcl).
export PIN_SOURCE_MODE = order

# PLACEMENT
# The free area (core less the SRAMs with their halos and the taps) is about 15,650 um2 for about
# 9,660 um2 of cells after the scan swap (0.62) and about 10,220 um2 after spares and repair
# (0.65), so A0's 0.60 stops global placement.
export PLACE_DENSITY = 0.70
