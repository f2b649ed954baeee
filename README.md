# BFWC: MMSE precoder weight engine

BFWC computes a regularized MMSE precoder for each subband of an FDD massive-MIMO downlink:
up to 16 layers on 32 dual-polarized ports, from Type II CSI reports, with each coefficient's
quantization error counted as noise. A CSI unit rebuilds the channel from DFT beams, multiply-
accumulate lanes in 16-bit block floating point form the Gram matrix with the error covariance
and diagonal loading, factor it by blocked Cholesky and solve for the weights, and an output unit
normalizes and streams them. The block is built in ASAP7 for 900 MHz with twelve 256x32 SRAMs, as
a strip between the uplink decoder (north) and the downlink precoding block (south). A0 is the
first revision; A1, the next stepping, adds a pivot floor and a sticky FLOOR status bit by a
metal-only change of A0 from its spare cells.

![Placed layout of A0, units in colour with the legend below the die](doc/placed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst),
the integration notes are [doc/integration.rst](doc/integration.rst), the A1 change is
[doc/a1_change.rst](doc/a1_change.rst) and the hand-off note is [doc/handoff.rst](doc/handoff.rst).

## Status

Release 1.1 was built by one `make signoff` from a clean checkout of commit cdaab83, followed
by `make handoff` and `make timing-model-check` for both revisions, and every figure below comes
from that build unless it names another run
([runs/signoff_05_release_1_1.rst](runs/signoff_05_release_1_1.rst); runs signoff-05 for A0 and
signoff-06 for A1). The layout and its figures are those of release 1.0, but for one mutant;
what changed is the testbench, the equivalence of A1 and of A0 in the own checks, and the
hand-off timing models, now corrected against flat timing and checked at every port.

- **A0 is signed off**: `signoff run signoff/bfwc.toml` and `--release` gave SIGNOFF PASS, and
  the project's own checks (`make own-checks`, now with the equivalence of the routed netlist
  and the RTL) passed.
- **A1 is not signed off**: `signoff run signoff/bfwc_a1.toml` gave SIGNOFF OPEN. Every check
  passes but one item, which stands in [signoff/pending](signoff/pending) with a reason that
  starts with `tool:`. The frozen check counts each new V1 via of the respin as a change of M1,
  though a metal change from V1 up cannot connect a spare output without one; the project's
  layer check (`make layer-check`) compared the merged GDS layers from the wells to M1 with A0's
  instead and found them equal. Sign-off 1.6d gave the same result. Under `--release`, where
  nothing may be open, the item makes the run SIGNOFF FAIL. A1's own checks
  (`make own-checks-a1`) passed.
- A1's routed netlist is proved equal to A1's RTL by two equivalence jobs that both end in a
  proof (`make equivalence-a1`): the RTL against A1's synthesized netlist, then that netlist
  against the routed one, in a copy where the spare flop that holds the FLOOR bit carries the
  RTL register's name, found from the change's edit record. The sign-off command's equiv check
  proves the routed netlist against the synthesized one too. Only its rtl check rests in part
  (964 of 35,030 points) on random runs.
- The hand-off timing models agree with the block timed flat at every port within 1.5 ps
  (`make timing-model-check`, every mode at SS, TT and FF, both revisions). As written they
  missed it at 10 to 12 figures in each case, for two limits of the model writer; `make
  handoff` now corrects their setup and hold tables along the data transition axis against flat
  timing, and the check times them at a clock transition that the correction did not use
  ([doc/handoff.rst](doc/handoff.rst), section Timing model check).
- The RTL of A0 is frozen at commit 1ea215c; A1's RTL is that RTL with the patches of eco/.

