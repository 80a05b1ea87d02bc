.. ============================================================================
.. integration.rst : notes for the chip integrator
.. ============================================================================

================================
Montuno-GCE integration notes
================================

1. Block
========

Montuno-GCE is one flat hard block for the chip's seven-metal ASAP7 stack. It
uses M1 to M7 for signals and supplies and has no shape on M8, M9, V7 or V8.
The delivered database is that of release 1.3, run R39, built from an empty
build folder at commit ebc9d09, at which every stage, sign-off and the
project's own checks ran. Its RTL is that of commit 594e2da, and its
hand-off constraints are the self-contained SDC files of commit 214ad82.
Release 1.3 keeps the outline, pins, keep-out, macro placement and supply
pins that releases 1.0.1 to 1.2 (runs R16, R21 and R35) share, and the
spare-cell islands of release 1.2. The 42 islands of spare cells for
metal-only changes (section 9) are placed after global placement, and the
legalizer moves the cells under them. The clock trees are built by the
project's tree script as the Montuno-GCE design specification describes
(section 9.4). A ``fabric_clk`` branch near the clock pin has a trunk node
of its own, and the early leaves of both clocks are padded with delay
buffers. The scan-enable tree is built by place from the port, with
repeaters (Montuno-GCE design specification, section 10). The ten SRAM
clock pins are leaves of the ``core_clk`` tree. The ECO stage moves no
clock pin, and its only change to a tree is the swap of the ``fabric_clk``
tree buffers to SLVT (section 4.1). The ECO stage's hold step buffers the
hold endpoints under +9.0 ps at FF, 4.0 ps above the +5 ps target. Each
endpoint gets one to four ``BUFx2`` in series in front of the pin nearest
to it on the hold path that has the setup room, and only the nets that the
step changes are routed again. R39 was built with this threshold.

The ECO stage of R39 applied 38 threshold-voltage swaps, 34 of them on the
buffers of the ``fabric_clk`` tree, added 51 hold buffers and routed 94
nets again. Sign-off's frozen check of its output against the routed
database that it started from passed 6 of 6 items. Sign-off of R39 gave
SIGNOFF PASS and meets every release goal, among them setup at SS (+51.1 ps
against +45.5 ps), and section 10 gives its figures. Each figure names the
run that measured it. The block, IR, clock, sign-off, view and read-back
figures are R39's, as are the port margins, the tap and fill counts and the
spare-cell figures. The pin, keep-out and grid figures that were measured
on run R11 still hold and are marked with that run. Figures that rest on
the SRAM's typical-only model are estimates and are marked as such
(section 10).

The outline and contents of the block are listed below (R39).

====================  ==================================================================
Item                  Value
====================  ==================================================================
Die                   212.112 x 194.400 um (41,235 um2), origin at the southwest corner
Core                  207.792 x 190.080 um, 2.16 um inside the die on every side
Macros                ten ``fakeram_256x128`` of 16.720 x 84.000 um
Standard cells        45,579 placed (7,033.2 um2)
Taps and fill         8,406 taps and 91,805 fill cells
Utilization           54.0% of the core (cells, taps and macros)
Spare cells           882 in 42 islands, 107.16 um2 (section 9)
Metal stack           M1 to M7, no shape above M7 in the GDS
Keep-out              20 x 20 um at the northeast corner of the die
Supplies              VDD and VSS, 0.7 V nominal
====================  ==================================================================

The cell count, cell area and utilization are sign-off's (R39), and the taps
and fill cells were counted on R39's finished database.

Eight transpose-buffer macros stand in two columns on each side of the
central logic spine, one macro of each column at the south edge of the core
and one at the north edge. The two kernel stores sit side by side at the
north end of the spine.

1.1 Keep-out
------------

The northeast corner of the die, x 192.112 to 212.112 um and y 174.400 to
194.400 um, is reserved for the chip's process monitor. The block has no
cell, row, tap, wire or grid shape there on any layer. The database holds a
placement blockage and an obstruction on each of M1 to M7 over the area, and
the abstract view leaves it free of obstructions for the chip to place the
monitor in it. With no metal above M7 on the chip, the monitor's signals and
supply must reach it across the north or east edge of the keep-out, from
outside the block. The block's M7 straps below the keep-out end at y
169.3 um (VSS) and 169.7 um (VDD) in R11, and the grid is unchanged in R21.
The abstract of R39 has no obstruction in the keep-out on any of its 11
layers, as its read-back found (section 7).

