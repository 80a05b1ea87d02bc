.. ============================================================================
.. R37.rst : ECO trial of the hold step with buffers in series
.. ============================================================================

==========================================================
R37 : ECO trial of the hold step with buffers in series
==========================================================

R37 reran the ECO stage on R36's routed database (the second clone's, at
``NUM_CORES=4``, whose extraction equals R36's) with the hold step of commit
f37e458: ``ceil((5.0 + 4.0 - slack) / 10 ps)`` BUFx2 cells in series, one
to four, while the endpoint keeps 20 ps of setup over +45.5 ps for each.
The tree of the clone was R36's (commit 594e2da). The stage was not
finished and not signed off.

::

    [INFO FLW-0978] hold -24.6 ps at u_ahb.error_second_q$_SDFF_PN0_/D: buffer hold_eco1, hold_eco2, hold_eco3, hold_eco4
    [INFO FLW-0978] hold -17.9 ps at u_ahb.error_first_q$_SDFF_PN0_/D: buffer hold_eco5, hold_eco6, hold_eco7
    [INFO FLW-0978] hold -3.2 ps at u_kernel.u_store_int.u_ram/addr_in[1]: buffer hold_eco8, hold_eco9
    [INFO FLW-0977] 52 hold buffers added on the routed block
    [INFO FLW-0982] ECO hold_pad: 95 signal nets routed again
    [INFO FLW-0990] ECO hold_pad slow: setup WNS 29.4 ps TNS 0.0 ps, hold WNS 23.1 ps
    [INFO FLW-0990] ECO hold_pad fast: setup WNS 194.4 ps TNS 0.0 ps, hold WNS 5.1 ps

The route of the 95 nets ended with no violation (57, 8, 4 and 0 by
iteration). Hold at FF went from -15.9 ps (R36, one buffer an endpoint) to
+5.1 ps on the stage's own extraction. The buffers in series gave less than
the 10 ps each that the step counts on, so the step leaves an endpoint this
far under with little margin; the cause, the late clock of the two AHB
error registers, is mended in the tree stage (R38). Setup at SS stays at
+29.4 ps.
