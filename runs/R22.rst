.. ============================================================================
.. R22.rst : release 1.1 rebuilt from its commit
.. ============================================================================

==========================================================================
R22 : release 1.1 rebuilt from its commit
==========================================================================

R22 is release 1.1 built again by its own recipe: ``make signoff
NUM_CORES=4`` in a clean clone of commit 397398a beside the lock, with the
build folder linked to an empty cache folder. R21's ECO stage had been
made in another build folder and copied in, so this is the first build of
the release 1.1 database that ran every stage from its own recipe.

1. Result
=========

Every stage ran, from the platform copy to the GDS, and the sign-off run
ended with::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS montuno_gce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Of the 94 figures in the sign-off report, 93 equal R21's release run to
the last digit. The one that differs is the RTL simulation's run time
(8.84 s against 10.546 s). The stage logs agree line by line where they
were compared: the tree stage's balance rounds and repair
(``CTS after repair slow: setup WNS 40.7 ps``), global route's 394,905
vias, and the ECO hold step (``hold 3.6 ps at
u_sequencer.chain_high_q[1][199]$_DFF_P_/D: buffer hold_eco1``, then
setup +49.7 ps at SS and hold +5.0 ps at FF after the new route of all
45,555 signal nets).

==========================  ============  ============
Figure                      R21           R22
==========================  ============  ============
Setup, func, SS             +49.7 ps      +49.7 ps
Hold, every corner          +5.002 ps     +5.002 ps
Clock power                 5.39 mW       5.39 mW
Power                       99.2 mW       99.2 mW
Skew                        76.1 ps       76.1 ps
Cells placed                44,129        44,129
IR drop                     2.35%         2.35%
==========================  ============  ============

The synthesized netlist differs from R21's only in the source paths that
Yosys writes into its attributes (``rtl/`` under the clone's own folder).

2. Own checks
=============

The own checks of the same ``make signoff`` ran beside the sign-off run on
the rebuilt database, with release 1.1's scripts, and give R21's figures::

    scan_shift: PASS  8273 flops and 356 buffers and inverters in 9 chains of 6_final.odb
    clock_tree: PASS  core_clk insertion 243/291/319 ps, skew 76 ps, ... 10 SRAM clock pins at most 38.8 ps of slew (limit 60)
    hold_buffers: PASS  1000 hold buffers in 6_final.odb (limit 1600): scan 305, functional 532, functional+scan 24, sram 139
    ir_report: PASS  VDD 2.33% (16.3 mV at clkbuf_leaf_303 (58.752, 123.390) on M1); VSS 2.21% ...
    vt_share: 52535 cells, LVT 49112, SLVT 3423 (6.5 %), RVT 0, other 0, limit 25 %
    router_markers: PASS  no router marker (6_final.odb, pin access run afresh, ..., 1475 s)
    check_stack: PASS  no shape above M7 in 6_final.gds, M1=1353208 M2=701052 ... M7=4132

Release 1.1's stack check does not look at the kit's layer table, so it
passes the keep-out rectangle on GDS layer 26/0 that this GDS still holds.