In the GDS of R11 and R21 the keep-out held, besides the die boundary, one
rectangle of its size on GDS layer 26/0, which is not a layer of the kit's
layer table (the platform's ``asap7.lyp``). The rectangle was the keep-out's
placement blockage, which KLayout's DEF reader drew at stream-out on a layer
that it numbered itself. Releases 1.2 and 1.3 stream the GDS without
placement blockages and regions, and the placement blockage stays in the
database. The stack check of section 8, which fails on any layer outside
the kit's table, passed on R39's finished GDS, which has no shape on layer
26/0.

2. Pins
=======

The block has 275 signal ports and the two supply ports. Each signal port
has one rectangular pin on the die boundary, 0.24 um deep, placed on
the edge that the Montuno-GCE interface specification (section 2) assigns to
it. The bits of a bus ascend along the edge, from south to north on the west
and east edges and from west to east on the south edge. The north edge
carries supply pins only (section 3). The pin figures of this section were
measured on R11's database. Releases 1.1 to 1.3 keep the pins. The
read-back of R39's abstract finds 109 pins on the south edge on M3 and 83 on
each of the east and west edges on M4, and the pins of R39's abstract have
the layers, widths, pitches and centres of the tables below.

The pin geometry of each edge is given below (R11).

=====  ================  =====  ==========  =======  =====================================
Edge   Boundary          Layer  Pin width   Pitch    Pins centred on
=====  ================  =====  ==========  =======  =====================================
West   x = 0             M4     0.024 um    0.96 um  the core's middle, y = 97.2 um
East   x = 212.112 um    M4     0.024 um    0.96 um  the core's middle, y = 97.2 um
South  y = 0             M3     0.018 um    0.72 um  the spine's middle, x = 101.2 um
=====  ================  =====  ==========  =======  =====================================

2.1 West edge
-------------

The tile input stream occupies the west edge, on M4. Positions are the pin
centres in the finished database (R11).

================  ====  ===========================
Ports             Pins  Pin centres, y (um)
================  ====  ===========================
``tile_valid``    1     57.852
``tile_ready``    1     58.812
``tile_last``     1     59.772
``tile_desc``     32    60.732 to 90.492
``tile_data``     48    91.452 to 136.572
================  ====  ===========================

2.2 East edge
-------------

The potential output stream occupies the east edge, on M4, at the same
heights as the tile input (R11).

================  ====  ===========================
Ports             Pins  Pin centres, y (um)
================  ====  ===========================
``pot_valid``     1     57.852
``pot_ready``     1     58.812
``pot_last``      1     59.772
``pot_desc``      32    60.732 to 90.492
``pot_data``      48    91.452 to 136.572
================  ====  ===========================

2.3 South edge
--------------

The AHB-Lite slave, the clocks, the resets and the scan ports are on the
south edge, on M3, in the order below from west to east (R11).

===================  ====  ===========================
Ports                Pins  Pin centres, x (um)
===================  ====  ===========================
``ahb_haddr``        12    62.361 to 70.281
``ahb_htrans``       2     71.001 to 71.721
``ahb_hwrite``       1     72.441
``ahb_hsize``        3     73.161 to 74.601
``ahb_hsel``         1     75.321
``ahb_hready``       1     76.041
``ahb_hwdata``       32    76.761 to 99.081
``ahb_hresetn``      1     99.801
``fabric_clk``       1     100.521
``core_clk``         1     101.241
``core_rst_n``       1     101.961
``scan_en``          1     102.681
``scan_in``          9     103.401 to 109.161
``scan_out``         9     109.881 to 115.641
``ahb_hreadyout``    1     116.361
``ahb_hresp``        1     117.081
``ahb_hrdata``       32    117.801 to 140.121
===================  ====  ===========================

Every port has a buffer inside the block in R39, ``scan_in[6]`` and
``scan_in[7]`` included, as sign-off's electrical check found. The budgets
of section 5 assume a ``BUFx2_ASAP7_75t_L`` driving
each input, the clocks included, and 4 fF on each output.

3. Supplies
===========

3.1 Supply pins
---------------

VDD and VSS are carried north to south on M7 straps across the whole block,
and the supply pins are the strap ends on the north and south edges. Below
M7 the grid has M5 straps of 0.984 um at a 5.4 um pitch, M6 straps of 0.288
um at a 10.8 um pitch and the M1 and M2 rails. Because the chip has no M8
or M9, its grid cannot cross the block and must join every strap end on both
edges.
The six straps of each net under the keep-out reach the south edge only.

The supply pins are listed below (R11). Each pin is an M7 rectangle of 0.544
x 1.0 um at the end of its strap, and x gives the west edges of the first and
last pins. R39 has the same pins in its abstract and in its IR check, 66 of
each net on the north edge and 72 on the south edge, and its abstract has
them at the positions of the table.

====  =====  ========  =======  ====  =======================  =======================
Net   Layer  Width     Pitch    Pins  South edge, x (um)       North edge, x (um)
====  =====  ========  =======  ====  =======================  =======================
VSS   M7     0.544 um  2.88 um  138   72, 2.368 to 206.848     66, 2.368 to 189.568
VDD   M7     0.544 um  2.88 um  138   72, 3.008 to 207.488     66, 3.008 to 190.208
====  =====  ========  =======  ====  =======================  =======================

VSS and VDD straps alternate, 0.096 um apart, so that a VDD strap lies 0.64
um east of each VSS strap.

3.2 IR-drop budget
------------------

The block's own static drop must be at most 3% of 0.7 V (21 mV) on each net,
with ideal supplies at its 138 pin shapes of the net. The sign-off ``ir``
check of R39 gave the figures below at the workload's 99.12 mW (142 mA),
typical corner, of which 75.8 mW is counted in the ten SRAMs. They are
estimates, because the SRAM has a typical-only model and its power is
assumed.

=====  ===============  =============================================  ===============
Net    Drop             Worst point                                    Left to 3%
=====  ===============  =============================================  ===============
VDD    2.36% (16.5 mV)  a ``NOR2x1`` gate at (59.0, 85.6) um           0.64% (4.5 mV)
VSS    2.26% (15.8 mV)  an SRAM's clock buffer at (60.3, 85.3) um      0.74% (5.2 mV)
=====  ===============  =============================================  ===============

The project's own IR check of R39 counts the standard cells at the
workload's toggles and each SRAM at 5 mW, 72.6 mW in all, also an estimate.
It finds its worst points at the same place, with 2.33% on VDD and 2.23% on
VSS.

A drop in the chip grid at the strap ends adds to the block's own drop. If
the chip holds the block to the same 3% in all, its grid may drop at most
4.5 mV on VDD and 5.2 mV on VSS at the pins (R39, estimate). The average
current is about 1.0 mA per pin shape.

4. Clocks, resets and modes
===========================

4.1 Clocks
----------

The two clocks are asynchronous and have no common period. Each has one tree
from its pin on the south edge, built from buffers (``BUFx2`` to ``BUFx24``)
and copies of the design's clock gates by the project's tree script
(Montuno-GCE design specification, section 9.4). In R39 the ``core_clk``
sinks lie seven or eight cells below the clock pin (the ten SRAM clock pins
and 7,876 registers seven and 91 registers eight, with 9 delay buffers on 9
early leaves). The ``fabric_clk`` sinks lie four to nine cells below it
(306 registers four, one five and two nine, with 6 delay buffers on 2 early
leaves). The ``core_clk`` tree has 518 leaves, 121 branches and 370
clock-gate copies, and the ``fabric_clk`` tree 18 leaves and 7 branches.
The 34 buffers of the ``fabric_clk`` tree are SLVT cells, set by the ECO
stage because the ``scan_en`` budget counts from that clock's reference
register and the ``scan_en`` data paths are SLVT already. The clock trees
take 5.23 mW of the workload's 99.12 mW at TT (R39, estimate).

==============  =========  ==========  ==============================================
Clock           Period     Frequency   Sinks
==============  =========  ==========  ==============================================
``core_clk``    0.909 ns   1,100 MHz   7,967 registers and the ten SRAM clock pins
``fabric_clk``  2.0 ns     500 MHz     309 registers (AHB slave, crossing sources)
==============  =========  ==========  ==============================================

The port budgets of section 5 count from each clock's mean arrival at the
block's registers, with the SRAM clock pins left out. The table gives that
mean for R39 at each corner from sign-off's clock figure, on its own
extraction, and the port register farthest from it from sign-off's clock
check. The project's clock-tree check on the finished database gives the
same means at SS, 272.1 ps and 192.1 ps.

==============  ======  ==========  ==================
Clock           Corner  Mean        Port register
                                    farthest from mean
==============  ======  ==========  ==================
``core_clk``    SS      272.1 ps    12.6 ps
``core_clk``    TT      207.2 ps    9.2 ps
``core_clk``    FF      170.3 ps    9.2 ps
``fabric_clk``  SS      192.1 ps    35.8 ps
``fabric_clk``  TT      160.1 ps    42.3 ps
``fabric_clk``  FF      143.0 ps    46.4 ps
==============  ======  ==========  ==================

Each SRAM clock pin is a leaf of its own on a branch of its class, and no
clock pin is moved by the ECO stage in releases 1.1 to 1.3. At SS the ten
SRAM clock pins are clocked at 267.2 to 309.4 ps, the latest 2.0 ps after
the latest register (307.4 ps), and see at most 53.0 ps of transition
(R39, clock-tree check). The 7,977 ``core_clk`` clock pins are clocked at
249.0 to 309.4 ps at SS, and their balanced skew of 60.4 ps meets the
tree's goal of 80 ps. The latest is an SRAM clock pin
(``u_kernel.u_store_int.u_ram/clk``). The ``fabric_clk`` clock pins are
clocked at 156.3 to 195.8 ps at SS. The register clock pins see at most
49.8 ps of transition at TT (sign-off), within the limit of 60 ps, which
applies at TT, and 66.0 ps at SS (clock-tree check). The port registers
must lie within 5% of the period of the mean (45.45 ps at ``core_clk``,
100 ps at ``fabric_clk``), and in R39 none is over at any corner.

4.2 Resets
----------

Each domain has its own reset, and either can be asserted alone with the
outcome given in the Montuno-GCE interface specification, section 7. Every
register resets synchronously, since the ASAP7 scan flip-flops have no
asynchronous reset. Both clocks must therefore run while their reset is
asserted. Outside its reset, ``fabric_clk`` may stop at any time, and
``core_clk`` only while STATUS.IDLE = 1. The logic of a stopped clock holds
its state, and STATUS lags by three ``fabric_clk`` edges, not cycles of time.

The two resets are summarized below.

================  ==========  ===================================================  ================
Reset             Domain      Behaviour                                            Low for at least
================  ==========  ===================================================  ================
``core_rst_n``    core_clk    Asynchronous, active low. Assertion and release      3 core_clk
                              both pass the two-flop synchronizer                  cycles
                              ``gce_reset_sync``. ``tile_ready`` and
                              ``pot_valid`` fall within three core_clk cycles
                              of the assertion.
``ahb_hresetn``   fabric_clk  AHB HRESETn, active low, used directly by the        1 fabric_clk
                              slave. Both edges are timed as an AHB input. The     cycle
                              slave takes a transfer in the first cycle after
                              the release.
================  ==========  ===================================================  ================

``core_rst_n`` is bounded to one core period from its pin to the
synchronizer's first stage and has no hold check (setup margin 863.8 ps at
SS, R39). ``ahb_hresetn`` has the AHB budget of section 5.