| target (specification) | limit | A0 | A1 |
|---|---|---|---|
| lane cycles per 16-layer precoder | at most 65,536 | 51,273 (17,091 cycles x 3 lanes), signoff-05 | 51,273, signoff-06 |
| lanes | 3 to 5 | 3 (synth-01 and synth-02 compared 3 and 4) | 3 |
| cells | about 50,000, an estimate since corrected to the measured size | 62,021 synthesized, 74,200 placed (taps and fill not counted), signoff-05 | 62,126 synthesized from A1's RTL, the same 74,200 placed cells, signoff-06 |
| setup, every mode and corner | no negative slack | +66.4 ps (func, SS), signoff-05 | +66.4 ps (func, SS), signoff-06 |
| hold, every mode and corner | no negative slack | +11.2 ps (FF), signoff-05 | +10.8 ps (FF), signoff-06 |
| clock skew, port skew | the sign-off command's clock check | 26.0 ps, 14.1 ps, signoff-05 | 25.6 ps, 14.0 ps, signoff-06 |
| setup slack into the pivot input stage at SS | at least 700 ps in A0; no negative slack in A1 (A1's goal) | 795.0 ps, signoff-05 own checks | 261.6 ps, signoff-06 goal and own checks |
| static IR drop per rail at SS | at most 3% | 0.98% (6.2 mV), signoff-05 | 0.98% (6.2 mV), signoff-06 |
| DRC and LVS | no error beyond a stock block's | clean, signoff-05 | clean, signoff-06 |
| outline | strip at least 4:1, die area at most 28,956 um2 (locked goal) | die 348.192 x 83.16 um (28,955.6 um2), core 346.032 x 81.0 um (4.27), signoff-05 | unchanged (frozen outline), signoff-06 |
| starting utilization | 52% | 51.91% after scan swap and spares, floorplan check of the release build | unchanged |
| SLVT share | at most 28% of cells | 0.00% of 74,200, signoff-05 own checks | 0.00%, signoff-06 own checks |
| spares | 2 to 3% of cell area; gates and two flops within 30 um | 2.47% in 33 clusters; 25.4 um and 22.0 um worst, floorplan check of the release build | 2,611 spare cells left, signoff-06 own checks |
| spare gates of each A1 change | at most 30 |  | 24 (pivot floor), 12 and 1 flop (FLOOR bit), signoff-06 goals |
| A1 placement, masters and layers below V1 | as in A0 |  | cells and pins unchanged; GDS layers from the wells to M1 equal A0's, signoff-06 own checks (the frozen check's M1 item is open, see Status) |
| testbench coverage | 90% of lines and branches | 98.7%, 97.7%, signoff-05 | 98.7%, 97.7%, signoff-06 |
| mutants caught | 26 of 30 and 14 of 20 | 28 of 30, 16 of 20, signoff-05 (a draw, see below) | 29 of 30, 17 of 20, signoff-06 |
| power on the workload at SS |  | 94.3 mW (estimate), signoff-05 | 94.3 mW (estimate), signoff-06 |
| routed netlist equal to the RTL | proved | one proof against the RTL, signoff-05 own checks | two proofs, RTL to synthesized to routed, signoff-06 own checks |
| hand-off timing models against flat timing | within 1.5 ps at every port (the hand-off note derives it) | worst 1.08 ps (early clock to output), setup and hold within 0.02 ps, release 1.1 build | the same, within 0.01 ps, release 1.1 build |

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
  time, so the count can differ by one or two between machines. Mutant 20, for one, was proved
  equivalent in the release 1.0 build and ended undecided, as a survivor, in the release 1.1
  build (A0 28 of 30, against 29); [tb/README.rst](tb/README.rst) argues each survivor.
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
`signoff run --early` on the placed DEF. `.ci/run` installs what these use and calls it.

`make signoff` rebuilds A0 to GDS, signs it off and runs its own checks, then builds A1 from
A0's routed database, signs it off and runs A1's own checks (about an hour in all).
`make handoff HANDOFF_REVISION=a0` (or `a1`) then writes the hand-off views, and
`make timing-model-check HANDOFF_REVISION=a0` (or `a1`) compares their timing models with the
block timed flat.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog RTL of A0, one module per file; `bfwc` is the top |
| eco/ | A1's RTL and testbench changes, as patches that make applies to a copy of rtl/ and tb/ |
| tb/ | the top-level testbench, the SRAM and clock-gate simulation models, unit benches |
| model/ | the bit-exact reference model, the accuracy study and the case generator |
| tests/cases/ | stimulus and expected weights written by the model's generator |
| constraints/ | SDC by mode: func, shift, and the flow's own |
| flow/ | floorplan, pins, macros, taps, power grid, scan, spares, placement hooks, the A1 change script, hand-off scripts |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configurations of both revisions, their shared settings, the locked limits and the pending list |
| doc/ | specification, interface, design review, integration notes, A1 change, hand-off, pin order, pictures |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | the tools' make includes, the synthesis script and their versions (see tools/README.rst) |

## Tools

The sign-off command `signoff` is a tool the project needs; only its SIGNOFF PASS is a sign-off.
Synthesis, place and route, simulation and equivalence use the tools listed in
[tools/README.rst](tools/README.rst). Verilator, Yosys, OpenROAD-flow-scripts and KLayout are
used as installed on the build machine. Build outputs go to build/, which the flow creates.
