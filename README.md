# Montuno-GCE

Montuno-GCE is the grid convolution engine of a molecular dynamics
accelerator. It convolves 16 x 16 x 16 charge tiles of a multilevel-summation
grid with the kernel of the tile's level by overlap-save 3D FFT convolution
and returns the 8 x 8 x 8 valid potentials. One two-lane radix-2^2
feed-forward FFT engine runs six passes per tile through two ping-pong sets of
four 256 x 128 SRAM macros, and two more macros hold the kernel spectra. The
block is placed flat on a seven-metal ASAP7 stack (M1 to M7) at 1.1 GHz.

**Release 1.3** mends two faults at the tile port and one in the hand-off
views, and is laid out again with release 1.2's outline, pins, keep-out,
macro placement and spare islands:

- a tile whose first beat meets the fall of CTRL.ENABLE is framed to its
  `tile_last`, because the tile input's framing takes a tile as begun
  whenever its port stage has (Montuno-GCE design specification, section
  7.1);
- tiles are accepted only from the fifth core cycle of the synchronized
  ENABLE, so the copy of KEXP taken at its first cycle is stable before
  any tile uses it (design specification, section 9.3);
- the hand-off SDC of each mode and corner gives every port budget's
  reference arrival as numbers and sources nothing, and `make views-check`
  reads it back without the sign-off installation;
- in the tree stage, a `fabric_clk` branch nearer the clock pin than the
  trunk node gets a trunk node of its own, and `fabric_clk`'s early
  leaves are padded as `core_clk`'s are (design specification, section
  9.4);
- the ECO stage's hold step puts one to four buffers in series in front of
  the pin nearest the endpoint that has the setup room, and moves the tree
  of an input budget's reference clock to SLVT where the budget's data
  path already is.

