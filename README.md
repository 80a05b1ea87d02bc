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
release 1.1's clock-tree plan except that fabric_clk's trunk is one node:

- 42 islands of 21 spare cells each (inverters, buffers, two-input gates,
  AOI21, OAI21, a multiplexer, two flip-flops of the design's kind, a clock
  gate and tie cells), fixed after global placement, with every input tied
  and every output open, placed so that every logic cell has each kind
  within 40 um (Montuno-GCE design specification, section 12);
- an ECO stage that routes only the nets of the cells that it adds or
  changes, instead of the whole block;
- a hold step whose threshold lies 3.5 ps above the hold target, the
  spread that release 1.1's new route showed;
- a GDS with no layer outside the kit's layer table, and a stack check
  that fails on any such layer;
- a release built end to end by its own recipe, from an empty build
  folder in a clean clone.

Release 1.2 is run R27, built by `make signoff NUM_CORES=4` in a clean
clone from an empty build folder. It is **not signed off**: it misses two
release targets that release 1.1 met. Setup at SS is +36.3 ps against the
release target of +45.5 ps, missed by three attempts (R25, R26, R27), and
the balanced-sink skew of core_clk at SS is 92.1 ps against 80 ps
(`make clock-tree`; 92.1 ps by sign-off). Both stand in
`signoff/pending` with their causes: the islands change the legalized
placement and with it the trees, and the worst setup paths are the test
enables of the transpose buffers' lane gate copies, which count from
fabric_clk's mean arrival. Every limit of the requirements is met.
Release 1.1 (commit 397398a) stays the signed-off release, and it was
rebuilt from its commit in an empty build folder as run R22: SIGNOFF PASS,
`record` 18 of 18, 93 of 94 figures equal to R21's.

![Finished layout of R27](runs/img/routed_r27.png)

The picture is R27's finished database: the ten SRAM macros (yellow) in two
rows of walls, the logic (blue) between them along the central spine and
in the southern half, the 42 spare islands (magenta), the M7 supply straps
and the empty keep-out at the northeast corner.

## Releases

Each release is built from its own commit by `make signoff NUM_CORES=4`
(release 1.0.1 and 1.0 at `NUM_CORES=8`) in a clean clone beside the lock,
with `build/` empty or linked to an empty cache folder.

| Release | Commit | Run | Verdict | Notes |
|---|---|---|---|---|
| 1.2 | 330ddde | R27 | not signed off (setup at SS and skew pending) | spare islands, ECO routing of changed nets only |
| 1.1 | 397398a | R21, rebuilt as R22 | SIGNOFF PASS (`--release`, R21; R22 `record` 18 of 18) | planned clock tree |
| 1.0.1 | 721ac61 | R16 | SIGNOFF PASS | clock ECO on release 1.0 |
| 1.0 | 14de279 | R15 | SIGNOFF PASS | first release |

## Targets and results

The table holds every target of the requirements and of the releases
against R27, with the check that measures it.

