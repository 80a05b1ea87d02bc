.. ============================================================================
.. R14.rst : far clock pins and launch buffers at the tree step
.. ============================================================================

====================================================
R14 : far clock pins and late launches, tree step
====================================================

Built at eight threads in a build folder of its own from the frozen RTL, on
a new machine.  Synthesis, the floorplan and placement were rebuilt there;
the scan reorder gave R13's figures again (1,019 leaf changes, 6,096 as
stitched), and the tree step with R13's flow (commit cc1b521) gave R13's
tree-step figures to the tenth of a ps (after repair: setup -21.0 ps, hold
+14.5 ps at SS), so the flow repeats on this machine.  The run then ran the
tree step again with the two changes of this record (flow of the commit
that adds this record).  It was stopped after the tree step: no global or
detailed route, no sign-off.  R13 stays the closing run of the release
figures.

Far clock pins
==============

Cause, read on R13's tree-step database with placement estimates: the tree
builder hung ``u_ahb.kexp_top[6]`` (y 142.6 um) on
``clknet_leaf_23_fabric_clk``, whose buffer stands at y 49.7 um and whose
two other registers at y 2.7 um.  The estimate at SS gave that pin 81.4 ps
of clock slew (sign-off, R13: 81.4 ps at TT).  The next pin,
``u_sequencer.engine_idle``, had 69.1 ps at SS on estimates (it passes at
TT in sign-off).

Fix (``flow/cts_balance.tcl``, ``::balance::stubs``, before the balance):
a register clock pin over the slew bound moves to the nearest tree net
ahead of every gate, within the reach, whose arrival there lies between
the pin's own and the clock's mean; the settle takes back a move that
leaves the new net over the bound::

    [INFO FLW-0945] u_ahb.kexp_top\[6\]$_SDFFE_PN0P_/CLK: 79.5 ps of clock slew on clknet_leaf_23_fabric_clk,
                    now on clknet_leaf_21_fabric_clk 1.8 um away (246.4 ps, was 292.1 ps; mean 239.4 ps)
    [INFO FLW-0945] u_sequencer.engine_idle$_SDFF_PN1_/CLK: 69.1 ps of clock slew on clknet_3_6__leaf_core_clk_regs,
                    now on clknet_3_3__leaf_core_clk_regs 23.8 um away (534.3 ps, was 532.8 ps; mean 528.2 ps)
    [INFO FLW-0969] u_sequencer.engine_idle$_SDFF_PN1_/CLK back on clknet_3_6__leaf_core_clk_regs:
                    74.9 ps of slew on clknet_3_3__leaf_core_clk_regs against 62.7 ps

The far register now hangs 1.8 um from a leaf of its neighbours, and 46 ps
nearer the fabric_clk mean.  The clock slew of the finished tree-step
database at SS on estimates is now 69.1 ps at ``u_sequencer.engine_idle``
(R13's sign-off passed that pin at TT), and 59.5 ps at the next; the SRAM
clock pins of the kernel stores read 363 to 368 ps, as in R13, and are not
judged by sign-off.  Whether sign-off's TT slew passes is not known until a
routed run.

Late launches
=============

Cause (R12, R13): ``u_kernel.slot_word_q[0]`` launches the four failing
setup paths into ``u_engine.g_kernel[*].u_multiply`` from a leaf 54.7 ps
after the core_clk mean, into an engine clocked before it.  In R13 its
move up the tree was taken back for slew.  Fix tried here: each launch
move is settled at once, and a group whose move is taken back gets a
buffer of its own from one of the four tree nets above its pin, as pass 4
gives port groups.  Result: the move was taken back again (60.6 ps on
``clknet_3_3__leaf_core_clk_regs`` against 60 ps), and no own buffer,
at the driver of any of the four nets above, midway or at the pin, brought
the launch 5 ps nearer its aim within the slew bound, so nothing moved::

    [INFO FLW-0969] u_kernel.slot_word_q\[0\]$_SDFFE_PN0P_/CLK back on clknet_leaf_34_core_clk_regs:
                    60.6 ps of slew on clknet_3_3__leaf_core_clk_regs against 60.0 ps
    [INFO FLW-0967] 0 launch clock pins moved toward the root

This is the fourth attempt at the setup miss that has not closed it.  The
setup row of ``signoff/pending`` stands with R13's figure.

Figures
=======

Tree step, after repair, from the flow's own report (placement estimates):

=====================================  ==============  ==============
Figure                                 R13 (36a5f3f)   R14
=====================================  ==============  ==============
Setup WNS / TNS, SS                    -21.0 / -58.0   -21.0 / -55.9 ps
Hold WNS, SS / FF                      +14.5 / +10.0   +17.5 / +10.0 ps
Cells / area                           47,206 / 7,047  47,182 / 7,045 um2
Worst register clock slew, SS          81.4 ps         69.1 ps
=====================================  ==============  ==============

Routed and signed off
=====================

In the next session, on a new machine, a clean clone of commit 8d9c119
beside the working checkout ran ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` from an empty build folder.  Synthesis, placement
and the tree step gave this record's figures again (scan reorder 1,019 /
6,096; after repair setup -21.0 ps, TNS -55.9 ps, hold +17.5 / +10.0 ps;
47,182 cells).  Global route: 535,974 um, no overflow.  Detailed route:
0 violations after its last iteration (33 min at eight threads).  The ECO
balance round on the extracted wires::

    [INFO FLW-0990] ECO balance start slow: setup WNS -17.4 ps TNS -96.5 ps, hold WNS 23.8 ps
    [INFO FLW-0990] ECO balance start fast: setup WNS 226.6 ps TNS 0.0 ps, hold WNS -0.4 ps
    [INFO FLW-0984] ECO balance start: 1 slew and 0 capacitance violations
    [INFO FLW-0978] 0 clock pins moved toward the root

Sign-off (``signoff run ... --record`` in that clone; the figures are not
the release's and ``runs/signoff.csv`` of that clone was not kept)::

    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 1 pins over; worst scan_out_buffer_3/A 0.3243 ns (at most 0.32)
    FAIL  slack        33 of 36 items passed
          fail hold/func/FF: -0.000424 ns, u_sequencer.out_desc[22] to u_pot_out.tile_desc[0][22]; 1 of 18039 endpoints
          fail setup/func/SS: -0.017433 ns, u_kernel.slot_word_q[0] to u_engine.g_kernel[1].u_multiply.e9_im[44];
               16 of 26325 endpoints miss, by 0.09652 ns in all
    OPEN  clocks       14 of 16 items passed
          fail slew/func/TT: 66.092 ps (at most 60), u_sequencer.engine_idle$_SDFF_PN1_/CLK; 1 of 8273 pins over
    SIGNOFF FAIL montuno_gce (not signed off): 25 passed; failed: slack, electrical; open: clocks

The far pin of R13 is gone (``u_ahb.kexp_top[6]`` no longer over), and
the clock slew fell from 81.4 to 66.1 ps; the pin that is left is the one
whose move the settle took back at the tree step.  Setup is -17.4 ps
(R13: -19.1 ps) but on 16 endpoints (R13: 4).  Two new small misses came
with this route: a hold of -0.4 ps at FF on one path and an input slew of
324.3 ps against 320 ps at one scan output buffer.  Other figures: port
skew 38.9 ps, IR drop 2.67%, 101.7 mW, 47,499 cells placed, 54.1%.  The
own checks of ``make signoff`` ran in the same command; the scan shift of
the routed netlist passed on all nine chains.  These misses are the
starting point of R15.
