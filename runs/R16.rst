.. ============================================================================
.. R16.rst : clock ECO on the kernel stores, fitted timing views
.. ============================================================================

======================================================
R16 : kernel-store clock ECO and fitted timing views
======================================================

R16 is release 1.0.1. It starts from release 1.0's finished database
(R15, commit 14de279), which ``make`` still builds unchanged, and adds one
change after freeze and new hand-off views. The RTL and the scripts that
build release 1.0 are untouched. All figures below are from the closing run
unless a line names the trial: ``make signoff NUM_CORES=8`` in a clean
clone of commit 721ac61 beside the working checkout, with every stage up
to the ECO current by content, and ``signoff run --release`` on both
configurations of the same build.

1. Kernel-store clock pins
==========================

Cause. One ``ICGx4``, ``u_kernel.u_macro_gate.u_icg``, stands at a register
leaf at the bottom of the channel between the two kernel stores and drives
both SRAM clock pins, which sit at the top of the macros, over about 85 um
of wire each. The pins load its output with 25 fF each, and its output
carries 63.5 fF in all, so the pins saw 264.2 and 266.6 ps of transition at
SS. The SRAM's Liberty view is characterized up to 227 ps. Sign-off passed
them, since its electrical bound is 320 ps and its clock-slew check judges
register clock pins only.

Fix. ``flow/clock_eco.tcl`` runs as the stage ``make clock-eco`` on a copy
of release 1.0's ``6_final.odb`` in ``build/flow/clock_eco``. It puts a
``BUFx12`` next to each kernel-store clock pin, in the nearest row span of
fill and decap cells, removes those fill cells and fills the rest of the
span again. Only the gate's net and the two new pin nets keep a global
route guide. The detailed router then routes those three nets over the
wires of every other net, and the release's finishing steps write the
database and the GDS::

    [INFO FLW-1102] u_kernel.u_store_int.u_ram/clk driven by clkbuf_eco_store_int at 98.334 191.700 um, 2.7 um from the pin
    [INFO FLW-1102] u_kernel.u_store_top.u_ram/clk driven by clkbuf_eco_store_top at 103.248 191.700 um, 2.7 um from the pin
    [INFO FLW-1103] 4 fill cells removed: FILLER_702_1781 FILLER_702_1869 FILLER_702_1883 FILLER_702_1887
    [INFO DPL-0001] Placed 3 filler instances.
    [INFO FLW-1104] guides kept on 3 nets, cleared on 48329
    [INFO DRT-0199]   Number of violations = 452.
    [INFO FLW-1106] 452 router markers, none on the 3 touched nets

The router, loaded from the database, marks 452 spacing faults between
the tree's wide-spaced clock nets and the rails, on wires it did not touch.
Its own route of release 1.0 had left none. The ECO writes those wires back
with the same shapes, but without the taper flag on their pin vias, so
release 1.0's ``6_final.def`` and the ECO's differ in shape only on the
three touched nets (a comparison of both DEFs with the flag left out). The
ECO stops on any marker that names a touched net. A copy of the router's
report with one such line added stopped it (FLW-1105), and the report
itself passed it. The detailed route takes 14.7 minutes at eight threads.
Two iterations are kept, because later ones only retry the untouched
markers.

The table lists the SRAM clock pins before (release 1.0) and after the
ECO, from ``make store-paths`` on each database with its own extraction.

========================  ======  ===============  ===============  ====================
Clock pin                 Corner  Slew, 1.0        Slew, ECO        Late arrival,
                                                                    1.0 to ECO
========================  ======  ===============  ===============  ====================
``u_store_int.u_ram``     SS      264.2 ps         28.9 ps          694.0 to 656.9 ps
``u_store_top.u_ram``     SS      266.6 ps         29.1 ps          695.5 to 657.1 ps
``u_store_int.u_ram``     TT      231.8 ps         20.7 ps          527.1 to 488.0 ps
``u_store_top.u_ram``     TT      234.4 ps         20.9 ps          528.6 to 488.2 ps
``u_store_int.u_ram``     FF      214.1 ps         16.4 ps          436.0 to 394.4 ps
``u_store_top.u_ram``     FF      216.8 ps         16.6 ps          437.4 to 394.6 ps
eight ``u_xbuf`` banks    SS      28.2 to 30.1 ps  unchanged        unchanged
eight ``u_xbuf`` banks    TT      20.1 to 22.1 ps  unchanged        unchanged
========================  ======  ===============  ===============  ====================

