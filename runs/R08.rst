.. ============================================================================
.. R08.rst : first routed database, GDS and whole sign-off run
.. ============================================================================

=============================================================
R08 : first routed database, GDS and whole sign-off run
=============================================================

This run rebuilt the block from the floorplan (the synthesis and scan swap
of R07 were current by content; the RTL of a7271ee) with one change: two
cuts a layer in the via stacks from the rails to the M5 straps (commit
d616346). It ran at eight threads in a build folder of its own, and is the
first run through detailed routing, finishing and the GDS. The sign-off
run and the project's own checks were then made by ``make signoff`` in a
clean clone, whose build folder was this run's, so that every stage was
current by the content of its inputs and none was rerun.

Floorplan and placement
=======================

The core is the fixed 207.792 x 190.080 um (51.6% of it filled by the
synthesized area). The stacks now read ``VIA23_1_2_36_36`` where R07 had
``VIA23_1_27_36_36``, and global route found 767,770 M3 tracks against
550,121 in R07. The flow's drop estimate at placement was 2.06% on VDD and
2.24% on VSS (limit 3%).

Clock tree and global route
===========================

::

    [INFO FLW-0977] core_clk mean arrival 540.3 ps over 7964 registers, bound 45.4 ps
    [INFO FLW-0978] 26 clock pins moved toward the root
    [INFO FLW-0990] CTS before repair slow: setup WNS -183.9 ps TNS -402337.6 ps, hold WNS -91.9 ps
    [INFO FLW-0990] CTS after repair slow: setup WNS -41.7 ps TNS -17558.2 ps, hold WNS 10.9 ps
    [INFO FLW-0990] CTS after repair fast: setup WNS 175.8 ps TNS 0.0 ps, hold WNS 8.7 ps

The tree step's repair inserted 7,508 hold buffers. Global route had no
overflow (M2 29%, M3 32%, M4 21%, M5 20%, M6 16%, M7 4%); its repair ended
at -44.0 ps with 3,688 endpoints failing, nearly all on the scan-enable
network (R07), and inserted 1,010 more hold buffers.

Detailed route
==============

Violations after each iteration, against R05's 35,738 and 13,385 after
the first two::

    0: 13482   1: 1725   2: 974   3: 51   4: 7   5: 0

The route took 2,419 s and left 472,916 um of wire and 481,875 vias.

ECO
===

The ECO stage extracts the routed block (one RC corner for both library
corners) and found::

    [INFO FLW-0990] ECO start slow: setup WNS 3.8 ps TNS 0.0 ps, hold WNS -86.0 ps
    [INFO FLW-0990] ECO start fast: setup WNS 270.9 ps TNS 0.0 ps, hold WNS -62.4 ps

With extracted wires the scan-enable network met its bound. Hold, repaired
to +8.7 ps under the global-route estimate, read -86.0 ps: 1,758 endpoints,
the worst at the potential output's registers (``u_pot_out.tile_desc``,
``u_pot_out.capture_re``) and scan inputs of the tile input's slots. The
ECO's hold repair reached -27.5 ps (10 ps margin included), and the
incremental global route after it then stopped::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

so the stage wrote no database. The repair was switched off in
``flow/eco.tcl`` and the routed database was finished as it is; the stage
also writes the database before extraction now, since extraction drops the
router's patches, and ties the supply pins of the cells added after
placement (the early sign-off groups on the global-route database had found
20,710 such pins on no net).

Sign-off
========

