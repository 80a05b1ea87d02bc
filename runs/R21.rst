.. ============================================================================
.. R21.rst : SRAM input hold padding and a 50 ps setup margin, to sign-off
.. ============================================================================

==========================================================================
R21 : SRAM input hold padding and a 50 ps setup margin, to sign-off
==========================================================================

R21 is the third of the three attempts at the release 1.1 targets. It is
R20 (one fabric_clk trunk node), whose route was stopped with its session,
with the fixes of R19's two remaining misses, built from an empty build
folder on a new machine at ``NUM_CORES=4`` from commit 4b1e831.

1. Changes against R20
======================

==========================================  ==========================================
R19 or R20 miss or cause                    Change
==========================================  ==========================================
Hold at FF +3.6 ps at sign-off against      Each SRAM input other than the clock with
+5 ps, at an SRAM address                   under 20 ps of hold gets a BUFx2 in front
(``u_xbuf.g_bank[3].addr_q[2]`` into        of it, up to two a pin, where the pin keeps
``u_xbuf.u_bank_a3.u_ram``): +10.0 ps at    60 ps of setup (``flow/cts.tcl``); the
global route, +2.5 ps at the ECO stage's    buffers are named ``hold_sram<N>`` and
first extraction                            count as hold buffers
R20's tree-stage repair stopped at          Setup margin of 50 ps for the tree and
+30.0 ps, its 30 ps margin itself           global-route stages' repairs
                                            (``flow/config_backend.mk``)
==========================================  ==========================================

2. Tree and global route
========================

The tree stage (``4_1_cts.log``)::

    [INFO FLW-1205] core_clk: 7974 sinks, 455 leaves, 73 branches, 63 gates replaced by copies
    [INFO FLW-1213] scan_en: 262 gate copies' test enables on 57 leaves and 10 branches from net63
    [INFO FLW-1207] core_clk leaf balance round 5: mean 320.3 ps, farthest 60.9 ps off, 51 resized
    [INFO FLW-1207] fabric_clk leaf balance round 5: mean 216.9 ps, farthest 12.6 ps off, 3 resized
    [INFO FLW-0990] CTS before repair slow: setup WNS -81.7 ps TNS -64517.4 ps, hold WNS -42.0 ps
    [INFO RSZ-0032] Inserted 843 hold buffers.
    [INFO FLW-1221] 35 buffers pad input port paths to 20.0 ps of hold
    [INFO FLW-1222] 70 buffers pad SRAM input paths to 20.0 ps of hold, 2 pins left for lack of setup room
    [INFO FLW-0990] CTS after repair slow: setup WNS 40.7 ps TNS 0.0 ps, hold WNS 24.3 ps
    [INFO FLW-0990] CTS after repair fast: setup WNS 188.2 ps TNS 0.0 ps, hold WNS 10.0 ps
    [INFO FLW-0991] CTS after repair: 44013 cells, 6830 um2

The tree itself is R20's: the stages up to the tree repair give the same
figures. The setup repair stopped at +40.6 ps with 733 endpoints under its
50 ps margin, every one a scan enable (the last, the test enable of
``u_xbuf.g_word[1].g_point[0].group_q[25]``), and ``RSZ-0062``.

Global route ended with no overflow (19.55% of the resources used). Its
repair ended at setup +33.6 ps (the chip enable of
``u_xbuf.u_bank_a1.u_ram``, 1,603 endpoints under the margin) and hold
+10.0 ps, with 51 hold buffers.

Beside it, the same build with R20's 30 ps margin and the SRAM padding
(build folder ``vb``, worktree at the same commit with the margin line of
the commit before) gave +30.0 ps after the tree stage's repair, +30.0 ps
after global route's, hold +10.0 ps at both, 66 hold buffers at global
route, no overflow. The 50 ps margin was routed on; ``vb`` was routed beside
it as a fallback.
