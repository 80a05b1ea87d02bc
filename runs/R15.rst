.. ============================================================================
.. R15.rst : late captures, own stub buffers and threshold swaps in the ECO
.. ============================================================================

====================================================
R15 : late captures, stub buffers and the vt ECO
====================================================

Built at eight threads in a build folder of its own from the frozen RTL.
Synthesis, the floorplan and placement are those of the routed R14 run
(current by content, rebuilt on this machine from an empty build folder);
the tree step and every later stage ran with the flow of this run's commit.
The misses that R14's routed run left at sign-off were its starting point
(``runs/R14.rst``): setup -17.4 ps at SS on 16 endpoints, hold -0.4 ps at
FF on one path, a clock slew of 66.1 ps at TT on ``u_sequencer.engine_idle``
and an input slew of 324.3 ps at ``scan_out_buffer_3``.

Threshold-voltage swaps on the routed block (trial on R14's database)
=====================================================================

The ECO stage's repair rounds, which resize and buffer, are off on this
block (R13: RSZ-0074 or a crash in the global router at the first change of
a net).  An LVT cell and its SLVT twin differ in the kit's LEF only by the
threshold layer of their obstruction (pins and M1 obstructions are the
same for all 212 pairs, compared here on the installed LEFs), so a swap
changes no wire and needs no route.  The new ``vt`` step of
``flow/eco.tcl`` chooses swaps on the extracted block, and the ``vt_apply``
step puts them into round 0's database in a session of its own, before the
database is written (a database written after an extraction loses the
router's patches).  Tried on a copy of R14's routed build::

    [INFO FLW-0995] vt: setup -17.4 ps at u_engine.g_kernel[1].u_multiply.e9_im[44]$_DFF_P_/D, 1 cells to SLVT, now -17.0 ps
    [INFO FLW-0995] vt: setup -17.0 ps at u_engine.g_kernel[0].u_multiply.e9_re[44]$_DFF_P_/D, 3 cells to SLVT, now -13.1 ps
    [INFO FLW-0994] vt: setup -13.1 ps at u_engine.g_kernel[1].u_multiply.e9_im[44]$_DFF_P_/D, no LVT cell on its path
    ...
    [INFO FLW-0994] vt: hold -0.4 ps at u_pot_out.tile_desc[0][22]$_SDFFCE_PN0P_/D, no SLVT cell with setup room on its path
    [INFO FLW-0995] vt: slew 324.3 ps on _06521_, 1 drivers to SLVT
    [INFO FLW-0996] vt: 66 swaps chosen; setup -13.1 ps at the slow corner, hold -0.4 ps at the fast
    [INFO FLW-0993] 66 threshold-voltage swaps applied
    [INFO FLW-0990] ECO vt_apply start slow: setup WNS -13.1 ps TNS -30.9 ps, hold WNS 20.9 ps
    [INFO FLW-0990] ECO vt_apply start fast: setup WNS 226.6 ps TNS 0.0 ps, hold WNS -0.4 ps
    [INFO FLW-0984] ECO vt_apply start: 0 slew and 0 capacitance violations

The worst path, from ``u_kernel.slot_word_q[0]``, is SLVT from end to end
already: the swaps cannot close it, since its cause is the 137 ps between
its launch and capture clocks, not its cells.  The slew miss goes.  The
hold path has no SLVT cell to slow down.  The session that applied the
swaps read the same figures as the session that chose them.

Late captures at the tree step
==============================

Cause (R12 to R14): the kernel words launch from a branch after the
core_clk mean into the engine's multiply, whose registers sit 13 to 19 ps
before the mean below the engine's clock gate ``u_engine_gate``.  The launch
could not move within the slew bound (R13, R14).  Fix: after the launch
pass, the capturing register of each path still within 5 ps of zero slack
moves later, by what the path needs, within half the setup slack of the
paths it launches and within the hold slack of its data input less 15 ps.
A gated register stays below its gate: it takes a BUFx12 of its own on its
own clock net.  The first trial moved the engine's whole gate and found
-3.5 ps of room on the paths that the gate's registers launch; the pass now
moves single registers.  A first full trial (tree step only) also moved
three ``u_pot_out.pot_data`` registers, which are port registers: the
odb names escape the brackets of bus bits, and the pass looked them up
among the timer's names.  Fixed with ``::balance::sta_name``, which the
launch pass uses as well.

Far clock pins
==============

``u_sequencer.engine_idle`` (69.1 ps at SS on estimates, 66.1 ps at TT in
R14's sign-off) could not move to a nearby net: the settle took the move
back for 74.9 ps on ``clknet_3_3__leaf_core_clk_regs``.  A pin left over the
bound now gets a BUFx12 of its own on its own net, placed at the leaf,
midway or at the pin, with its insertion within 30 ps of its own::

    [INFO FLW-0958] u_sequencer.engine_idle$_SDFF_PN1_/CLK: 69.1 ps of clock slew, now 22.7 ps
                    on clkbuf_balance_0 from clknet_3_6__leaf_core_clk_regs (24.9 ps later)

Tree step
=========

The scan reorder gave R14's figures (1,019 leaf changes, 6,096 as
stitched).  Before the first balance the far-pin pass moved
``u_ahb.kexp_top[6]`` as in R14 and gave ``u_sequencer.engine_idle`` its own
buffer (above).  After the repair and the second balance, the launch pass
moved nothing (``u_kernel.slot_word_q[0]`` taken back for slew, no own
buffer within the bound, as in R14), and the capture pass gave 12 of the
engine's multiply registers a buffer of their own, each 23.9 to 25.4 ps
later, the first of them::

    [INFO FLW-0949] u_engine.g_kernel\[0\].u_multiply.e9_re\[44\]$_DFF_P_/CLK: capture of
                    u_engine.g_kernel[0].u_multiply.e9_re[44]$_DFF_P_/D (-21.0 ps) -14.2 ps from the core_clk mean,
                    now on clkbuf_balance_3 from clknet_leaf_160_engine_clk_regs (25.4 ps later)
    [INFO FLW-0948] u_tile_in.stage_charge\[31\]$_SDFF_PN0_/CLK: capture of u_tile_in.stage_charge[31]$_SDFF_PN0_/D
                    (-3.5 ps) stays: no tree net or own buffer 18.5 ps later within the slew bound
    [INFO FLW-0956] 12 capture clock pins moved down their trees
    [INFO FLW-0990] CTS after repair slow: setup WNS -10.3 ps TNS -17.9 ps, hold WNS 17.5 ps
    [INFO FLW-0990] CTS after repair fast: setup WNS 178.8 ps TNS 0.0 ps, hold WNS 10.0 ps
    [INFO FLW-0991] CTS after repair: 47219 cells, 7050 um2

``u_engine.g_kernel[0].u_multiply.e9_im[44]`` (-10.3 ps) did not move: it
is the first flip-flop of scan chain 5 (its scan input hangs on
``scan_in_buffer_5``, read on the finished database), so it is a port
register by the flow's rule (scan ports included), and the pass leaves
port registers alone.  Its own buffer would
have left it about 10 ps after the mean, well inside the 45.45 ps bound; a
pass that admits port registers within the bound was not built in this
run.  A trial of the pass on the same placement, before the fix of the
port-register names, moved 18 registers (three of them port registers)
and reached -3.5 ps at this step; its global route then stopped with
GRT-0232 (congestion) in the repair's incremental route, and it was not
taken further.

Global and detailed route
=========================

536,558 um of global route, no overflow.  The repair at global route
ended at -19.1 ps on three endpoints (``e9_im[44]`` of ``g_kernel[0]``) and
inserted 184 hold buffers.  Detailed route, violations after each
iteration (31 min at eight threads)::

    0: 12952   1: 1617   2: 929   3: 47   4: 1   5: 1   6: 0

ECO
===

The balance round on the extracted wires moved nothing.  The vt step then
swapped 3 data cells and 7 of the launch's own tree buffers of the kernel
words to SLVT, and 2 of the capture's own tree buffers of the one hold
path::

    [INFO FLW-0990] ECO vt start slow: setup WNS -14.0 ps TNS -60.4 ps, hold WNS 19.7 ps
    [INFO FLW-0990] ECO vt start fast: setup WNS 232.9 ps TNS 0.0 ps, hold WNS -1.3 ps
    [INFO FLW-0995] vt: setup -14.0 ps at u_engine.g_kernel[0].u_multiply.e9_im[44]$_DFF_P_/D, 3 cells to SLVT, now -10.1 ps
    [INFO FLW-0995] vt: setup -10.1 ps at u_engine.g_kernel[0].u_multiply.e9_im[44]$_DFF_P_/D, 7 launch tree buffers to SLVT, now 29.4 ps
    [INFO FLW-0995] vt: hold -1.3 ps at u_pot_out.tile_desc[0][22]$_SDFFCE_PN0P_/D, 2 capture tree buffers to SLVT, now 4.8 ps
    [INFO FLW-0996] vt: 12 swaps chosen; setup 18.8 ps at the slow corner, hold 0.2 ps at the fast
    [INFO FLW-0993] 12 threshold-voltage swaps applied
    [INFO FLW-0990] ECO vt_apply start slow: setup WNS 18.8 ps TNS 0.0 ps, hold WNS 15.9 ps
    [INFO FLW-0990] ECO vt_apply start fast: setup WNS 232.9 ps TNS 0.0 ps, hold WNS 0.2 ps

The hold part of the step came in two tries.  The first crashed openroad
(signal 6 in the timer's vertex table): the hold loop read setup slacks
before it read the path's ends, and that query freed the path.  The path's
ends are now read first.  The ECO and finishing stages of this build ran
first with the vt step without its hold part (commit 1476d6e): sign-off of
that database passed setup (the pending row had nothing left under it),
the clock slew and the electrical group, and failed hold at FF by
-1.276 ps on the path above, in both modes; that run was stopped after the
coverage group to free the machine for the closing run.

Sign-off
========

In a clean clone of commit 14de279 beside the working checkout, with this
run's build folder linked in, every stage was current by content
(``stage.sh: ... is up to date`` from platform to finish).  There ``make
signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran the sign-off command and
then the own checks, and ``signoff run signoff/montuno_gce.toml --release
--out build/signoff_release -j 6`` ran beside it on the same build::

    PASS  lock, placement, size, structure, design, grid, crossings, macros, equiv,
          parasitics, electrical, slack (36 of 36), corners, lvs, constrained,
          exceptions, clocks (16 of 16), sdc, coverage, bench, routing, gatesim,
          power, ir, rtl, drc, mutants, goals
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS montuno_gce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff/pending`` held no row in that commit.  ``runs/signoff.csv`` is
the file that this run wrote.

Figures (the run's report):

============================  ===========  ===========  ===========
Figure                        R13          R14          R15
============================  ===========  ===========  ===========
Setup, func SS                -19.1 ps     -17.4 ps     +18.8 ps
Setup, func TT / FF           +167.7 /     +173.0 /     +172.0 /
                              +216.0 ps    +223.0 ps    +230.9 ps
Setup, shift SS               +466.3 ps    +463.5 ps    +468.5 ps
Hold, SS / TT / FF (both)     +16.4 / +12.3 +23.8 / +14.4 +10.4 / +12.7
                              / +0.06 ps   / -0.4 ps    / +0.23 ps
Port-register skew, SS        37.6 ps      38.9 ps      40.3 ps
Register clock slew, TT       81.4 ps      66.1 ps      49.1 ps
Clock skew, core_clk, SS      131 ps       133.7 ps     135.0 ps
IR drop, VDD / VSS            2.76 / 2.63% 2.67% (worst) 2.75 / 2.64%
Power                         101.7 mW     101.7 mW     101.8 mW
Standard cells placed         47,502       47,499       47,513
Wire                          n/a          453,149 um   453,308 um
============================  ===========  ===========  ===========

The worst hold at FF is a scan hop inside the engine,
``u_engine.g_kernel[1].u_multiply.p_im[7]`` to the scan input of
``u_pot_out.g_line[1].g_pos[1].pos_q[11]`` (+0.23 ps); the path that the
ECO's hold swaps fixed holds with 4.8 ps.  The core_clk mean arrival at
SS is 475.5 ps (R13: 481.1 ps), fabric_clk 200.3 ps.

The ``--release`` run on the same build, started beside it::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS montuno_gce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``record`` check compared its figures with the ``runs/signoff.csv``
that the first run had just written in that clone.

Own checks
==========

Run by ``make signoff`` after the sign-off command, on the finished
database of this run::

    xsim_reset: PASS  524 core and 238 fabric cycles after reset, 3 reads, STATUS 0x02 then 0x03
    check_stack: PASS  no shape above M7 in 6_final.gds, M1=1385918 M2=720953 M3=503710 M4=113704 M5=45064 M6=11977 M7=4346
    scan_shift: PASS  8273 flops and 1209 buffers and inverters in 9 chains of 6_final.odb
    clock_tree: PASS  core_clk insertion 438/475/573 ps, skew 135 ps, 278 port-path registers within 40.3 ps
                      of the mean (limit 45.4), register clock slew 54 ps; fabric_clk insertion 187/200/215 ps (SS)
    clock_tree: PASS  core_clk ... within 36.8 ps, register clock slew 49 ps (TT)
    clock_tree: PASS  core_clk ... within 34.7 ps, register clock slew 48 ps (FF)
    hold_buffers: 3227 in 6_final.odb: scan 1026, functional 1841, functional+scan 152, sram 207,
                  functional+sram 1; 1354 driven by another, longest string 9 to u_tile_in.tile_abort$_SDFF_PN0_/SI
    ir_report: PASS  VDD 2.70% (18.9 mV at clkbuf_leaf_1_engine_clk (143.856, 86.130) on M1);
               VSS 2.61% (18.3 mV at clkbuf_5_27__f_engine_clk_regs (58.590, 108.540) on M1)
               (estimate at 75.4 mW, standard cells 25.4 mW, SRAMs 5 mW each, workload toggles)
    vt_share: 55919 cells, LVT 52026, SLVT 3893 (7.0 %), RVT 0, other 0, limit 25 %
    check_floorplan: all checks passed (52.2 % of the core at the floorplan)

The own IR report reads 2.70% and 2.61% where sign-off's ``ir`` reads
2.75% and 2.64%; the own report counts the workload's toggles of the
standard cells (25.4 mW) and 5 mW for each SRAM, 75.4 mW in all, where
sign-off's power is 101.8 mW, of which 75.8 mW in the ten macros.  Both rest on the SRAM's typical-only view.  The own clock-tree check
reports 54 ps of register clock slew at SS; sign-off's bound of 60 ps is at
TT, where both read 49 ps.

Hand-off views
==============

``make views views-check`` ran inside ``make signoff`` on this run's
finished database, into ``build/views`` (no view is committed).  The
read-back of the LEF in OpenROAD::

    PASS  views                  14 files (GDS, LEF, netlist, 2 SDC, 3 corners of Liberty, SPEF and clock arrival)
    PASS  netlist                27 ports (275 bits), 47523 instances, 0 fill, tap or decap cells
    PASS  macro                  montuno_gce BLOCK, 212.112 x 194.400 um
    PASS  pin count              275 signal pins and 2 supply pins in the LEF, 275 ports in the netlist
    PASS  pin edges              109 south M3, 83 east M4, 83 west M4
    PASS  supply pins            66 VSS north, 72 VSS south, 66 VDD north, 72 VDD south M7 shapes
    PASS  keep-out open          no obstruction on any of 11 layers in 192.112 174.400 to 212.112 194.400
    PASS  obstructions           M1 to M7 covered outside the keep-out
    check_stack: PASS  no shape above M7 in montuno_gce.gds

The Liberty models at SS, TT and FF loaded in OpenSTA with 12 warnings
and no error each; the wrapper that instantiates the model met setup and
hold at each corner (SS: setup 92.2 ps, hold 37.8 ps; TT: 218.6 / 30.6 ps;
FF: 279.0 / 25.9 ps).  At SS the model's slack of each port is compared
with the block's flat timing in the views' own session, which uses the
same extraction.  One port of each interface (model slack, flat slack,
difference, ps)::

    tile_data[0]   input setup    166.7   133.5   +33.1     input hold   99.6   69.2   +30.4
    pot_data[0]    output setup   406.4   389.7   +16.7     output hold 161.8  107.7   +54.1
    ahb_hrdata[0]  output setup   467.6   438.4   +29.2     output hold 606.2  259.1  +347.1

Over all ports the models read setup 5.9 to 39.5 ps better than the flat
block at SS (input hold 12.0 to 32.7 ps, output hold 38.4 to 385.4 ps),
within what the integration notes state for R11 (about 40 ps of setup
margin to keep at SS, output hold from the flat netlist).  The flat slacks
were not compared here with sign-off's figure for the same port.
