# Montuno-GCE

Montuno-GCE is the grid convolution engine of a molecular dynamics
accelerator. It convolves 16 x 16 x 16 charge tiles of a multilevel-summation
grid with the kernel of the tile's level by overlap-save 3D FFT convolution
and returns the 8 x 8 x 8 valid potentials. One two-lane radix-2^2
feed-forward FFT engine runs six passes per tile through two ping-pong sets of
four 256 x 128 SRAM macros, and two more macros hold the kernel spectra. The
block is placed flat on a seven-metal ASAP7 stack (M1 to M7) at 1.1 GHz.

**Release 1.1** rebuilds the clock structure on the frozen RTL with the
planned clock tree of the specification (section 9.4), in place of the
flow's tree builder, with the same outline, pins, keep-out and macro
placement as release 1.0.1. Its build is run R21 (commit fa6787d), whose
ECO stage ends with one hold buffer on the routed block. It meets every
limit of the requirements and every release target. `signoff run --release` on that build gives **SIGNOFF PASS** (29 passed, `record` 18 of 18), so release 1.1 is signed off. The
table compares it with release 1.0.1.

| Figure | Release 1.0.1 (R16) | Release 1.1 (R21) | Target |
|---|---|---|---|
| Setup, func, SS / TT / FF | +18.8 / +172.0 / +230.9 ps | +49.7 / +146.7 / +190.8 ps | at least +45.5 ps at SS |
| Hold, SS / TT / FF, both modes | +10.5 / +11.4 / +0.24 ps | +22.7 / +14.2 / +5.0 ps (+5.002 ps at FF) | at least +5 ps |
| core_clk insertion at SS | 438 to 573 ps (SRAM pins to 618.6 ps) | 243 to 319 ps | at most 380 ps |
| core_clk skew at SS, balanced sinks | 180.5 ps (135 ps at registers) | 76.1 ps (sign-off), 76 ps (`make clock-tree`) | at most 80 ps |
| Clock power at the workload | 7.77 mW | 5.39 mW (31% lower) | 20% lower |
| Power at the workload | 101.8 mW | 99.2 mW | |
| Hold buffers | 3,227 | 1,000 | at most 1,600 |
| SRAM clock pins | two ECO buffers, at most 30.1 ps of slew | in the tree, at most 38.8 / 27.6 / 22.0 ps at SS / TT / FF | at most 60 ps |
| Router markers, loaded afresh | 452 (all on the old tree's spacing rule) | none (1,211 s at four threads, pin access run afresh) | none |
| Cells placed | 47,515 | 44,129 | about 50,000 |

Each R21 figure is from sign-off or the own checks of `make signoff
NUM_CORES=4` in a clean clone of commit fa6787d whose build stages were
all current by content (`runs/R21.rst`), each R16 figure from R16's closing
run. Release 1.0.1 stays buildable from its own commit (below).

![Routed layout of R21](runs/img/routed_r21.png)

The picture is R21's finished database: the ten SRAM macros (yellow) in two
rows of walls, the logic between them along the central spine and in the
southern half, the M7 supply straps and the empty keep-out at the northeast
corner.

**Release 1.0.1** is commit 721ac61 (run R16), the previous signed-off
release (`SIGNOFF PASS`). It is release 1.0's database with one clock ECO
and timing views fitted to the block. It is built from its own commit:
`git checkout 721ac61`, then `make signoff NUM_CORES=8` with `build/`
empty or linked to a cache. **Release 1.0** is commit 14de279 (run R15),
built the same way from its commit. The table and text below, up to the
Status section, give release 1.0.1's figures.

![Routed layout](runs/img/routed_r16.png)

The picture is the finished database of run R16: the ten SRAM macros
(yellow) in two rows of walls, the logic between them along the central
spine, the M7 supply straps and the empty keep-out at the northeast corner.
The two kernel stores are the middle pair of the north wall. Their new
clock buffers sit at the top of the channel between them.

## Targets and results

The table compares the requirements with the figures of R16, the closing
run of release 1.0.1 (`runs/R16.rst`): `make signoff NUM_CORES=8` in a
clean clone of commit 721ac61, whose build stages were all current by
content, and `signoff run --release` on both configurations of the same
build. The design figures are those of the ECO's database
(`signoff/montuno_gce_eco.toml`).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Tile time | about 12,300 cycles or less | 9,760 cycles (`FIGURE tile_cycles`) | R16 |
| Cells | about 50,000 | 47,515 standard cells placed (7,079.2 um2; 41,470 at synthesis), 10 macros | R16 |
| Utilization at floorplan | 52% | 52.2% at the floorplan with taps (`make check-floorplan`); 54.1% routed | R16 |
| Outline | about 1.1:1, fixed at RTL freeze | 212.112 x 194.400 um die (41,235 um2, the locked goal), 207.792 x 190.080 um core (1.093:1) | R16 |
| SLVT share | at most 25% of cells | 7.0% of 55,921 cells with taps on the ECO's finished database (`make vt-share`) | R16 |
| Setup, func, SS, 5% OCV, 27 ps | met | met: +18.8 ps at SS, +172.0 ps at TT, +230.9 ps at FF (sign-off) | R16 |
| Hold, func and shift, SS, TT and FF | met | met: +10.5 ps at SS, +11.4 ps at TT, +0.24 ps at FF in both modes (sign-off) | R16 |
| Setup, shift | met | met: +468.5 ps at SS (sign-off) | R16 |
| Port-register skew | within 5% of the period of the clock's mean arrival, 45.45 ps at core_clk | met: 40.3 ps at SS (sign-off `clocks`) | R16 |
| Clock-pin slew at TT | at most 60 ps | met: 49.1 ps at the register clock pins (sign-off `clocks`); the ten SRAM clock pins at most 30.1 ps at SS, 22.1 ps at TT (`make clock-tree`; 266.6 ps at SS in release 1.0) | R16 |
| Static IR drop, VDD and VSS | at most 3% | 2.75% on VDD at the workload's 101.8 mW (sign-off `ir`); 2.70% and 2.61% on VDD and VSS by `make ir-report`; both estimates on the SRAM's typical-only view | R16 |
| Stack | nothing on M8, M9, V7, V8 | no shape above M7 in the GDS (`make check-stack`) | R16 |
| Routing | clean | no router violation, open or short (sign-off `routing`); LVS by trace passes; the kit deck found nothing on the windows it sampled, beside 50,529 markers of 16 rules that stock blocks break too (sign-off `drc`) | R16 |
| Change after freeze | ports, pins, outline, logic and placement kept | 2 cells added, none moved, resized or removed, 91 nets counted as rerouted (3 routed anew, 88 tree nets with only their pin vias' taper flag dropped) (sign-off `frozen`) | R16 |
| Timing views | never optimistic | no port optimistic at SS, TT or FF; pessimistic by at most 13.75 ps (`make views-check`) | R16 |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS** on both: release 1.0 (`montuno_gce`) 29 passed, not applicable frozen, antenna, rebuilt, levels, faults; the ECO (`montuno_gce-eco`) 30 passed with `frozen`, not applicable antenna, rebuilt, levels, faults. `--release` on the same build: SIGNOFF PASS on both, each `record` check matching `runs/signoff.csv` on 18 of 18 items | R16 |

The design is **signed off** by the sign-off command at release 1.0.1.
`signoff/pending` held no row at that release. Its hold margin at FF is thin (+0.24 ps),
and the sign-off's coverage has the limits listed under Open below.

## Status

Closed: the specification and interface specification (`doc/`), the design
review table, the bit-exact reference model with its accuracy figure and
cycle schedule, the full RTL at two lanes, the self-checking testbench
(twelve runs, all passing), coverage and mutants, RTL freeze, the flow from
synthesis to GDS with the project's hooks (scan swap, stitching and the
reorder of each chain by clock leaf, the scan-enable tree split,
floorplan, power grid, clock tree with the SRAM clock pins on copies of
their leaf buffers, the port registers balanced toward the mean arrival,
far clock pins moved or given their own buffer, and early captures of
short setup paths given their own buffer, routing on M1 to M7, and an ECO
stage on the extracted routed block with threshold-voltage swaps that
change no wire), whole sign-off runs on routed databases (R08, R11, R13,
R14, R15), the own checks on the finished database (scan shift through
every chain of the routed netlist, clock tree with the extracted wires, IR
drop at the workload's toggles, hold buffers by kind, clock structure,
SLVT share), and the hand-off views built by `make views` and read back by
`make views-check`. Release 1.0.1 (R16) adds the clock ECO on release 1.0's
database (`make clock-eco`), signed off with the frozen check against
release 1.0, the SRAM clock pins in the own clock-tree check, and timing
views fitted to the block and compared at every port and corner.

R15 closed the last sign-off items of R13 and R14: setup at SS (-19.1 ps
in R13) by the tree step's late captures and the ECO's swaps of the kernel
words' launch tree buffers to SLVT, the clock slew at TT (81.4 ps in R13)
by moving or buffering far clock pins, and the hold miss at FF that R14's
route left (-0.4 ps; -1.3 ps in R15 before the ECO) by swapping the
capture's tree buffers to SLVT.

Open for release 1.1 (R21):

- Hold at FF meets the release target of +5 ps with 0.002 ps to spare
  (`u_sequencer.chain_high_q[1][231]`, a scan hop). The ECO stage's hold
  step adds a buffer only below +5 ps, so the margin sits on the target.
- The hold step routes the whole block again (38 minutes at four threads).
  With only the changed nets' wires removed, the router's first iteration
  ran to over a million violations and that route was stopped (R09 saw the
  same).
- The ECO stage's database of R21 was made by its hold step in a separate
  build folder, from the committed script and the same input, and copied
  into the stage folder with the stage's stamp written from its inputs'
  key (`runs/R21.rst`, section 5). The stage has not yet run end to end
  from its own recipe.
- The hand-off views of the release database were built again by the same
  `make signoff`, and their read-back (`make views-check`) passed at SS,
  TT and FF with no port optimistic (at FF, pessimism at most 16.57 ps on
  input hold and 1.00 ps on outputs).
- Most figures of the integration notes are from R21's first sign-off,
  before the hold step (commit eee673e). The hold step moved one cell and
  rerouted the block, so setup, hold and the port margins there differ
  from the release database by a few picoseconds.

Open for release 1.0.1:

- The hold margin at FF is +0.24 ps in sign-off (R16; +0.23 ps in R15), on a scan hop, `u_engine.g_kernel[1].u_multiply.p_im[7]`
  to the scan input of `u_pot_out.g_line[1].g_pos[1].pos_q[11]`. The path
  that the ECO's hold swaps fixed, `u_sequencer.out_desc[22]` to
  `u_pot_out.tile_desc[0][22]`, holds with 4.8 ps.
- The capture pass leaves port registers alone; in R15 the first
  flip-flop of scan chain 5, a multiply register, stayed at -10.3 ps at the
  tree step and was closed only by the ECO's swaps. A pass that admits port
  registers within the skew bound was not built.
- The ECO stage's repair rounds (resizing, buffering) stay off: on this
  block they fail (RSZ-0074 on one net's global route, or a crash in the
  global router, `runs/R13.rst`). The swaps replace them only for the
  misses that a threshold change can fix.
- The timing models are fitted at the constraints' 4 fF output load and
  for ideal or `BUFx2`-driven inputs, and each port is compared by its worst
  path only. The `core_rst_n` arc is about 420 ps pessimistic where a chip
  times that input by an input delay.
- The ECO's detailed route writes the pin vias of 88 wide-spaced tree nets
  back without their taper flag (same shapes). Loaded afresh, the router
  marks 452 spacing faults between those nets and the rails that its own
  route of release 1.0 did not mark. Sign-off's routing check passes both
  databases.
- DRC ran on the windows that the kit's deck samples, not on the whole die;
  LVS is by trace, with no device extraction.
- Four lanes are not built. The accuracy of the block floating point is
  limited by the worst-case output shift to 1 LSB plus 2^-6 of the tile's
  largest circular value (specification, section 2.5).

RTL freeze: declared at commit ec51a2f (the tile input's registered port
stage), the last RTL change; R08 to R15 were built from that RTL. Their
misses lay in the clock tree and the last repair, none in the RTL. From
the freeze on, an RTL change needs a reason from a report, a review or a
failing test, written in its commit. The outline in the floorplan script
is the frozen RTL's: 6,330.5 um2 of cells at scan-twin area and 14,044.8
um2 of macros at 52% and about 1.1:1 give the 207.792 x 190.080 um core
(51.6% at synthesis area), also a locked goal (`die_area_um2` at most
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
| `make signoff` | rebuilds everything to the finished GDS, runs the sign-off command on it and, beside it, the own checks and the hand-off views (`SIGNOFF_FLAGS=--record` also writes `runs/signoff.csv`) |
| `make views views-check` | the hand-off views in `build/views` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) and their read-back |
| `make scan-shift clock-tree hold-buffers clock-structure ir-report store-paths router-markers` | the own checks and reports on the finished database (`FINAL_ODB=` names another) |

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