4.3 Power-up order
------------------

The block needs the following order at power-up.

1. Apply the supplies with both resets low and ``scan_en`` low.
2. Start both clocks and keep the resets low for the cycles given in 4.2
   once the clocks run. The outputs are undefined until then.
3. Release ``ahb_hresetn`` synchronously to ``fabric_clk``, within the AHB
   budget of section 5, and ``core_rst_n`` at any time, in either order.
4. Wait for STATUS.IDLE = 1 and STATUS.CORE_RESET = 0, then load KEXP and
   both kernel stores and set CTRL.ENABLE, as in the interface
   specification, section 6.1.

The kernel stores keep their contents through a core reset but not through a
scan test, so they are loaded again after one.

4.4 Modes
---------

The block has a functional mode and a scan shift mode, selected by
``scan_en``.

============  =============  ==============  ==============  =========================
Mode          ``scan_en``    ``core_clk``    ``fabric_clk``  Constraints
============  =============  ==============  ==============  =========================
Functional    0              0.909 ns        2.0 ns          ``montuno_gce_func_*.sdc``
Shift         1              10 ns           10 ns           ``montuno_gce_shift_*.sdc``
============  =============  ==============  ==============  =========================

``scan_en`` is low in functional operation, and in test it is set before the
shift and held high for the whole of it. While it is high every clock gate is
open and every SRAM chip enable is held low.

