.. ============================================================================
.. R19.rst : copies' test-enable tree, repair margins and port hold padding
.. ============================================================================

==========================================================================
R19 : copies' test-enable tree, repair margins and port hold padding
==========================================================================

R19 builds R18's tree again with the fixes of R18's misses, from the tree
stage on, at ``NUM_CORES=4`` (the flow's default), so that the stages up to
placement, already built at four threads, are reused by content. It is the
second of the three attempts at the release 1.1 targets.

1. Changes against R18
======================

==========================================  ==========================================
R18 miss or cause                           Change
==========================================  ==========================================
scan_en to the DC gate copies' test         The copies' test enables get a tree of their
enable (80 to 97 ps of setup at SS),        own from the port's input buffer (12 copies
-7.6 ps at sign-off                         a leaf, 6 leaves a branch, trunk nodes of
                                            four, SLVT), in ``flow/cts_tree.tcl``
Register paths at +25.0 ps against the      Setup margin of 30 ps for the tree and
+45.5 ps target, with no setup margin       global-route stages' repairs
                                            (``flow/config_backend.mk``)
scan_in[5] hold at FF: +10.0 ps in the      Input port paths under 20 ps of hold get a
flow, -4.7 ps at sign-off                   BUFx2 before the endpoint (``flow/cts.tcl``),
                                            counted as hold buffers
1,500 hold buffers against the 1,600        The tree stage's hold repair may use the
bound                                       kit's HB1xp67 to HB4xp67
Leaves that stay early at BUFx4             BUFx2 and BUFx3 join the leaf sizes
==========================================  ==========================================

2. Trials that were dropped
===========================

Both were judged at the tree stage and stopped there.

* A scan-enable tree rebuilt by place for all 8,545 pins of ``scan_en``
  (leaves of 16, levels of 6 and 4, root at the port), in place of the
  placement's tree. On R18's database with estimated wires, the worst
  ``scan_en`` path went from -7.0 ps to -98.4 ps (root to the first trunk
  node 115.3 ps over the wire from the south edge to the core's centre),
  and 8,236 endpoints were under +45.5 ps against 3,538. Only the copies
  got a tree of their own: on the same database their worst test enable
  went to +15.6 ps before any repair.
* A hold margin of 18 ps in place of 10 ps (build folder ``vb``). The tree
  stage's repair inserted 5,754 hold buffers against 839 at 10 ps
  (48,804 cells against 43,924), far over the 1,600 bound, so the run was
  stopped after the tree stage.

3. Tree and global route
========================

The tree stage (``4_1_cts.log``)::

    [INFO FLW-1205] core_clk: 7974 sinks, 455 leaves, 73 branches, 63 gates replaced by copies
    [INFO FLW-1213] scan_en: 262 gate copies' test enables on 57 leaves and 10 branches from net63
    [INFO FLW-1207] core_clk leaf balance round 5: mean 320.3 ps, farthest 60.9 ps off, 51 resized
    [INFO FLW-0990] CTS before repair slow: setup WNS -118.8 ps TNS -223892.5 ps, hold WNS -42.0 ps
    [INFO RSZ-0032] Inserted 839 hold buffers.
    [INFO FLW-1221] 35 buffers pad input port paths to 20.0 ps of hold
    [INFO FLW-0990] CTS after repair slow: setup WNS 7.7 ps TNS 0.0 ps, hold WNS 24.3 ps
    [INFO FLW-0990] CTS after repair fast: setup WNS 187.2 ps TNS 0.0 ps, hold WNS 10.0 ps
    [INFO FLW-0991] CTS after repair: 43924 cells, 6826 um2

R18's tree stage ended at -4.5 ps of setup, with 1,326 hold buffers and
44,287 cells. With estimated wires after the stage, 3,000 or more
``scan_en`` endpoints (the report's limit) and 123 register endpoints lie
under +45.5 ps, the worst at +8.0 ps (``u_sequencer.u_chain_high_gate``
copy's test enable) and +11.3 ps.

Global route ended with no overflow (19.5% of the resources used), setup
+2.4 ps and hold +10.0 ps after its repair, which added 72 hold buffers
(R18: -11.2 ps and +10.0 ps, 174 hold buffers).

4. Third attempt: a shorter fabric_clk tree (R20)
=================================================

Every ``scan_en`` path counts from 300 ps after fabric_clk's mean arrival,
which was 253.4 ps at SS on estimated wires in R19's tree stage: the six
branches of fabric_clk's 309 sinks lie more than 50 um apart, so its trunk
took three levels. R20 lets fabric_clk's trunk cluster by count alone
(``::tree::trunk_spans``), which leaves one trunk node, and is otherwise
R19. It was built from R19's placement in a build folder of its own
(``vc``), at four threads. Its tree stage::

    [INFO FLW-1207] fabric_clk leaf balance round 5: mean 216.9 ps, farthest 12.6 ps off, 3 resized
    [INFO FLW-0990] CTS before repair slow: setup WNS -81.7 ps TNS -64517.4 ps, hold WNS -42.0 ps
    [INFO RSZ-0032] Inserted 843 hold buffers.
    [INFO FLW-0990] CTS after repair slow: setup WNS 30.0 ps TNS 0.0 ps, hold WNS 24.3 ps
    [INFO FLW-0990] CTS after repair fast: setup WNS 182.9 ps TNS 0.0 ps, hold WNS 10.0 ps
    [INFO FLW-0991] CTS after repair: 43908 cells, 6819 um2

fabric_clk's mean arrival fell by 36.5 ps, and the repair reached its
30 ps setup margin (R19: +7.7 ps, TNS -223.9 ns before the repair against
-64.5 ns here).
