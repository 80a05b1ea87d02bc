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

Running at the commit of this record; its results are not yet reported.
