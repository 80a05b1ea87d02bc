.. ============================================================================
.. R35.rst : release 1.2 build with the scan-enable tree built by place
.. ============================================================================

==========================================================================
R35 : release 1.2 build with the scan-enable tree built by place
==========================================================================

R35 is a build in a clean clone beside the lock, with its build folder
linked to an empty cache folder, at ``NUM_CORES=4``: ``make signoff
NUM_CORES=4 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` started at commit
d805f27. Before its ECO stage began, the clone was brought to commit
cfcf1f8, whose stage inputs up to the route are those of d805f27 (later
commits change ``flow/eco.tcl``, documents and records), and the finishing
stages and sign-off ran at commit 7e0b14d (section 3).

1. Change against R32
=====================

* The placement repair's scan-enable tree (261 buffers below the port's
  input buffer) gives way to a tree built by place
  (``flow/scan_enable_tree.tcl``; specification, section 10): leaves of at
  most 20 pins on a ``BUFx6f`` at their centroid, nodes of four parts at
  the point of their region nearest to their driver, and ``BUFx12f``
  repeaters at most 50 um apart. The stage length was chosen on R32's
  global placement, with ideal clocks and estimated wires:

  ================  ===================  ======================
  Tree              Worst scan_en path   100th worst endpoint
  ================  ===================  ======================
  repair's (R32)    +100.2 ps            +120.8 ps
  25 um stages      +124.7 ps            +172.2 ps
  35 um stages      +139.6 ps            +202.5 ps
  50 um stages      +186.3 ps            +229.2 ps
  70 um stages      +184.9 ps            +242.4 ps
  ================  ===================  ======================

  With the tree, the worst path from ``scan_en`` is no longer a scan
  enable but the SRAM chip-enable gating (``scan_en`` through logic into
  ``u_xbuf.u_bank_b3.u_ram/ce_in``). The script's two reports reuse the
  message numbers FLW-0943 and FLW-0944 of the scan swap and the balance
  scripts.

2. Placement, tree and global route
===================================

::

    [INFO FLW-0942] scan_en: 8346 scan-enable pins on a tree of 868 buffers, 261 buffers of the repair removed
    [INFO FLW-0943] scan_en tree: setup slack 186.3 ps, 100th 229.2 ps
    [INFO FLW-1205] core_clk: 7974 sinks, 519 leaves, 119 branches, 63 gates replaced by copies
    [INFO FLW-1216] core_clk: 17 delay buffers on 15 early leaves
    [INFO FLW-0990] CTS before repair slow: setup WNS -52.9 ps TNS -1788.1 ps, hold WNS -26.9 ps
    [INFO FLW-0990] CTS after repair slow: setup WNS 31.7 ps TNS 0.0 ps, hold WNS 20.2 ps
    [INFO FLW-0990] CTS after repair fast: setup WNS 208.6 ps TNS 0.0 ps, hold WNS 10.0 ps

Before the tree stage's repair, setup at SS read -52.9 ps with a total of
-1.8 ns, against -88.0 ps and -87.0 ns in R32. The placement step that
builds the tree took 5 minutes at 4 threads (R32: about 1.5).

The global route ended with no overflow. Its repair stopped with the
worst endpoint at +40.0 ps and 446 endpoints under the 50 ps margin, the
worst the SRAM chip-enable path above; in R32 it stopped at +21.9 ps with
3,906 endpoints under the margin, on the same kind of path::

    R32   final | ... |   21.942 | ... |   3906 | u_xbuf.u_bank_b2.u_ram/ce_in
    R35   final | ... |   39.998 | ... |    446 | u_xbuf.u_bank_b3.u_ram/ce_in

3. Route and ECO stage
======================

The detailed route ended with no violation. The ECO stage read, on its own
extraction::

    [INFO FLW-0990] ECO extract start slow: setup WNS 58.0 ps TNS 0.0 ps, hold WNS 1.6 ps
    [INFO FLW-0990] ECO extract start fast: setup WNS 216.7 ps TNS 0.0 ps, hold WNS 2.2 ps
    [INFO FLW-0977] core_clk mean arrival 293.1 ps over 7964 registers, bound 45.4 ps
    [INFO FLW-0977] fabric_clk mean arrival 208.1 ps over 309 registers, bound 100.0 ps
    [INFO FLW-0993] 0 threshold-voltage swaps applied
    [INFO FLW-0977] 15 hold buffers added on the routed block
    [INFO FLW-0982] ECO hold_pad: 30 signal nets routed again
    [INFO FLW-0990] ECO hold_pad slow: setup WNS 58.0 ps TNS 0.0 ps, hold WNS 15.8 ps
    [INFO FLW-0990] ECO hold_pad fast: setup WNS 216.7 ps TNS 0.0 ps, hold WNS 9.0 ps

The hold step's route of the 30 nets ended with no violation (41, 4, 2
and 0 by iteration). The top-level ``make`` of the run was stopped by
mistake as the finishing stage began (its finishing step was killed with
it); ``make signoff`` was started again in the same clone at commit
7e0b14d, found every stage up to the ECO stage current, and ran the
finishing stages, sign-off and the own checks. Commit 7e0b14d removes the
setup row from the pending list; its stage inputs are those of cfcf1f8.

4. Sign-off
===========

::

    PASS  slack        36 of 36 items passed, 218 s
    PASS  clocks       16 of 16 items passed, 538 s
    PASS  routing      6 of 6 items passed, 652 s
    PASS  drc          3 of 3 items passed, 1443 s
    PASS  ir           2 of 2 items passed, 1481 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS montuno_gce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO stage's frozen check (``signoff/eco_frozen.toml``) passed 6 of 6.
``runs/signoff.csv`` holds the figures that this run wrote.

================================  ============================  ============================
Figure                            R32                           R35
================================  ============================  ============================
Setup, func, SS / TT / FF         +34.8 / +140.2 / +195.2 ps    +57.3 / +163.7 / +216.6 ps
Hold, SS / TT / FF, both modes    +23.8 / +13.5 / +8.52 ps      +15.8 / +12.6 / +9.04 ps
Setup, shift, SS                  +604.8 ps                     +582.6 ps
Skew (sign-off clock figure)      45.3 ps                       58.0 ps
Port-register skew                38.4 ps                       42.5 ps
Register clock slew (TT)          48.9 ps                       54.4 ps
Clock power / power               5.58 / 99.4 mW                5.36 / 99.2 mW
IR drop                           2.36%                         2.40%
Cells placed                      45,370 (882 spares)           45,329 (882 spares)
Cell area                         6,962.1 um2                   7,000.0 um2
================================  ============================  ============================

5. Own checks
=============

From the same ``make signoff``, as far as they had run at the commit of
this record::

    check_stack: PASS  no shape above M7 and none off the layer table in 6_final.gds, ...
    scan_shift: PASS  8273 flops and 380 buffers and inverters in 9 chains of 6_final.odb
    clock_tree: PASS  core_clk insertion 273/293/315 ps, skew 42 ps, 276 port-path registers within 17.0 ps of the mean (limit 45.4), register clock slew 70 ps, 10 SRAM clock pins at most 53.6 ps of slew (limit 60), clock pins at most 319.4 ps (limit 380), balanced skew 46.5 ps (limit 80)
    clock_tree: PASS  (TT) core_clk insertion 210/225/246 ps, skew 36 ps, register clock slew 54 ps, 10 SRAM clock pins at most 36.3 ps
    clock_tree: PASS  (FF) core_clk insertion 174/187/206 ps, skew 32 ps, register clock slew 47 ps, 10 SRAM clock pins at most 27.3 ps
    hold_buffers: PASS  1080 hold buffers in 6_final.odb (limit 1600): scan 324, functional 520, functional+scan 24, sram 212
    ir_report: PASS  VDD 2.38% ...; VSS 2.37% ...
    vt_share: 53735 cells, LVT 50544, SLVT 3191 (5.9 %), RVT 0, other 0, limit 25 %

    router_markers: PASS  no router marker (6_final.odb, pin access run afresh, ... 1068 s)
    views_readback: PASS  (none optimistic at SS, TT and FF)
    spare_cells: PASS  882 spares in 42 islands in 6_final.odb, area 1.55 %, worst reach 35.96 um (limit 40 um), ties, FIXED, don't-touch and scan clean

The register clock slew at SS reads 70 ps (the specification bounds it at
TT, 54.4 ps there by sign-off).

6. Release run
==============

``signoff run signoff/montuno_gce.toml --release --out build/signoff_release
-j 6`` in the same clone, after the run above had written
``runs/signoff.csv``::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS montuno_gce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

R35 is release 1.2.
