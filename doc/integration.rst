.. ============================================================================
.. integration.rst : notes for the chip integrator
.. ============================================================================

================================
Montuno-GCE integration notes
================================

1. Block
========

Montuno-GCE is one flat hard block on the chip's seven-metal ASAP7 stack. It
uses M1 to M7 for signals and supplies and has no shape on M8, M9, V7 or V8.
The figures below are from the finished database of run R11 (``runs/``).
The outline is fixed in the floorplan script.

====================  ==========================================
Item                  Value
====================  ==========================================
Die                   212.112 x 194.400 um (41,235 um2)
Core                  207.792 x 190.080 um, 2.16 um inside the die
Macros                ten ``fakeram_256x128``
Instances             52,266 cells (7,415 um2), 8,406 taps, 10 macros, 93,512 fill cells
Utilization           55.0% of the core (cells, taps and macros)
Keep-out              20 x 20 um at the northeast corner of the die, empty on every layer
====================  ==========================================

2. Pins
=======

The signal pins sit on the edges named in the interface specification
(section 2). The tile input is on the west edge and the potential output on
the east edge, both on M4. The AHB-Lite slave, clocks, resets and scan ports
are on the south edge on M3.

3. Supplies
===========

VDD and VSS are fed from the chip grid at the ends of the block's M7 straps
on the north and south edges, which are the block's supply pins. With no M8
or M9 the chip grid cannot cross the block, so it must join every strap end
on both edges. The straps under the keep-out are fed from the south only.
The block's own static drop is at most 3% of 0.7 V with each SRAM counted at
5 mW. Sign-off's analysis of R11 gave 2.67% on VDD and 2.42% on VSS at the
workload's 102 mW (typical corner, SRAM power as stated), fed at the 138 M7
pin shapes of each net. A chip grid that adds drop at the strap ends takes it from the same
budget, because the drops add.

4. Clocks and resets
====================

==============  ===========  ==========================================================
Port            Period       Note
==============  ===========  ==========================================================
core_clk        0.909 ns     engine and streams; asynchronous to fabric_clk
fabric_clk      2.0 ns       AHB-Lite slave
core_rst_n      async        synchronized inside; hold low for at least three core_clk cycles
ahb_hresetn     fabric_clk   AHB HRESETn, released synchronously to fabric_clk
==============  ===========  ==========================================================

Both clocks must run while their reset is asserted, since every register
resets synchronously. In scan shift both clocks run at 10 ns with
``scan_en`` high.

5. Timing budgets
=================

The port budgets are given as the delay outside the block, counted from the
mean clock arrival at the block's registers.

================  ===========  ===========
Ports             Clock        Outside
================  ===========  ===========
tile_*            core_clk     0.455 ns
pot_*             core_clk     0.365 ns
ahb_*             fabric_clk   0.9 ns
scan_in/out 0-7   core_clk     0.3 ns
scan_in/out 8     fabric_clk   0.3 ns
scan_en           fabric_clk   0.3 ns
================  ===========  ===========

``scan_en`` is timed against fabric_clk alone. Into the core_clk scan
flip-flops and clock gates it is bounded to one core period, without a hold
check, like a crossing: the two clocks have no common period, and the test
sets ``scan_en`` before the shift and holds it through it.

Each port is driven by a buffer inside the block and loaded as 4 fF outside.

6. Test
=======

Nine scan chains are stitched by placement: ``scan_in[0]`` to ``scan_in[7]``
on core_clk and ``scan_in[8]`` on fabric_clk, about 975 and 309 flip-flops
long. Each chain inverts at every ASAP7 SDFH flip-flop, so the polarity at
``scan_out`` follows from the chain length. ``scan_en`` opens every clock
gate and holds every SRAM chip enable low. The kernel stores keep their
contents through a core reset but not through scan.

7. Hand-off views
=================

``make views`` writes the GDS, the LEF abstract, a Liberty view for each
corner (one corner per session), the netlist, a SPEF for each corner and the
SDC of each mode into ``build/views/``. These need the routed database, which
is not built yet.
