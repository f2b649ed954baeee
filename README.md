# BFWC: MMSE precoder weight engine

BFWC computes a regularized MMSE precoder for each subband of an FDD massive-MIMO downlink:
up to 16 layers on 32 dual-polarized ports, from Type II CSI reports, with each coefficient's
quantization error counted as noise. A CSI unit rebuilds the channel from DFT beams, multiply-
accumulate lanes in 16-bit block floating point form the Gram matrix with the error covariance
and diagonal loading, factor it by blocked Cholesky and solve for the weights, and an output unit
normalizes and streams them. The block is built in ASAP7 for 900 MHz with twelve 256x32 SRAMs, as
a strip between the uplink decoder (north) and the downlink precoding block (south). A0 is the
first revision; A1, the next stepping, adds a pivot floor and a sticky FLOOR status bit by a
metal-only change of A0 from its spare cells. The speed grade bfwc_1g is A0's design at 1 GHz,
laid out in A0's outline with A0's pins, so that either grade fits the same slot.

![Placed layout of A0, units in colour with the legend below the die](doc/placed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst),
the integration notes are [doc/integration.rst](doc/integration.rst), the A1 change is
[doc/a1_change.rst](doc/a1_change.rst) and the hand-off note is [doc/handoff.rst](doc/handoff.rst).

## Status

Release 1.2 was built by one `make signoff` from a clean checkout of commit 4e80cb3, followed
by `make handoff` and `make timing-model-check` for each revision and the grade, and
`signoff run --release` on all three configurations. Every figure below comes from that build
unless it names another run ([runs/signoff_09_release_1_2.rst](runs/signoff_09_release_1_2.rst);
runs signoff-09 for A0, signoff-10 for A1 and signoff-11 for the grade). A0 and A1 are as in
release 1.1. What is new is the 1 GHz grade, its closure
([runs/grade_1g_01_baseline.rst](runs/grade_1g_01_baseline.rst),
[runs/grade_1g_02_closure.rst](runs/grade_1g_02_closure.rst)) and a second clock-transition
row in the timing model check.

- **A0 is signed off**: `signoff run signoff/bfwc.toml` and `--release` gave SIGNOFF PASS, and
  the project's own checks (`make own-checks`) passed.
- **The 1 GHz grade is signed off**: `signoff run signoff/bfwc_1g.toml` and `--release` gave
  SIGNOFF PASS, and its own checks (`make GRADE=1g own-checks`) passed. Its [frozen] table
  holds its ports, pin shapes, pin order and outline to A0's routed layout, and the hand-off
  comparison (`make handoff-compare`) finds its LEF abstract and pin order equal to A0's.
- **A1 is not signed off**: `signoff run signoff/bfwc_a1.toml` gave SIGNOFF OPEN. Every check
  passes but one item, which stands in [signoff/pending](signoff/pending) with a reason that
  starts with `tool:`. The frozen check counts each new V1 via of the respin as a change of M1,
  though a metal change from V1 up cannot connect a spare output without one; the project's
  layer check (`make layer-check`) compared the merged GDS layers from the wells to M1 with A0's
  instead and found them equal. Sign-off 1.6d gave the same result again in this build. Under
  `--release`, where nothing may be open, the item makes the run SIGNOFF FAIL. A1's own checks
  (`make own-checks-a1`) passed.
- A1's routed netlist is proved equal to A1's RTL by two equivalence jobs that both end in a
  proof (`make equivalence-a1`): the RTL against A1's synthesized netlist, then that netlist
  against the routed one, in a copy where the spare flop that holds the FLOOR bit carries the
  RTL register's name, found from the change's edit record. A0's and the grade's routed
  netlists are proved against the RTL in one job each.
- The hand-off timing models agree with the block timed flat at every port within 1.5 ps
  (`make timing-model-check`, every mode at SS, TT and FF), with the clocks at 40 ps and at
  160 ps, two rows that the models' calibration did not use
  ([doc/handoff.rst](doc/handoff.rst), section Timing model check).
- The RTL is frozen at commit 1ea215c. A1's RTL is that RTL with the patches of eco/, and the
  grade runs it unchanged.

