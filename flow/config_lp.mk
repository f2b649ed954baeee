# LOW-POWER REVISION
# bfwc_lp keeps A0's outline, pins and every setting above. Its clock gates and held registers
# leave fewer cells than A0's: cells, taps and SRAMs fill 51.1% of A0's core at the placed start
# (run lp-11), and the floorplan check holds the revision to that figure.
export START_UTILIZATION_PCT = 51.1
