.. ============================================================================
.. R11.rst : the flow changes after R08, from synthesis to sign-off
.. ============================================================================

=========================================================
R11 : scan-enable split, SRAM clock buffers, balance, ECO
=========================================================

Built at eight threads in a build folder of its own from the RTL of
ec51a2f (RTL freeze).  Synthesis, floorplan and placement are from commit
49f4f25; the tree step and all later ones from 8d4c96c and the ECO stage
from 7cfab2f, which differ from 49f4f25 only in the scripts of those
stages.

Placement
=========

The scan-enable split after the placement repair::

    [INFO FLW-0942] scan_en: 185 nets with more than 20 scan-enable pins split by 514 buffers

Clock tree
==========

Eight transpose-buffer SRAMs took copies of their nearest leaf buffers
(``clkbuf_sram_0`` to ``_7``) and the kernel stores' gate moved to a
register leaf, as before.  The balance step, now with every clock buffer's
net a candidate, ran before and after the repair::

    [INFO FLW-0978] 64 clock pins moved toward the root
    [INFO FLW-0990] CTS before repair slow: setup WNS -208.5 ps TNS -195573.8 ps, hold WNS -221.7 ps
    [INFO FLW-0990] CTS after repair, before the second balance fast: setup WNS 175.4 ps TNS 0.0 ps, hold WNS 8.4 ps
    [INFO FLW-0978] 52 clock pins moved toward the root
    [INFO FLW-0990] CTS after repair slow: setup WNS -4.5 ps TNS -5.7 ps, hold WNS 15.0 ps
    [INFO FLW-0990] CTS after repair fast: setup WNS 179.1 ps TNS 0.0 ps, hold WNS 10.0 ps

against R08's -41.7 ps after repair.  The repair inserted 4,342 hold
buffers and the hold repair after the second balance 223 more (R08: 7,508
in all).  The own clock-tree check on ``4_cts.odb`` now passes::

    clock_tree: PASS  core_clk insertion 501/544/632 ps, skew 130 ps, port-path registers within 42.7 ps of the mean (limit 45.4)

Its farthest port-path register is an early one, ``u_pot_out.out_room``
(42.7 ps ahead); the latest is 35.8 ps after the mean.  The balance moves
late groups only.

Global route
============

No overflow (M2 28.3%, M3 30.9%, M4 20.8%, M5 20.1%, M6 15.9%, M7 3.4%),
548,201 um of estimated wire.  The repair ended at -12.4 ps with two
failing endpoints, in the kernel multiply (R08: -44.0 ps with 3,688
failing, nearly all on the scan-enable tree), and inserted 401 hold
buffers.

Detailed route
==============

Violations after each iteration::

    0: 12980   1: 1637   2: 989   3: 46   4: 4   5: 4   6: 0

in 2,278 s.

ECO
===

The ECO stage on the routed database (``flow/eco.tcl`` of 7cfab2f), its
extraction read back for each corner::

    [INFO FLW-0990] ECO start slow: setup WNS -0.7 ps TNS -0.7 ps, hold WNS 18.4 ps
    [INFO FLW-0990] ECO start fast: setup WNS 213.9 ps TNS 0.0 ps, hold WNS -5.7 ps
    [INFO FLW-0984] ECO start: 1 slew and 0 capacitance violations

The balance on the extracted wires found the tile input's leaves 17 to 28
ps after the core_clk mean of 484.2 ps (R08 at sign-off: 46 to 59 ps) and
moved 21 clock pins, 15 of them leaf buffers.  The repair found no setup
miss after the moves, mended the slew pin with two buffers and inserted
524 hold buffers; no output lacked a port buffer.  All 52,106 signal nets
were routed again::

    0: 13174   1: 1626   2: 958   3: 41   4: 6   5: 2   6: 1   7: 1   8: 0

    [INFO FLW-0990] ECO end slow: setup WNS -4.2 ps TNS -5.9 ps, hold WNS -7.3 ps
    [INFO FLW-0990] ECO end fast: setup WNS 214.2 ps TNS 0.0 ps, hold WNS -12.1 ps
    [INFO FLW-0984] ECO end: 0 slew and 0 capacitance violations

Hold came out worse than it went in.  The repair ran right after the
balance, and the clock nets that the balance had changed carried no
extracted wires then, so the hold paths through the moved leaves were
timed without their clock wires; the new route then set them.  A second
repair on the new extraction, before a second route, is the next step of
the stage.