5. Timing budgets
=================

5.1 Budgets
-----------

Each budget is the delay outside the block, counted from the mean clock
arrival of section 4.1, with a minimum of 0 for hold. For an input, a chip
register clocked at the block's mean arrival can spend the whole budget on
its clock-to-output delay and the wire. For an output, the budget covers the
wire and the capturing register's setup time. A chip register clocked
earlier or later than the mean moves the budget by the difference.

=====================================  ============  ========  =================================
Ports                                  Clock         Outside   Note
=====================================  ============  ========  =================================
``tile_*``, in and out                 core_clk      0.455 ns
``pot_*``, in and out                  core_clk      0.365 ns
``ahb_*``, in and out                  fabric_clk    0.9 ns    ``ahb_hresetn`` included
``scan_in[0:7]``, ``scan_out[0:7]``    core_clk      0.3 ns
``scan_in[8]``, ``scan_out[8]``        fabric_clk    0.3 ns
``scan_en``                            fabric_clk    0.3 ns    0.909 ns into core_clk, no hold
``core_rst_n``                         .             .         0.909 ns bound, no hold
=====================================  ============  ========  =================================

``scan_en`` is timed against ``fabric_clk`` alone. Into the ``core_clk``
flip-flops, clock gates and SRAM chip enables it is bounded to one core
period without a hold check, like a crossing, because the two clocks have no
common period and the test holds ``scan_en`` through the shift. In shift
mode every data and scan port has a budget of 2.0 ns at the 10 ns clocks.

