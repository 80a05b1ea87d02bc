.. ============================================================================
.. R29.rst : delay buffers for early leaves, on R27's placement
.. ============================================================================

==========================================================================
R29 : delay buffers for early leaves, on R27's placement
==========================================================================

R29 ran the tree stage of commit f5ef459 and the global-route stage on
R27's placement (``3_place.odb``), in a scratch build folder that held a
copy of R27's build, at ``NUM_CORES=4``, by the stages' own recipes
(``do-cts`` and the flow's ``do-5_1_grt``), to judge the tree before the
release build R30 took it.

1. Cause in R27
===============

R27's finished tree, read at SS on its extraction, had the latest sinks on
the ten lane gate copies (``ICGx8DC``, 23 or 24 sinks each, below an
engine gate copy at ``ICGx8DC`` with nine such loads: 352.6 ps mean late
arrival against 323.8 ps for all core_clk sinks) and the earliest on leaves
of one to six sinks below lightly loaded engine gate copies (``ICGx3``
driving two to five leaves, ``BUFx2`` leaves, 256.2 to 279.1 ps). The
balance could not slow them below the smallest size of their level: its
leaf rounds ended 69.9 ps off the mean with 53 drivers still resized.
The same early leaves clocked the capture side of the engine's stage-8
registers (``u_engine.e8_im[0][19]``, +45.3 ps of setup, captured at
240.7 ps against a launch at 340.1 ps).

2. Change
=========

A leaf still more than 20 ps before the leaves' mean after the balance
gets a ``BUFx2`` in series at its input, one a round, up to six rounds; a
leaf gate copy below a branch gate takes at most 12 sinks (design
specification, section 9.4).

3. Tree and global route
========================

::

    [INFO FLW-1205] core_clk: 7974 sinks, 517 leaves, 83 branches, 63 gates replaced by copies
    [INFO FLW-1207] core_clk leaf balance round 5: mean 306.3 ps, farthest 49.6 ps off, 91 resized
    [INFO FLW-1215] core_clk pad round 1: mean 303.4 ps, earliest leaf -42.2 ps off, 18 leaves padded
    [INFO FLW-1215] core_clk pad round 2: mean 304.1 ps, earliest leaf -26.0 ps off, 3 leaves padded
    [INFO FLW-1215] core_clk pad round 3: mean 304.1 ps, earliest leaf -19.9 ps off, 0 leaves padded
    [INFO FLW-1216] core_clk: 21 delay buffers on 19 early leaves
    [INFO FLW-0990] CTS after repair slow: setup WNS 26.0 ps TNS 0.0 ps, hold WNS 20.3 ps
    [INFO FLW-0990] CTS after repair fast: setup WNS 200.7 ps TNS 0.0 ps, hold WNS 10.0 ps

=================================  ============  ============
Figure (SS, estimated wires)       R27           R29
=================================  ============  ============
Leaf balance, farthest off         69.9 ps       49.6 ps
core_clk sinks, late arrival       256 to 362    285 to 334
Setup after the tree repair        +25.4 ps      +26.0 ps
Input port / SRAM hold buffers     24 / 89       46 / 188
Setup after global route's repair  +19.0 ps      +25.9 ps
Overflow                           0             0
=================================  ============  ============

The worst setup endpoint after global route's repair was still a gate
copy's test enable (``u_tile_in.g_buffer[1].g_slot[0].u_gate.u_icg_87/SE``);
the lane gate copies, now 12 sinks each, were still taken to ``ICGx8DC``
by the balance. R30 therefore also stops leaf gate copies at ``ICGx5``.
R29 was not routed.
