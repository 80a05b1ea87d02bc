.. ============================================================================
.. R33.rst : one ECO repair round on R32's databases
.. ============================================================================

==========================================================================
R33 : one ECO repair round on R32's databases
==========================================================================

R33 ran the ECO stage's repair step (``flow/eco.tcl``, step ``repair``, as
of commit 0f3683d) once, in a scratch build folder that held a copy of
R32's build, on R32's ``5_4_eco_0.odb`` (after the balance,
threshold-voltage and hold steps) with the extraction that the hold step
wrote of it, at 4 threads. It asks whether sizing on the routed block can
raise R32's scan-enable paths, which no clock gate limits any more, to the
+45.5 ps target.

1. Repair
=========

::

    [INFO FLW-0990] ECO repair start slow: setup WNS 35.5 ps TNS 0.0 ps, hold WNS 23.8 ps
    [INFO RSZ-0094] Found 1614 endpoints with setup violations.
           0* | ... |   35.512 |    -1139.3 |  0.0 |   1614 | u_tile_in.g_buffer\[1\].g_slot\[2\].slot_q\[42\]$_DFF_P_/SE
        final | ... |   39.030 |    -1139.3 |  0.0 |    813 | u_xbuf.u_bank_b2.u_ram/ce_in
    [INFO RSZ-0051] Resized 109 instances: 62 up, 0 up match, 0 down, 47 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO FLW-0981] 86 cells new, resized or moved by the ECO
    [INFO FLW-0982] ECO repair: 134 signal nets routed again

The 1614 endpoints are those under the flow's 50 ps margin. The detailed
route of the 134 changed nets ended with no violation (617, 39, 7 and 0 by
iteration). On the step's own extraction::

    [INFO FLW-0990] ECO repair slow: setup WNS 28.6 ps TNS 0.0 ps, hold WNS 23.8 ps
    [INFO FLW-0990] ECO repair fast: setup WNS 187.3 ps TNS 0.0 ps, hold WNS 8.6 ps

2. Diagnosis
============

The repair's own estimate (+39.0 ps) kept the old wires of the nets whose
drivers it resized; once those nets were routed again, the worst path read
+28.6 ps, 6.9 ps worse than before the round. A timing session on the
round's database and extraction shows the scan-enable tree's stages after
the round::

    input64 (BUFx16f)      568.7 ps
    rebuffer8159 (BUFx3 -> BUFx6f)   611.5 -> 607.6 ps
    place7897              638.0 -> 632.3 ps
    place7896              660.0 -> 654.2 ps
    place7879 (BUFx12f -> BUFx16f)   706.1 -> 702.9 ps
    place7866, 86 ps later, on the rerouted 32-pin net of place7879   789.2 ps
    scan_enable_buffer_455 into u_tile_in.head_data[19]/SE   829.1 ps (+27.9 ps)

Sizing gained 3 to 6 ps a stage, and the route of the 32-pin net below
``place7879``, which spans 60 um and more, lost more than that on another
branch. The stages that set the scan-enable paths are long wires, which
sizing does not shorten: the cause lies in the tree's topology, which the
placement repair builds by slew alone. ``ECO_ROUNDS`` stays 0.
