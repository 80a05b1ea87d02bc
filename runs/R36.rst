.. ============================================================================
.. R36.rst : first layout of the ENABLE and KEXP change
.. ============================================================================

=====================================================
R36 : first layout of the ENABLE and KEXP change
=====================================================

R36 is a build of commit 594e2da (tile input framing follows the port
stage, tiles accepted from the fifth cycle of ENABLE) in a clean clone with
its build folder linked to an empty cache folder: ``make finish
NUM_CORES=8``. It ran to the finished database in 50 minutes and was not
signed off, because the ECO stage left misses of both kinds. A second clone
ran the same commit at ``NUM_CORES=4`` to the routed database, and its
first extraction in the ECO stage gave the same figures to 0.1 ps.

1. Placement, tree and global route
===================================

The tree stage's figures equal each other at both thread counts::

    [INFO FLW-1205] fabric_clk: 309 sinks, 18 leaves, 7 branches, 0 gates replaced by copies
    [INFO FLW-0990] CTS after repair slow: setup WNS 30.4 ps TNS 0.0 ps, hold WNS 21.0 ps
    [INFO FLW-0990] CTS after repair fast: setup WNS 205.8 ps TNS 0.0 ps, hold WNS 10.0 ps

The global route ended with no overflow, and its repair stopped at
+39.1 ps (R35 +40.0 ps) on ``u_xbuf.u_bank_b1.u_ram/ce_in``.

2. ECO stage
============

::

    [INFO FLW-0990] ECO extract start slow: setup WNS 25.0 ps TNS 0.0 ps, hold WNS 4.3 ps
    [INFO FLW-0990] ECO extract start fast: setup WNS 194.7 ps TNS 0.0 ps, hold WNS -24.6 ps
    [INFO FLW-0977] fabric_clk mean arrival 232.9 ps over 309 registers, bound 100.0 ps
    [INFO FLW-0993] 259 threshold-voltage swaps applied
    [INFO FLW-0978] hold -24.6 ps at u_ahb.error_second_q$_SDFF_PN0_/D: buffer hold_eco1
    [INFO FLW-0977] 46 hold buffers added on the routed block
    [INFO FLW-0990] ECO hold_pad slow: setup WNS 29.4 ps TNS 0.0 ps, hold WNS 23.1 ps
    [INFO FLW-0990] ECO hold_pad fast: setup WNS 194.4 ps TNS 0.0 ps, hold WNS -15.9 ps

R35 read +58.0 ps and +2.2 ps at the same point, with ``fabric_clk``'s
mean arrival at 208.1 ps.

Timed afterwards on the finished database and its SPEF with the
functional constraints, the worst hold path at FF runs from ``ahb_hresetn``
into ``u_ahb.error_second_q`` (-13.6 ps). Its budget counts from the
reference register ``u_ahb.kernel_data_q[1][8]`` at 153.1 ps, while the
error register is clocked at 220.0 ps. The two AHB error registers drive
``ahb_hreadyout`` and ``ahb_hresp`` and were placed beside the
``fabric_clk`` pin at the south edge (y = 2 um), while the other 307
registers of the clock lie between y = 125 and 188 um. Their branch hung
from the clock's one trunk node at y = 132 um, 130 um away, over a wire of
60.2 ps with 182 ps of slew at FF. One BUFx2 from the hold step gave
11.5 ps.

The worst setup paths at SS are ``scan_en`` into the SRAM chip enables
(``u_xbuf.u_bank_b1.u_ram/ce_in`` +26.0 ps, ``u_bank_b3`` +26.6 ps) and into
scan enables (from +38.2 ps), all counted from ``fabric_clk``'s reference
register at 249.0 ps. The trunk node took 120.6 ps at SS with 61 fF of
load, the wire back to the error registers' branch among it::

    7   61.1   39.0  120.6  157.2 ^ clkbuf_trunk_717/Y (BUFx24_ASAP7_75t_L)
    3    4.9   16.2   52.6  209.7 ^ clkbuf_branch_716/Y (BUFx12_ASAP7_75t_L)
   24   15.7   32.7   37.9  247.6 ^ clkbuf_leaf_707/Y (BUFx8_ASAP7_75t_L)

3. What follows
===============

The tree stage gives a branch nearer the clock pin than a one-node trunk a
trunk node of its own on the root, and pads ``fabric_clk``'s early leaves
(R38). The ECO stage's hold step puts up to four buffers on an endpoint
(R37).