5.2 Margins
-----------

All budgets are met in R39's sign-off and read-back. The worst setup path
of R39 runs from ``scan_en`` to the chip enable of a kernel store
(``u_kernel.u_store_top.u_ram/ce_in``) with +51.1 ps at SS. The worst
slack of each port group in the functional mode is given below. The
figures of the data rows are R39's, from the read-back's flat timing of R39
with ideal data inputs (section 7), under the sign-off derates, SPEF and
functional constraints. The ``scan_en`` and ``core_rst_n`` rows are R39's
sign-off, from each endpoint's worst path, since the flat timing gives one
setup figure for ``scan_en`` over both clocks. The flat timing, with no
driving cell on the clock pins, reads ``scan_en`` into core_clk 24.7 ps
better at SS than sign-off.

=========================  ========  ========  ========  =======  =======  =======
Ports                      Setup     Setup     Setup     Hold     Hold     Hold
                           SS (ps)   TT (ps)   FF (ps)   SS (ps)  TT (ps)  FF (ps)
=========================  ========  ========  ========  =======  =======  =======
``tile_*`` inputs          106.95    207.13    259.79    41.56    19.75    10.53
``tile_ready``             119.58    211.82    263.27    123.50   84.44    61.22
``pot_*`` outputs          147.53    258.89    316.93    84.09    56.10    39.01
``pot_ready``              84.33     209.33    281.42    90.04    58.67    39.66
``ahb_*`` inputs           404.25    576.39    675.78    48.56    37.51    29.50
``ahb_hresetn``            572.63    706.29    766.01    112.47   83.21    66.54
``ahb_*`` outputs          351.94    552.58    666.43    84.04    39.78    13.79
``scan_in[0:7]``           381.85    437.00    463.15    36.72    26.30    17.52
``scan_out[0:7]``          331.74    386.13    419.24    120.28   78.43    54.28
``scan_in[8]``             1,494.03  1,529.83  1,551.89  87.54    74.51    66.49
``scan_out[8]``            1,457.63  1,517.38  1,552.40  175.76   124.53   94.34
``scan_en``, fabric_clk    1,327.94  1,410.66  1,452.30  143.66   108.03   93.49
``scan_en``, core_clk      51.13     154.99    210.80    .        .        .
``core_rst_n``             863.83    877.92    884.35    .        .        .
=========================  ========  ========  ========  =======  =======  =======

Sign-off drives each input and clock pin through a ``BUFx2``, as section 2
assumes. In R39, on the paths it records (each output and each endpoint's
worst path), it gives the output figures of the flat timing to within
0.2 ps and input hold margins no smaller than those of the table, but for
``scan_in[0:7]`` and ``scan_in[8]`` at TT, where it gives 25.97 ps and
74.46 ps. Its input setup margins are 3.9 to 48.6 ps smaller, the most at
SS, where the ``ahb_*`` inputs have 355.70 ps and ``pot_ready`` 71.42 ps.

The smallest input hold margins at FF are those of the ``tile_*`` inputs,
from 10.53 ps (``tile_valid``), then ``scan_in[2]`` (17.52 ps) and
``ahb_hwdata[1]`` (29.50 ps), and the chip paths into these inputs must not
be faster than the budget's minimum of 0. Among the outputs,
``ahb_hreadyout`` has the smallest hold margin at FF (13.79 ps). The worst
``scan_en`` paths into core_clk end at an SRAM chip enable at every corner
in R39 and are estimates (section 10). The worst output setup paths of
``tile_ready`` and ``pot_valid`` start at the reset synchronizer's output
register.

6. Test
=======

Full scan uses ASAP7 SDFH mux-D flip-flops, stitched by placement into nine
chains, none crossing a clock domain. Every one of the 8,276 registers is on
a chain. The chains below were traced on R39's finished database from each
``scan_in`` through the scan input and QN output of every flip-flop to its
``scan_out``. The scan-shift check of R39 then shifted a pattern through
each chain of the routed netlist in simulation and passed on all nine.

=======  ============  ===========  =====================
Chain    Clock         Flip-flops   ``scan_out`` polarity
=======  ============  ===========  =====================
0        core_clk      995          inverted
1        core_clk      996          not inverted
2        core_clk      996          not inverted
3        core_clk      996          not inverted
4        core_clk      996          not inverted
5        core_clk      996          not inverted
6        core_clk      996          not inverted
7        core_clk      996          not inverted
8        fabric_clk    309          inverted
=======  ============  ===========  =====================

