# Montuno-GCE

Montuno-GCE is the grid convolution engine of a molecular dynamics
accelerator. It convolves 16 x 16 x 16 charge tiles of a multilevel-summation
grid with the kernel of the tile's level by overlap-save 3D FFT convolution
and returns the 8 x 8 x 8 valid potentials. One two-lane radix-2^2
feed-forward FFT engine runs six passes per tile through two ping-pong sets of
four 256 x 128 SRAM macros, and two more macros hold the kernel spectra. The
block is placed flat on a seven-metal ASAP7 stack (M1 to M7) at 1.1 GHz.

**Release 1.2** adds what a block needs to take a change after tape-out in
metal only, on the frozen RTL and with release 1.1's outline, pins,
keep-out and macro placement, so that its LEF is a drop-in, and with
release 1.1's clock-tree plan except that fabric_clk's trunk is one node
and clock gate copies stop at `ICGx5`:

- 42 islands of 21 spare cells each (inverters, buffers, two-input gates,
  AOI21, OAI21, a multiplexer, two flip-flops of the design's kind, a clock
  gate and tie cells), fixed after global placement, with every input tied
  and every output open, placed so that every logic cell has each kind
  within 40 um (Montuno-GCE design specification, section 12);
- an ECO stage that routes only the nets of the cells that it adds or
  changes, instead of the whole block;
- a hold step whose threshold lies 4.0 ps above the hold target, the
  largest gap seen between the step's own extraction and sign-off;
- a scan-enable tree built by place from the port, with repeaters, in
  place of the placement repair's tree;
- a GDS with no layer outside the kit's layer table, and a stack check
  that fails on any such layer;
- a release built end to end by its own recipe, from an empty build
  folder in a clean clone.

