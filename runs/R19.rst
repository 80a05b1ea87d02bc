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

5. Route, ECO and sign-off of R19
=================================

Detailed route (55 minutes at four threads) ended with no antenna
violation. The ECO stage's first extraction read setup +7.8 ps at SS and
hold +2.5 ps at FF; its threshold swaps made 232 changes::

    [INFO FLW-0996] vt: 232 swaps chosen; setup 12.4 ps at the slow corner, hold 3.6 ps at the fast

Sign-off ran on the finished database by the command that ``make
signoff-run`` gives (``signoff run signoff/montuno_gce.toml --out
build/signoff_full -j 6 --record``), with the own checks beside it. It was
started that way because a ``make signoff`` begun first, in a checkout
already at the next commit (R20's tree change), started the tree stage
again and was stopped at once; the stage folder's tree-stage files were
removed by that start, and the finished database was not touched.

Sign-off gave ``SIGNOFF FAIL``, 26 passed, and every timing figure met its
limit. ``slack`` failed only on three pending rows under which nothing
failed any more (setup at SS, hold at FF in both modes), which were then
removed; ``goals`` stayed open on two of five::

    OPEN  goals        3 of 5 items passed
          fail setup_slack_func_SS_ns: 0.012384 (at least 0.0455)
          fail hold_slack_ns: 0.003606 (at least 0.005)

With those rows removed, ``signoff run signoff/montuno_gce.toml --only
slack,goals --out build/signoff_slack`` gave ``PASS  slack  36 of 36 items
passed``; its goals item could not judge the figures that only a whole run
measures, so the whole run's goals verdict above stands.

==================================  ==============  ==============  ==============
Figure                              R16             R18             R19
==================================  ==============  ==============  ==============
Setup, func, SS / TT / FF           +18.8 / +172.0  -7.6 / +99.0    +12.4 / +124.6
                                    / +230.9 ps     / +149.2 ps     / +185.7 ps
Hold, SS / TT / FF                  +10.5 / +11.4   +8.1 / +2.9     +18.6 / +10.4
                                    / +0.24 ps      / -4.7 ps       / +3.6 ps
Setup, shift, SS                    n/a             +601 ps         +601.9 ps
core_clk insertion at SS            438 to 573 ps   255 to 318 ps   252 to 328 ps
Balanced skew at SS (SRAMs in)      180.5 ps        62.3 ps         76.0 ps
Clock power at the workload         7.77 mW         5.44 mW         5.41 mW
Power at the workload               101.8 mW        99.2 mW         99.2 mW
Hold buffers                        3,227           1,500           946
Cells placed                        47,515          44,485          44,097
IR drop, own (VDD / VSS)            n/a             2.33 / 2.22%    2.33 / 2.23%
SLVT share                          7.0%            6.2%            6.5%
==================================  ==============  ==============  ==============

The worst setup path at SS runs from ``scan_en`` to the test enable of a
DC gate copy, ``u_xbuf.u_lane_gate.u_icg_382/SE``; the worst hold path at
FF from ``u_xbuf.g_bank[3].addr_q[2]`` to the address of SRAM
``u_xbuf.u_bank_a3.u_ram``, an estimate on the SRAM's typical-only view.
Hold at TT is +10.4 ps (R18: +2.9 ps).

Own checks on R19's database: xsim, check-stack, scan-shift (8,273
flip-flops in 9 chains), clock-tree at SS, TT and FF (balanced skew
76.0 ps at SS, limit 80; SRAM clock pins at most 38.8, 27.6 and 22.0 ps of
slew), hold-buffers (946: scan 304, functional 548, functional and scan
25, SRAM 69), ir-report (2.33% and 2.23%), vt-share (6.5%) and
check-floorplan passed, and router-markers found no marker on the finished
database loaded afresh (1,413 s, pin access run afresh). store-paths wrote
its tables (8 kernel-store paths and 10 SRAM clock pins at each corner).
The views were built again for the new tree
(``make do-views``) and ``make views-check`` passed at every corner
(at FF, for example, model less flat between -8.49 ps at input setup of
``ahb_hwdata[4]`` and -1.00 ps). The layout picture is ``img/routed_r19.png``.