Each SDFH flip-flop shifts out on QN and so inverts, and the polarity at
``scan_out`` follows from the chain length. In R39 ``scan_en`` reaches the
scan enables of the 8,276 flip-flops and the test enables of the 370
clock-gate copies. The flip-flops' scan enables are driven through a buffer
tree that place builds from the port, with repeaters, so that no net drives
more than 20 scan-enable pins (Montuno-GCE design specification, section
10). R39's placement stage built it with 867 buffers over 8,349
scan-enable pins. The gate copies' test enables have a tree of their own
from the input buffer of ``scan_en`` (68 leaves and 12 branches in R39).
Capture cycles, with ``scan_en`` low, are timed by the functional
constraints.

The flip-flops within each chain are ordered by clock leaf once the tree is
built. Chain membership, ports, lengths and polarities are as listed. The
order of the bits within a chain follows the leaves, which every layout
builds again, so scan patterns are generated from the netlist of the
delivered database. The spare flip-flops of section 9 are on
no chain. Scan hops between leaves are repaired for hold, and 334 of
R39's 1,194 hold buffers serve scan inputs alone (hold-buffer check).

7. Hand-off views
=================

``make views`` writes the views into ``build/views`` from the finished
database (``build/flow/base``), and rebuilds them whenever that database or
the constraints change.
The Liberty views and the SPEF are written one corner per OpenROAD session.

==================================  ===============================================================
File                                Content
==================================  ===============================================================
``montuno_gce.gds``                 Layout, M1 to M7. The ``fakeram_256x128`` cells are empty and
                                    take the SRAM's own layout at chip assembly.
``montuno_gce.lef``                 Abstract with the signal pins, the M7 supply pins and the
                                    obstructions, the keep-out left free of obstructions
``montuno_gce_SS.lib``              Timing model at SS, 0.63 V, 100 C
``montuno_gce_TT.lib``              Timing model at TT, 0.70 V, 25 C
``montuno_gce_FF.lib``              Timing model at FF, 0.77 V, 0 C
``montuno_gce_<corner>_clocks``     Mean, early and late clock arrival per clock (``.tcl``)
``montuno_gce.v``                   Netlist without physical-only cells (taps, fill, decaps)
``montuno_gce_<corner>.spef``       Parasitics for ``SS``, ``TT`` and ``FF``
``montuno_gce_func_<corner>.sdc``   Functional constraints for ``SS``, ``TT`` and ``FF``
``montuno_gce_shift_<corner>.sdc``  Scan shift constraints for ``SS``, ``TT`` and ``FF``
``model_<corner>/``                 The model as written and the fit's tables, not handed off
==================================  ===============================================================

The timing models are written by ``write_timing_model`` with propagated
clocks, from a copy of the functional constraints without
``set_driving_cell``, because a driving cell would be counted into every arc.
ASAP7 has one set of extraction rules, so the three SPEF files carry the
same wires. The project's constraints place each port budget at the clock's
arrival at a reference register near the mean, through the sign-off
installation's clock-arrival helper. The hand-off SDC files source nothing.
Each is written for one corner by ``flow/handoff_sdc.tcl``, with every budget
given as a delay from the clock port and moved by the reference register's
arrival at that corner (late for ``-max``, early for ``-min``), and with
propagated clocks. ``make views-check`` reads each file in a session without
the helper and fails unless every port keeps the setup and hold slack that
the project's constraints give it, within 0.05 ps. In R39 it read the six
files and found 543 port figures of each functional file and 511 of each
shift file within that margin. R39's clock files give a mean ``core_clk``
arrival of 259.6 ps at SS, 198.5 ps at TT and 164.1 ps at FF, and 180.7,
152.1 and 137.2 ps for ``fabric_clk``. These are smaller than
the sign-off figures of section 4.1, since the views have no driving cell
on the clock pins.

Each model is fitted to the block. In the same session, the block's ports
are timed flat with the sign-off derates, SPEF and constraints, once with
ideal data inputs and once with each data input driven by a ``BUFx2``. Each
port's arcs are then moved until the model is 1 ps more pessimistic than
the block at that port. Each output has a second clock-to-output arc, the
earliest, which carries ``sdf_cond : "early"`` so that the timer keeps both.
The later arc then serves for setup and the earlier one for hold.

The read-back (``make views-check``) times the block in a wrapper with each
model under the port budgets of the functional constraints and compares it
port by port with the block timed flat at SS, TT and FF. It fails where a
model is more than 2 ps optimistic at any port. The table gives the worst
pessimism of R39's views (model slack less flat slack, in ps), the worse of
ideal and driven inputs. No port of any model is optimistic.