Release 1.2 is run R35, built by `make signoff NUM_CORES=4` in a clean
clone beside the lock from an empty build folder; the scan-enable tree is
built by place from the port (Montuno-GCE design specification, section
10). Sign-off gives **SIGNOFF PASS** (28 checks passed, every release goal
met): setup at SS +57.3 ps against the release target of +45.5 ps, hold
at FF +9.04 ps against +5 ps. Its stages up to the ECO stage ran at
commits d805f27 and cfcf1f8, and the finishing stages and sign-off at
commit 7e0b14d, whose stage inputs are the same (`runs/R35.rst`).
`signoff run --release` on R35 gives SIGNOFF PASS (29 passed, `record`
18 of 18 against the figures that R35's run wrote). Release 1.1 (commit 397398a) was rebuilt from its
commit in an empty build folder as run R22: SIGNOFF PASS, `record` 18 of
18.

![Finished layout of R35](runs/img/routed_r35.png)

The picture is R35's finished database: the ten SRAM macros (yellow) in two
rows of walls, the logic (blue) between them along the central spine and
in the southern half, the 42 spare islands (magenta), the M7 supply straps
and the empty keep-out at the northeast corner.

## Releases

Each release is built from its own commit by `make signoff NUM_CORES=4`
(release 1.0.1 and 1.0 at `NUM_CORES=8`) in a clean clone beside the lock,
with `build/` empty or linked to an empty cache folder.

| Release | Commit | Run | Verdict | Notes |
|---|---|---|---|---|
| 1.2 | 7e0b14d | R35 | SIGNOFF PASS (`--release`, `record` 18 of 18) | spare islands, metal-only change flow, ECO routing of changed nets only, scan-enable tree by place |
| 1.1 | 397398a | R21, rebuilt as R22 | SIGNOFF PASS (`--release`, R21; R22 `record` 18 of 18) | planned clock tree |
| 1.0.1 | 721ac61 | R16 | SIGNOFF PASS | clock ECO on release 1.0 |
| 1.0 | 14de279 | R15 | SIGNOFF PASS | first release |

## Targets and results

The table holds every target of the requirements and of the releases
against R35, with the check that measures it.

| Target | Requirement or release target | R35 | Measured by |
|---|---|---|---|
| Tile time | about 12,300 cycles or less | 9,760 cycles | sign-off `bench` |
| Cells | about 50,000 | 45,329 standard cells placed, 882 of them spares, and 10 macros | sign-off `placement` |
| Outline | about 1.1:1, fixed at RTL freeze | 212.112 x 194.400 um die (41,235 um2), 207.792 x 190.080 um core (1.093:1), as release 1.1 | sign-off `goals` |
| Utilization at floorplan | 52% | 52.2% before the islands (`make check-floorplan`) | check |
| SLVT share | at most 25% of cells | 5.9% of 53,735 cells with taps | `make vt-share` |
| Setup, func | met at every corner; release: at least +45.5 ps at SS | +57.3 ps at SS, +163.7 ps at TT, +216.6 ps at FF | sign-off `slack`, `goals` |
| Hold, func and shift | met; release: at least +5 ps at every corner | +15.8 ps at SS, +12.6 ps at TT, +9.04 ps at FF | sign-off `slack`, `goals` |
| Setup, shift | met | +582.6 ps at SS | sign-off `slack` |
| Port-register skew, core_clk | within 5% of the period (45.45 ps) of the mean arrival | 17.0 ps at SS | sign-off `clocks` |
| Port-register skew, fabric_clk | within 5% of the period (100 ps) of the mean arrival | 42.5 ps at SS | sign-off `clocks` |
| Clock-pin slew | at most 60 ps at TT; SRAM clock pins at most 60 ps | 54.4 ps at the register clock pins (TT); SRAM clock pins at most 53.6 / 36.3 / 27.3 ps at SS / TT / FF | sign-off `clocks`, `make clock-tree` |
| core_clk insertion at SS | at most 380 ps | 273 to 315 ps (clock pins at most 319.4 ps) | `make clock-tree` |
| core_clk skew, balanced sinks | at most 80 ps | 46.5 ps at SS (sign-off's `clock_skew_ns`, 58.0 ps, against the goal of 80 ps), 36 ps at TT, 32 ps at FF | `make clock-tree`, sign-off `goals` |
| Clock power | at most 6.214 mW | 5.36 mW of 99.2 mW at the workload | sign-off `power`, `goals` |
| Hold buffers | at most 1,600 | 1,080 (scan 324, functional 520, both 24, SRAM 212) | `make hold-buffers` |
| Static IR drop | at most 3% | 2.40% (sign-off); 2.38% on VDD and 2.37% on VSS by `make ir-report` | sign-off `ir`, `make ir-report` |
| Stack and layers | nothing on M8, M9, V7, V8; no GDS layer outside the kit's table | no shape above M7 and none off the layer table (R21's GDS fails on 26/0) | `make check-stack` |
| Routing | clean | no violation, open or short | sign-off `routing`, `drc`, `lvs` |
| Router markers, loaded afresh | none | none (pin access run afresh) | `make router-markers` |
| Spare cells | islands as planned, at most 2% of the cell area, every kind within 40 um of every logic cell, tied, fixed, outside the chains | 882 spares in 42 islands, 1.55% of the cell area, every kind within 35.96 um of every logic cell, ties, FIXED, don't-touch and scan clean | `make spare-cells` |
| Nets the ECO stage changes | only those of its new or changed cells | 15 hold buffers added, 30 nets routed again; frozen check 6 of 6 | `make eco-frozen` |
| Metal-only change | no cell added, moved or resized | trial on R27 (R31): one spare buffer used, 3 nets rerouted, 0 cells added, removed, resized or moved | `make metal-eco metal-eco-frozen` |
| Timing views | never optimistic | none optimistic at SS, TT and FF | `make views-check` |
| Release build | `make signoff` in a clean clone from an empty build folder | R35 | run record |
| Release 1.1 rebuilt | SIGNOFF PASS, `record` 18 of 18 | R22: SIGNOFF PASS, 18 of 18 | run record |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS** (28 passed; `--release` 29 passed) | `signoff run` |

Sign-off figures are from `make signoff NUM_CORES=4 SIGNOFF_FLAGS=--record`
in the clone of R35, which wrote `runs/signoff.csv`; the own checks from
the same run.

## Status

Closed for release 1.2:

- Release 1.2 (R35): SIGNOFF PASS, and `signoff run --release` SIGNOFF
  PASS with `record` 18 of 18; every own check passes on R35.
- Release 1.1 rebuilt by its own recipe from commit 397398a in an empty
  build folder (R22): SIGNOFF PASS, `record` 18 of 18.
- Spare cells: the plan (specification, section 12, reviewed by cases in
  the design review, section 4), the islands in the flow
  (`flow/spares.tcl`, after global placement), and the spare check, which
  fails on release 1.1 and on a database whose spares lack their supplies,
  and which CI runs on the placed database.
- The ECO stage routes only the nets of the cells that it adds or changes
  (R24; R35: 15 buffers, 30 nets).
- The ECO stage's repair step runs in the global router's incremental
  session; the old RSZ-0074 stop and global-router crash came from
  running without it (R28). The rounds stay off by default: sizing does
  not shorten long wires, and R33's round on R32 left setup 6.9 ps worse.
- A metal-only change flow (`make metal-eco`, `flow/metal_eco.tcl`) and
  its frozen check (`signoff/metal_eco.toml`); a trial with one spare
  buffer on R27 passed with no cell added, removed, resized or moved
  (R31).
- Setup at SS, +57.3 ps (R35), after clock gate copies stop at `ICGx5`
  (R32) and the scan-enable tree is built by place (R35); five earlier
  builds missed the target (best R27, +36.3 ps).
- Hold at FF, +9.04 ps (R35), with the hold step's threshold 4.0 ps above
  the target after R30's gap of 3.8 ps.
- core_clk skew, 46.5 ps at SS (R35), after delay buffers in front of the
  leaves that stay early (specification, section 9.4).
- The GDS holds no layer outside the kit's layer table, and the stack check
  fails on any such layer (R21's GDS fails on 26/0).

Open:

- The ECO stage's route can leave violations against unchanged nets'
  wires, which no step checks (R34: 25 with 28 hold buffers on R32's
  block; design review B5). The DRT-1231 stop that R34 met is handled by
  a retry.
- The integration notes (`doc/integration.rst`) give R35's figures except
  the views' and abstract's read-back, the data-port margins, the tap and
  fill counts and the spare-cell figures, which are R32's and say so.
- The design review's cases S1 and S4 (a spare flip-flop on a gated leaf
  and its scan stitching) need a trial change with a spare flip-flop; the
  changed database of R31 had no whole sign-off run.
- DRC ran on the windows that the kit's deck samples, not on the whole die,
  and LVS is by trace, with no device extraction. Four lanes are not built.
- CI is over its 20-minute aim: 22 minutes on six cores at commit
  8e04e68; at commit 294bacf it passed in 33 minutes on four cores on a
  machine that also ran two builds. The scan-enable tree built by place
  adds about 4 minutes to the placement stage, and its two log messages
  reuse the numbers FLW-0943 and FLW-0944 of other scripts.

RTL freeze: declared at commit ec51a2f (the tile input's registered port
stage), the last RTL change. From the freeze on, an RTL change needs a
reason from a report, a review or a failing test, written in its commit.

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
| `make signoff` | rebuilds everything to the finished GDS, runs the sign-off command on it and, beside it, the own checks and the hand-off views (`SIGNOFF_FLAGS=--record` also writes `runs/signoff.csv`) |
| `make views views-check` | the hand-off views in `build/views` (GDS, LEF, netlist, and Liberty, SPEF and self-contained SDC of both modes at SS, TT and FF) and their read-back |
| `make scan-shift clock-tree hold-buffers clock-structure ir-report store-paths router-markers` | the own checks and reports on the finished database (`FINAL_ODB=` names another) |
| `make spare-cells` | the spare islands against the specification's section 12 (`SPARE_CELLS_ODB=` names the database; CI runs it on the placed one) |
| `make check-stack` | no shape above M7 and no GDS layer outside the kit's layer table in the finished GDS (`STACK_GDS=` names another) |
| `make eco-frozen` | the ECO stage's output against the routed database it started from, by sign-off's `frozen` check (`signoff/eco_frozen.toml`) |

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
| `signoff/` | sign-off configurations (the block, the ECO stage's and the metal-only change's frozen checks), locked limits and open items |
| `eco/` | metal-only change scripts |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of runs and a record of each run that decided something |
