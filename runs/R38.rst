.. ============================================================================
.. R38.rst : layout of the ENABLE and KEXP change with the near-branch trunk node
.. ============================================================================

===============================================================================
R38 : layout of the ENABLE and KEXP change with the near-branch trunk node
===============================================================================

R38 is a build of commit f37e458 (R36's RTL, with the tree stage's trunk
node of its own for a branch nearer the clock pin than ``fabric_clk``'s
one-node trunk, the leaf pad for ``fabric_clk`` too, and up to four hold
buffers in series an endpoint) in a clean clone with an empty build folder:
``make finish NUM_CORES=8``. It reached the finished database. Its whole
sign-off run was started and was cut off with the machine, with no verdict;
its logs went with the machine, and the figures below were read off them
before that.

1. Tree and global route
========================

The tree stage gave the AHB error registers' branch, beside the clock pin at
the south edge, a trunk node of its own on the root (FLW-1217, one branch).
The global route ended with no overflow, and its repair stopped at
+27.3 ps (R36 +39.1 ps).

2. ECO stage
============

========================================  ==========  ===========
Step (stage's own extraction)             Setup, SS   Hold, FF
========================================  ==========  ===========
extract start                             +41.8 ps    -9.4 ps
threshold swaps (4 swaps)                 +45.1 ps
hold buffers (50)                         +40.8 ps    +7.5 ps
========================================  ==========  ===========

``fabric_clk``'s mean arrival at the ECO stage was 220.6 ps (R36 232.9 ps,
R35 208.1 ps). The error registers' hold miss of R36 was gone: their
branch now arrives near the mean. The hold step took setup from +45.1 to
+40.8 ps: one of its buffers, in front of the kernel store's chip enable
(``ce_in``), cost that path 31.8 ps. The step judged the setup room of each
buffer at the endpoint, not at the pin where the buffer goes.

The worst setup paths at SS are ``scan_en`` into the SRAM chip enables and
the scan enables, counted from ``fabric_clk``'s reference register. Their
data paths are already SLVT. Timed by hand on the finished database with
the functional constraints, moving the 34 buffers of ``fabric_clk``'s tree
to SLVT gave those paths about 30 ps (worst +68.2 ps, scan enables from
+74.1 ps), and hold at FF on ``fabric_clk`` went from +11.8 to +12.2 ps.

3. What follows
===============

The ECO stage places each hold buffer in front of the input pin nearest the
endpoint on the hold path that keeps 35 ps of setup above the target for
each buffer, and moves the tree of an input budget's reference clock to
SLVT where that path's data is already SLVT (commit ebc9d09, R39).
