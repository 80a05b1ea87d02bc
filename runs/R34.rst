.. ============================================================================
.. R34.rst : release 1.2 rebuilt from R32's routed database
.. ============================================================================

==========================================================================
R34 : release 1.2 rebuilt from R32's routed database
==========================================================================

R34 runs ``make signoff NUM_CORES=4 SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=10`` in R32's clone and build folder, brought to a release
1.2 build commit whose stage inputs up to the route are R32's (commit
4418399): every stage up to the route was found current, and the ECO
stage, the finishing stages, sign-off and the own checks ran again. The
ECO stage's hold step now buffers the hold endpoints under +9.0 ps at FF
(4.0 ps above the target; R32: +8.5 ps).

1. First attempt: DRT-1231 in the hold step's route (commit 7095c5e)
=====================================================================

The hold step added 28 buffers (R32: 19) and routed their 56 nets again.
The detailed route stopped in its second iteration::

    [INFO FLW-0977] 28 hold buffers added on the routed block
    [INFO FLW-0982] ECO hold_pad: 56 signal nets routed again
    [INFO DRT-0195] Start 2nd optimization iteration.
        Completing 10% with 25 violations.
    [ERROR DRT-1231] Pin u_engine.u_twiddle1.e5_im\[38\]$_DFF_P_/D does not have access point
    Error: eco.tcl, 461 DRT-1231

The pin's net (``_00076_``) was not one that the step changed; it lies
beside one of the new buffers, and the router's second iteration took it
up again without an access point for the pin. The route of the changed
nets now reads the router's messages, and on DRT-1231 the nets of the
named pins lose their wires and the route runs again, up to three times
(``flow/eco.tcl``, ``route_detailed``).

2. Second attempt: the pin's name (commit ae0a598)
===================================================

::

    [ERROR DRT-1231] Pin u_engine.u_twiddle1.e5_im\[38\]$_DFF_P_/D does not have access point
    [ERROR FLW-0972] DRT-1231 on u_engine.u_twiddle1.e5_im[38]$_DFF_P_/D, which is no connected pin

The retry took the escapes out of the name, but the database names the
instance with them. The name as the router gives it finds the pin and its
net on R32's finished database (commit 45c81a9).

3. Third attempt (commit ff49c6e)
=================================

The retry found the pin and routed its net again::

    [ERROR DRT-1231] Pin u_engine.u_twiddle1.e5_im\[38\]$_DFF_P_/D does not have access point
    [INFO FLW-0970] DRT-1231 on u_engine.u_twiddle1.e5_im\[38\]$_DFF_P_/D: net _00076_ routed again (attempt 1)

The second route ran to its end, but after its optimization iterations
(150, then 25 violations) sixty stubborn-tile iterations left 25
violations, which the stage does not check::

    [INFO DRT-0195] Start 60th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 25.
    [INFO FLW-0990] ECO hold_pad slow: setup WNS 35.5 ps TNS 0.0 ps, hold WNS 25.0 ps
    [INFO FLW-0990] ECO hold_pad fast: setup WNS 195.8 ps TNS 0.0 ps, hold WNS 9.0 ps

``5_eco_drc.rpt`` lists 16 cut-spacing, 3 end-of-line keep-out, 4 short,
1 corner-spacing and 1 metal-spacing violations; the shorts lie between
the new buffers' nets and nets that the step did not change (for example
``hold_eco_net89851`` against ``_02335_`` and ``_01741_`` on M2 at
(96.9, 65.1) um). The router keeps an unchanged net's wires, so the nets of
28 new buffers found no clean way past them; R32's 19 buffers did. The run
was stopped before the finishing stages, since sign-off's routing and DRC
checks would fail on these violations.

4. Result and cause
===================

R34 gives no database. Two causes are open in the ECO stage's route of
the changed nets: a pin of an unchanged net without an access point next
to a new cell (handled by the retry), and violations left against
unchanged nets' wires, which no step checks or routes again. The stage
should read the router's violation report after the route and route the
nets that it names again, as it does for DRT-1231, and fail if any
violation is left. Neither was done at the commit of this record.
