run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
layout-01,detailed placement,-0.047,-0.594,,,,16329,layout_01_core_size.rst
layout-02,detailed placement,-0.012,-0.038,,,,16326,layout_01_core_size.rst
layout-03,detailed placement,0.027,0.000,0.010,,,16279,layout_02_setup_repair.rst
layout-04,detailed placement,0.028,0.000,0.028,,,16298,layout_03_pivot_floor.rst
layout-05,detailed placement,0.033,0.000,0.023,,,16541,layout_06_placed_timing.rst
layout-06,detailed placement,0.047,0.000,0.020,,,16669,layout_06_placed_timing.rst
synth-01,synthesis (LANES 4),,,,,,10606,synth_01_lane_count.rst
synth-02,synthesis (LANES 3),,,,,,8829,synth_01_lane_count.rst
layout-07,detailed placement,0.036,0.000,0.022,,,14549,layout_07_three_lanes.rst
layout-08,clock tree,0.027,0.000,0.020,,,14988,layout_08_clock_tree.rst
layout-09,global route (stock reserve),0.015,0.000,0.020,9,,15135,layout_09_global_route.rst
layout-10,routed and extracted (stock reserve),0.067,0.000,0.017,9,0,15135,layout_10_routed.rst
layout-11,routed and extracted (M6 reserve 0.15),0.018,0.000,0.016,0,0,15058,layout_10_routed.rst
layout-12,routed and extracted (M6 reserve 0.10),0.033,0.000,0.016,0,0,15292,layout_10_routed.rst
layout-13,routed and extracted (SRAM clock buffers),0.054,0.000,0.013,0,0,15153,layout_11_sram_clock.rst
signoff-01,sign-off (A0 layout-13),0.066,0.000,0.011,0,0,15153,signoff_01_first_pass.rst
signoff-02,sign-off from a clean checkout (A0 commit ea9161d),0.066,0.000,0.011,0,0,15153,signoff_02_clean_checkout.rst
eco-a1-01,A1 change routed incrementally (plan's gates from the nearest spares),-0.140,-1.018,0.013,,0,15153,eco_a1.rst
eco-a1-02,A1 change with every other net held as special wiring (did not route),,,,,5,15153,eco_a1.rst
eco-a1-03,A1 change held but for nearby nets (81 other nets moved),,,,,0,15153,eco_a1.rst
eco-a1-04,A1 change routed incrementally (comparator in one cluster),0.054,0.000,0.013,,0,15153,eco_a1.rst
eco-a1-05,A1 change with the field's reset gates at its driver,0.054,0.000,0.013,,0,15153,eco_a1.rst
eco-a1-06,A1 change with repeaters every 70 um,0.054,0.000,0.013,,0,15153,eco_a1.rst
signoff-03,release build sign-off of A0 (commit df486ec),0.066,0.000,0.011,0,0,15153,signoff_03_release.rst
signoff-04,release build sign-off of A1 (commit df486ec),0.066,0.000,0.011,0,0,15153,signoff_03_release.rst
signoff-05,release 1.1 build sign-off of A0 (commit cdaab83),0.066,0.000,0.011,0,0,15153,signoff_05_release_1_1.rst
signoff-06,release 1.1 build sign-off of A1 (commit cdaab83),0.066,0.000,0.011,0,0,15153,signoff_05_release_1_1.rst
grade-00,A0's routed layout timed at 1 GHz (baseline),-0.057,-3.294,,,,15153,grade_1g_01_baseline.rst
grade-01,1 GHz routed and extracted (A0's flow at 1000 ps),0.019,0.000,0.015,,0,15479,grade_1g_02_closure.rst
grade-02,1 GHz routed and extracted (pivot stage reserve as uncertainty),-0.012,-0.059,0.002,,0,15425,grade_1g_02_closure.rst
grade-03,1 GHz routed and extracted (pivot stage reserve as a bound),-0.004,-0.009,0.017,,0,15481,grade_1g_02_closure.rst
grade-04,1 GHz routed and extracted (setup margin 40 ps),0.037,0.000,0.017,,0,15485,grade_1g_02_closure.rst
grade-05,1 GHz routed and extracted (synthesis at high effort),0.042,0.000,0.010,,0,15224,grade_1g_02_closure.rst
grade-06,1 GHz routed and extracted (A0's pins),0.022,0.000,0.000,,0,15347,grade_1g_02_closure.rst
grade-07,1 GHz routed and extracted (hold ECO after routing),0.022,0.000,0.018,0,0,15353,grade_1g_02_closure.rst
signoff-07,sign-off of the 1 GHz grade on grade-05 (frozen pins and pin order failed),0.050,0.000,0.010,,0,15224,grade_1g_02_closure.rst
signoff-08,sign-off of the 1 GHz grade on grade-07 (commit 59777f7),0.030,0.000,0.018,0,0,15353,grade_1g_02_closure.rst
signoff-09,release 1.2 build sign-off of A0 (commit 4e80cb3),0.066,0.000,0.011,0,0,15153,signoff_09_release_1_2.rst
signoff-10,release 1.2 build sign-off of A1 (commit 4e80cb3),0.066,0.000,0.011,0,0,15153,signoff_09_release_1_2.rst
signoff-11,release 1.2 build sign-off of the 1 GHz grade (commit 4e80cb3),0.030,0.000,0.018,0,0,15353,signoff_09_release_1_2.rst
layout-14,routed and extracted (scan_en held to each clock's budget in the flow),0.038,0.000,0.017,0,0,15105,layout_12_scan_enable.rst
grade-08,1 GHz routed and extracted (scan_en held to each clock's budget in the flow),0.038,0.000,0.020,0,0,15318,layout_12_scan_enable.rst
compact-01,compact derivative routed and extracted (A0's floorplan in 310.824 x 74.52 um),0.042,0.000,0.013,0,0,15152,compact_02_closure.rst
signoff-12,sign-off of A0 on layout-14,0.046,0.000,0.015,0,0,15105,layout_12_scan_enable.rst
signoff-13,sign-off of A1 made from layout-14 (frozen layer/M1 open),0.046,0.000,0.015,0,0,15105,layout_12_scan_enable.rst
signoff-14,sign-off of the compact derivative on compact-01,0.049,0.000,0.015,0,0,15152,compact_02_closure.rst
signoff-15,sign-off of the 1 GHz grade on grade-08,0.052,0.000,0.018,0,0,15318,layout_12_scan_enable.rst
signoff-16,release 1.3 build sign-off of A0 at the release bars (commit cb6bf46),0.046,0.000,0.015,0,0,15105,signoff_16_release_1_3.rst
signoff-17,release 1.3 build sign-off of A1 (commit cb6bf46),0.046,0.000,0.015,0,0,15105,signoff_16_release_1_3.rst
signoff-18,release 1.3 build sign-off of the 1 GHz grade at the release bars (commit cb6bf46),0.052,0.000,0.018,0,0,15318,signoff_16_release_1_3.rst
signoff-19,release 1.3 build sign-off of the compact derivative at the release bars (commit cb6bf46),0.049,0.000,0.015,0,0,15152,signoff_16_release_1_3.rst
signoff-20,release 1.3 build sign-off of A1 at the release bars (frozen layer/M1 failed),0.046,0.000,0.015,0,0,15105,signoff_16_release_1_3.rst
lp-01,power breakdown of signoff-16 (A0 on the workload at SS),,,,,,15105,lp_01_power_breakdown.rst
lp-02,bank clock gates and synthesis gates of 16 bits and more; power 67.53 mW and logic 14.98 mW on the workload at SS (estimates),0.055,0.000,0.016,,,,lp_02_closure.rst
lp-03,synthesis gates of 8 bits and more; power 66.93 mW and logic 14.38 mW (estimates),,,,,,,lp_02_closure.rst
lp-04,lp-03 with the RTL patch's conditional loads; power 66.74 mW and logic 14.20 mW (estimates),0.042,0.000,0.013,,,,lp_02_closure.rst
lp-05,synthesis gates of 7 bits and more; power 66.44 mW and logic 13.89 mW (estimates); 99.9 ps clock slew at bank 3,,,,,,,lp_02_closure.rst
lp-06,lp-05 with a clock tree of clustered sinks; power 66.73 mW and logic 14.18 mW (estimates),,,,,,,lp_02_closure.rst
lp-07,whole sign-off of lp-05's settings with a BUFx24 behind each bank gate: every check passed but crossings (rst_n reached the core through the merged reset bypass); power 66.4 mW and logic below 14.0 mW (goals passed; estimates),,,,0,0,,lp_02_closure.rst
lp-08,the bank gates and the kept reset bypass alone (conditional loads taken out); power 66.83 mW and logic 14.28 mW (estimates),0.037,0.000,0.007,,,,lp_02_closure.rst
lp-09,lp-08 with synthesis gates of 6 bits and more; power 67.48 mW and logic 14.93 mW (estimates),0.041,0.000,0.015,,,,lp_02_closure.rst
lp-10,lp-08 with synthesis gates of 5 bits and more; power 67.19 mW and logic 14.64 mW (estimates),0.043,0.000,0.010,,,,lp_02_closure.rst
lp-11,lp-08 with the bank address and data and the delay lines loaded only when they change; power 66.12 mW and logic 13.57 mW (estimates),0.053,0.000,0.014,,,,lp_02_closure.rst
lp-12,whole sign-off of lp-11's layout: SIGNOFF PASS; power 66.12 mW and logic 13.57 mW on the workload at SS (estimates),0.061,0.000,0.013,0,0,15304,lp_02_closure.rst
signoff-21,release 1.4 build sign-off of A0 at the release bars (commit 6610ced),0.046,0.000,0.015,0,0,15105,signoff_21_release_1_4.rst
signoff-22,release 1.4 build sign-off of A1 (commit 6610ced),0.046,0.000,0.015,0,0,15105,signoff_21_release_1_4.rst
signoff-23,release 1.4 build sign-off of the 1 GHz grade at the release bars (commit 6610ced),0.052,0.000,0.018,0,0,15318,signoff_21_release_1_4.rst
signoff-24,release 1.4 build sign-off of the compact derivative at the release bars (commit 6610ced),0.049,0.000,0.015,0,0,15152,signoff_21_release_1_4.rst
signoff-25,release 1.4 build sign-off of the low-power revision at the release bars (commit 6610ced); power 66.12 mW and logic 13.57 mW on the workload at SS (estimates),0.061,0.000,0.013,0,0,15304,signoff_21_release_1_4.rst
signoff-26,release 1.4 build sign-off of A1 at the release bars (frozen layer/M1 failed),0.046,0.000,0.015,0,0,15105,signoff_21_release_1_4.rst
signoff-27,A1 at the release bars with the frozen table's except list (46 names; the release 1.4 build's layout): SIGNOFF PASS,0.046,0.000,0.015,0,0,15105,eco_a1_frozen_except.rst
signoff-28,release 1.5 build sign-off of A0 at the release bars (commit 4dcf2bc),0.046,0.000,0.015,0,0,15105,signoff_28_release_1_5.rst
signoff-29,release 1.5 build sign-off of A1 at the release bars with the frozen table's except list (commit 4dcf2bc),0.046,0.000,0.015,0,0,15105,signoff_28_release_1_5.rst
signoff-30,release 1.5 build sign-off of the 1 GHz grade at the release bars (commit 4dcf2bc),0.052,0.000,0.018,0,0,15318,signoff_28_release_1_5.rst
signoff-31,release 1.5 build sign-off of the compact derivative at the release bars (commit 4dcf2bc),0.049,0.000,0.015,0,0,15152,signoff_28_release_1_5.rst
signoff-32,release 1.5 build sign-off of the low-power revision at the release bars (commit 4dcf2bc); power 66.12 mW and logic 13.57 mW on the workload at SS (estimates),0.061,0.000,0.013,0,0,15304,signoff_28_release_1_5.rst
parity-01,parity derivative routed and extracted (A0's floorplan and pins with 256x34 SRAMs; placed start 53.82%),0.037,0.000,0.013,0,0,15686,parity_02_closure.rst
parity-02,sign-off checks on parity-01 by parts (slack electrical ir clocks frozen design placement grid macros routing sdc constrained exceptions; no whole sign-off): all passed once A0's SRAM view was named for the frozen table,0.046,0.000,0.010,0,0,15686,parity_02_closure.rst
signoff-33,whole sign-off of the parity derivative on parity-01's layout (commit 807a486): SIGNOFF FAIL on record alone (no row in runs/signoff.csv yet); parity goals 42 and 0,0.046,0.000,0.010,0,0,15686,parity_02_closure.rst
signoff-34,the parity derivative's sign-off with --record on the build of signoff-33: SIGNOFF PASS with the record check not applicable; writes its rows to runs/signoff.csv,0.046,0.000,0.010,0,0,15686,parity_02_closure.rst
parity-03,parity derivative placed on from A0's global placement (units where A0 has them) with the pivot input stage held at 700 ps; routed and extracted,0.036,0.000,0.018,0,0,15658,parity_03_placement.rst
signoff-35,whole sign-off of parity-03 with --record (commit b95ff78): SIGNOFF PASS with the record check not applicable; the derivative's rows in runs/signoff.csv,0.046,0.000,0.016,0,0,15658,parity_03_placement.rst
signoff-36,the parity derivative's bench check with --record --only bench after the added parity tests (free-order weight cuts; injections armed while writing; clears near a failing read): bench_parity_injected 97 (was 42) and parity_missed 0 renewed in runs/signoff.csv; no layout check,,,,,,,parity_03_placement.rst
model-01,A0's timing models (release 1.6 layout 6310464485fcf277) checked against flat timing at clock rows 0 10 80 and 320 ps: 24 of 24 cases passed; worst setup or hold difference -0.08 ps (reset setup at 320 ps),,,,,,,signoff_37_release_1_6.rst
parity-04,trial not adopted: parity-03 with the incremental placement's density weight starting at 0.001; units as in A0 and 466567 um of wire; routed and extracted; sign-off slack electrical clocks and ir checks passed by parts (setup +45.7 ps SS; hold +6.4 ps FF),0.046,0.000,0.006,0,0,15674,parity_03_placement.rst
signoff-37,release 1.6 build sign-off of A0 at the release bars (commit 341fa29),0.046,0.000,0.015,0,0,15105,signoff_37_release_1_6.rst
signoff-38,release 1.6 build sign-off of A1 at the release bars (commit 341fa29),0.046,0.000,0.015,0,0,15105,signoff_37_release_1_6.rst
signoff-39,release 1.6 build sign-off of the 1 GHz grade at the release bars (commit 341fa29),0.052,0.000,0.018,0,0,15318,signoff_37_release_1_6.rst
signoff-40,release 1.6 build sign-off of the compact derivative at the release bars (commit 341fa29),0.049,0.000,0.015,0,0,15152,signoff_37_release_1_6.rst
signoff-41,release 1.6 build sign-off of the low-power revision at the release bars (commit 341fa29),0.061,0.000,0.013,0,0,15304,signoff_37_release_1_6.rst
signoff-42,release 1.6 build sign-off of the parity derivative at the release bars on parity-03's layout (commit 341fa29),0.046,0.000,0.016,0,0,15658,signoff_37_release_1_6.rst
repair-01/a0,A0 laid out again from synthesis after the column 31 discard repair (commit a7a5e30 and the flow checks of the same pass); routed and extracted; pivot input stage 780.6 ps,0.041,0.000,0.014,0,0,15170,repair_01_column_31.rst
repair-01/a1,A1 mapped again onto repair-01/a0 by the mended change script (24 and 13 spare gates; FLOOR flop spare_3_flop_0; no other net moved); pivot input stage 328.8 ps,0.041,0.000,0.014,0,0,15170,repair_01_column_31.rst
repair-01/1g,the 1 GHz grade laid out again from synthesis on the repaired RTL; pivot input stage 754.1 ps,0.049,0.000,0.020,0,0,15321,repair_01_column_31.rst
repair-01/compact,the compact derivative laid out again from A0's repaired netlist; pivot input stage 783.2 ps,0.045,0.000,0.017,0,0,15025,repair_01_column_31.rst
repair-01/lp,the low-power revision laid out again from synthesis on the repaired RTL; pivot input stage 788.7 ps,0.039,0.000,0.014,0,0,15302,repair_01_column_31.rst
repair-01/parity,the parity derivative laid out again from synthesis on the repaired RTL and patch (planned start 54.1%; measured 54.66%); pivot input stage 852.6 ps held at 700 ps by the flow,0.061,0.000,0.007,0,0,15903,repair_01_column_31.rst
frozen-a1-01,A1's frozen M1 except list taken again from the check's output on repair-01/a1: seven runs of --only frozen until 0 changes and 0 unused names (81 vias),,,,,,,eco_a1_frozen_except.rst
record-01,--record --only size placement routing slack power sdc constrained exceptions on each repair-01 layout: main figures of all six configurations renewed in runs/signoff.csv,,,,,,,repair_01_column_31.rst
record-02,--record --only goals on A1's repair-01 layout with its own checks' figures: status_spare_gates 13 and pivot_stage_slack_ps 328.8 renewed in runs/signoff.csv after A1's first release sign-off failed its record check on them,,,,,,,signoff_43_release_1_7.rst
model-02,A0's timing models (release 1.7 layout fa4464f1f5aa56bf) checked against flat timing at clock rows 0 10 80 and 320 ps: 24 of 24 cases passed; worst setup or hold difference -0.09 ps (reset setup at 320 ps),,,,,,,signoff_43_release_1_7.rst
signoff-43,release 1.7 build sign-off of A0 at the release bars (clean clone of ecaa3b5; layout repair-01/a0),0.054,0.000,0.015,0,0,15170,signoff_43_release_1_7.rst
signoff-44,release 1.7 build sign-off of A1 at the release bars (commit a43f250; layout repair-01/a1); a first run failed record only,0.054,0.000,0.015,0,0,15170,signoff_43_release_1_7.rst
signoff-45,release 1.7 build sign-off of the 1 GHz grade at the release bars (commit a43f250; layout repair-01/1g),0.056,0.000,0.018,0,0,15321,signoff_43_release_1_7.rst
signoff-46,release 1.7 build sign-off of the compact derivative at the release bars (commit a43f250; layout repair-01/compact),0.060,0.000,0.017,0,0,15025,signoff_43_release_1_7.rst
signoff-47,release 1.7 build sign-off of the low-power revision at the release bars (commit a43f250; layout repair-01/lp),0.049,0.000,0.013,0,0,15302,signoff_43_release_1_7.rst
signoff-48,release 1.7 build sign-off of the parity derivative at the release bars (commit a43f250; layout repair-01/parity): SIGNOFF FAIL on electrical (rst_n meets logic with no port buffer),0.067,0.000,0.006,0,0,15903,signoff_43_release_1_7.rst
repair-02/parity,the parity derivative laid out again from placement with each input port's net and loads held through the post-placement setup repair (commit 20fd9a8); routed DEF 28650dae72bc3fe8; pivot input stage 860.8 ps held at 700 ps by the flow,0.043,0.000,0.007,0,0,15903,signoff_43_release_1_7.rst
signoff-49,release 1.7 sign-off of the parity derivative at the release bars on repair-02/parity (commit 20fd9a8),0.052,0.000,0.010,0,0,15903,signoff_43_release_1_7.rst
record-03,--record --only size placement routing slack power sdc constrained exceptions on repair-02/parity: the parity derivative's main figures renewed in runs/signoff.csv beside its release sign-off,,,,,,,signoff_43_release_1_7.rst
