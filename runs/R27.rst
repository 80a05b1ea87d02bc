.. ============================================================================
.. R27.rst : release 1.2, spare islands and one fabric_clk trunk node
.. ============================================================================

==========================================================================
R27 : release 1.2, spare islands and one fabric_clk trunk node
==========================================================================

R27 is the release 1.2 build: a clean clone beside the lock, with its build
folder linked to an empty cache folder, at ``NUM_CORES=4``. The clone was
made at commit 8bb0712 for R26, whose stages up to placement it keeps;
R26 was stopped at the start of global routing, the clone was brought to
commit 7a6f946 (the fabric_clk trunk) and ``make route`` built the tree,
global route and route stages again, and at commit 330ddde ``make
signoff`` ran the ECO stage, the finishing stages, the sign-off run and the
own checks. Every stage of the final database ran from its own recipe in
this build folder, and each stage's inputs at the final commit have the
content that its stamp records, so ``make`` finds every stage current. The
stages up to placement therefore come from the build of 8bb0712, whose
inputs to those stages equal the release commit's.

1. Changes against R26
======================

``fabric_clk``'s trunk is one node over every branch (``flow/cts_tree.tcl``),
and the hold step takes every endpoint under +8.5 ps at FF, 3.5 ps above
the target (Montuno-GCE design specification, section 9.4).

2. Tree, global route and route
===============================

=================================  ============  ============  ============
Figure (SS)                        R21           R26           R27
=================================  ============  ============  ============
Setup before the tree repair       -81.7 ps      -97.8 ps      -92.9 ps
Setup after the tree repair        +40.7 ps      +20.6 ps      +25.4 ps
fabric_clk trunk, first balance    140.1 ps      157.0 ps      126.3 ps
fabric_clk leaves' mean            216.9 ps      232.0 ps      226.7 ps
Setup after global route's repair  +33.6 ps      n/a           +19.0 ps
Overflow                           0             n/a           0
=================================  ============  ============  ============

The single trunk node took 31 ps off the trunk's arrival, but the node then
drives seven branches spread over the fabric logic, so the leaves gained
only 5 ps. The detailed route took 55 minutes and ended with no violation
(12,062, 1,363, 823, 75, 2 and 0 by iteration).

3. ECO stage
============

The ECO stage (``make do-eco``) ran its steps in sessions of their own, on
an extraction made by its first session::

    [INFO FLW-0990] ECO balance start slow: setup WNS 35.9 ps TNS 0.0 ps, hold WNS 17.6 ps
    [INFO FLW-0990] ECO balance start fast: setup WNS 184.1 ps TNS 0.0 ps, hold WNS 0.6 ps
    [INFO FLW-0994] vt: setup 35.9 ps at u_xbuf.u_lane_gate.u_icg_385/SE, no LVT cell on its path or launch branch
    [INFO FLW-0990] ECO hold_pad start fast: setup WNS 186.1 ps TNS 0.0 ps, hold WNS 3.1 ps
    [INFO FLW-0977] 44 hold buffers added on the routed block
    [INFO FLW-0982] ECO hold_pad: 88 signal nets routed again
    [INFO FLW-0976] fill: 91186 of 91572 cells back in place, 422 new
    [INFO FLW-0990] ECO hold_pad slow: setup WNS 35.9 ps TNS 0.0 ps, hold WNS 17.7 ps
    [INFO FLW-0990] ECO hold_pad fast: setup WNS 186.1 ps TNS 0.0 ps, hold WNS 8.6 ps

The balance moved no clock pin. The threshold swaps raised hold at FF from
+0.6 to +3.1 ps and left setup at SS where it was, since the worst setup
paths, the test enables of the ten copies of ``u_xbuf.u_lane_gate``
(``ICGx8DC``), have no LVT cell on their path or launch branch. The hold
step buffered the 44 endpoints under +8.5 ps, and its route of the 88
changed nets ended with no violation (54, 7, 7 and 0 by iteration).

4. Sign-off
===========

