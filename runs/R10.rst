.. ============================================================================
.. R10.rst : fanout limit in the placement repair, stopped at the tree step
.. ============================================================================

=====================================================
R10 : a fanout limit for the scan-enable tree
=====================================================

Commit f3cd416, built in a build folder of its own at eight threads, from
synthesis.  The run was stopped during the clock-tree step's repair.

Change
======

R08's setup miss at sign-off was the scan-enable tree's last stage into
core_clk: one BUFx10 drove 72 scan enables over 85 fF, with a 189 ps slew
at the pins and 70.5 ps of scan-enable setup time.  R10 set
``set_max_fanout 24`` on the design ahead of the placement repair, for all
nets.

Result
======

The placement repair met the limit (498 fanout violations, 874 buffers,
+0.3% area), but with chains of BUFx2, each driving about 20 pins with a
slew of 150 to 185 ps at the slow corner.  Before the tree's repair::

    [INFO FLW-0990] CTS before repair slow: setup WNS -355.5 ps TNS -988061.7 ps, hold WNS -214.5 ps

against R08's -183.9 ps and -402 ns.  The run also carried the SRAM clock
buffers (eight copies of leaf buffers) and the reworked tree balance (83
clock pins moved, core_clk mean 528.6 ps); they are judged in R11.  The worst paths, read from
``4_1_cts_tree.odb`` with placement parasitics: scan_en into
``u_engine.g_kernel[0].u_multiply.p_im[7]/SE`` at -404.5 ps through three
BUFx2 in series (``fanout8230`` to ``fanout8228``), and a data path from
``u_kernel.slot_word_q[0]`` at -208.9 ps through three more of them.

Decision
========

The design-wide limit was dropped.  The scan-enable tree alone is split by
place after the placement repair (``flow/scan_enable_tree.tcl``): each net
with more than 20 scan-enable pins gets one BUFx6f for each part of at most
20 pins.  On R08's placed database that split 185 nets with 514 buffers and
took the worst scan-enable arrival at core_clk from 739.9 to 714.3 ps, the
pin's setup time from 70 to 55 ps.  The next full run is R11.