``make signoff`` in a clean clone of commit 2641df3, whose build folder was
this run's: every stage was current by content, so the command ran the
whole sign-off and then the own checks. Verdict of the sign-off command::

    SIGNOFF FAIL montuno_gce (not signed off): 24 passed; failed: slack, clocks, electrical, record;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` was not applicable in the clone, which has no locked limits beside
it; the same check passes in the working checkout. ``record`` failed
because ``runs/signoff.csv`` had no row yet. A second whole run with
``--record``, after the open items had been listed in ``signoff/pending``,
wrote it and read::

    SIGNOFF OPEN montuno_gce (not signed off): 24 passed; open: slack, clocks, electrical;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

with the same figures. Passing: design, bench, coverage, mutants, gatesim,
size, equiv, rtl, structure, crossings, placement, macros, grid, routing,
power, ir, drc, lvs, corners, parasitics, sdc, constrained, exceptions and
goals. Figures::

    bench_tile_cycles=9760 synth_cells=41470 die_area_um2=41235 core_area_um2=39497
    cell_area_um2=7380.9 wire_length_um=4.7292e+05 power_mw=102.12 period_ns=0.909
    setup_slack_ns=-0.026971 hold_slack_ns=-0.003252

The failing items, each now a row of ``signoff/pending``::

    fail setup/func/SS: -0.026971 ns (at least 0), scan_en to u_tile_in.g_buffer[1].g_slot[5].slot_q[3]$_DFF_P_/SE;
         183 of 26325 endpoints miss, by 1.554 ns in all
    fail hold/func/FF: -0.003252 ns (at least 0), u_engine.g_kernel[1].u_multiply.p_re[4]$_DFF_P_/QN to
         u_pot_out.g_line[1].g_pos[5].pos_q[23]$_DFF_P_/SI; 2 of 18039 endpoints miss
    fail hold/shift/FF: the same 2 endpoints
    fail slew/func/SS and slew/shift/SS: 7 pins over; worst 0.3302 ns (at most 0.32)
    fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_out[0] to scan_out[6]
    fail port_skew/func/SS/core_clk: 0.075899 ns (at most 0.04545), u_core_reset.u_sync.q$_DFF_P_/CLK at 0.5726,
         mean 0.4967; 60 of 278 port registers over (TT: 16 over, FF: 1 over)
    fail slew/func/TT and slew/shift/TT: 66.022 ps (at most 60), u_xbuf.g_bank[3].ce_b_q$_SDFF_PN0_/CLK; 2 pins over

Notes the command printed and that bear on the figures: the drc deck ran on
88 of the die's 440 windows (another ``--seed`` draws others), and 50,755
markers lay in 16 rules that stock blocks break too, which are not judged;
ASAP7 has no LVS deck, so LVS traced the GDS's metal and vias to the cells'
pins; power and IR rest on the SRAM's typical-only view and the 5 mW a
macro that the limits state, so both are estimates; IR was fed at the 138
M7 pin shapes of each net (VDD 2.64%, VSS 2.67%).

The worst setup path shows the cause of the scan-enable misses: the port
buffer and five more buffers reach the slot registers' scan enables in
330 ps, the last of them driving 72 pins with a 189 ps slew, which raises
the flip-flop's scan-enable setup to 70.5 ps.

Own checks, run by the same target:

* ``xsim``: pass (four-state reset simulation, Icarus 13).
* ``check-stack``: pass, no shape above M7 in ``6_final.gds``.
* ``scan-shift``: pass on all nine chains of the placed netlist (eight of
  995 or 996 flip-flops on core_clk, one of 309 on fabric_clk).
* ``clock-tree``: fail on ``4_cts.odb``, a core_clk port-path register 63.4
  ps from the mean against 45.4 ps (insertion 519 to 636 ps, skew 116 ps).
  The tree balance step, which uses the same port-register rule, moved only
  26 pins in this run; sign-off counts 278 port registers against its own
  mean, and its worst is the reset synchronizer's output register.
* ``ir-report``: 2.06% on VDD and 2.24% on VSS on the placed database (the
  flow's analysis, logic at the plan's power).
* ``vt-share``: 5.3% SLVT after placement.
* ``check-floorplan``: pass (52.2% at the floorplan, outline 1.093:1, keep-out
  empty, pins on their edges, macros on the grid, M1 to M7 only).

Next: an ECO round with a working incremental route (split the scan-enable
loads, hold on the two scan inputs, the seven slew pins, buffers on the scan
outputs), and the port-register balance judged by sign-off's rule.

The picture of the finished database is ``img/routed_r08.png``.