Every SRAM clock pin is now within the 60 ps bound of the register clock
pins at every corner. The own clock-tree check now judges the ten SRAM
clock pins against that bound at each corner that it reads. On release
1.0's database it fails at SS and TT::

    clock_tree: FAIL  core_clk SRAM clock-pin slew over 60.0 ps at 2 pins: u_kernel.u_store_int.u_ram/clk 264.2 ps, u_kernel.u_store_top.u_ram/clk 266.6 ps (...)

The stores are clocked 37 to 42 ps earlier than before. The read paths
gain that much setup and lose it in hold, and the write paths the reverse.
Every such path keeps more than 90 ps, as the next table shows (worst
paths into and out of each store, functional constraints with the
sign-off derates).

===============  ======  ======  ===============  ===============
Store, side      Check   Corner  1.0              ECO
===============  ======  ======  ===============  ===============
int, into        setup   SS      92.8 ps          92.8 ps
int, into        hold    FF      51.3 ps          93.0 ps
int, out of      setup   SS      306.9 ps         344.0 ps
int, out of      hold    FF      285.2 ps         246.5 ps
top, into        setup   SS      110.6 ps         110.6 ps
top, into        hold    FF      51.4 ps          94.3 ps
top, out of      setup   SS      326.0 ps         364.5 ps
top, out of      hold    FF      278.0 ps         238.2 ps
===============  ======  ======  ===============  ===============

The write setup does not move, because its worst path is the kernel
load's bounded crossing into ``ce_in``, timed by ``set_max_delay`` with no
clock latency. The ECO figures in these two tables come from the trial
database, which the closing run's stage rebuilt with the same script.
Its own ``make store-paths`` gave the same figures (section 4).

2. Sign-off of the ECO
======================

``signoff/montuno_gce_eco.toml`` (design name ``montuno_gce-eco``) reads the
same locked limits and the same modes, macros and crossings as release
1.0's configuration. It adds a ``[frozen]`` table that starts from release
1.0's ``6_final.odb`` and keeps ports, pins, pin order, outline, logic and
placement, together with goals on the frozen figures.

The frozen figures of the ECO's run are listed below.

================  =====  ====================================================
Figure            Value  Meaning
================  =====  ====================================================
cells_added       2      ``clkbuf_eco_store_int``, ``clkbuf_eco_store_top``
cells_removed     0      (fill is not counted: four removed, three added)
cells_moved       0
cells_resized     0
nets_rerouted     91     3 routed anew, 88 tree nets whose pin vias lost
                         their taper flag with their shapes unchanged
================  =====  ====================================================

The goals of the ECO's configuration bound these five figures at the
values above, so that a later run that moves a cell or touches another net
fails.

A first whole run listed the four removed fill cells as exceptions. The
check failed because those names match no change, since it does not count
fill. The exceptions were removed, and ``--only frozen,goals`` then passed
both checks.

3. Timing views
===============

Cause. ``write_timing_model`` sets the derates aside while it writes, and
it gives each output one clock-to-output arc, the latest, which then
serves for hold too. The read-back compared only SS and never failed. On
release 1.0's views the model was optimistic at every port. The worst
cases at SS were 421.5 ps of input setup (``core_rst_n``), 32.7 ps of input
hold (``tile_desc[3]``), 39.5 ps of output setup (``ahb_hrdata[31]``) and
385.4 ps of output hold (``ahb_hrdata[19]``).

Fix. Each corner's session times the block's ports flat with the sign-off
derates. It does so twice, once with ideal data inputs and once with each
data input driven by the sign-off's ``BUFx2``. The session then writes the
model and times it in the read-back's wrapper under the same budgets. Each
port's arcs move by the model's optimism plus 1 ps, whichever of the two
drives is worse. Each output also gets a second, earliest clock-to-output
arc, with ``sdf_cond : "early"``, because OpenSTA merges two arcs that
differ only in their tables. The timer takes the later arc for setup and
the earlier one for hold. The read-back now times the block flat at SS, TT
and FF. It fails on a model more than 2 ps optimistic at any port and
kind, and on a missing or unreadable table or a port missing on either
side.

On release 1.0's views (``make views-check`` with ``VIEWS_DIR`` at a copy
of them and ``READBACK_ODB`` at release 1.0's database) it fails at every
corner::

    FAIL  input setup ideal      146 ports, model less flat  +11.64 (ahb_hwdata[7]) to +421.46 ps (core_rst_n), 146 optimistic by more than 2.0 ps
    FAIL  output hold driven     126 ports, model less flat  +20.91 (ahb_hreadyout) to +197.42 ps (ahb_hrdata[10]), 126 optimistic by more than 2.0 ps
    views_readback: FAIL

