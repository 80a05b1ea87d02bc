.. ============================================================================
.. R07.rst : the tile input's port stage through global route
.. ============================================================================

=======================================================
R07 : the tile input's port stage through global route
=======================================================

This run rebuilt the block from synthesis at commit a7271ee (the RTL with
the tile input's port stage, eight threads, ``build/flow/base``). It reached
detailed routing, which was stopped in its second iteration (34,706
violations after the first, as many as R05) once the continued R05 route had
shown the power grid's via stacks closing M3; R08 carries the fix.

Synthesis and placement: 6,330.5 um2 of cells at scan-twin area and
14,044.8 um2 of macros, 51.6% of the fixed core; 50,194 cells with taps
after placement, 5.3% SLVT. Placement timing with ideal clocks, slow
corner: func WNS -40.2 ps, TNS -238.2 ps (a path from the sequencer's slot
count through the line select into ``u_tile_in.stage_charge``); shift
+637.5 ps.

The tree balance moved the new port-stage registers (45 to 48 ps after the
mean, on the west edge's late leaves) 8 to 17 ps earlier, and the slot
gates no longer counted as port registers::

    [INFO FLW-0977] core_clk mean arrival 549.5 ps over 7964 registers, bound 45.4 ps
    [INFO FLW-0978] 89 clock pins moved toward the root

Timing at the slow corner::

    [INFO FLW-0990] CTS before repair slow: setup WNS -113.6 ps TNS -251483.9 ps, hold WNS -113.8 ps
    [INFO FLW-0990] CTS after repair slow: setup WNS -24.1 ps TNS -789.6 ps, hold WNS 10.0 ps
    [INFO FLW-0990] CTS after repair fast: setup WNS 195.4 ps TNS 0.0 ps, hold WNS 8.3 ps
    [INFO FLW-0991] CTS after repair: 50990 cells, 7281 um2

Global route had no overflow on any layer (M2 31%, M3 38%, M4 22%, M5
24%, M6 18%, M7 6%; 582,929 um). Its repair ended at WNS -34.9 ps with
2,425 endpoints failing, and a timing session on ``5_1_grt.odb`` with
global-route parasitics split them::

    tns max -25258.26
    wns max -34.94
    SE: 2199 endpoints, -23792.2 ps ; D: 153, -1448.2 ps ; other: 1, -17.8 ps (u_engine_gate.u_icg/ENA)

Diagnosis: the tile port paths are gone from the worst list. What remains is
the scan-enable network: from ``scan_en``, timed at fabric_clk's mean
arrival (262 ps) plus 300 ps outside, six buffers take 321 ps to the
farthest core_clk scan flip-flop, whose scan-enable setup is 61 ps, against
the one-period bound of 909 ps. Repair at each stage rebuffers the net but
does not shorten it enough. The data-path misses (-31 ps at the kernel
multiply's ``e9`` registers) come with 106 ps of adverse skew between the
kernel store's late registers and the engine's early gated branch.

Figures of this run are superseded by R08; none is quoted in the README.