An image target started by hand with another thread count than the
build's found the early stages' stamps stale and rewrote the scan-swap,
floorplan and early placement files before it was stopped.  Their stamps
were restored; ``1_synth.odb`` and the floorplan files are byte-identical
at any thread count (compared with a four-thread build of the same
commit), and ``3_place.odb`` and every later file were not touched.

Sign-off
========

First, ``signoff run --only slack,clocks,electrical`` on the finished
database, to list the open items.  Then ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` in a clean clone of commit 15a7f3f with this
run's build folder linked in: every stage was current by content, so the
command ran the whole sign-off, wrote ``runs/signoff.csv`` and ran the own
checks::

    SIGNOFF OPEN montuno_gce (not signed off): 24 passed; open: slack, clocks, electrical;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a clone with no locked limits beside it (it
passes in the working checkout), and ``record`` is not applicable to the
run that writes the record.  Figures::

    bench_tile_cycles=9760 synth_cells=41470 die_area_um2=41235 core_area_um2=39497
    cell_area_um2=7415.3 wire_length_um=4.6149e+05 power_mw=102.23 period_ns=0.909
    setup_slack_ns=-0.004166 hold_slack_ns=-0.012128

The open items, each a row of ``signoff/pending``::

    fail setup/func/SS: -0.004166 ns, u_kernel.word_q[51]/QN to u_engine.g_kernel[0].u_multiply.e9_im[44]/D;
         3 of 26325 endpoints miss, by 0.005881 ns in all
    fail hold/func/SS: -0.007257 ns, u_pot_out.tile_desc[1][5]/QN to u_pot_out.tile_desc[1][8]/SI; 3 of 18039
    fail hold/func/TT: -0.004251 ns, the same path first; 4 of 18039
    fail hold/func/FF: -0.012128 ns, u_tile_in.head_desc[7]/QN to u_tile_in.head_desc[14]/SI; 6 of 18039
    fail hold/shift/SS, TT and FF: the same endpoints
    fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[6], scan_in[7]
    fail port_skew/func/SS/core_clk: 0.049684 ns (at most 0.04545), u_core_reset.u_sync.q/CLK at 0.5346,
         mean 0.4849; 1 of 278 port registers over (TT and FF pass)
    fail slew/func/TT and slew/shift/TT: 108.03 ps (at most 60), u_core_reset.u_sync.q/CLK; 1 of 8273 pins over

Against R08: setup from -27.0 ps on 183 endpoints to -4.2 ps on 3, and
the scan-enable tree no longer among them; the seven slew pins are gone;
port skew from 60 registers over at SS (75.9 ps) to one (49.7 ps), and TT
and FF pass; the TT clock-slew pins of the SRAM leaf are gone.  Hold is
worse (-12.1 ps on 6 endpoints against -3.3 ps on 2).  The reset
synchronizer's output register is both the port-skew and the slew item:
the tree balance after the repair moved its clock pin onto the input net
of a long-wire buffer of the tree, which is earlier by 123 ps, and the
stub to it is long.

Passing: design, bench, coverage (99.1% lines, 98.9% branches), mutants
(29 of 30, 18 of 20), gatesim, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing (no violation, open or short), power
(102.2 mW), ir (VDD 2.67%, VSS 2.42%), drc, lvs, corners, parasitics, sdc,
constrained, exceptions and goals (tile_cycles 9,760).  The drc deck ran
on 88 of the die's 440 windows; 50,679 markers lie in 16 rules that stock
blocks break too and are not judged.  Power and IR rest on the SRAM's
typical-only view and 5 mW a macro, so both are estimates.

Cells (finish report): 52,266 standard cells (7,415.3 um2), 8,406 taps,
93,512 fill cells and 10 macros; 55.0% of the core routed.

Own checks, run by the same target: ``xsim`` pass; ``check-stack`` pass,
no shape above M7; ``scan-shift`` pass on all nine chains of
``3_place.odb``; ``clock-tree`` pass on ``4_cts.odb`` (port-path registers
within 42.7 ps of the mean against 45.4); ``ir-report`` 2.08% on VDD and
2.26% on VSS on the placed database; ``vt-share`` 5.2% SLVT;
``check-floorplan`` pass (52.2%, 1.093:1, keep-out empty, pins on their
edges, macros on the grid, M1 to M7 only).

The picture of the finished database is ``img/routed_r11.png``.

Next
====

* The ECO stage repairs hold again after its route, on a new extraction,
  and routes a second time; or it balances before the route and repairs
  after a first extraction.
* The balance takes no net whose nearest point is far from the moved pin:
  the reach should count from the net's wire, or the moved pin's stub
  should be bounded.
* A buffer on every scan input that has none, at stitching: in the flow
  since commit 3d90215, not yet through a routed run.
