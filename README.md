# Montuno-GCE

Montuno-GCE is the grid convolution engine of a molecular dynamics
accelerator. It convolves 16 x 16 x 16 charge tiles of a multilevel-summation
grid with the kernel of the tile's level by overlap-save 3D FFT convolution
and returns the 8 x 8 x 8 valid potentials. One two-lane radix-2^2
feed-forward FFT engine runs six passes per tile through two ping-pong sets of
four 256 x 128 SRAM macros, and two more macros hold the kernel spectra. The
block is placed flat on a seven-metal ASAP7 stack (M1 to M7) at 1.1 GHz.

![Routed layout](runs/img/routed_r11.png)

The picture is the finished database of run R11: the ten SRAM macros
(yellow) in two rows of walls, the logic between them along the central
spine, the M7 supply straps and the empty keep-out at the northeast corner.

## Targets and results

The table compares the requirements with the latest measured figures. Each
figure names the run in `runs/` that produced it. R11 is the routed
database built from the frozen RTL with the flow of commit 7cfab2f and
signed off by `make signoff` in a clean clone of commit 15a7f3f, whose
stages were all current by content (`runs/R11.rst`).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Tile time | about 12,300 cycles or less | 9,760 cycles (`FIGURE tile_cycles`) | R11 |
| Cells | about 50,000 | 52,266 standard cells routed (41,470 at synthesis), 8,406 taps, 10 macros | R11 |
| Utilization at floorplan | 52% | 52.2% at the floorplan with taps (`make check-floorplan`); 55.0% routed | R11 |
| Outline | about 1.1:1, fixed at RTL freeze | 212.112 x 194.400 um die (41,235 um2), 207.792 x 190.080 um core (1.093:1) | R11 |
| SLVT share | at most 25% of cells | 5.2% after placement (`make vt-share`) | R11 |
| Setup, func, SS, 5% OCV, 27 ps | met | -4.2 ps: 3 of 26,325 endpoints, in the kernel multiply (sign-off) | R11 |
| Hold, func and shift, SS, TT and FF | met | -12.1 ps at FF on 6 endpoints, -7.3 ps at SS on 3, -4.3 ps at TT on 4: scan inputs of port-path registers (sign-off) | R11 |
| Setup, shift | met | met (sign-off) | R11 |
| Port-register skew | within 5% of the period of the clock's mean arrival (sign-off), 45.45 ps at core_clk | 49.7 ps at SS on 1 of 278 registers; TT and FF met (sign-off) | R11 |
| Static IR drop, VDD and VSS | at most 3% | 2.67% on VDD and 2.42% on VSS at the workload's 102.2 mW (sign-off `ir`, typical, SRAMs at 5 mW each) | R11 |
| Stack | nothing on M8, M9, V7, V8 | no shape above M7 in the GDS (`make check-stack`) | R11 |
| Routing | clean | no router violation, open or short (sign-off `routing`); the kit deck found nothing on the 88 of 440 windows it sampled, beside 50,679 markers of 16 rules that stock blocks break too (sign-off `drc`); LVS by trace passes | R11 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 24 checks pass; slack, clocks and electrical are open, each item in `signoff/pending` | R11 |

The design is **not signed off**. Every miss stands in `signoff/pending`
with its figure, and `runs/README.rst` lists the runs.

## Status

Closed: the specification and interface specification (`doc/`), the design
review table, the bit-exact reference model with its accuracy figure and
cycle schedule, the full RTL at two lanes, the self-checking testbench
(twelve runs, all passing), coverage and mutants, RTL freeze, the flow from
synthesis to GDS with the project's hooks (scan swap and stitching, the
scan-enable tree split, floorplan, power grid, clock tree with the SRAM
clock pins on copies of their leaf buffers and the port registers balanced
toward the mean arrival, routing on M1 to M7, an ECO stage on the extracted
routed block), and whole sign-off runs on routed databases (R08, R11) with
the own checks, which all pass on R11. The outline is fixed in the
floorplan script.

Open (each in `signoff/pending` with its figure, R11): setup of -4.2 ps on
3 endpoints; hold of up to -12.1 ps on scan inputs of port-path registers,
which the ECO stage's repair timed before the clock nets that its balance
had moved were routed; the reset synchronizer's output register, 49.7 ps
from the mean at SS and with a 108 ps clock slew at TT, after the balance
hung its clock pin on a distant tree net; no input buffer on scan_in[6]
and scan_in[7] (the stitching now buffers every scan input that has none,
which no routed run has used yet). Four lanes are not built. The accuracy of the block
floating point is limited by the worst-case output shift to 1 LSB plus
2^-6 of the tile's largest circular value (specification, section 2.5).

RTL freeze: declared at commit ec51a2f (the tile input's registered port
stage), the last RTL change; R08 and R11 were built from that RTL. Their
misses lie in the clock tree, the scan-enable tree and the last repair,
none in the RTL. From the freeze on, an RTL change needs a reason from a
report, a review or a failing test, written in its commit. The outline in
the floorplan script is the frozen RTL's: 6,330.5 um2 of cells at
scan-twin area and 14,044.8 um2 of macros at 52% and about 1.1:1 give the
207.792 x 190.080 um core (51.6% at synthesis area).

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
| `make signoff` | rebuilds everything to GDS and runs the full sign-off and the own checks (`SIGNOFF_FLAGS=--record` also writes `runs/signoff.csv`) |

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
