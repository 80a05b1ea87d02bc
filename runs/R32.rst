.. ============================================================================
.. R32.rst : release 1.2 build, branch gate copies stopped at ICGx5
.. ============================================================================

==========================================================================
R32 : release 1.2 build, branch gate copies stopped at ICGx5
==========================================================================

R32 is a release 1.2 build in a clean clone beside the lock, with its build
folder linked to an empty cache folder, at ``NUM_CORES=4``, commit 4418399
(R30's commit 457fa64 with the tree change below; the same change is
53c8f8e on main). ``make signoff NUM_CORES=4 SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=10`` ran every stage from synthesis to the own checks in one
command.

1. Change against R30
=====================

* The branch-level gate copies stop at ``ICGx5`` (``branch_gate`` sizes in
  ``flow/cts_tree.tcl``) and a gated branch drives at most four leaves
  (``gated_branch_size``). In R30 the balance had taken the engine gate
  copies to ``ICGx8DC``, whose 80 to 97 ps of test-enable setup made the
  worst paths.

2. Tree, global route and route
===============================

::

    [INFO FLW-1216] core_clk: 22 delay buffers on 21 early leaves
    [INFO FLW-0990] CTS after repair slow: setup WNS 35.7 ps TNS 0.0 ps, hold WNS 26.0 ps
    [INFO FLW-0990] CTS after repair fast: setup WNS 187.2 ps TNS 0.0 ps, hold WNS 10.0 ps

Global route ended with no overflow; the detailed route with no violation.

3. ECO stage
============

::

    [INFO FLW-0990] ECO balance start slow: setup WNS 32.6 ps TNS 0.0 ps, hold WNS 27.3 ps
    [INFO FLW-0990] ECO balance start fast: setup WNS 195.8 ps TNS 0.0 ps, hold WNS 4.7 ps
    [INFO FLW-0994] vt: setup 35.8 ps at u_tile_in.g_buffer[1].g_slot[2].slot_q[42]$_DFF_P_/SE, 1 swaps taken back for hold (4.3 ps)
    [INFO FLW-0977] 19 hold buffers added on the routed block
    [INFO FLW-0982] ECO hold_pad: 38 signal nets routed again
    [INFO FLW-0990] ECO hold_pad slow: setup WNS 35.5 ps TNS 0.0 ps, hold WNS 23.8 ps
    [INFO FLW-0990] ECO hold_pad fast: setup WNS 195.8 ps TNS 0.0 ps, hold WNS 8.5 ps

4. Sign-off
===========

::

    FAIL  goals        5 of 7 items passed, 0 s
            fail pending/clock_skew_ns: nothing fails under the pending row montuno_gce:goals:clock_skew_ns: remove the row
            fail setup_slack_func_SS_ns: 0.034827 (at least 0.0455) [open: ...]
    SIGNOFF FAIL montuno_gce (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The pending list of commit 4418399 still had R27's rows; the skew row's
failure is that list's, not the layout's. Every other check passed. Hold at
FF is met (+8.52 ps), and the ECO stage's extraction read the same
(+8.5 ps).

================================  ============================  ============================
Figure                            R30                           R32
================================  ============================  ============================
Setup, func, SS / TT / FF         +34.9 / +140.2 / +192.5 ps    +34.8 / +140.2 / +195.2 ps
Hold, SS / TT / FF, both modes    +24.8 / +15.0 / +4.80 ps      +23.8 / +13.5 / +8.52 ps
Setup, shift, SS                  +590.9 ps                     +604.8 ps
Skew of the balanced sinks, SS    43.3 ps                       45.3 ps
Port-register skew                37.0 ps                       38.4 ps
Register clock slew (TT)          48.3 ps                       48.9 ps
Clock power / power               5.32 / 99.1 mW                5.58 / 99.4 mW
IR drop                           2.29%                         2.36%
Cells placed                      45,158 (882 spares)           45,370 (882 spares)
Cell area                         6,940.6 um2                   6,962.1 um2
================================  ============================  ============================

No clock gate is on a worst path any more. The setup misses at SS are all
``scan_en`` paths: a timing session on sign-off's SS extraction, with the
same libraries, database and constraints, found 891 endpoints under
+45.5 ps, 889 of them scan-enable pins (+34.8 to +45.5 ps; the other two are
``u_kernel.slot_word_q[0]`` into the kernel multiply, +43.1 and +44.0 ps).
Every one of the 889 passes the port buffer ``input64`` (``BUFx16f``); 450
pass ``rebuffer8159``, a ``BUFx3`` with 43 ps of delay, and the worst pass a
stage of 90 ps (``place7879`` to ``place7878``, a long wire). The scan-enable
tree below the port takes 290 ps at SS: its upper stages are the placement
repair's buffers, sized for slew only, with ``BUFx2`` and ``BUFx3`` among
them.

5. Own checks
=============

From the same ``make signoff``::

    check_stack: PASS  no shape above M7 and none off the layer table in 6_final.gds, ...
    scan_shift: PASS  8273 flops and 389 buffers and inverters in 9 chains of 6_final.odb
    clock_tree: PASS  core_clk insertion 259/278/304 ps, skew 45 ps, ... 10 SRAM clock pins at most 53.6 ps of slew (limit 60), clock pins at most 304.5 ps (limit 380), balanced skew 45.3 ps (limit 80)
    clock_tree: PASS  (TT) core_clk insertion 196/213/236 ps, skew 40 ps, register clock slew 49 ps, 10 SRAM clock pins at most 36.2 ps
    clock_tree: PASS  (FF) core_clk insertion 160/176/198 ps, skew 38 ps, 10 SRAM clock pins at most 27.1 ps
    hold_buffers: PASS  1241 hold buffers in 6_final.odb (limit 1600): scan 336, functional 590, functional+scan 23, sram 292
    PASS  frozen       6 of 6 items passed, 130 s
    ir_report: PASS  VDD 2.34% ...; VSS 2.31% ...
    vt_share: 53776 cells, LVT 50131, SLVT 3645 (6.8 %), RVT 0, other 0, limit 25 %
    router_markers: PASS  no router marker (6_final.odb, pin access run afresh, ... 1195 s)
    spare_cells: PASS  882 spares in 42 islands in 6_final.odb, area 1.56 %, worst reach 34.91 um (limit 40 um), ...
    views_readback: PASS

6. Open
=======

* Setup at SS (+34.8 ps) misses the release target; the cause is the
  scan-enable tree's upper stages (section 4), which the ECO stage's repair
  rounds, off by default, would size.