Release 1.3 is run R39, built by `make finish NUM_CORES=8` and `make
signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` from commit ebc9d09 in a clean
clone beside the lock, from an empty build folder (`runs/R39.rst`).
Sign-off gives **SIGNOFF PASS** (28 checks passed, every release goal
met): setup at SS +51.1 ps against the release target of +45.5 ps, hold at
FF +7.73 ps against +5 ps. Every own check passes on R39.
`signoff run --release` on R39 gives SIGNOFF PASS (29 passed, `record`
18 of 18 against the figures that R39's run wrote).

![Finished layout of R39](runs/img/routed_r39.png)

The picture is R39's finished database: the ten SRAM macros (yellow) in two
rows of walls, the logic (blue) between them along the central spine and
in the southern half, the 42 spare islands (magenta), the M7 supply straps
and the empty keep-out at the northeast corner.

## Releases

Each release is built from its own commit by `make signoff NUM_CORES=4`
(releases 1.3, 1.0.1 and 1.0 at `NUM_CORES=8`) in a clean clone beside the lock,
with `build/` empty or linked to an empty cache folder.

| Release | Commit | Run | Verdict | Notes |
|---|---|---|---|---|
| 1.3 | ebc9d09 | R39 | SIGNOFF PASS (`--release`, `record` 18 of 18) | tile framing at the fall of ENABLE, tiles from the fifth cycle of ENABLE, self-contained hand-off SDC |
| 1.2 | 7e0b14d | R35 | SIGNOFF PASS (`--release`, `record` 18 of 18) | spare islands, metal-only change flow, ECO routing of changed nets only, scan-enable tree by place |
| 1.1 | 397398a | R21, rebuilt as R22 | SIGNOFF PASS (`--release`, R21; R22 `record` 18 of 18) | planned clock tree |
| 1.0.1 | 721ac61 | R16 | SIGNOFF PASS | clock ECO on release 1.0 |
| 1.0 | 14de279 | R15 | SIGNOFF PASS | first release |

## Targets and results

The table holds every target of the requirements and of the releases
against R39, with the check that measures it.

| Target | Requirement or release target | R39 | Measured by |
|---|---|---|---|
| Tile time | about 12,300 cycles or less | 9,760 cycles | sign-off `bench` |
| Cells | about 50,000 | 45,579 standard cells placed, 882 of them spares, and 10 macros | sign-off `placement` |
| Outline | about 1.1:1, fixed at RTL freeze | 212.112 x 194.400 um die (41,235 um2), 207.792 x 190.080 um core (1.093:1), as release 1.1 | sign-off `goals` |
| Utilization at floorplan | 52% | 52.3% (`make check-floorplan`) | check |
| SLVT share | at most 25% of cells | 7.0% of 53,985 cells with taps | `make vt-share` |
| Setup, func | met at every corner; release: at least +45.5 ps at SS | +51.1 ps at SS, +155.0 ps at TT, +210.8 ps at FF | sign-off `slack`, `goals` |
| Hold, func and shift | met; release: at least +5 ps at every corner | +23.9 ps at SS, +15.0 ps at TT, +7.73 ps at FF | sign-off `slack`, `goals` |
| Setup, shift | met | +577.7 ps at SS | sign-off `slack` |
| Port-register skew, core_clk | within 5% of the period (45.45 ps) of the mean arrival | 12.6 ps at SS | sign-off `clocks` |
| Port-register skew, fabric_clk | within 5% of the period (100 ps) of the mean arrival | 35.8 ps at SS (46.4 ps at FF) | sign-off `clocks` |
| Clock-pin slew | at most 60 ps at TT; SRAM clock pins at most 60 ps | 49.8 ps at the register clock pins (TT); SRAM clock pins at most 53.0 / 35.7 / 26.7 ps at SS / TT / FF | sign-off `clocks`, `make clock-tree` |
| core_clk insertion at SS | at most 380 ps | 249 to 307 ps (clock pins at most 309.4 ps) | `make clock-tree` |
| core_clk skew, balanced sinks | at most 80 ps | 60.4 ps at SS (sign-off's `clock_skew_ns`, 58.5 ps, against the goal of 80 ps); register skew 58, 46 and 41 ps at SS, TT and FF | `make clock-tree`, sign-off `goals` |
| Clock power | at most 6.214 mW | 5.23 mW of 99.12 mW at the workload | sign-off `power`, `goals` |
| Hold buffers | at most 1,600 | 1,194 (scan 334, functional 590, both 33, SRAM 236, port 1) | `make hold-buffers` |
| Static IR drop | at most 3% | 2.36% (sign-off); 2.33% on VDD and 2.23% on VSS by `make ir-report` | sign-off `ir`, `make ir-report` |
| Stack and layers | nothing on M8, M9, V7, V8; no GDS layer outside the kit's table | no shape above M7 and none off the layer table (R21's GDS fails on 26/0) | `make check-stack` |
| Routing | clean | no violation, open or short | sign-off `routing`, `drc`, `lvs` |
| Router markers, loaded afresh | none | none (pin access run afresh) | `make router-markers` |
| Spare cells | islands as planned, at most 2% of the cell area, every kind within 40 um of every logic cell, tied, fixed, outside the chains | 882 spares in 42 islands, 1.55% of the cell area, every kind within 34.86 um of every logic cell, ties, FIXED, don't-touch and scan clean | `make spare-cells` |
| Nets the ECO stage changes | only those of its new or changed cells | 51 hold buffers added, 94 nets routed again; frozen check 6 of 6 | `make eco-frozen` |
| Metal-only change | no cell added, moved or resized | trial on R27 (R31, commit 9d8eccb): one spare buffer used, 3 nets rerouted, 0 cells added, removed, resized or moved (the trial names R27's cells, and on R39 it stops at its own check, FLW-1413) | `make metal-eco metal-eco-frozen` |
| Timing views | never optimistic | none optimistic at SS, TT and FF | `make views-check` |
| Hand-off SDC | readable without the sign-off installation | both modes at SS, TT and FF source nothing and give 543 (func) and 511 (shift) port figures within 0.05 ps of the sign-off constraints | `make views-check` |
| Release build | `make signoff` in a clean clone from an empty build folder | R39 | run record |
| Release 1.1 rebuilt | SIGNOFF PASS, `record` 18 of 18 | R22: SIGNOFF PASS, 18 of 18 | run record |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS** (28 passed; `--release` 29 passed) | `signoff run` |

Sign-off figures are from `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`
in the clone of R39, which wrote `runs/signoff.csv`; the own checks from
the same run.
The SRAM macro has a typical-only timing and power model, so R39's worst
setup paths (`scan_en` into a kernel store's chip enable), its worst hold
path at FF (into a kernel store's address), the power and the IR drop are
estimates (integration notes, section 10).

## Status

Closed for release 1.3:

- Release 1.3 (R39): SIGNOFF PASS, and `signoff run --release` SIGNOFF PASS
  with `record` 18 of 18; every own check
  passes on R39, the read-back of the self-contained hand-off SDC among
  them. The locked testbench's `reload` run, which ends with the sweeps of
  ENABLE falling across a tile's first beat and of a CTRL.ENABLE write cut
  by `ahb_hresetn`, passes on the RTL and in sign-off's gate simulation.
- Setup at SS, +51.1 ps, and hold at FF, +7.73 ps (R39), after the AHB
  error registers' branch got a trunk node of its own (R38) and the
  ECO stage moved `fabric_clk`'s tree to SLVT (R39). R36, without both
  steps, missed both targets, and R38, without the second, missed setup
  at +40.8 ps.
- Release 1.2 (R35, commit 7e0b14d): SIGNOFF PASS, and `signoff run
  --release` SIGNOFF PASS with `record` 18 of 18.
- Release 1.1 rebuilt by its own recipe from commit 397398a in an empty
  build folder (R22): SIGNOFF PASS, `record` 18 of 18.
- Spare cells: the plan (specification, section 12, reviewed by cases in
  the design review, section 4), the islands in the flow
  (`flow/spares.tcl`, after global placement), and the spare check, which
  fails on release 1.1 and on a database whose spares lack their supplies,
  and which CI runs on the placed database.
- The ECO stage routes only the nets of the cells that it adds or changes
  (R24; R39: 51 buffers, 94 nets).
- A metal-only change flow (`make metal-eco`, `flow/metal_eco.tcl`) and
  its frozen check (`signoff/metal_eco.toml`). Its trial script
  (`eco/trial_spare_buffer.tcl`) ran at commit 9d8eccb on R27 (R31) with
  one spare buffer, no cell added, removed, resized or moved.
  The trial script names R27's cells and nets, so it runs at commit
  9d8eccb on R27's database and stops with FLW-1413 on R39's. It stays in
  the tree, outside `make signoff` and CI. No metal-only change was tried
  on R39.
- The GDS holds no layer outside the kit's layer table, and the stack check
  fails on any such layer (R21's GDS fails on 26/0).

Open:

- The ECO stage's route can leave violations against unchanged nets'
  wires, which no step checks (R34: 25 with 28 hold buffers on R32's
  block; design review B5). The DRT-1231 stop that R34 met is handled by
  a retry.
- The design review's cases S1 and S4 (a spare flip-flop on a gated leaf
  and its scan stitching) need a trial change with a spare flip-flop; the
  changed database of R31 had no whole sign-off run.
- Three mutants of sign-off's draw survive (29 of 30 and 18 of 20 caught,
  R39): `u_sequencer.stage_d[2]` stuck at 1 in the next-valid logic, the
  match of pass 5 inverted in the output descriptor register, and
  `u_kernel.read_q` stuck at 1 in the kernel word register's load. The
  reasoning in `runs/R03.rst` is that they change no port behaviour (an
  extra read in a bubble slot, a descriptor loaded a pass early with the
  same value, a kernel word loaded again with the same word). That is not
  proved, and no test catches them.
- DRC ran on the windows that the kit's deck samples, not on the whole die,
  and LVS is by trace, with no device extraction. Four lanes are not built.
- The scan-enable tree built by place adds about 4 minutes to the
  placement stage, and its two log messages reuse the numbers FLW-0943
  and FLW-0944 of other scripts. CI passed in 11.7 minutes on four cores
  at commit 5003831 on an idle machine, and in about 16 minutes at commit
  60afc75 beside one build at eight threads. It took 33 minutes at commit
  294bacf on a machine that also ran two builds.

RTL freeze: declared at commit ec51a2f (the tile input's registered port
stage). The last RTL change is commit 594e2da (tile framing at the fall of
ENABLE, tiles from the fifth cycle of ENABLE), made for the failing
`reload` run of the locked testbench. From the freeze on, an RTL change
needs a reason from a report, a review or a failing test, written in its
commit.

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
