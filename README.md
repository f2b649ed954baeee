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

Release 1.7 repairs the discard of a subband whose first pivot <= 0 falls in column 31 of the
factorization: such a subband now gives the discard precoder and sets STATUS.DISCARDED, as the
specification says, in every configuration (runs/repair_01_column_31.rst). The repair changed
A0's frozen RTL, so every configuration was laid out again from synthesis in one pass (run
repair-01), with the CI floorplan check holding the pivot cluster to the specification's 10 MAJ
and 10 AO22. No ECO or metal change of an earlier layout was needed on the new ones; A1's
change script (flow/a1_eco_map.py) maps A1 onto the new A0 layout as part of `make a1`.

**All six configurations are signed off on the new layouts.** The parity derivative's first
sign-off on its new layout (signoff-48) failed its electrical check, since the setup repair after
placement had taken out rst_n's input buffer; its flow now holds the input ports' buffers through
that repair (KEEP_PORT_BUFFERS in flow/config_parity.mk, commit 20fd9a8), and its layout made
again from placement with it (run repair-02) is signed off (signoff-49).

Release 1.7 was built from a clean clone of commit ecaa3b5: the six layouts at THREADS=4, then
`make signoff SIGNOFF_ARGS=--release` for every configuration, one sign-off at a time, and beside
it `make handoff` and `make timing-model-check` for each configuration and `make
handoff-compare`. Every figure below comes from that build unless it names another run
([runs/signoff_43_release_1_7.rst](runs/signoff_43_release_1_7.rst); runs signoff-43 for A0,
signoff-44 for A1, signoff-45 for the grade, signoff-46 for the compact derivative, signoff-47
for the low-power revision and signoff-49 for the parity derivative, at commit 20fd9a8). A1's
record rows were
renewed on the way (run record-02, commit a43f250), and the parity derivative's main rows on its
new layout (run record-03). The routed DEFs equal those of run repair-01
byte for byte (SHA-256 fa4464f1f5aa56bf…, cd8ac5e1e1240196…, 11de7ab17ff54340…,
afba9fb218bb84fd… and e35bc0cf6e1789b0…), and the parity derivative's equals run repair-02's
(28650dae72bc3fe8…).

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
  goals (24 and 13 spare gates, at most 30 each; 328.8 ps into the pivot input stage, at least
  0), and its own checks (`make own-checks-a1`) passed. Its [frozen] table holds A1's
  placement, base layers, clock tree, pins, pin order, outline and ports to A0's routed layout.
  Its M1 item excepts the change's own nets (`a1_*`) and 44 more names, taken from the item's
  own output: the nets of A0 that the change taps or leaves, the tie nets of the spares that it
  uses, and nets beside its long routes whose V1 via the router moved. Every one of the 81
  vias lands on an M1 pin of a cell that does not change, and the project's layer check (`make
  layer-check`) finds the merged GDS layers from the wells to M1 equal to A0's, which holds M1 on
  those nets ([doc/a1_change.rst](doc/a1_change.rst), section Sign-off).
- A1's routed netlist is proved equal to A1's RTL by two equivalence jobs that both end in a
  proof (`make equivalence-a1`): the RTL against A1's synthesized netlist, then that netlist
  against the routed one, in a copy where the spare flop that holds the FLOOR bit carries the
  RTL register's name, found from the change's edit record. A0's, the grade's, the
  derivatives' and the low-power revision's routed netlists are proved against their RTL in one
  job each.
- The hand-off timing models agree with the block timed flat at every port within 1.5 ps
  (`make timing-model-check`, every mode at SS, TT and FF), with the clocks at 40 ps and at
  160 ps, two rows that the models' calibration did not use, in every configuration, and at
  0, 10, 80 and 320 ps as well in A0 (model-02)
  ([doc/handoff.rst](doc/handoff.rst), section Timing model check).
- **The low-power revision bfwc_lp is signed off**: `signoff run signoff/bfwc_lp.toml
  --release` gave SIGNOFF PASS, with its two power goals: 66.2 mW on the workload at SS (at
  most 80.0) and 13.7 mW in the cells and clock tree (at most 14.0), against A0's 94.0 and
  15.4 mW (estimates: the SRAM view is typical only, its clock energy ignores ce_in, and 4 mW is
  added to each SRAM). Its own checks (`make GRADE=lp own-checks`) passed, and its RTL is proved
  equal to A0's over the whole top with the testbench's SRAM and clock gate models in place of
  the boxes (`make equivalence-lp-a0`). Its [frozen] table holds its ports, pin shapes, pin
  order and outline to A0's routed layout, and the hand-off comparison finds its LEF abstract
  and pin order equal to A0's.
- **The parity derivative bfwc_parity is signed off**: `signoff run signoff/bfwc_parity.toml
  --release` gave SIGNOFF PASS, with its goals: 97 injected words read and flagged (at least
  34) and 0 missed, A0's 17,091 cycles a precoder on the workload (51,273 lane cycles, at most
  65,536) and A0's die area. Its own checks (`make GRADE=parity own-checks`) passed, the pivot
  input stage at 860.8 ps, which the flow holds at 700 ps from the clock tree on. Its
  [frozen] table holds its ports, pin shapes, pin order and outline to A0's routed layout, and
  the hand-off comparison finds its LEF abstract and pin order equal to A0's. Its global
  placement goes on from A0's, so that its units stand where A0 has them
  ([runs/parity_03_placement.rst](runs/parity_03_placement.rst)); its layout has 12% more
  wire than A0's. Its weight stream's final-beat rule is a requirement on the receiving block
  ([doc/integration.rst](doc/integration.rst)).
- The RTL is frozen at commit a7a5e30. A1's RTL is that RTL with the patches of eco/, the
  low-power revision's is that RTL with the patch of lp/, the parity derivative's is that RTL
  with the patch of parity/, and the grade and the compact derivative run it unchanged. The
  compact derivative also takes A0's synthesized netlist.

| target (specification) | limit | A0 | A1 | bfwc_1g | bfwc_compact | bfwc_lp | bfwc_parity |
|---|---|---|---|---|---|---|---|
| sign-off at the release bars | SIGNOFF PASS | SIGNOFF PASS, own checks passed, signoff-43 | SIGNOFF PASS, own checks passed, signoff-44 | SIGNOFF PASS, own checks passed, signoff-45 | SIGNOFF PASS, own checks passed, signoff-46 | SIGNOFF PASS, own checks passed, signoff-47 | SIGNOFF PASS, own checks passed, signoff-49 |
| clk period (func) | 1.111 ns; 1.000 ns in the grade | 1.111 ns, signoff-43 | 1.111 ns, signoff-44 | 1.000 ns, signoff-45 | 1.111 ns, signoff-46 | 1.111 ns, signoff-47 | 1.111 ns, signoff-49 |
| lane cycles per 16-layer precoder | at most 65,536 | 51,273 (17,091 cycles x 3 lanes), signoff-43 | 51,273, signoff-44 | 51,273, signoff-45 | 51,273, signoff-46 | 51,273, signoff-47 | 51,273, signoff-49 |
| precoder time (cycles x clk period) | at most 18,204 ns in the grade |  |  | 17,091 ns, signoff-45 |  |  |  |
| lanes | 3 to 5 | 3 (synth-01 and synth-02 compared 3 and 4) | 3 | 3 | 3 | 3 | 3 |
| cells | about 50,000, an estimate since corrected to the measured size | 62,369 synthesized, 74,872 placed (taps and fill not counted), signoff-43 | 62,308 synthesized from A1's RTL, the same 74,872 placed cells, signoff-44 | 62,574 synthesized, 76,252 placed, signoff-45 | A0's 62,369 synthesized, 73,268 placed, signoff-46 | 56,992 synthesized from its own RTL, 76,648 placed, signoff-47 | 64,928 synthesized from its own RTL, 77,412 placed, signoff-49 |
| setup, every mode and corner | no negative slack | +54.5 ps (func, SS), signoff-43 | +54.5 ps (func, SS), signoff-44 | +56.3 ps (func, SS), signoff-45 | +59.8 ps (func, SS), signoff-46 | +48.6 ps (func, SS), signoff-47 | +52.0 ps (func, SS), signoff-49 |
| hold, every mode and corner | no negative slack | +14.7 ps (FF), signoff-43 | +14.7 ps (FF), signoff-44 | +18.5 ps (FF), signoff-45 | +16.6 ps (FF), signoff-46 | +13.2 ps (FF), signoff-47 | +10.1 ps (FF), signoff-49 |
| clock skew, port skew | the sign-off command's clock check | 43.5 ps, 31.9 ps, signoff-43 | 43.7 ps, 31.9 ps, signoff-44 | 23.3 ps, 8.6 ps, signoff-45 | 19.1 ps, 8.8 ps, signoff-46 | 48.4 ps, 37.9 ps, signoff-47 | 28.2 ps, 11.2 ps, signoff-49 |
| setup slack into the pivot input stage at SS | at least 700 ps in A0, the grade and the derivatives; no negative slack in A1 (A1's goal) | 780.6 ps, signoff-43 own checks | 328.8 ps, signoff-44 goal and own checks | 754.1 ps (held at 700 ps by the flow), signoff-45 own checks | 783.2 ps, signoff-46 own checks | 788.7 ps, signoff-47 own checks | 860.8 ps (held at 700 ps by the flow), signoff-49 own checks |
| static IR drop per rail at SS | at most 3% | 0.93% (5.9 mV), signoff-43 | 0.93% (5.9 mV), signoff-44 | 1.04% (6.5 mV), SRAMs at 4.45 mW, signoff-45 | 0.87% (5.5 mV), signoff-46 | 0.62% (3.9 mV), signoff-47 | 0.92% (5.8 mV), signoff-49 |
| DRC and LVS | no error beyond a stock block's | clean, signoff-43 | clean, signoff-44 | clean, signoff-45 | clean, signoff-46 | clean, signoff-47 | clean, signoff-49 |
| outline | strip at least 4:1, die area at most 28,956 um2 (locked goal); at most 23,164 um2 in the compact derivative | die 348.192 x 83.16 um (28,955.6 um2), core 346.032 x 81.0 um (4.27), signoff-43 | unchanged (frozen outline), signoff-44 | A0's (frozen outline, ports, pins and pin order), signoff-45 | die 310.824 x 74.52 um (23,162.6 um2, 4.17), core 308.664 x 72.36 um (4.27), signoff-46 | A0's (frozen outline, ports, pins and pin order), signoff-47 | A0's (frozen outline, ports, pins and pin order), signoff-49 |
| starting utilization | 52% in A0; the derivatives' and the low-power revision's own planned figures | 51.97% after scan swap and spares, floorplan check of the CI run on a43f250 | unchanged | 52.17%, floorplan check of the CI run on a43f250 | 65.16% against the planned 65.1%, floorplan check of the CI run on a43f250 | 50.80% against the planned 51.1%, floorplan check of the CI run on a43f250 | 54.66% against the planned 54.1%, floorplan check of repair-02/parity |
| SLVT share | at most 28% of cells | 0.00% of 74,872 (LVT 17.3%), signoff-43 own checks | 0.00%, signoff-44 own checks | 0.00% of 76,252 (LVT 28.5%), signoff-45 own checks | 0.00% of 73,268 (LVT 20.3%), signoff-46 own checks | 0.00% of 76,648 (LVT 15.4%), signoff-47 own checks | 0.00% of 77,412 (LVT 16.8%), signoff-49 own checks |
| spares | 2 to 3% of cell area; gates and two flops within 30 um; the pivot cluster at least 10 MAJ and 10 AO22 | 2.45% in 33 clusters; 25.3 um and 21.8 um worst; pivot cluster 10 MAJ and 10 AO22, floorplan check of the CI run on a43f250 | 2,610 spare cells left, signoff-44 own checks | 2.46% in 33 clusters; 25.5 um and 22.0 um worst; pivot cluster 10 MAJ and 10 AO22, floorplan check of the CI run on a43f250 | 2.51% in 21 clusters; 27.6 um and 24.4 um worst; pivot cluster 10 MAJ and 10 AO22, floorplan check of the CI run on a43f250 | 2.55% in 33 clusters; 25.1 um and 22.0 um worst; pivot cluster 10 MAJ and 10 AO22, floorplan check of the CI run on a43f250 | 2.72% in 33 clusters; 25.6 um and 21.6 um worst; pivot cluster 10 MAJ and 10 AO22, floorplan check of repair-02/parity |
| spare gates of each A1 change | at most 30 |  | 24 (pivot floor), 13 and 1 flop (FLOOR bit), signoff-44 goals |  |  |  |  |
| A1 placement, masters and layers below V1 | as in A0 |  | cells, placement and base layers unchanged (frozen check, its 81 V1 vias excepted by net name), signoff-44; GDS layers from the wells to M1 equal A0's, signoff-44 own checks |  |  |  |  |
| testbench coverage | 90% of lines and branches | 98.7%, 97.7%, signoff-43 | 98.7%, 97.7%, signoff-44 | 98.7%, 97.7%, signoff-45 | 98.7%, 97.7%, signoff-46 | 98.7%, 97.8%, signoff-47 | 98.7%, 97.6%, signoff-49 |
| mutants caught | 26 of 30 and 14 of 20 | 29 of 30, 15 of 20, signoff-43 (a draw, see below) | 29 of 30, 16 of 20, signoff-44 | 29 of 30, 15 of 20, signoff-45 | 29 of 30, 15 of 20, signoff-46 | 29 of 30, 15 of 20, signoff-47 | 30 of 30, 15 of 20, signoff-49 |
| power on the workload at SS | at most 80.0 mW in bfwc_lp (locked goal) | 94.0 mW (estimate), signoff-43 | 94.0 mW (estimate), signoff-44 | 104.7 mW (estimate), signoff-45 | 93.9 mW (estimate), signoff-46 | 66.2 mW (estimate; goal met), signoff-47 | 94.3 mW (estimate), signoff-49 |
| cells and clock tree power on the workload at SS (power less the SRAMs') | at most 14.0 mW in bfwc_lp (locked goal) | 15.4 mW (estimate), signoff-43 | 15.4 mW (estimate), signoff-44 | 17.4 mW (estimate), signoff-45 | 15.3 mW (estimate), signoff-46 | 13.7 mW (estimate; goal met), signoff-47 | 15.6 mW (estimate), signoff-49 |
| routed netlist equal to the RTL | proved | one proof against the RTL, signoff-43 own checks | two proofs, RTL to synthesized to routed, signoff-44 own checks | one proof against the RTL, signoff-45 own checks | one proof against the RTL, signoff-46 own checks | one proof against its own RTL, signoff-47 own checks; its RTL proved equal to A0's (equivalence-lp-a0) | one proof against its own RTL, signoff-49 own checks |
| hand-off timing models against flat timing | within 1.5 ps at every port (the hand-off note derives it) | worst 0.75 ps (late clock to output, both rows), setup and hold within 0.02 ps, release 1.7 build; 24 of 24 cases at 0, 10, 80 and 320 ps as well (model-02) | worst 0.75 ps (late clock to output, both rows), setup and hold within 0.02 ps, release 1.7 build | worst 0.81 ps (early clock to output at scan_out[12], both rows), setup and hold within 0.03 ps, release 1.7 build | worst 0.87 ps (late clock to output at wgt_tag[0], both rows), setup and hold within 0.03 ps, release 1.7 build | worst 0.97 ps (late clock to output at wgt_tag[6], both rows), setup and hold within 0.09 ps, release 1.7 build | worst 1.41 ps (late clock to output at scan_out[12], clocks at 160 ps), setup and hold within 0.05 ps, release 1.7 build (layout repair-02) |

Layouts coloured by threshold voltage: [A0](doc/routed_vt_a0.png), [bfwc_1g](doc/routed_vt_1g.png),
[bfwc_compact](doc/routed_vt_compact.png), [bfwc_lp](doc/routed_vt_lp.png) and
[bfwc_parity](doc/routed_vt_parity.png) (RVT cyan, LVT yellow, no SLVT cell in any). A0's routed
layout is [doc/routed.png](doc/routed.png), and the compact derivative's, the low-power
revision's and the parity derivative's placed layouts by unit are
[doc/placed_compact.png](doc/placed_compact.png), [doc/placed_lp.png](doc/placed_lp.png) and
[doc/placed_parity.png](doc/placed_parity.png), with the legend of A0's above. Every picture is
of the repair-01 layouts; the parity derivative's are of repair-01/parity, before the mend of
its port buffers, and were not drawn again from repair-02.

Some of these figures rest on samples or estimates:

- DRC ran on a sample of the die's windows of 10 um, the sign-off command's draw for a die of
  more than 36 windows (36 of them or a fifth, whichever is more): 63 of 315 for A0, A1, the
  grade, the low-power revision and the parity derivative, 52 of 256 for the compact
  derivative, also at the release bars.
- The RTL check proved all but 963 of A0's 35,027 compare points (965 of A1's 35,029, 972 of the
  grade's 35,025, 962 of the compact derivative's 35,010, 947 of the low-power revision's 35,036
  and 985 of the parity derivative's 35,429). Those rest on 64 random runs of 20,000 cycles,
  which found no difference. They are registers of arithmetic datapaths, most of them at a
  multiplier's inputs or outputs (signoff-01 record).
- The mutant figures are a draw of the sign-off command at its default seed: 30 mutants over all
  modules and 20 in control logic. A mutant that no run catches counts as caught where the
  command's bounded proof shows that it changes nothing, and that proof is limited in processor
  time, so the count can differ by one or two between machines and runs.
  [tb/README.rst](tb/README.rst) argues survivors 20, 23, 31, 97, 99, 108 and 110. Survivor 111
  (`store_lane[0]` inverted in the default of `nxt_store_lane`) survives in this release's draw
  on A0's RTL, in A0, A1, the grade, the compact derivative and the low-power revision, where
  release 1.6's A0 caught 16 of 20 control mutants without it. Its argument of equivalence at
  the ports, with a probe, was run only on the parity derivative's copy of the same code (that
  derivative's bench notes); on A0's RTL it was not run, and A0's bench notes are a locked file
  that does not list it, so it stands here as an open weakness. A0 catches 15 of its 20 control
  mutants (the limit is 14).
- SRAM timing and power rest on the typical-only SRAM view and are estimates, and so are the
  power and IR drop figures above. The drop assumes supply at every M7 strap
  ([doc/integration.rst](doc/integration.rst)).

Nothing stands in signoff/pending.

Open, and not analysed:

- The parity derivative's thinnest margin is hold at FF, 10.1 ps by the sign-off (a scan shift path from scan_in[4] into lane 0's register file, 6.8 ps by the flow's routed timing),
  against 15.8 ps on release 1.6's layout. It passes every corner; the cause was not analysed.
- The parity derivative's layout has 12% more wire than A0's (487,265 against 436,385 um).
- The late clock-to-output differences of the timing models, and the rows of their clock axis
  other than 40 and 160 ps in every configuration but A0, whose rows at 0, 10, 80 and 320 ps
  passed too (model-02).
- The low-power revision's hold buffers were counted by class (runs/lp_02_closure.rst,
  section Hold buffers by class) on release 1.6's layout, and the two changes that would save
  about 0.09 mW were not made.
- The parity derivative's bench leaves two failing reads in one cycle, a clear of
  STATUS.PARITY in the very cycle of a failing read and PARITY_COUNT's wrap untested, as its
  notes say.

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
clean clone of commit a43f250 with an empty HOME, run at the lowest priority beside the release
1.7 sign-offs, it took 37 min 42 s and printed `ci: 20 passed, 0 failed`; after A0's placement
(150 s) the lanes took 1,267, 1,685, 1,634 and 2,102 s, the last one mostly the parity
derivative's testbench check (1,379 s). Its floorplan checks gave the starting utilizations and
spare figures of the table above, except the parity derivative's: its flow change
(commit 20fd9a8) came after that run, and its placement with the floorplan check ran in the
release build (`make GRADE=parity gds`, `make GRADE=parity layout-check`), not in CI.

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
