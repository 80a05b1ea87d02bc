.. ============================================================================
.. R31.rst : trial metal-only change on R27's finished block
.. ============================================================================

==========================================================================
R31 : trial metal-only change on R27's finished block
==========================================================================

R31 made one metal-only change on R27's finished database
(``6_final.odb``), in a scratch build folder that held a copy of R27's
build, by the recipe of ``make metal-eco`` (``flow/metal_eco.tcl``,
``openroad`` at 3 threads), and judged it with sign-off's frozen check of
``signoff/metal_eco.toml`` and with the spare check. The change,
``eco/trial_spare_buffer.tcl``, leaves the function as it is: the island
buffer nearest the core's centre, ``spare_18_buf_1``, goes in series on the
net ``_02867_`` from ``u_engine.e10_tag[1]`` to the hold buffer
``hold8390`` (664 ps of setup slack and 80.9 ps of hold at SS on R27).
The run used the script as committed except for the name of the variable
that carries the change script's path, which was renamed afterwards so
that make's command line cannot override it in the flow's own make.

1. Change and route
===================

::

    [INFO FLW-1414] trial change: spare_18_buf_1 in series on _02867_ to hold8390/A (eco_trial_net_1)
    [INFO FLW-1403] metal_eco: 3 signal nets changed, 0 of them emptied and removed
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO FLW-0990] metal_eco slow: setup WNS 35.9 ps TNS 0.0 ps, hold WNS 17.7 ps
    [INFO FLW-0990] metal_eco fast: setup WNS 186.1 ps TNS 0.0 ps, hold WNS 8.6 ps

The three nets are ``_02867_``, the new ``eco_trial_net_1`` and the
island's tie net ``spare_18_high``, which lost the buffer's input. The
global router's incremental session was open around the change (R28), no
fill cell was removed, and the detailed route of the three nets ended
clean in its second iteration. The slacks are the step's own extraction
and equal R27's ECO-stage figures.

2. Frozen check
===============

``signoff run signoff/metal_eco.toml --only frozen`` (start: R27's
``6_final.odb``)::

    PASS  frozen       7 of 7 items passed, 153 s
            pass ports / logic / placement / base_layers / pins / pin_order / outline: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=3

3. Spare check on the changed database
======================================

Without the list of used spares the check fails, as section 12.4 of the
design specification expects: ``ties 2, dont_touch 1, scan 2; first:
spare_18_buf_1/A on _02867_, not spare_18_high``. The net lies on a scan
chain (the hold buffer feeds a scan input), which the buffer leaves
intact. With ``SPARE_CELLS_USED=spare_18_buf_1`` it passes, and the used
buffer no longer counts for the reach::

    spare_cells: PASS  882 spares in 42 islands in 7_metal_eco.odb, area 1.56 %, worst reach 35.40 um ...
      buf    BUFx2_ASAP7_75t_L     32.94 um at _41147_                           0 out of reach

With a used spare that does not exist (``spare_99_buf_1``) it fails on the
name.

4. Seen failing
===============

``tests/cases/metal_eco_resize.tcl`` resizes a spare; the step stops before
routing::

    [ERROR FLW-1402] metal_eco: the change added, moved or resized 1 cells, or removed some

5. Not run
==========

* No whole sign-off run of the changed database (timing by sign-off,
  equivalence, DRC, LVS, GDS): the change was judged by the frozen check
  and by the step's own extraction only.
* The trial used a buffer, not a spare flip-flop or the island's clock
  gate, so design review items S1 (a spare flip-flop on a gated leaf) and
  S4 (its scan stitching) stay open.