| target (specification) | limit | A0 | A1 | bfwc_1g |
|---|---|---|---|---|
| clk period (func) | 1.111 ns; 1.000 ns in the grade | 1.111 ns, signoff-09 | 1.111 ns, signoff-10 | 1.000 ns, signoff-11 |
| lane cycles per 16-layer precoder | at most 65,536 | 51,273 (17,091 cycles x 3 lanes), signoff-09 | 51,273, signoff-10 | 51,273, signoff-11 |
| precoder time (cycles x clk period) | at most 18,204 ns in the grade |  |  | 17,091 ns, signoff-11 |
| lanes | 3 to 5 | 3 (synth-01 and synth-02 compared 3 and 4) | 3 | 3 |
| cells | about 50,000, an estimate since corrected to the measured size | 62,021 synthesized, 74,200 placed (taps and fill not counted), signoff-09 | 62,126 synthesized from A1's RTL, the same 74,200 placed cells, signoff-10 | 62,643 synthesized, 76,616 placed, signoff-11 |
| setup, every mode and corner | no negative slack | +66.4 ps (func, SS), signoff-09 | +66.4 ps (func, SS), signoff-10 | +29.6 ps (func, SS), signoff-11 |
| hold, every mode and corner | no negative slack | +11.2 ps (FF), signoff-09 | +10.8 ps (FF), signoff-10 | +18.4 ps (FF), signoff-11 |
| clock skew, port skew | the sign-off command's clock check | 26.0 ps, 14.1 ps, signoff-09 | 25.6 ps, 14.0 ps, signoff-10 | 28.1 ps, 16.5 ps, signoff-11 |
| setup slack into the pivot input stage at SS | at least 700 ps in A0 and the grade; no negative slack in A1 (A1's goal) | 795.0 ps, signoff-09 own checks | 261.6 ps, signoff-10 goal and own checks | 754.7 ps, signoff-11 own checks |
| static IR drop per rail at SS | at most 3% | 0.98% (6.2 mV), signoff-09 | 0.98% (6.2 mV), signoff-10 | 1.04% (6.5 mV), SRAMs at 4.45 mW, signoff-11 |
| DRC and LVS | no error beyond a stock block's | clean, signoff-09 | clean, signoff-10 | clean, signoff-11 |
| outline | strip at least 4:1, die area at most 28,956 um2 (locked goal) | die 348.192 x 83.16 um (28,955.6 um2), core 346.032 x 81.0 um (4.27), signoff-09 | unchanged (frozen outline), signoff-10 | A0's (frozen outline, ports, pins and pin order), signoff-11 |
| starting utilization | 52% | 51.91% after scan swap and spares, floorplan check of the release commit's CI run | unchanged | 52.26%, floorplan check of the release commit's CI run |
| SLVT share | at most 28% of cells | 0.00% of 74,200, signoff-09 own checks | 0.00%, signoff-10 own checks | 0.00% of 76,616 (LVT 27.9%), signoff-11 own checks |
| spares | 2 to 3% of cell area; gates and two flops within 30 um | 2.47% in 33 clusters; 25.4 um and 22.0 um worst, floorplan check of the release commit's CI run | 2,611 spare cells left, signoff-10 own checks | 2.46% in 33 clusters; 25.6 um and 21.7 um worst, floorplan check of the release commit's CI run |
| spare gates of each A1 change | at most 30 |  | 24 (pivot floor), 12 and 1 flop (FLOOR bit), signoff-10 goals |  |
| A1 placement, masters and layers below V1 | as in A0 |  | cells and pins unchanged; GDS layers from the wells to M1 equal A0's, signoff-10 own checks (the frozen check's M1 item is open, see Status) |  |
| testbench coverage | 90% of lines and branches | 98.7%, 97.7%, signoff-09 | 98.7%, 97.7%, signoff-10 | 98.7%, 97.7%, signoff-11 |
| mutants caught | 26 of 30 and 14 of 20 | 29 of 30, 16 of 20, signoff-09 (a draw, see below) | 29 of 30, 17 of 20, signoff-10 | 29 of 30, 16 of 20, signoff-11 |
| power on the workload at SS |  | 94.3 mW (estimate), signoff-09 | 94.3 mW (estimate), signoff-10 | 104.8 mW (estimate), signoff-11 |
| routed netlist equal to the RTL | proved | one proof against the RTL, signoff-09 own checks | two proofs, RTL to synthesized to routed, signoff-10 own checks | one proof against the RTL, signoff-11 own checks |
| hand-off timing models against flat timing | within 1.5 ps at every port (the hand-off note derives it) | worst 1.14 ps (late clock to output, clocks at 160 ps), setup and hold within 0.04 ps, release 1.2 build | worst 1.15 ps, release 1.2 build | worst 1.18 ps (early clock to output, clocks at 40 ps), release 1.2 build |