======  ===========  ==========  ============  ===========
Corner  Input setup  Input hold  Output setup  Output hold
======  ===========  ==========  ============  ===========
SS      14.01        14.72       1.01          1.00
TT      10.75        13.17       1.00          1.00
FF      8.61         13.95       1.00          1.00
======  ===========  ==========  ============  ===========

The input setup figures are those of ``ahb_hwdata[3]`` at SS and
``ahb_hwdata[6]`` at TT and FF, with driven inputs. The input hold figures
are those of ``ahb_hwdata[3]``, with ideal inputs.

The fit is made at the constraints' 4 fF output load and for inputs driven
by a ``BUFx2`` or ideal. Each port is compared by its worst path only. The
``scan_en`` and ``core_rst_n`` arcs come out as ordinary setup and hold arcs
against ``core_clk``, whereas the block's constraints bound them by a
maximum delay with no hold check. In R16's views the ``core_rst_n`` setup
arc was about 420 ps pessimistic under a plain input delay, and that figure
was not measured again for R21, R27, R32 or R39.

8. Metal stack
==============

The block is built on a copy of the installed ASAP7 platform without the
layers above M7, made by the trim script ``flow/trim_stack.tcl``. The chip
must be built on the same stack, and the script is handed over for that.
It takes the kit's platform folder and a target folder, and chip integration
runs it on the installed kit as the flow's platform stage does::

    tclsh flow/trim_stack.tcl $FLOW_HOME/platforms/asap7 build/platform

The target is a linked copy of the platform in which the files below are
rewritten and every other file is a link to the kit. The platform stage
also links the flow's derate file into the copy.

============================  ==================================================================
File                          Change
============================  ==================================================================
Technology LEF                Layers V7, M8, V8, M9, V9 and Pad removed, with the vias (VIA78,
                              VIA89, VIA9Pad) and via rules (M8_M7, M9_M8, Pad_M9) that use them
``openRoad/make_tracks.tcl``  Tracks of M8, M9 and Pad removed
``setRC.tcl``                 Via resistance of V7 and V8 removed
KLayout technology            Layer map entries, connections and symbols of the removed layers
KLayout layer properties      GDS layers 75, 80, 85, 90 and 95 removed
============================  ==================================================================

V9 and Pad go too, since they would otherwise stack directly on M7. The
script then checks that no rewritten file names a removed layer and that the
routing layers are exactly M1 to M7, and it stops with an error otherwise.
A run on the installed kit into a scratch folder removed the six layers,
three vias and three via rules and reported the routing layers M1 to M7.

The stack check (``make check-stack``) reads the block's GDS and fails on
any shape above M7 and on any layer or datatype that the kit's layer table
does not name. It runs on the finished GDS and again on the GDS view before
the other views are written.

9. Spare cells
==============

The block carries 882 spare cells in 42 islands, from which a fault found
after tape-out can be mended by a change of the metal and via layers alone.
They are described in the Montuno-GCE design specification, section 12
(Spare cells and metal-only changes). No spare is in use in release 1.3.

9.1 Islands
-----------

The core is divided into 7 columns and 6 rows of equal cells, 29.7 x 31.7 um
each, and an island stands on the free rows nearest the centre of each
cell. An island whose target falls on an SRAM moves into the channel beside
it. In R39 every island lies within 12.0 um of its target, and on the
finished database every logic cell has each kind within 34.86 um. Each
island is 21 LVT cells in two stacked rows of 4.644 and 4.806 um, and the
42 islands cover 107.16 um2, 1.55% of the standard-cell area of R39's
finished database.

Each island holds the cells below. The multiplexer is an ``AO22x1`` with one
of the island's inverters on its select, and the clock gate gives a spare
flip-flop an enable of its own.

=============  =============  =====  ============
Kind           Cell           Count  Inputs tied
=============  =============  =====  ============
Inverter       ``INVx2``      4      low
Buffer         ``BUFx2``      1      high
Driver         ``BUFx4``      1      high
NAND           ``NAND2x1``    2      low
NOR            ``NOR2x1``     2      high
AND            ``AND2x2``     1      low
OR             ``OR2x2``      1      high
XOR            ``XOR2x1``     1      low
Multiplexer    ``AO22x1``     1      low
AND-OR-invert  ``AOI21x1``    1      low
OR-AND-invert  ``OAI21x1``    1      low
Flip-flop      ``SDFHx1``     2      low
Clock gate     ``ICGx1``      1      low
Tie high       ``TIEHIx1``    1      none
Tie low        ``TIELOx1``    1      none
=============  =============  =====  ============

9.2 Connections
---------------

