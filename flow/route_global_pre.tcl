# LAYER ADJUSTMENTS
# Nets that cross the SRAM row run horizontally over the SRAMs on M6 alone,
# between the grid's straps, and with the stock reserve of a quarter of the
# tracks a few gcell edges at the SRAMs' pin edges overflowed by a track. M6
# is used to about a third, so it keeps a tenth in reserve; detailed routing
# still closes in five passes.
set_global_routing_layer_adjustment M6 0.10
