# Montuno-GCE

Montuno-GCE is the grid convolution engine of a molecular dynamics
accelerator. It convolves 16 x 16 x 16 charge tiles of a multilevel-summation
grid with the kernel of the tile's level by overlap-save 3D FFT convolution
and returns the 8 x 8 x 8 valid potentials. One two-lane radix-2^2
feed-forward FFT engine runs six passes per tile through two ping-pong sets of
four 256 x 128 SRAM macros, and two more macros hold the kernel spectra. The
block is placed flat on a seven-metal ASAP7 stack (M1 to M7) at 1.1 GHz.

![Routed layout](runs/img/routed_r13.png)

The picture is the finished database of run R13: the ten SRAM macros
(yellow) in two rows of walls, the logic between them along the central
spine, the M7 supply straps and the empty keep-out at the northeast corner.

## Targets and results

The table compares the requirements with the latest measured figures. R13
is the closing run of this release: the frozen RTL with the flow of commit
36a5f3f, signed off in a clean clone of that commit beside the working
checkout, whose stages were all current by content (`runs/R13.rst`). The
sign-off command and the own checks that `make signoff` runs were started
side by side as two commands on that build.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Tile time | about 12,300 cycles or less | 9,760 cycles (`FIGURE tile_cycles`) | R13 |
| Cells | about 50,000 | 47,502 standard cells placed (7,075.0 um2; 41,470 at synthesis), 10 macros | R13 |
| Utilization at floorplan | 52% | 52.2% at the floorplan with taps (`make check-floorplan`); 54.1% routed | R13 |
| Outline | about 1.1:1, fixed at RTL freeze | 212.112 x 194.400 um die (41,235 um2, the locked goal), 207.792 x 190.080 um core (1.093:1) | R13 |
| SLVT share | at most 25% of cells | 7.3% of 55,908 cells with taps on the finished database (`make vt-share`) | R13 |
| Setup, func, SS, 5% OCV, 27 ps | met | **-19.1 ps** on 4 of 26,325 endpoints, in the kernel multiply (sign-off); TT +167.7 ps, FF +216.0 ps | R13 |
| Hold, func and shift, SS, TT and FF | met | met: +16.4 ps at SS, +12.3 ps at TT, +0.06 ps at FF in both modes (sign-off) | R13 |
| Setup, shift | met | met: +466.3 ps at SS (sign-off) | R13 |
| Port-register skew | within 5% of the period of the clock's mean arrival, 45.45 ps at core_clk | met: 37.6 ps at SS (sign-off `clocks`; the own `clock-tree` check gives 37.6, 34.9 and 33.4 ps at SS, TT and FF) | R13 |
| Clock-pin slew at TT | at most 60 ps | **81.4 ps** on 2 of 8,273 pins, u_ahb.kexp_top[6] on a fabric_clk leaf (sign-off) | R13 |
| Static IR drop, VDD and VSS | at most 3% | 2.76% on VDD and 2.63% on VSS at the workload's 101.7 mW (sign-off `ir`); 2.70% and 2.61% by `make ir-report` at the workload's toggles; both estimates on the SRAM's typical-only view | R13 |
| Stack | nothing on M8, M9, V7, V8 | no shape above M7 in the GDS (`make check-stack`) | R13 |
| Routing | clean | no router violation, open or short (sign-off `routing`); LVS by trace passes; the kit deck found nothing on the 88 of 440 windows it sampled, beside 50,512 markers of 16 rules that stock blocks break too (sign-off `drc`) | R13 |
| Sign-off | SIGNOFF PASS | not signed off: the whole run gave SIGNOFF FAIL on pending rows that no longer failed and on the two open classes above; with the rows renewed, `signoff run --only slack,clocks,electrical` on the same build gave electrical PASS and slack and clocks OPEN (SIGNOFF PARTIAL): every other check passed in the whole run, so the open items are exactly the pending list | R13 |

The design is **not signed off**. Every miss stands in `signoff/pending`
with its figure, and `runs/README.rst` lists the runs.

## Status

Closed: the specification and interface specification (`doc/`), the design
review table, the bit-exact reference model with its accuracy figure and
cycle schedule, the full RTL at two lanes, the self-checking testbench
(twelve runs, all passing), coverage and mutants, RTL freeze, the flow from
synthesis to GDS with the project's hooks (scan swap, stitching and the
reorder of each chain by clock leaf, the scan-enable tree split,
floorplan, power grid, clock tree with the SRAM clock pins on copies of
their leaf buffers and the port registers balanced toward the mean
arrival, routing on M1 to M7, an ECO stage on the extracted routed block),
whole sign-off runs on routed databases (R08, R11, R13), the own checks on
the finished database (scan shift through every chain of the routed
netlist, clock tree with the extracted wires, IR drop at the workload's
toggles, hold buffers by kind, clock structure, SLVT share), and the
hand-off views built by `make views` and read back by `make views-check`.
In R13 hold, port skew and the port buffers pass at sign-off, and the
hold buffers fell from 8,099 (R11) to 3,252, of which 1,020 feed scan
inputs only (R11: 5,410), by the chain order by leaf.

Open (each in `signoff/pending` with its figure, R13):

- Setup of -19.1 ps at SS on 4 endpoints. The kernel words launch from a
  clock branch that the tree builder's latency balance put after the mean,
  into an engine clocked before it. The ECO's repair rounds fail on this
  block (RSZ-0074 on one net's global route, or a crash in the global
  router), so they are off, and the routed database is handed to the
  finishing steps as it is (`runs/R13.rst`).
- Clock slew of 81.4 ps at TT on 2 fabric_clk pins, where the tree builder
  hung a register 93 um from its leaf buffer. The flow of the commit after
  cc1b521 moves such a pin to a leaf 1.8 um away at the tree step (R14,
  `runs/R14.rst`); that flow has not been routed or signed off, so the row
  stays open with R13's figure.
- The setup miss had a fourth attempt in R14 (an own buffer for the late
  launch register), which found no buffer within the slew bound; nothing
  moved.
- Release 1.0 is not named. A `--release` run on R13's build gave SIGNOFF FAIL on the same items (`runs/R13.rst`).
- The timing models of the views are optimistic against the block (no
  derates, no minimum clock-to-output), as the integration notes state.
- Four lanes are not built. The accuracy of the block floating point is
  limited by the worst-case output shift to 1 LSB plus 2^-6 of the tile's
  largest circular value (specification, section 2.5).

RTL freeze: declared at commit ec51a2f (the tile input's registered port
stage), the last RTL change; R08 to R13 were built from that RTL. Their
misses lie in the clock tree and the last repair, none in the RTL. From
the freeze on, an RTL change needs a reason from a report, a review or a
failing test, written in its commit. The outline in the floorplan script
is the frozen RTL's: 6,330.5 um2 of cells at scan-twin area and 14,044.8
um2 of macros at 52% and about 1.1:1 give the 207.792 x 190.080 um core
(51.6% at synthesis area), now also a locked goal (`die_area_um2` at most
41,235).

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
| `make signoff` | rebuilds everything to GDS, runs the full sign-off, the own checks and the hand-off views (`SIGNOFF_FLAGS=--record` also writes `runs/signoff.csv`) |
| `make views views-check` | the hand-off views in `build/views` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) and their read-back |
| `make scan-shift clock-tree hold-buffers clock-structure ir-report` | the own checks and reports on the finished database |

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
