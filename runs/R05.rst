.. ============================================================================
.. R05.rst : clock tree and global route
.. ============================================================================

==================================
R05 : clock tree and global route
==================================

This run took the placed database of 10:28 (the logic of R04, before the
supply hook and the constraint fixes of e575c2c) through the project's
clock-tree and global-route stages (``flow/backend.mk``, eight threads, build folder
``build/flow/backend``). It stopped in detailed routing, which had not
finished when the session's time ran out, so no routed database, GDS or full
sign-off run exists yet.

The clock tree hangs the ten SRAM clock pins on the register tree after it
is built, and the constraints are read again with the tree in place. Before
repair the tree showed large setup skew at the engine's clock gate::

    [INFO CTS-0033] Balancing latency for clock core_clk
     635.63 source latency u_core_reset.u_sync.q$_DFF_P_/CLK ^
    -189.18 target latency u_engine_gate.u_icg/CLK ^
    [INFO FLW-0990] CTS before repair slow: setup WNS -223.6 ps TNS -15322.3 ps, hold WNS -125.5 ps
    [INFO FLW-0990] CTS before repair fast: setup WNS 95.9 ps TNS 0.0 ps, hold WNS -104.7 ps

Repair at the slow and fast corners together brought the design to the
figures below. They were timed with a run-time copy of the func constraints
that makes the two cross-clock ``scan_en`` pairings false paths instead of
one-period bounds; with the committed constraints the CTS repair stalled at
-444 ps on those pairings, because after the tree the input delay carries the
mean clock arrival on the launch side only.

=================================  ===========  ============  ==============
Item                               R04 (place)  CTS           Global route
=================================  ===========  ============  ==============
Cells                              41,810       50,571        51,768
Utilization                        52.2%        54.5%         54.7%
Setup WNS / TNS func, slow         -7.2 / -18.5 -42.5 / -403  -36.6 / -160.5 ps
Hold WNS func, fast                +8.0 (SS)    +9.4 ps       +1.7 ps
Setup WNS shift, slow              +650 ps      +685 ps       +684.5 ps
Hold WNS shift, fast               +8.0 (SS)    +10.0 ps      +10.1 ps
Overflow                           n/a          n/a           0 on every layer
=================================  ===========  ============  ==============

CTS repair added 4,242 hold buffers and 62 setup buffers; global-route repair
added 585 hold buffers. Wirelength at global route was 575,062 um, with layer
usage M2 31%, M3 36%, M4 21%, M5 24%, M6 18% and M7 6%. At the slow corner
core_clk had an insertion delay of 539 to 658 ps (119 ps of skew) and
fabric_clk 216 to 307 ps; the SRAM clock pins arrived between 573 and
769 ps. The project's clock-tree check failed on the CTS database: a
register on a port path sits 83.5 ps from the mean arrival against the 45.4
ps bound (``u_tile_in.g_buffer[1].g_slot[5].slot_q[46]``), because the tree
balances the tile input's slot gates coarsely.

The worst remaining setup endpoints are the test enable of the engine's
clock gate (``u_engine_gate.u_icg/SE``, -42 ps), reached from the ``scan_en``
port while the gate's clock pin is about 350 ps ahead of its 4,049
registers, and the tile input's beat counter and line-exponent shift (-40
and -35 ps). The fixes that follow are a bound on the ``scan_en`` pairings
that holds after the tree, a later clock for the engine's gate (or several
gates), and registering the tile beat before its compare and count. The
early sign-off run on the global-route database passed lock, placement,
exceptions, constrained and sdc. Detailed routing reached its second
iteration (35,738 violations after the first) when the session ended. Not
measured: routed timing, DRC, the GDS stack check, IR drop on the routed
grid, the hand-off views and the whole sign-off run.

Detailed routing continued
==========================

The detailed route of this database was started again from its
global-route result (six threads, ``build/flow/backend``) and stopped by
hand during its tenth iteration, as it no longer converged. Violations after
each iteration::

    0: 35738   1: 13385   2: 13324   3: 3571   4: 1974
    5: 1528    6: 1290    7: 1102    8: 1035

The router's report after iteration 5 held 1,086 shorts, 349 metal
spacing, 28 end-of-line keep-out, 18 corner spacing and 11 end-of-line
spacing errors, nearly all on M3 between a signal net and VDD or VSS,
at x positions of the M5 straps, for example::

    violation type: Short
        srcs: net:_09156_ net:VSS
        bbox = (8.5680, 80.9830) - (8.5860, 81.0170) on Layer M3

Diagnosis: each rail met each M5 strap through a V2 to V4 stack as wide as
the strap (``VIA23_1_27_36_36``, 27 cuts, 7,236 such stacks on VDD alone),
so their M3 pads, one on every rail, closed every vertical M3 track under
both straps, a third of M3. The fix is two cuts a layer in those stacks
(``add_pdn_connect -max_columns 2``), which R08 carries.