| Target | Requirement or release target | R27 | Measured by |
|---|---|---|---|
| Tile time | about 12,300 cycles or less | 9,760 cycles | sign-off `bench` |
| Cells | about 50,000 | 45,054 standard cells placed, 882 of them spares, and 10 macros | sign-off `placement` |
| Outline | about 1.1:1, fixed at RTL freeze | 212.112 x 194.400 um die (41,235 um2), 207.792 x 190.080 um core (1.093:1), as release 1.1 | sign-off `goals` |
| Utilization at floorplan | 52% | 52.2% before the islands (`make check-floorplan`); 53.8% finished | check, sign-off |
| SLVT share | at most 25% of cells | 6.6% of 53,460 cells with taps | `make vt-share` |
| Setup, func | met at every corner; release: at least +45.5 ps at SS | +36.3 ps at SS (**missed**), +138.2 ps at TT, +186.0 ps at FF | sign-off `slack`, `goals` |
| Hold, func and shift | met; release: at least +5 ps at every corner | +17.7 ps at SS, +12.5 ps at TT, +8.6 ps at FF | sign-off `slack`, `goals` |
| Setup, shift | met | +591.8 ps at SS | sign-off `slack` |
| Port-register skew | within 45.45 ps of the mean arrival at core_clk | 37.3 ps at SS | sign-off `clocks` |
| Clock-pin slew | at most 60 ps at TT; SRAM clock pins at most 60 ps | 44.5 ps at the register clock pins; SRAM clock pins at most 40.1 / 27.4 / 21.8 ps at SS / TT / FF | sign-off `clocks`, `make clock-tree` |
| core_clk insertion at SS | at most 380 ps | 239 to 331 ps | `make clock-tree` |
| core_clk skew, balanced sinks | at most 80 ps | 92.1 ps at SS (**missed**), 73 ps at TT, 63 ps at FF; 92.1 ps by sign-off | `make clock-tree`, sign-off `goals` |
| Clock power | at most 6.214 mW | 5.29 mW of 99.1 mW at the workload | sign-off `power`, `goals` |
| Hold buffers | at most 1,600 | 1,009 (scan 308, functional 560, both 26, SRAM 115) | `make hold-buffers` |
| Static IR drop | at most 3% | 2.51% (sign-off); 2.48% on VDD and VSS by `make ir-report` | sign-off `ir`, `make ir-report` |
| Stack and layers | nothing on M8, M9, V7, V8; no GDS layer outside the kit's table | no shape above M7 and none off the layer table (R21's GDS fails on 26/0) | `make check-stack` |
| Routing | clean | no violation, open or short; the kit's deck found no violation in the rules it judges (50,529 markers of the rules that stock blocks break too) | sign-off `routing`, `drc`, `lvs` |
| Router markers, loaded afresh | none | not finished at this commit | `make router-markers` |
| Spare cells | islands as planned, at most 2% of the cell area, every kind within 40 um of every logic cell, tied, fixed, outside the chains | 882 spares in 42 islands, 1.56% of the cell area, every kind within 35.40 um of every logic cell, ties, FIXED, don't-touch and scan clean | `make spare-cells` |
| Nets the ECO stage changes | only those of its new or changed cells | 44 hold buffers added; 95 nets rerouted, the 88 nets of the new buffers and 7 that the router moved in its later iterations; 226 cells resized (threshold swaps, no wire change), none moved or removed | `make eco-frozen` |
| Timing views | never optimistic | not finished at this commit | `make views-check` |
| Release build | `make signoff` in a clean clone from an empty build folder | R27 (`runs/R27.rst` says how the clone's folder was used) | run record |
| Release 1.1 rebuilt | SIGNOFF PASS, `record` 18 of 18 | R22: SIGNOFF PASS, 18 of 18 | run record |
| Sign-off | SIGNOFF PASS | **SIGNOFF FAIL** on goals only: setup at SS and skew (27 passed); with the two pending rows the run is open, not signed off | `signoff run` |

Sign-off figures are from `make signoff NUM_CORES=4 SIGNOFF_FLAGS=--record`
in the clone of R27 (commit 330ddde; later commits change only documents
and records), the own checks from the same run.

## Status

Closed for release 1.2:

- Release 1.1 rebuilt by its own recipe from commit 397398a in an empty
  build folder (R22): SIGNOFF PASS, `record` 18 of 18.
- Spare cells: the plan (specification, section 12, reviewed by cases in
  the design review, section 4), the islands in the flow
  (`flow/spares.tcl`, after global placement), and the spare check, which
  fails on release 1.1 and on a database whose spares lack their supplies,
  and which CI runs on the placed database.
- The ECO stage routes only the nets of the cells that it adds or changes.
  The cause of the old blow-up was the extraction in the editing session,
  which rewrites every wire (R24, with the router's own counts). On R27
  its hold step added 44 buffers and routed 88 nets clean.
- The hold step's threshold is 3.5 ps above the +5 ps target, from the
  spread that R21's new route showed; hold at FF is +8.6 ps on R27.
- The GDS holds no layer outside the kit's layer table, and the stack check
  fails on any such layer (R21's GDS fails on 26/0).

Open:

- Setup at SS, +36.3 ps against the release target of +45.5 ps (pending,
  three attempts: R25, R26, R27). The worst paths are the test enables of
  the ten copies of the transpose buffers' lane gate (`ICGx8DC`), which
  need 80 to 97 ps of setup and count from fabric_clk's mean arrival; no
  LVT cell is left on them for the ECO stage's swaps.
- core_clk skew at SS, 92.1 ps against 80 ps (pending, one attempt), between
  `u_engine.e8_re[0][25]` (239.2 ps) and `u_xbuf.g_lane[0].word_q[104]`
  (331.3 ps). The leaf balance of R27's tree ended 69.9 ps off the mean
  (R21: 60.9 ps).
- The ECO stage's repair rounds stay off: the resizer builds its trees from
  the routed database's guides, which miss some pins (RSZ-0074), and
  crashes without them (R24).
- No trial metal-only change has been made with the spares, so the design
  review's cases S1, S4 and S12 are covered by the plan's text only.
- R27's build folder first built R26's stages up to placement at commit
  8bb0712, whose inputs to those stages equal the release commit's
  (`runs/R27.rst`).
- DRC ran on the windows that the kit's deck samples, not on the whole die,
  and LVS is by trace, with no device extraction. Four lanes are not built.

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
| `make views views-check` | the hand-off views in `build/views` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) and their read-back |
| `make scan-shift clock-tree hold-buffers clock-structure ir-report store-paths router-markers` | the own checks and reports on the finished database (`FINAL_ODB=` names another) |
| `make spare-cells` | the spare islands against the specification's section 12 (`SPARE_45,054_ODB=` names the database; CI runs it on the placed one) |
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
| `signoff/` | sign-off configurations (the block, and the ECO stage's frozen check), locked limits and open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of runs and a record of each run that decided something |
