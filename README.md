# BFWC: MMSE precoder weight engine

BFWC computes a regularized MMSE precoder for each subband of an FDD massive-MIMO downlink:
up to 16 layers on 32 dual-polarized ports, from Type II CSI reports, with each coefficient's
quantization error counted as noise. A CSI unit rebuilds the channel from DFT beams, multiply-
accumulate lanes in 16-bit block floating point form the Gram matrix with the error covariance
and diagonal loading, factor it by blocked Cholesky and solve for the weights, and an output unit
normalizes and streams them. The block is built in ASAP7 for 900 MHz with twelve 256x32 SRAMs, as
a strip between the uplink decoder (north) and the downlink precoding block (south).

![Placed layout of the signed-off run: SRAM pairs on the north edge, units in color](doc/placed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst)
and integration notes are in [doc/integration.rst](doc/integration.rst).

## Status

A0 is signed off: `signoff run signoff/bfwc.toml` gave SIGNOFF PASS on the routed layout
(run signoff-01, [runs/signoff_01_first_pass.rst](runs/signoff_01_first_pass.rst)), and the
project's own checks (`make own-checks`) passed on it. The A1 respin is not built yet: its
gate-by-gate change plan is in [doc/a1_change.rst](doc/a1_change.rst), and its ECO script, RTL
patch and sign-off configuration are the next work. The RTL is frozen at commit 1ea215c
(the signed-off RTL), with the outline fixed at die 348.192 x 83.16 um and core 346.032 x
81.0 um. The block is
larger than the specification's estimate of about 50,000 cells at every allowed lane count.

| target (specification) | limit | measured | run |
|---|---|---|---|
| lane cycles per 16-layer precoder | at most 65,536 | 51,273 (17,091 cycles x 3 lanes) | signoff-01 |
| lanes | 3 to 5 | 3 | synth-02 |
| cells | about 50,000 (estimate) | 62,021 synthesized, 74,200 placed | signoff-01 |
| setup, every mode and corner | no negative slack | +66.4 ps (func, SS) | signoff-01 |
| hold, every mode and corner | no negative slack | +11.2 ps (FF) | signoff-01 |
| clock skew, port skew | ASAP7 clock check | 26.0 ps, 14.1 ps | signoff-01 |
| pivot input stage setup slack at SS | at least 700 ps | 795.0 ps | signoff-01, `make own-checks` |
| static IR drop per rail at SS | 3% | 0.98% (6.2 mV) | signoff-01 |
| DRC and LVS | no error beyond a stock block's | clean | signoff-01 |
| starting utilization | 52% | 51.91% after scan swap and spares | layout-07 |
| outline | strip, at least 4:1 | die 348.192 x 83.16 um, core 346.032 x 81.0 um (4.27) | layout-07 |
| SLVT share | at most 28% of cells | 0.00% of 74,200 | signoff-01, `make own-checks` |
| spares | 2 to 3% of cell area | 2.48%, 33 clusters | layout-07 |
| spare coverage | gates and two flops within 30 um | 25.3 um and 21.9 um worst | layout-07 |
| testbench coverage | 90% lines and branches | passes | signoff-01 |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | signoff-01 |
| power on the workload at SS | | 94.3 mW | signoff-01 |

## Test command

```
make ci
```

It runs `signoff run signoff/bfwc.toml --only lock,design,bench,coverage,mutants`, the reference
model's self-test, synthesis, the floorplan and placement with their checks, the CI floorplan
check, equivalence of the placed netlist with the RTL, and `signoff run --early` on the placed
DEF. `.ci/run` installs what these use and calls it; a clean clone takes about 7 minutes.
`make signoff` rebuilds everything to GDS and runs the whole sign-off and `make own-checks`
(about 25 minutes).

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
