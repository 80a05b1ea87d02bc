.. ============================================================================
.. R26.rst : release 1.2 build with the islands after global placement
.. ============================================================================

==========================================================================
R26 : release 1.2 build with the islands after global placement
==========================================================================

R26 was the second release 1.2 build, in a clean clone of commit 8bb0712
from an empty build folder at ``NUM_CORES=4``, with the spare islands put in
after global placement (``flow/after_global_place.tcl``). It was stopped at
the start of the global-route stage, once the tree stage had shown the
cause of its remaining loss.

1. Placement
============

The global placement repeated R21's (the same final congestion, 1.0336,
and the same suggested densities in ``3_3_place_gp.log``). The islands
then went in within 12.0 um of their grid points, and the legalizer moved
the cells under them. On ``3_place.odb`` the spare check passed: 882
spares in 42 islands, 1.65% of the cell area, worst reach 34.91 um.

2. Tree stage
=============

==============================  ============  ============  ============
Figure (SS, estimated wires)    R21           R25           R26
==============================  ============  ============  ============
Setup before repair             -81.7 ps      -136.9 ps     -97.8 ps
Setup after repair              +40.7 ps      +5.1 ps       +20.6 ps
Endpoints under the 50 ps       733           5,017         2,885
margin after repair
core_clk leaves and branches    455, 73       451, 71       453, 77
fabric_clk branches             6             7             7
fabric_clk leaves' mean         216.9 ps      232.0 ps      232.0 ps
==============================  ============  ============  ============

The legalization around the islands left much less change than R25's
placement, but the tree came out different, with ``fabric_clk`` on seven
branches and two trunk levels, and its leaves 15 ps later than R21's. Every
``scan_en`` path counts from that mean arrival (Montuno-GCE design
specification, section 9.4), and the worst endpoints after the repair were
the test enables of the gate copies (``u_xbuf.u_lane_gate.u_icg_384/SE``,
+20.6 ps) and the scan enables. R27 builds ``fabric_clk``'s trunk as one
node over all of its branches.
