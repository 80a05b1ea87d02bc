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
