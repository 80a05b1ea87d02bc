.. ============================================================================
.. R25.rst : first release 1.2 build, islands before global placement
.. ============================================================================

==========================================================================
R25 : first release 1.2 build, islands before global placement
==========================================================================

R25 was the first release 1.2 build, made in a clean clone of commit
b23d847 from an empty build folder at ``NUM_CORES=4``, with the spare
islands placed before global placement as in R23. It was stopped in the
global-route stage, since its timing had fallen far below release 1.1's.

1. Tree stage
=============

The tree stage (``4_1_cts.log``) against R21, whose stages up to placement
differ only by the islands::

    R21  [INFO FLW-0990] CTS before repair slow: setup WNS -81.7 ps TNS -64517.4 ps, hold WNS -42.0 ps
    R21  [INFO FLW-0990] CTS after repair slow: setup WNS 40.7 ps TNS 0.0 ps, hold WNS 24.3 ps
    R25  [INFO FLW-0990] CTS before repair slow: setup WNS -136.9 ps TNS -320064.1 ps, hold WNS -43.6 ps
    R25  [INFO FLW-0990] CTS after repair slow: setup WNS 5.1 ps TNS 0.0 ps, hold WNS 19.7 ps

The repair stopped with ``RSZ-0062`` and 5,017 endpoints under its 50 ps
margin (R21: 733). Timed on the stage's database with the flow's clock
wire, the worst paths were scan enables of ``u_pot_out`` (+6.7 ps) and the
kernel multiply's ``e9`` registers (+5.1 ps), so both the scan-enable tree
and the data paths had lost margin. The tree itself was built alike
(core_clk 451 leaves and 71 branches, R21 455 and 73), with ``fabric_clk``
on seven branches instead of six and its leaves at a mean of 232.0 ps
against 216.9 ps at SS on estimated wires. The global-route stage's repair
then ran at -12.5 ps, with the worst endpoints all scan enables
(``u_engine.e1_tag[2]``, ``u_pot_out.g_line[3].g_pos[0].pos_q[23]``), and
the build was stopped there.

2. Cause and fix
================

The islands were fixed cells when the block was first placed globally, so
that placement, and everything built on it, differed from release 1.1's
throughout, not only near the islands. Release 1.1's margins were found on
its own placement, and R25's placement kept less. The islands now go in
after global placement (``flow/after_global_place.tcl``, commit 8bb0712),
so that the global placement is release 1.1's and the legalizer moves only
the cells under an island. R26 is the build with that change.

3. Not run
==========

Nothing after the global-route stage's repair was run. The placement of
R25 passed the spare check with the same figures as R23's (882 spares,
1.64%, worst reach 35.15 um).
