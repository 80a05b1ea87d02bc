.. ============================================================================
.. R30.rst : release 1.2 build, delay buffers for early leaves
.. ============================================================================

==========================================================================
R30 : release 1.2 build, delay buffers for early leaves
==========================================================================

R30 is a release 1.2 build in a clean clone beside the lock, with its build
folder linked to an empty cache folder, at ``NUM_CORES=4``. ``make place``
ran at commit bd02e63, ``make signoff NUM_CORES=4 SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=10`` built the tree, global-route and route stages at commit
e869a54, and was stopped as the ECO stage began; the clone was brought to
commit 457fa64 and the same command ran the ECO stage, the finishing
stages, the sign-off run and the own checks, with every earlier stage
found current. The stages' inputs at 457fa64 have the content that their
stamps record: later commits change documents, records, ``runs/signoff.csv``
and ``signoff/pending`` only.

1. Changes against R27
======================

* A leaf more than 20 ps before the leaves' mean after the balance gets
  ``BUFx2`` delay buffers in series (20 buffers on 18 leaves), and a leaf
  gate copy below a branch gate takes at most 12 sinks (R29).
* Leaf gate copies stop at ``ICGx5``: in R27 the balance had taken the lane
  gate copies to ``ICGx8DC``, whose test-enable setup made the worst paths.

2. Tree, global route and route
===============================

::

    [INFO FLW-1216] core_clk: 20 delay buffers on 18 early leaves
    [INFO FLW-0990] CTS after repair slow: setup WNS 12.3 ps TNS 0.0 ps, hold WNS 22.6 ps
    [INFO FLW-0990] CTS after repair fast: setup WNS 177.8 ps TNS 0.0 ps, hold WNS 10.0 ps

Global route: no overflow, setup +25.3 ps after its repair (worst
``u_engine_gate.u_icg_555/SE``). The detailed route ended with no
violation.

3. ECO stage
============

::

    [INFO FLW-0990] ECO balance start slow: setup WNS 34.5 ps TNS 0.0 ps, hold WNS 22.6 ps
    [INFO FLW-0990] ECO balance start fast: setup WNS 192.5 ps TNS 0.0 ps, hold WNS 6.0 ps
    [INFO FLW-0994] vt: setup 34.5 ps at u_engine_gate.u_icg_552/SE, no LVT cell on its path or launch branch
    [INFO FLW-0977] 25 hold buffers added on the routed block
    [INFO FLW-0982] ECO hold_pad: 50 signal nets routed again
    [INFO FLW-0990] ECO hold_pad fast: setup WNS 192.5 ps TNS 0.0 ps, hold WNS 8.6 ps

4. Sign-off
===========

::

    FAIL  goals        4 of 7 items passed, 0 s
            fail hold_slack_ns: 0.004802 (at least 0.005)
            fail pending/clock_skew_ns: nothing fails under the pending row montuno_gce:goals:clock_skew_ns: remove the row
            fail setup_slack_func_SS_ns: 0.034928 (at least 0.0455) [open: ...]
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL montuno_gce (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed. The skew goal is met (43.3 ps against 80 ps),
so its pending row was removed after the run; setup at SS and hold at FF
stand in the pending list.

================================  ============================  ============================
Figure                            R27                           R30
================================  ============================  ============================
Setup, func, SS / TT / FF         +36.3 / +138.2 / +186.0 ps    +34.9 / +140.2 / +192.5 ps
Hold, SS / TT / FF, both modes    +17.7 / +12.5 / +8.6 ps       +24.8 / +15.0 / +4.80 ps
Setup, shift, SS                  +591.8 ps                     +590.9 ps
Skew of the balanced sinks, SS    92.1 ps                       43.3 ps
Port-register skew                37.3 ps                       37.0 ps
Register clock slew (TT)          44.5 ps                       48.3 ps
Clock power / power               5.29 / 99.1 mW                5.32 / 99.1 mW
IR drop                           2.51%                         2.29%
Cells placed                      45,054                        45,158 (882 spares)
Cell area                         6,954.8 um2                   6,940.6 um2
================================  ============================  ============================

The worst setup paths are ``scan_en`` into the test enables of engine gate
copies (``u_engine_gate.u_icg_552/SE`` and three more), which the balance
left at ``ICGx8DC`` at the branch level. The worst hold path is the input
port path ``scan_in[3]`` into ``u_engine.e1_tag[7]`` at FF (+4.80 ps),
3.8 ps below the ECO stage's own figure.

5. Own checks
=============

From the same ``make signoff``::

    check_stack: PASS  no shape above M7 and none off the layer table in 6_final.gds, ...
    scan_shift: PASS  8273 flops and 384 buffers and inverters in 9 chains of 6_final.odb
    clock_tree: PASS  core_clk insertion 244/268/287 ps, skew 43 ps, ... 10 SRAM clock pins at most 53.9 ps of slew (limit 60), balanced skew 43.3 ps (limit 80)
    clock_tree: PASS  (TT) core_clk insertion 192/209/225 ps, skew 33 ps, register clock slew 48 ps, SRAM clock pins at most 36.5 ps
    clock_tree: PASS  (FF) core_clk insertion 164/177/193 ps, skew 29 ps, SRAM clock pins at most 27.5 ps
    hold_buffers: PASS  1026 hold buffers in 6_final.odb (limit 1600): scan 333, functional 472, functional+scan 21, sram 200
    PASS  frozen       6 of 6 items passed, 150 s
    ir_report: PASS  VDD 2.26% (15.8 mV ...); VSS 2.21% (15.5 mV ...)
    vt_share: 53564 cells, LVT 49802, SLVT 3762 (7.0 %), RVT 0, other 0, limit 25 %
    router_markers: PASS  no router marker (6_final.odb, pin access run afresh, ... 1108 s)
    spare_cells: PASS  882 spares in 42 islands in 6_final.odb, area 1.57 %, worst reach 34.91 um (limit 40 um), ...
    views_readback: PASS  (model less flat from -16.2 to -1.0 ps at FF, none optimistic)

The register clock slew at SS reads 65 ps (sign-off bounds it at TT only,
48.3 ps there).

6. Open and not run
===================

* Setup at SS (+34.9 ps) and hold at FF (+4.80 ps) miss their release
  targets and stand in the pending list.
* ``signoff run --release`` was not run: with two goals open it cannot
  pass.
* A build whose branch gate copies also stop at ``ICGx5`` and drive at most
  four leaves read +35.7 ps of setup after the tree repair on R27's
  placement (against R30's +12.3 ps); it was not routed.