Layouts coloured by threshold voltage: [A0](doc/routed_vt_a0.png) and
[bfwc_1g](doc/routed_vt_1g.png) (RVT cyan, LVT yellow, no SLVT cell in either).

Some of these figures rest on samples or estimates:

- DRC ran on 63 of the die's 315 windows of 10 um, the sign-off command's sample for a die of
  more than 36 windows (36 of them or a fifth, whichever is more), also at the release bars.
- The RTL check proved all but 971 of A0's 35,028 compare points (964 of A1's 35,030). Those
  rest on 64 random runs of 20,000 cycles, which found no difference. They are registers of
  arithmetic datapaths, most of them at a multiplier's inputs or outputs: 608 in the lanes'
  complex multipliers, 111 in the output scale multiplier, 92 in the CSI unit's beam products
  and sums, 81 in the pivot unit's Newton step and 79 in the sequencer's computed bank
  addresses and output power sum (signoff-01 record).
- The mutant figures are a draw of the sign-off command at its default seed: 30 mutants over
  all modules and 20 in control logic. A mutant that no run catches counts as caught where the
  command's bounded proof shows that it changes nothing, and that proof is limited in processor
  time, so the count can differ by one or two between machines and runs. Mutant 20, for one,
  was proved equivalent in the release 1.0 and 1.2 builds and ended undecided, as a survivor,
  in the release 1.1 build (A0 28 of 30, against 29); [tb/README.rst](tb/README.rst) argues each
  survivor.
- SRAM timing and power rest on the typical-only SRAM view and are estimates, and so are the
  power and IR drop figures above. The drop assumes supply at every M7 strap
  ([doc/integration.rst](doc/integration.rst)).

Open: the A1 frozen item above, in signoff/pending.

## Test command

```
make ci
```

It runs `signoff run signoff/bfwc.toml --only lock,design,bench,coverage,mutants`, A1's design
and testbench (`signoff run signoff/bfwc_a1.toml --only lock,design,bench` on the patched
sources), the reference model's self-test, synthesis, the floorplan and placement with their
checks, the CI floorplan check, equivalence of the placed netlist with the RTL, and
`signoff run --early` on the placed DEF. For the 1 GHz grade it runs the lock and design
checks, the grade's synthesis, floorplan and placement with the CI floorplan check, and
`signoff run signoff/bfwc_1g.toml --early` on its placed DEF; the grade's bench is A0's, run at
its own clock in the grade's whole sign-off. `.ci/run` installs what these use and calls it.

`make signoff` rebuilds A0 to GDS, signs it off and runs its own checks, builds A1 from A0's
routed database, signs it off and runs A1's own checks, and then does the same for the 1 GHz
grade in build/1g (`make GRADE=1g`). `make handoff HANDOFF_REVISION=a0` (or `a1`) and
`make handoff-1g` then write the hand-off views, `make timing-model-check HANDOFF_REVISION=a0`
(or `a1`, or `make GRADE=1g timing-model-check`) compares their timing models with the block
timed flat, and `make handoff-compare` compares the grade's abstract and pin order with A0's.
`make baseline-1g` times A0's routed layout with the grade's constraints.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog RTL of A0, one module per file; `bfwc` is the top |
| eco/ | A1's RTL and testbench changes, as patches that make applies to a copy of rtl/ and tb/ |
| tb/ | the top-level testbench, the SRAM and clock-gate simulation models, unit benches |
| model/ | the bit-exact reference model, the accuracy study and the case generator |
| tests/cases/ | stimulus and expected weights written by the model's generator |
| constraints/ | SDC by mode: func, shift, and the flow's own; clk's period comes from the speed grade |
| flow/ | floorplan, pins, macros, taps, power grid, scan, spares, placement hooks, the A1 change script, hand-off scripts |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configurations of both revisions and of the 1 GHz grade, their shared settings, the locked limits and the pending list |
| doc/ | specification, interface, design review, integration notes, A1 change, hand-off, pin order, pictures |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | the tools' make includes, the synthesis script and their versions (see tools/README.rst) |

## Tools

The sign-off command `signoff` is a tool the project needs; only its SIGNOFF PASS is a sign-off.
Synthesis, place and route, simulation and equivalence use the tools listed in
[tools/README.rst](tools/README.rst). Verilator, Yosys, OpenROAD-flow-scripts and KLayout are
used as installed on the build machine. Build outputs go to build/, which the flow creates.
