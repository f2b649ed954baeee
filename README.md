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
laid out in A0's outline with A0's pins, so that either grade fits the same slot. The compact
derivative bfwc_compact is A0's design at 900 MHz laid out again in 80% of A0's die area, with
A0's pin order, for a chip that leaves the block a smaller strip. The low-power revision bfwc_lp
is A0's function, cycle for cycle, with a clock gate in front of each SRAM and clock gates on
registers that rarely change, laid out in A0's outline with A0's pins for the next full-mask
stepping; it draws about 30% less on the workload (estimates). The parity derivative bfwc_parity is A0 with a parity bit on each half of every SRAM word
(256x34 SRAMs), a check on every read and the discard of the precoder whose computation read a
failing word, in A0's outline with A0's pins. It changes one rule of the weight stream: a
precoder cut by a failing read of the output unit carries the discard flag from the failing
beat through its final beat, so the receiving block must take the flag from the final beat
([doc/integration.rst](doc/integration.rst), section on the parity derivative).

![Placed layout of A0, units in colour with the legend below the die](doc/placed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst),
the integration notes are [doc/integration.rst](doc/integration.rst), the A1 change is
[doc/a1_change.rst](doc/a1_change.rst), the hand-off note is [doc/handoff.rst](doc/handoff.rst)
and the proof of the low-power revision against A0 is described in
[doc/lp_equivalence.rst](doc/lp_equivalence.rst).

## Status

