# Montuno-GCE

Montuno-GCE is the grid convolution engine of a molecular dynamics
accelerator. It convolves 16 x 16 x 16 charge tiles of a multilevel-summation
grid with the kernel of the tile's level by overlap-save 3D FFT convolution
and returns the 8 x 8 x 8 valid potentials. One two-lane radix-2^2
feed-forward FFT engine runs six passes per tile through two ping-pong sets of
four 256 x 128 SRAM macros, and two more macros hold the kernel spectra. The
block is placed flat on a seven-metal ASAP7 stack (M1 to M7) at 1.1 GHz.

![Routed layout](runs/img/routed.png)

The picture is the finished database of run R08: the ten SRAM macros
(yellow) in two rows of walls, the logic between them along the central
spine, the M7 supply straps and the empty keep-out at the northeast corner.

## Targets and results

The table compares the requirements with the latest measured figures. Each
figure names the run in `runs/` that produced it. R08 is the routed
database built at commit 2641df3 and signed off by `make signoff` in a clean
clone of that commit (`runs/R08.rst`); R03 is the testbench in sign-off.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Tile time | about 12,300 cycles or less | 9,760 cycles (`FIGURE tile_cycles`) | R08 |
| Cells | about 50,000 | 52,186 standard cells routed (41,470 at synthesis), 8,406 taps, 10 macros | R08 |
| Utilization at floorplan | 52% | 52.2% at the floorplan with taps (`make check-floorplan`); 54.9% routed | R08 |
| Outline | about 1.1:1, fixed at RTL freeze | 212.112 x 194.400 um die (41,235 um2), 207.792 x 190.080 um core (1.093:1) | R08 |
| SLVT share | at most 25% of cells | 5.3% after placement (`make vt-share`) | R08 |
| Setup, func, SS, 5% OCV, 27 ps | met | -27.0 ps: 183 of 26,325 endpoints, all on the scan-enable network into core_clk (sign-off) | R08 |
| Hold, func and shift, FF | met | -3.3 ps: 2 endpoints, scan inputs of the potential output (sign-off) | R08 |
| Setup, shift | met | met (sign-off) | R08 |
| Static IR drop, VDD and VSS | at most 3% | 2.64% on VDD and 2.67% on VSS at the workload's 102.1 mW (sign-off `ir`, typical, SRAMs at 5 mW each) | R08 |
| Stack | nothing on M8, M9, V7, V8 | no shape above M7 in the GDS (`make check-stack`) | R08 |
| Routing | clean | no router violation, open or short (sign-off `routing`); the kit deck found nothing on the 88 of 440 windows it sampled, beside 50,755 markers of 16 rules that stock blocks break too (sign-off `drc`); LVS by trace passes | R08 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 24 checks pass; slack, clocks and electrical are open, each item in `signoff/pending` (second whole run, with `--record`; the first, before the open items were listed, read SIGNOFF FAIL) | R08 |

The design is **not signed off**. Every miss stands in `signoff/pending`
with its figure, and `runs/README.rst` lists the runs.

## Status

Closed: the specification and interface specification (`doc/`), the design
review table, the bit-exact reference model with its accuracy figure and
cycle schedule, the full RTL at two lanes, the self-checking testbench
(twelve runs, all passing), coverage and mutants, the flow from synthesis
to GDS with the project's hooks (scan swap and stitching, floorplan, power
grid, clock tree with the SRAM clock pins on the register tree and the port
registers moved toward the mean arrival, routing on M1 to M7), and a whole
sign-off run on the routed database (R08) with the own checks. The outline
is fixed in the floorplan script.

Open (each in `signoff/pending` with its figure): setup on the scan-enable
network into core_clk; hold on two scan inputs; port-register skew and two
clock pins' slew at the typical corner; seven pins over the slew limit; no
buffer on the scan outputs; the own clock-tree check, which fails like
sign-off's port-skew item (63.4 ps against 45.4 ps). In R08 the ECO stage's repair was
switched off, because its incremental global route stopped with congestion
after a hold repair that worked from wrongly annotated parasitics; the
stage now reads its extraction back for each corner and repairs again, and
the flow changes after R08 (scan-output buffers, a fanout limit in the
placement repair, the tree balance after repair, SRAM clock buffers) await
their first routed run.
Four lanes are not built. The
accuracy of the block floating point is limited by the worst-case output
shift to 1 LSB plus 2^-6 of the tile's largest circular value
(specification, section 2.5).

RTL freeze: declared at commit ec51a2f (the tile input's registered port
stage), the last RTL change; R08 was built from that RTL. The misses of R08
lie in the clock tree, the scan-enable tree and the last repair, none in the
RTL. From the freeze on, an RTL change needs a reason from a report, a
review or a failing test, written in its commit. The outline in the
floorplan script is the frozen RTL's: 6,330.5 um2 of cells at scan-twin area
and 14,044.8 um2 of macros at 52% and about 1.1:1 give the 207.792 x
190.080 um core (51.6% in R08).

## Running

The test command, which CI runs on every landing:

    bash .ci/run

Other targets:

| Command | Result |
|---|---|
| `make model-test` | reference model tests and the cycle schedule check |
| `make sim TEST=workload` | one testbench run (see `tb/sim.mk` for the list) |
| `make place` | synthesis, scan swap, floorplan, power grid and placement into `build/flow/base` |
| `make check-floorplan early` | the floorplan check and `signoff run --early` on the placed database |
| `make xsim scan-shift` | four-state reset simulation and scan shift through every chain |
| `make signoff` | rebuilds everything to GDS and runs the full sign-off and the own checks |

`build/` holds everything that is generated. It may be a link to a cache
folder, and it is rebuilt from committed files.

## Tools

The project needs the machine's sign-off command `signoff`, whose verdict
SIGNOFF PASS is the only sign-off, and the installed OpenROAD,
OpenROAD-flow-scripts with its ASAP7 platform, Yosys with read_slang,
OpenSTA, Verilator 5, Icarus Verilog 13, KLayout and Python 3 with NumPy.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench and its run list |
| `model/` | bit-exact reference model, accuracy and cycle schedule, vector generator |
| `tests/cases/` | testbench vectors written by `model/gen_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of runs and a record of each run that decided something |
