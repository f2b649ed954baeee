# BFWC: MMSE precoder weight engine

BFWC computes a regularized MMSE precoder for each subband of an FDD massive-MIMO downlink:
up to 16 layers on 32 dual-polarized ports, from Type II CSI reports, with each coefficient's
quantization error counted as noise. A CSI unit rebuilds the channel from DFT beams, multiply-
accumulate lanes in 16-bit block floating point form the Gram matrix with the error covariance
and diagonal loading, factor it by blocked Cholesky and solve for the weights, and an output unit
normalizes and streams them. The block is built in ASAP7 for 900 MHz with twelve 256x32 SRAMs, as
a strip between the uplink decoder (north) and the downlink precoding block (south).

![Placed layout, run layout-07](doc/placed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst)
and integration notes are in [doc/integration.rst](doc/integration.rst).

## Status

Not signed off. The RTL, reference model, testbench, constraints and the flow through detailed
placement are in place; the clock tree, routing, GDS and the whole sign-off run are the next work.
The RTL is not frozen yet.

| target (specification) | limit | measured | run |
|---|---|---|---|
| lane cycles per 16-layer precoder | at most 65,536 | 51,273 (17,091 cycles x 3 lanes) | bench `+test=workload`, commit of this README |
| lanes | 3 to 5 | 3 | synth-02 |
| placed cells | about 50,000 (estimate) | 68,481 without taps (71,982 with taps and SRAMs) | layout-07 |
| synthesized cells | at most 150,000 (1.5 x 100,000) | 62,109 | synth-02 |
| setup at SS, func, placed, ideal clocks | WNS >= 0 | +36.3 ps, TNS 0 | layout-07 |
| pivot input stage setup slack at SS | at least 700 ps | 841.7 ps (placed) | layout-07 |
| starting utilization | 52% | 51.91% after scan swap and spares | layout-07 |
| aspect ratio | at least 4 | 4.27 (core 346.0 x 81.0 um) | layout-07 |
| SLVT share | at most 28% of cells | 0% (RVT and LVT only) | synth-02 |
| spares | 2 to 3% of cell area | 2.48%, 33 clusters | layout-07 |
| spare coverage | gates and two flops within 30 um | 25.3 um and 21.9 um worst | layout-07 |
| setup and hold, every mode and corner, routed | no negative slack | not run yet | |
| static IR drop per rail at SS | 3% | not run yet (placement estimate only) | |
| DRC and LVS | clean | not run yet | |
| testbench coverage | 90% lines and branches | passes (signoff coverage check) | signoff --only coverage |
| mutants | 26 of 30, 14 of 20 | passes (signoff mutants check) | signoff --only mutants |

## Test command

```
make ci
```

It runs `signoff run signoff/bfwc.toml --only lock,design,bench,coverage,mutants`, the reference
model's self-test, synthesis, the floorplan and placement with their checks, the CI floorplan
check, equivalence of the placed netlist with the RTL, and `signoff run --early` on the placed
DEF. `.ci/run` installs what these use and calls it.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; `bfwc` is the top |
| tb/ | the top-level testbench, the SRAM and clock-gate simulation models, unit benches |
| model/ | the bit-exact reference model, the accuracy study and the case generator |
| tests/cases/ | stimulus and expected weights written by the model's generator |
| constraints/ | SDC by mode: func, shift, and the flow's own |
| flow/ | floorplan, pins, macros, taps, power grid, scan swap and stitch, spares, placement hooks, checks |
| signoff/ | the sign-off configuration and the specification's locked limits |
| doc/ | specification, interface, design review, integration notes, pictures |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | the tools' make includes, the synthesis script and their versions (see tools/README.rst) |

## Tools

The sign-off command `signoff` is a tool the project needs; only its SIGNOFF PASS is a sign-off.
Synthesis, place and route, simulation and equivalence use the tools listed in
[tools/README.rst](tools/README.rst). Verilator, Yosys, OpenROAD-flow-scripts and KLayout are
used as installed on the build machine. Build outputs go to build/, which the flow creates.