On the ECO's views no port is optimistic at any corner. The table gives
the worst pessimism (model less flat, in ps), with the port in brackets.

======  ==================  ==================  ==================  ==================
Corner  Input setup         Input hold          Output setup        Output hold
======  ==================  ==================  ==================  ==================
SS      11.06 (hwdata 15)   13.27 (hwdata 15)   1.00                1.00
TT      11.09 (hwdata 15)   13.38 (hwdata 15)   1.00                1.00
FF      7.95 (hwdata 15)    13.75 (hwdata 15)   1.00                1.00
======  ==================  ==================  ==================  ==================

Only each port's worst path is compared, and output tables are fitted at
the SDC's 4 fF load only. The ``core_rst_n`` arc stays about 420 ps
pessimistic where a chip times it by an input delay rather than by the
block's ``set_max_delay``.

4. Closing run
==============

``make signoff NUM_CORES=8`` in a clean clone of 721ac61
beside the working checkout found every stage current by
content, from synthesis to the ECO. Earlier in the run, a views run at
four threads had started the scan-swap and floorplan stages again in the
shared build, since the stage key includes the thread count. It was
stopped, and both stages were run again at eight threads. The floorplan
database came out with the same SHA-256 as the one that placement had
read, so every later stage stayed current. The closing run then signed off both configurations side
by side (``-j 6`` each) and ran the own checks and views on the ECO's
database::

    SIGNOFF PASS montuno_gce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS montuno_gce-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both runs' ``record`` check passed 18 of 18 items against
``runs/signoff.csv``. The table gives the sign-off slacks of both
databases.

=================  ==========  ==========  ==========  ==========
Slack              1.0 func    ECO func    1.0 shift   ECO shift
=================  ==========  ==========  ==========  ==========
Setup, SS          +18.8 ps    +18.8 ps    +468.5 ps   +468.5 ps
Setup, TT          +172.0 ps   +172.0 ps   +585.0 ps   +585.0 ps
Setup, FF          +230.9 ps   +230.9 ps   +652.5 ps   +652.5 ps
Hold, SS           +10.4 ps    +10.5 ps    +10.4 ps    +10.5 ps
Hold, TT           +12.7 ps    +11.4 ps    +12.7 ps    +11.4 ps
Hold, FF           +0.23 ps    +0.24 ps    +0.23 ps    +0.24 ps
=================  ==========  ==========  ==========  ==========

The ECO's worst hold path at TT is ``scan_in[5]`` into
``u_engine.g_kernel[0].u_multiply.e9_im[44]``. Its cause was not traced.
The port skew is 40.3 ps at SS, the register clock slew 49.1 ps at TT, the
IR drop 2.75% at 101.8 mW and the DRC's stock markers 50,529 on both
databases.

The own checks on the ECO's database all passed::

    xsim_reset: PASS  524 core and 238 fabric cycles after reset, ...
    check_stack: PASS  no shape above M7 in 6_final.gds, ...
    scan_shift: PASS  8273 flops and 1209 buffers and inverters in 9 chains of 6_final.odb ...
    clock_tree: PASS  core_clk insertion 438/475/573 ps, ..., 10 SRAM clock pins at most 30.1 ps of slew (limit 60) (SS)
    clock_tree: PASS  core_clk insertion 318/349/427 ps, ..., 10 SRAM clock pins at most 22.1 ps of slew (limit 60) (TT)
    clock_tree: PASS  core_clk insertion 250/278/345 ps, ..., 10 SRAM clock pins at most 18.1 ps of slew (limit 60) (FF)
    hold_buffers: 3227 in 6_final.odb: scan 1026, functional 1841, functional+scan 152, sram 207, functional+sram 1
    ir_report: PASS  VDD 2.70% ...; VSS 2.61% ... (estimate at 75.4 mW, ...)
    vt_share: 55921 cells, LVT 52028, SLVT 3893 (7.0 %), RVT 0, other 0, limit 25 %
    views_readback: PASS
    store_paths: SS 8 kernel-store paths and 10 SRAM clock pins in build/checks/store_paths/6_final_SS.txt

``signoff run --release`` on both configurations of the same build, side
by side (``-j 5`` each), passed too::

    SIGNOFF PASS montuno_gce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS montuno_gce-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI (``.ci/run`` in a clean clone of 721ac61, with an empty HOME,
``CI_CORES=4`` and ``CI_FLOW_CORES=4``) gave 8 passed, 0 failed. That
count includes the new step that checks the ECO configuration's lock.

Not checked: the fitted models against a chip-level netlist, any output
load other than 4 fF, and the DRC windows that the kit's deck does not
sample.
