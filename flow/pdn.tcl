# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Pitches are set for the 3% static drop per rail at SS (18.9 mV). With logic
# at about 6.4 uA/um2 and the SRAMs at 18 uA/um2 (4 mW each), the estimate is
# 0.4 mV along the M1/M2 rails between M5 straps, 0.9 mV in the M2-M5 via
# stack, 0.5 mV on M5, 0.7 mV on M6 (1.9 mV over an SRAM) and about 1 mV in
# the upper vias, so about 5 mV at worst per rail, fed from the M7 pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 arrays stand 34 nm apart, and the DRC deck wants 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM GRID
# M5 straps over each SRAM join its M4 supply bars to the core grid's M6. The
# halo below the SRAM is narrower, so that the core's M5 straps still reach the
# top rail of the rows under it.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_MASTER) \
  -halo {2.0 1.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