Each input of a spare is tied to the island's ``TIELOx1`` or ``TIEHIx1``
cell as the table gives, and each output is left open. The clock pins of
the spare flip-flops and of the clock gate are tied low. These cells are
not clocked, load no clock tree and are on no scan chain. The spares and
their tie nets are placed FIXED and marked don't-touch in the same step,
and repair, the clock-tree stage and the ECO stage leave them as they are.
Cells are named ``spare_<island>_<kind>_<index>``, such as
``spare_17_nand_2``, and the tie nets ``spare_<island>_low`` and
``spare_<island>_high``. The spares are ordinary cells of the netlist view.
A chip flow that reads that netlist must keep them, although their outputs
are open. They have no arc to a port and leak only, about 10 uW in all at
SS by the design specification's estimate.

9.3 Metal-only changes
----------------------

A metal-only change is a script on the released database. It clears the
don't-touch marks of the spares that it uses, moves their inputs from the
tie nets to the logic and connects their outputs. The wires of the changed
nets are then removed, and the ECO stage's routing step routes those nets
alone. No cell is added, moved or resized, and the fill cells stay in
place. The base layers, outline and pins of the release are therefore kept. By the
design specification (section 12.2), a spare 40 um from the logic that it
joins costs about 119 ps at SS, and a path with less than about 164.5 ps of
setup slack at SS cannot take one. The 128-bit bank data and the
clock-domain crossings are out of reach of a metal-only change.

A used spare flip-flop is clocked from the nearest leaf of the register's
class and is stitched into the scan chain of that leaf. That chain becomes
one bit longer and its ``scan_out`` polarity inverts, and scan patterns are
generated again from the changed netlist.

The change is signed off by a configuration of its own with the block's
limits. Its frozen check holds the placement, base layers, pins, pin order,
outline and ports to the released database. Equivalence is proved against
the changed RTL, with the used spare flip-flops mapped to the new registers
by name, and a gate-level test of the fix must fail on the released netlist
and pass on the changed one. Timing covers every corner in both modes, the
scan shift simulation runs through every chain of the changed netlist, and
the spare check (``make spare-cells``) holds the islands to the design
specification, given the list of the spares that the change used. The
views are then written again from the changed database. Routing the changed
nets alone was run on R21's database in run R24, where one added buffer took
2 nets routed again and sign-off's frozen and routing checks passed.

10. Estimates and open items
============================

The ``fakeram_256x128`` macro has one Liberty view, at the typical corner
(0.7 V, 25 C), which is used at every corner with a 10% derate on its own
delay. The following figures therefore rest on that model and are estimates:

* the timing of every path that meets an SRAM, at every corner, and the
  SRAM arcs of the timing models, among them R39's worst setup paths at SS,
  TT and FF (``scan_en`` into an SRAM chip enable) and its worst hold path
  at FF (into an SRAM address input)
* the power of 99.12 mW (R39), of which 75.8 mW is counted in the ten
  SRAMs, and the IR drop of section 3.2

The SRAM has no layout in the block's GDS, and the sign-off's DRC and LVS
take it as its LEF pins.

Sign-off of R39 does not cover the following:

* DRC. The kit's deck ran 258 rules on 88 of the die's 440 windows and found
  no marker in the rules it judges. The 51,376 markers in 16 rules that
  stock blocks break too are not judged. The other windows were not run.
* LVS. ASAP7 has no LVS deck. The GDS's metal and vias were traced to the
  cells' pins, and no device was extracted.

Sign-off of the delivered database, R39, ran in its clean clone on the
finished database and gave SIGNOFF PASS, with 28 checks passed and none
failed. The frozen, antenna, rebuilt, levels, faults and record checks do
not apply to it. Every release goal is met: functional setup at SS is
+51.1 ps against the target of +45.5 ps, on the path from ``scan_en`` to
the chip enable of a kernel store (``u_kernel.u_store_top.u_ram/ce_in``),
hold is +7.73 ps at FF against +5 ps, the clock network draws 5.23 mW
against at most 6.214 mW, and sign-off's clock skew is 58.5 ps against at
most 80 ps. Functional setup is +51.1 ps at SS, +155.0 ps at TT and
+210.8 ps at FF, shift setup +577.7 ps at SS, and hold +23.9, +15.0 and
+7.73 ps at SS, TT and FF in both modes. The clock network draws 5.23 mW
of 99.12 mW at the workload (estimate). Routing has no open, short or
violation on 46,210 signal nets.
Release 1.1 (R21, commit fa6787d) passed sign-off with setup +49.7 ps at
SS, hold +5.0 ps at FF and a skew of 76.1 ps. What the sign-off does not
cover is listed above.
