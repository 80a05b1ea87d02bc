.. ============================================================================
.. R28.rst : one ECO repair round on R27's databases
.. ============================================================================

==========================================================================
R28 : one ECO repair round on R27's databases
==========================================================================

R28 ran the ECO stage's repair step once, in a scratch build folder that
held a copy of R27's build, on R27's ``5_4_eco_0.odb`` (the database after
the balance, threshold-voltage and hold steps) with the extraction that
the hold step wrote of it, at 4 threads (``openroad`` at 3 threads for
this one session). The step differed from the one of commit bd02e63 in one
place: it opens the global router's incremental session
(``global_route -start_incremental``) before the repair, as the balance
and hold steps already did, and the route of the changed nets closes it
(``global_route -end_incremental``). The step of bd02e63 ran the repair
with no global route in the session and routed the block globally afresh
after it.

1. Cause of RSZ-0074 and of the global router's crash
=====================================================

In R12, R13 and R24 the repair step stopped with RSZ-0074 (a net whose
global-route tree reached only some of its pins, ``scan_enable_net_459``
in R24) or, with no guides loaded, crashed in
``GlobalRouter::getPinGridPositions`` (signal 11). Both came from the
resizer taking its net trees from the global router, which had no session
of its own on the routed database: it read the guides stored in the
database, or none. With the incremental session opened first, the repair
ran to its end::

    [INFO FLW-0990] ECO repair start slow: setup WNS 35.9 ps TNS 0.0 ps, hold WNS 17.7 ps
    [INFO RSZ-0094] Found 723 endpoints with setup violations.
          0* | ... |   35.913 |    -1129.7 |  0.0 |    723 | u_xbuf.u_lane_gate.u_icg_385/SE
      final  |   0 |      90 |  0 |  0 |  6 | +0.0% |   35.913 |    -1129.7 |  0.0 |     74 | u_xbuf.u_lane_gate.u_icg_385/SE
    [INFO RSZ-0051] Resized 90 instances: 56 up, 0 up match, 0 down, 34 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO FLW-0981] 66 cells new, resized or moved by the ECO
    [INFO FLW-0982] ECO repair: 115 signal nets routed again

The 723 endpoints are those under the flow's 50 ps setup margin; 74 were
left under it. The detailed route of the 115 changed nets ended with no
violation (403, 19, 6, 1, 1 and 0 by iteration) in 18 minutes, and the
whole session took 31 minutes::

    [INFO FLW-0990] ECO repair slow: setup WNS 34.6 ps TNS 0.0 ps, hold WNS 17.6 ps
    [INFO FLW-0990] ECO repair fast: setup WNS 186.1 ps TNS 0.0 ps, hold WNS 8.6 ps
    [INFO FLW-0987] ECO: no setup, hold, slew, capacitance or port-buffer miss left

2. Result
=========

The worst setup path, the test enable of a lane gate copy, is out of the
reach of sizing, and after the route it read 1.3 ps worse than before
(+34.6 ps against +35.9 ps, the stage's own extraction). The stage's loop
keeps a round only if it raises the worst slack, so this round would have
been dropped and round 0 kept. The repair step is now this one (commit of
this record), and ``ECO_ROUNDS`` stays 0 by default; ``ECO_ROUNDS=1`` or
more runs it.

3. Not run
==========

* No sign-off run was made on R28's database, and the frozen check was not
  run on it.
* The guides of ``scan_enable_net_459`` were not inspected; the cause above
  rests on R24's message and on this run, in which the same repair passed
  once the session was opened.