``make signoff NUM_CORES=4 SIGNOFF_FLAGS=--record`` in the clone, at
commit 330ddde, with every stage current::

    FAIL  goals        4 of 6 items passed, 0 s
            fail setup_slack_func_SS_ns: 0.036252 (at least 0.0455)
            fail clock_skew_ns: 0.092097 (at most 0.08)
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL montuno_gce (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, so every limit of the requirements is met. The
two goals are release targets and stand in the pending list.

================================  ============================  ============================
Figure                            R21                           R27
================================  ============================  ============================
Setup, func, SS / TT / FF         +49.7 / +146.7 / +190.8 ps    +36.3 / +138.2 / +186.0 ps
Hold, SS / TT / FF, both modes    +22.7 / +14.2 / +5.0 ps       +17.7 / +12.5 / +8.6 ps
Setup, shift, SS                  +602.0 ps                     +591.8 ps
Skew of the balanced sinks, SS    76.1 ps                       92.1 ps
Port-register skew                29.5 ps                       37.3 ps
Clock power / power               5.39 / 99.2 mW                5.29 / 99.1 mW
IR drop                           2.35%                         2.51%
Cells placed                      44,129                        45,054 (882 spares)
Cell area                         6,843.8 um2                   6,954.8 um2
================================  ============================  ============================

5. Own checks
=============

From the same ``make signoff`` (the spare check and the threshold-voltage
share were also run by hand on the finished database, with the same
scripts)::

    check_stack: PASS  no shape above M7 and none off the layer table in 6_final.gds, ...
    scan_shift: PASS  8273 flops and 365 buffers and inverters in 9 chains of 6_final.odb
    clock_tree: FAIL  core_clk balanced-sink skew 92.1 ps over 80 ps, earliest u_engine.e8_re[0][25]$_DFF_P_/CLK 239.2 ps, latest u_xbuf.g_lane[0].word_q[104]$_DFF_P_/CLK 331.3 ps
    clock_tree: PASS  (TT) core_clk insertion 186/233/258 ps, skew 73 ps, ... 10 SRAM clock pins at most 27.4 ps of slew
    clock_tree: PASS  (FF) core_clk insertion 154/194/217 ps, skew 63 ps, ... 10 SRAM clock pins at most 21.8 ps of slew
    hold_buffers: PASS  1009 hold buffers in 6_final.odb (limit 1600): scan 308, functional 560, functional+scan 26, sram 115
    spare_cells: PASS  882 spares in 42 islands in 6_final.odb, area 1.56 %, worst reach 35.40 um (limit 40 um), ties, FIXED, don't-touch and scan clean
    vt_share: 53460 cells, LVT 49927, SLVT 3533 (6.6 %), RVT 0, other 0, limit 25 %
    ir_report: PASS  VDD 2.48% (17.4 mV at FILLER_435_1037 (58.752, 119.610) on M1); VSS 2.48% (17.3 mV ...)

The ECO stage's frozen check (``make eco-frozen``, ``signoff/eco_frozen.toml``)
passed 6 of 6 items: cells_added 44, cells_removed 0, cells_resized 226 (the
threshold swaps), cells_moved 0 and nets_rerouted 95. The hold step changed
88 nets, and the router's later iterations moved 7 more, which were not
named.

6. Open and not run
===================

* Setup at SS (+36.3 ps) and the skew at SS (92.1 ps) miss their release
  targets and stand in the pending list with their causes.
* The router-marker check, the hand-off views and their read-back had not
  finished when this record was first written; they ran later in the same
  clone and build folder (``make router-markers views views-check
  store-paths NUM_CORES=4``, every stage found current)::

    router_markers: PASS  no router marker (6_final.odb, pin access run afresh, anchor _14931_, ... 1401 s)
    PASS  views                  14 files (GDS, LEF, netlist, 2 SDC, 3 corners of Liberty, SPEF and clock arrival)
    views_readback lef: PASS
    views_readback: SS wrapper worst slack setup 55.8 ps, hold 35.8 ps (paths in build/views/readback/paths_SS.txt)
    PASS  input hold ideal       145 ports, model less flat  -20.05 (ahb_hwdata[0]) to   -1.00 ps (tile_desc[20])
    views_readback: PASS

  Every model figure is pessimistic against the flat block (model less
  flat from -20.1 to -1.0 ps at SS), none optimistic. The views were
  written one corner a session (``flow/views.tcl``), from an SDC without
  ``set_driving_cell``.
* ``signoff run --release`` was not run on R27 before this record: with
  the two goals open it cannot pass.