Release 1.6 was built by one `make signoff SIGNOFF_ARGS=--release` from a clean checkout of
commit 341fa29, with every configuration's sign-off at the release bars, followed by `make
handoff` and `make timing-model-check` for each configuration and `make handoff-compare`. Every
figure below comes from that build unless it names another run
([runs/signoff_37_release_1_6.rst](runs/signoff_37_release_1_6.rst); runs signoff-37 for A0,
signoff-38 for A1, signoff-39 for the grade, signoff-40 for the compact derivative, signoff-41
for the low-power revision and signoff-42 for the parity derivative). What is new is the parity
derivative. A0's, A1's, the grade's, the compact derivative's and the low-power revision's routed
DEFs are byte for byte those of release 1.4 and 1.5 (SHA-256 6310464485fcf277…,
ab1e2a6b86bfc156…, d7c8e217370fbad6…, 4aadae7ec17c55de… and 94dbae3c9d315c38…), and so are
their sign-off figures.

- **A0 is signed off**: `signoff run signoff/bfwc.toml --release` gave SIGNOFF PASS, and the
  project's own checks (`make own-checks`) passed.
- **The 1 GHz grade is signed off**: `signoff run signoff/bfwc_1g.toml --release` gave SIGNOFF
  PASS, and its own checks (`make GRADE=1g own-checks`) passed. Its [frozen] table holds its
  ports, pin shapes, pin order and outline to A0's routed layout, and the hand-off comparison
  (`make handoff-compare`) finds its LEF abstract and pin order equal to A0's.
- **The compact derivative is signed off**: `signoff run signoff/bfwc_compact.toml --release`
  gave SIGNOFF PASS, and its own checks (`make GRADE=compact own-checks`) passed. Its die is
  310.824 x 74.52 um (23,162.6 um2, at most 23,164 by its locked goal). Its [frozen] table holds
  its ports and each edge's pin order to A0's routed layout, and the hand-off comparison finds
  its pin order, edges, directions and layers equal to A0's.
- **A1 is signed off**: `signoff run signoff/bfwc_a1.toml --release` gave SIGNOFF PASS, with its
  goals (24 and 12 spare gates, at most 30 each; 279.6 ps into the pivot input stage, at least
  0), and its own checks (`make own-checks-a1`) passed. Its [frozen] table holds A1's
  placement, base layers, clock tree, pins, pin order, outline and ports to A0's routed layout.
  Its M1 item excepts 46 names, taken from the item's own output: the change's own nets
  (`a1_*`), the nets of A0 that the change taps or leaves, the tie nets of the spares that it
  uses, and nets beside its long routes whose V1 via the router moved. Every one of the 81
  vias lands on an M1 pin of a cell that does not change, and the project's layer check (`make
  layer-check`) finds the merged GDS layers from the wells to M1 equal to A0's, which holds M1 on
  those nets ([doc/a1_change.rst](doc/a1_change.rst), section Sign-off).
- A1's routed netlist is proved equal to A1's RTL by two equivalence jobs that both end in a
  proof (`make equivalence-a1`): the RTL against A1's synthesized netlist, then that netlist
  against the routed one, in a copy where the spare flop that holds the FLOOR bit carries the
  RTL register's name, found from the change's edit record. A0's, the grade's, the
  derivative's and the low-power revision's routed netlists are proved against their RTL in one
  job each.
- The hand-off timing models agree with the block timed flat at every port within 1.5 ps
  (`make timing-model-check`, every mode at SS, TT and FF), with the clocks at 40 ps and at
  160 ps, two rows that the models' calibration did not use
  ([doc/handoff.rst](doc/handoff.rst), section Timing model check).
- **The low-power revision bfwc_lp is signed off**: `signoff run signoff/bfwc_lp.toml
  --release` gave SIGNOFF PASS, with its two power goals: 66.1 mW on the workload at SS (at most
  80.0) and 13.6 mW in the cells and clock tree (at most 14.0), against A0's 94.1 and 15.5 mW
  (estimates: the SRAM view is typical only, its clock energy ignores ce_in, and 4 mW is added
  to each SRAM). The 28.0 mW saved splits into 26.1 mW at the SRAM clocks and 1.9 mW in the cells
  and clock tree. Its own checks (`make GRADE=lp own-checks`) passed, and its RTL is proved
  equal to A0's over the whole top with the testbench's SRAM and clock gate models in place of
  the boxes (`make equivalence-lp-a0`). Its [frozen] table holds its ports, pin shapes, pin
  order and outline to A0's routed layout, and the hand-off comparison finds its LEF abstract
  and pin order equal to A0's.
- **The parity derivative bfwc_parity is signed off**: `signoff run signoff/bfwc_parity.toml
  --release` gave SIGNOFF PASS, with its goals: 97 injected words read and flagged (at least 34)
  and 0 missed, A0's 17,091 cycles a precoder on the workload (51,273 lane cycles, at most
  65,536) and A0's die area. Its own checks (`make GRADE=parity own-checks`) passed, the pivot
  input stage at 768.9 ps, which the flow holds at 700 ps from the clock tree on. Its [frozen]
  table holds its ports, pin shapes, pin order and outline to A0's routed layout, and the
  hand-off comparison finds its LEF abstract and pin order equal to A0's. Its units stand where
  A0 has them, because its global placement goes on from A0's
  ([runs/parity_03_placement.rst](runs/parity_03_placement.rst)); that layout has 15% more wire
  than A0's. Its weight stream's final-beat rule is a requirement on the receiving block
  ([doc/integration.rst](doc/integration.rst)).
- The RTL is frozen at commit 1ea215c. A1's RTL is that RTL with the patches of eco/, the
  low-power revision's is that RTL with the patch of lp/, the parity derivative's is that RTL
  with the patch of parity/, and the grade and the compact derivative run it unchanged. The derivative also takes A0's synthesized netlist.

| target (specification) | limit | A0 | A1 | bfwc_1g | bfwc_compact | bfwc_lp | bfwc_parity |
|---|---|---|---|---|---|---|---|
| clk period (func) | 1.111 ns; 1.000 ns in the grade | 1.111 ns, signoff-37 | 1.111 ns, signoff-38 | 1.000 ns, signoff-39 | 1.111 ns, signoff-40 | 1.111 ns, signoff-41 | 1.111 ns, signoff-42 |
| lane cycles per 16-layer precoder | at most 65,536 | 51,273 (17,091 cycles x 3 lanes), signoff-37 | 51,273, signoff-38 | 51,273, signoff-39 | 51,273, signoff-40 | 51,273, signoff-41 | 51,273, signoff-42 |
| precoder time (cycles x clk period) | at most 18,204 ns in the grade |  |  | 17,091 ns, signoff-39 |  |  |  |
| lanes | 3 to 5 | 3 (synth-01 and synth-02 compared 3 and 4) | 3 | 3 | 3 | 3 | 3 |
| cells | about 50,000, an estimate since corrected to the measured size | 62,021 synthesized, 74,278 placed (taps and fill not counted), signoff-37 | 62,126 synthesized from A1's RTL, the same 74,278 placed cells, signoff-38 | 62,643 synthesized, 76,653 placed, signoff-39 | A0's 62,021 synthesized, 74,828 placed, signoff-40 | 57,849 synthesized from its own RTL, 76,535 placed, signoff-41 | 63,374 synthesized from its own RTL, 76,130 placed, signoff-42 |
| setup, every mode and corner | no negative slack | +45.9 ps (func, SS), signoff-37 | +45.9 ps (func, SS), signoff-38 | +52.1 ps (func, SS), signoff-39 | +49.1 ps (func, SS), signoff-40 | +61.0 ps (func, SS), signoff-41 | +46.0 ps (func, SS), signoff-42 |
| hold, every mode and corner | no negative slack | +15.3 ps (FF), signoff-37 | +15.3 ps (FF), signoff-38 | +17.5 ps (FF), signoff-39 | +14.6 ps (FF), signoff-40 | +13.3 ps (FF), signoff-41 | +15.8 ps (FF), signoff-42 |
| clock skew, port skew | the sign-off command's clock check | 49.2 ps, 33.8 ps, signoff-37 | 49.2 ps, 33.8 ps, signoff-38 | 22.4 ps, 13.0 ps, signoff-39 | 26.9 ps, 13.4 ps, signoff-40 | 59.0 ps, 44.3 ps, signoff-41 | 29.3 ps, 13.9 ps, signoff-42 |
| setup slack into the pivot input stage at SS | at least 700 ps in A0, the grade and the derivative; no negative slack in A1 (A1's goal) | 892.9 ps, signoff-37 own checks | 279.6 ps, signoff-38 goal and own checks | 782.0 ps, signoff-39 own checks | 838.9 ps, signoff-40 own checks | 881.2 ps, signoff-41 own checks | 768.9 ps (held at 700 ps by the flow), signoff-42 own checks |
| static IR drop per rail at SS | at most 3% | 0.93% (5.9 mV), signoff-37 | 0.93% (5.9 mV), signoff-38 | 1.03% (6.5 mV), SRAMs at 4.45 mW, signoff-39 | 1.07% (6.7 mV), signoff-40 | 0.65% (4.1 mV), signoff-41 | 0.92% (5.8 mV), signoff-42 |
| DRC and LVS | no error beyond a stock block's | clean, signoff-37 | clean, signoff-38 | clean, signoff-39 | clean, signoff-40 | clean, signoff-41 | clean, signoff-42 |
| outline | strip at least 4:1, die area at most 28,956 um2 (locked goal); at most 23,164 um2 in the derivative | die 348.192 x 83.16 um (28,955.6 um2), core 346.032 x 81.0 um (4.27), signoff-37 | unchanged (frozen outline), signoff-38 | A0's (frozen outline, ports, pins and pin order), signoff-39 | die 310.824 x 74.52 um (23,162.6 um2, 4.17), core 308.664 x 72.36 um (4.27), signoff-40 | A0's (frozen outline, ports, pins and pin order), signoff-41 | A0's (frozen outline, ports, pins and pin order), signoff-42 |
| starting utilization | 52% in A0; the derivative's and the low-power revision's own planned figures | 51.94% after scan swap and spares, floorplan check of the CI run on 8be5aff | unchanged | 52.18%, floorplan check of the CI run on 8be5aff | 64.94% against the planned 65.1%, floorplan check of the CI run on 8be5aff | 51.10% against the planned 51.1%, floorplan check of the CI run on 8be5aff | 54.34% against the planned 53.5%, floorplan check of the CI run on 341fa29 |
| SLVT share | at most 28% of cells | 0.00% of 74,278, signoff-37 own checks | 0.00%, signoff-38 own checks | 0.00% of 76,653 (LVT 26.0%), signoff-39 own checks | 0.00% of 74,828 (LVT 17.2%), signoff-40 own checks | 0.00% of 76,535 (LVT 19.5%), signoff-41 own checks | 0.00% of 76,130 (LVT 19.1%), signoff-42 own checks |
| spares | 2 to 3% of cell area; gates and two flops within 30 um | 2.48% in 33 clusters; 25.5 um and 22.3 um worst, floorplan check of the CI run on 8be5aff | 2,611 spare cells left, signoff-38 own checks | 2.45% in 33 clusters; 25.4 um and 21.9 um worst, floorplan check of the CI run on 8be5aff | 2.51% in 21 clusters; 27.5 um and 24.3 um worst, floorplan check of the CI run on 8be5aff | 2.52% in 33 clusters; 25.3 um and 22.1 um worst, floorplan check of the CI run on 8be5aff | 2.75% in 33 clusters; 25.3 um and 21.5 um worst, floorplan check of the CI run on 341fa29 |
| spare gates of each A1 change | at most 30 |  | 24 (pivot floor), 12 and 1 flop (FLOOR bit), signoff-38 goals |  |  |  |  |
| A1 placement, masters and layers below V1 | as in A0 |  | cells, placement and base layers unchanged (frozen check, its 81 V1 vias excepted by net name), signoff-38; GDS layers from the wells to M1 equal A0's, signoff-38 own checks |  |  |  |  |
| testbench coverage | 90% of lines and branches | 98.7%, 97.7%, signoff-37 | 98.7%, 97.7%, signoff-38 | 98.7%, 97.7%, signoff-39 | 98.7%, 97.7%, signoff-40 | 98.7%, 97.8%, signoff-41 | 98.7%, 97.6%, signoff-42 |
| mutants caught | 26 of 30 and 14 of 20 | 29 of 30, 16 of 20, signoff-37 (a draw, see below) | 29 of 30, 17 of 20, signoff-38 | 29 of 30, 16 of 20, signoff-39 | 29 of 30, 16 of 20, signoff-40 | 29 of 30, 16 of 20, signoff-41 | 30 of 30, 15 of 20, signoff-42 (five survivors argued in its bench notes) |
| power on the workload at SS | at most 80.0 mW in bfwc_lp (locked goal) | 94.1 mW (estimate), signoff-37 | 94.1 mW (estimate), signoff-38 | 104.7 mW (estimate), signoff-39 | 94.3 mW (estimate), signoff-40 | 66.1 mW (estimate; goal met), signoff-41 | 94.3 mW (estimate), signoff-42 |
| cells and clock tree power on the workload at SS (power less the SRAMs') | at most 14.0 mW in bfwc_lp (locked goal) | 15.5 mW (estimate), signoff-37 | 15.5 mW (estimate), signoff-38 | 17.4 mW (estimate), signoff-39 | 15.7 mW (estimate), signoff-40 | 13.6 mW (estimate; goal met), signoff-41 | 15.7 mW (estimate), signoff-42 |
| routed netlist equal to the RTL | proved | one proof against the RTL, signoff-37 own checks | two proofs, RTL to synthesized to routed, signoff-38 own checks | one proof against the RTL, signoff-39 own checks | one proof against the RTL, signoff-40 own checks | one proof against its own RTL, signoff-41 own checks; its RTL proved equal to A0's (equivalence-lp-a0) | one proof against its own RTL, signoff-42 own checks |
| hand-off timing models against flat timing | within 1.5 ps at every port (the hand-off note derives it) | worst 0.82 ps (late clock to output, both rows), setup and hold within 0.04 ps, release 1.6 build | worst 0.83 ps, release 1.6 build | worst 0.93 ps, release 1.6 build | worst 1.15 ps (late clock to output, clocks at 160 ps), release 1.6 build | worst 0.93 ps (late clock to output at wgt_last, both rows), setup and hold within 0.02 ps, release 1.6 build | worst 0.94 ps (late clock to output at wgt_tag[13], both rows), setup and hold within 0.04 ps, release 1.6 build |

Layouts coloured by threshold voltage: [A0](doc/routed_vt_a0.png), [bfwc_1g](doc/routed_vt_1g.png),
[bfwc_compact](doc/routed_vt_compact.png), [bfwc_lp](doc/routed_vt_lp.png) and
[bfwc_parity](doc/routed_vt_parity.png) (RVT cyan, LVT yellow, no SLVT cell in any; the parity
derivative's is its release layout, parity-03, also by unit in [doc/placed_parity.png](doc/placed_parity.png)). The derivative's and the low-power revision's placed layouts by
unit are [doc/placed_compact.png](doc/placed_compact.png) and [doc/placed_lp.png](doc/placed_lp.png),
with the legend of A0's above; the revision's pictures are of its release layout (routed DEF
94dbae3c9d315c38…, the layout of lp-11).

Some of these figures rest on samples or estimates:

- DRC ran on a sample of the die's windows of 10 um, the sign-off command's draw for a die of
  more than 36 windows (36 of them or a fifth, whichever is more): 63 of 315 for A0, A1, the
  grade, the low-power revision and the parity derivative, 52 of 256 for the compact
  derivative, also at the release bars.
- The RTL check proved all but 965 of A0's 35,025 compare points (962 of A1's 35,027, 967 of
  the grade's 35,026, 962 of the compact derivative's 35,008 and 992 of the parity
  derivative's 35,423), and all but 939 of the low-power
  revision's 11,491 registers' next states. Those rest on 64 random runs of
  20,000 cycles, which found no difference. They are registers of arithmetic datapaths, most of
  them at a multiplier's inputs or outputs (signoff-01 record).
- The mutant figures are a draw of the sign-off command at its default seed: 30 mutants over
  all modules and 20 in control logic. A mutant that no run catches counts as caught where the
  command's bounded proof shows that it changes nothing, and that proof is limited in processor
  time, so the count can differ by one or two between machines and runs. Mutant 20, for one,
  was proved equivalent in the release 1.0, 1.2, 1.3, 1.4, 1.5 and 1.6 builds and ended undecided, as a
  survivor, in the release 1.1 build (A0 28 of 30, against 29); [tb/README.rst](tb/README.rst)
  argues each survivor.
- SRAM timing and power rest on the typical-only SRAM view and are estimates, and so are the
  power and IR drop figures above. The drop assumes supply at every M7 strap
  ([doc/integration.rst](doc/integration.rst)).

Nothing stands in signoff/pending. Open and not analysed: the late clock-to-output differences
of the timing models, and the rows of their clock axis other than 40 and 160 ps in every
configuration but A0, whose rows at 0, 10, 80 and 320 ps passed too (model-01). The low-power
revision's hold buffers were counted by class (runs/lp_02_closure.rst, section Hold buffers by
class), and the two changes that would save about 0.09 mW were not made. The parity
derivative's layout has 15% more wire than A0's; a placement trial with less wire had a thinner
hold margin and was not adopted (parity-04). Its bench leaves two failing reads in one cycle, a
clear of STATUS.PARITY in the very cycle of a failing read and PARITY_COUNT's wrap untested, as
its notes say.

## Test command

```
make ci
```

It runs A0's placement first, because the other configurations take their pins from it, and
then the other steps in four lanes side by side (A0; the grade and the compact derivative; A1
and the low-power revision; the parity derivative), with four cores for each sign-off step;
each step's line gives its time, and the last line counts the steps that passed and failed. For
A0 it runs `signoff run signoff/bfwc.toml --only lock,design,bench,coverage,mutants`, the
reference model's self-test, synthesis, the floorplan and placement with the CI floorplan
check, equivalence of the placed netlist with the RTL, and `signoff run --early` on the placed
DEF. For A1 it runs the design and testbench checks (`signoff run signoff/bfwc_a1.toml --only
lock,design,bench`) on the patched sources. For the 1 GHz grade and the compact derivative it
runs the lock and design checks, the floorplan and placement with the CI floorplan check, and
`signoff run --early` on each placed DEF; both run A0's bench, the grade at its own clock, in
their whole sign-offs. For the low-power revision and the parity derivative, whose RTL is their
own, it runs the lock, design and testbench checks (`signoff run signoff/bfwc_lp.toml --only
lock,design,bench`, and the same with signoff/bfwc_parity.toml), synthesis, the floorplan and
placement with the CI floorplan check, equivalence of the placed netlist with its RTL, and
`signoff run --early` on its placed DEF. `.ci/run` installs what these use and calls it. On a
clean clone of commit 341fa29 with an empty HOME, run beside the release 1.6 build, it took
15 min 32 s and printed `ci: 20 passed, 0 failed`; after A0's placement (69 s) the lanes took
577, 709, 702 and 863 s, the last one mostly the parity derivative's testbench check (580 s). A clean clone of the release commit, run alone with an empty HOME, took 10 min 24 s and
printed the same line.

`make signoff` rebuilds A0 to GDS, signs it off and runs its own checks, builds A1 from A0's
routed database, signs it off and runs A1's own checks, and then does the same for the 1 GHz
grade in build/1g (`make GRADE=1g`), the compact derivative in build/compact
(`make GRADE=compact`), the low-power revision in build/lp (`make GRADE=lp`), whose sign-off
also proves its RTL equal to A0's (`make equivalence-lp-a0`), and the parity derivative in
build/parity (`make GRADE=parity`). `SIGNOFF_ARGS=--release` runs every configuration's
sign-off at the release bars, A1's included. `make handoff HANDOFF_REVISION=a0` (or `a1`),
`make handoff-1g`, `make handoff-compact`, `make handoff-lp` and `make handoff-parity` then write
the hand-off views, `make timing-model-check HANDOFF_REVISION=a0` (or `a1`, or `make GRADE=1g
timing-model-check`, and the same with GRADE=compact, lp or parity) compares their timing models
with the block timed flat, and `make handoff-compare` compares the grade's, the low-power
revision's and the parity derivative's abstracts and pin orders, and the compact derivative's
pin order, with A0's. `make baseline-1g` times A0's routed layout with the grade's constraints.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog RTL of A0, one module per file; `bfwc` is the top |
| eco/ | A1's RTL and testbench changes, as patches that make applies to a copy of rtl/ and tb/ |
| lp/ | the low-power revision's RTL changes, as a patch that make applies to a copy of rtl/ |
| parity/ | the parity derivative's RTL and testbench changes, as patches that make applies to copies of rtl/ and tb/ |
| tb/ | the top-level testbench, the SRAM and clock-gate simulation models, unit benches |
| model/ | the bit-exact reference model, the accuracy study and the case generator |
| tests/cases/ | stimulus and expected weights written by the model's generator |
| constraints/ | SDC by mode: func, shift, and the flow's own; clk's period comes from the configuration |
| flow/ | floorplan, pins, macros, taps, power grid, scan, spares, placement hooks, the A1 change script, hand-off scripts; config.mk holds the settings, config_compact.mk the compact derivative's own, config_lp.mk the low-power revision's and config_parity.mk the parity derivative's |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configurations of both revisions, the 1 GHz grade, the compact derivative, the low-power revision and the parity derivative, their shared settings, the locked limits and the pending list |
| doc/ | specification, interface, design review, integration notes, A1 change, hand-off, pin order, pictures |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | the tools' make includes, the synthesis script and their versions (see tools/README.rst) |

## Tools

The sign-off command `signoff` is a tool the project needs; only its SIGNOFF PASS is a sign-off.
Synthesis, place and route, simulation and equivalence use the tools listed in
[tools/README.rst](tools/README.rst). Verilator, Yosys, OpenROAD-flow-scripts and KLayout are
used as installed on the build machine. Build outputs go to build/, which the flow creates.
