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
Unless a figure names another run, it is from run R11. The delivered
database is that of release 1.0.1 (run R16): release 1.0's database (R15)
with one clock ECO, a ``BUFx12`` at each of the two kernel-store SRAM clock
pins (section 4.1), and timing views fitted to the block (section 7). R15
differs from R11 as follows: the mean clock arrival of
core_clk at its registers is 475.5 ps at SS, 348.7 ps at TT and 278.1 ps at
FF, and that of fabric_clk 200.3, 149.5 and 122.3 ps; the port registers
lie within 40.3 ps of the mean at SS; the clock slew at the register clock
pins is at most 49.1 ps at TT; the IR drop is 2.75% on VDD and 2.64% on VSS
at 101.8 mW; the scan chains keep their ports and lengths and are ordered
by clock leaf; every port has its buffer, ``scan_in[6]`` and ``scan_in[7]``
included; and 12 engine registers and one sequencer register have a clock
buffer of their own. The ECO changes none of these figures. R15 and R16
are both signed off (section 9).
Figures that rest on the SRAM's typical-only model are estimates and are
marked as such (section 9).

The outline and contents of the block are listed below (R11).

====================  ==================================================================
Item                  Value
====================  ==================================================================
Die                   212.112 x 194.400 um (41,235 um2), origin at the southwest corner
Core                  207.792 x 190.080 um, 2.16 um inside the die on every side
Macros                ten ``fakeram_256x128`` of 16.720 x 84.000 um
Standard cells        52,266 (7,415.3 um2), with 8,406 taps and 93,512 fill cells
Utilization           55.0% of the core (cells, taps and macros)
Metal stack           M1 to M7, no shape above M7 in the GDS
Keep-out              20 x 20 um at the northeast corner of the die
Supplies              VDD and VSS, 0.7 V nominal
====================  ==================================================================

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
169.3 um (VSS) and 169.7 um (VDD).

In R11's GDS the keep-out holds only the die boundary and one rectangle of
exactly its size on GDS layer 26/0, which is not a layer of the kit's layer
table. Chip assembly removes that rectangle if the chip's checks reject an
unknown layer.

2. Pins
=======

The block has 275 signal ports and the two supply ports. Each signal port
has one rectangular pin on the die boundary, 0.24 um deep, placed on
the edge that the Montuno-GCE interface specification (section 2) assigns to
it. The bits of a bus ascend along the edge, from south to north on the west
and east edges and from west to east on the south edge. The north edge
carries supply pins only (section 3).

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

Every port has a buffer inside the block, except ``scan_in[6]`` and
``scan_in[7]`` in R11, which reach their chains' first flip-flops directly
(section 9). The budgets of section 5 assume a ``BUFx2_ASAP7_75t_L`` driving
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
last pins.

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
check of R11 gave the figures below at the workload's 102.2 mW (146 mA),
typical corner, with each SRAM counted at 5 mW. They are estimates, because
the SRAM has a typical-only model and is counted at a fixed power.

=====  ===============  =============================================  ===============
Net    Drop             Worst point                                    Left to 3%
=====  ===============  =============================================  ===============
VDD    2.67% (18.7 mV)  a register of the engine at (58.8, 109.9) um   0.33% (2.3 mV)
VSS    2.42% (16.9 mV)  an SRAM clock buffer at (59.5, 85.9) um        0.58% (4.1 mV)
=====  ===============  =============================================  ===============

A drop in the chip grid at the strap ends adds to the block's own drop. If
the chip holds the block to the same 3% in all, its grid may drop at most 2.3
mV on VDD and 4.1 mV on VSS at the pins. The average current is about 1.1 mA
per pin shape.

4. Clocks, resets and modes
===========================

4.1 Clocks
----------

The two clocks are asynchronous and have no common period. Each has one tree
from its pin on the south edge, built from LVT ``BUFx12`` buffers.

==============  =========  ==========  ==============================================
Clock           Period     Frequency   Sinks
==============  =========  ==========  ==============================================
``core_clk``    0.909 ns   1,100 MHz   7,964 registers and the ten SRAM clock pins
``fabric_clk``  2.0 ns     500 MHz     309 registers (AHB slave, crossing sources)
==============  =========  ==========  ==============================================

The port budgets of section 5 count from each clock's mean arrival at the
block's registers, with the SRAM clock pins left out. The table gives that
mean for R11 at each corner from two measurements. The first is sign-off's
clock figure, on its own extraction. The second is a separate OpenROAD
session on the finished database and the flow's SPEF, with the corner's LVT,
SLVT and SRAM Liberty, the functional constraints and propagated clocks. The
two agree to 0.1 ps. The range of clock pins is from the separate session
(rising edge, SRAM pins included), and the farthest port register is from
sign-off's clock check.

==============  ======  ========  ========  ==================  ==================
Clock           Corner  Mean,     Mean,     Clock pins,         Port register
                        sign-off  session   earliest to latest  farthest from mean
==============  ======  ========  ========  ==================  ==================
``core_clk``    SS      484.9 ps  484.9 ps  419.6 to 734.2 ps   49.7 ps
``core_clk``    TT      355.5 ps  355.5 ps  305.6 to 551.1 ps   44.9 ps
``core_clk``    FF      283.4 ps  283.4 ps  242.0 to 449.8 ps   42.6 ps
``fabric_clk``  SS      207.7 ps  207.7 ps  169.6 to 248.2 ps   25.8 ps
``fabric_clk``  TT      159.3 ps  159.3 ps  126.4 to 193.5 ps   23.9 ps
``fabric_clk``  FF      132.7 ps  132.7 ps  102.4 to 163.4 ps   22.9 ps
==============  ======  ========  ========  ==================  ==================

The latest ``core_clk`` pin is the clock of a kernel store SRAM. In
release 1.0.1 each kernel store has a ``BUFx12`` of its own, 2.7 um from its
clock pin, behind the kernel stores' clock gate. Their clock pins see at
most 29.1 ps of transition at SS and 20.9 ps at TT (264.2 and 231.8 ps in
release 1.0), and they are clocked 37 to 42 ps earlier than in release 1.0
(657 ps late arrival at SS, R16). All ten SRAM clock pins are within 60 ps
of slew at every corner. The port
registers must lie within 5% of the period of the mean (45.45 ps at
``core_clk``, 100 ps at ``fabric_clk``). One register is over at SS, the
reset synchronizer's output register, and it stands in the pending list
(section 9).

4.2 Resets
----------

Each domain has its own reset, and either can be asserted alone with the
outcome given in the Montuno-GCE interface specification, section 7. Every
register resets synchronously, since the ASAP7 scan flip-flops have no
asynchronous reset. Both clocks must therefore run while their reset is
asserted.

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
synchronizer's first stage and has no hold check (setup margin 863.1 ps at
SS, R11). ``ahb_hresetn`` has the AHB budget of section 5.

4.3 Power-up order
------------------

The block needs the following order at power-up.

1. Apply the supplies with both resets low and ``scan_en`` low.
2. Start both clocks and keep the resets low for the cycles given in 4.2
   once the clocks run. The outputs are undefined until then.
3. Release ``ahb_hresetn`` synchronously to ``fabric_clk``, within the AHB
   budget of section 5, and ``core_rst_n`` at any time, in either order.
4. Wait for STATUS.CORE_RESET = 0, then load KEXP and both kernel stores and
   set CTRL.ENABLE, as in the interface specification, section 6.1.

The kernel stores keep their contents through a core reset but not through a
scan test, so they are loaded again after one.

4.4 Modes
---------

The block has a functional mode and a scan shift mode, selected by
``scan_en``.

============  =============  ==============  ==============  =========================
Mode          ``scan_en``    ``core_clk``    ``fabric_clk``  Constraints
============  =============  ==============  ==============  =========================
Functional    0              0.909 ns        2.0 ns          ``montuno_gce_func.sdc``
Shift         1              10 ns           10 ns           ``montuno_gce_shift.sdc``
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

All budgets are met in R11. The worst slack of each port group in the
functional mode is given below, from the separate session of 4.1. Sign-off's
timing of R11 gives the same figures to 0.1 ps for every path it records
(its output paths and each endpoint's worst path).

=========================  =======  =======  =======  =======  =======  =======
Ports                      Setup    Setup    Setup    Hold     Hold     Hold
                           SS (ps)  TT (ps)  FF (ps)  SS (ps)  TT (ps)  FF (ps)
=========================  =======  =======  =======  =======  =======  =======
``tile_*`` inputs          82.8     196.2    250.6    47.2     21.7     0.8
``tile_ready``             92.4     174.9    226.1    132.7    93.1     76.4
``pot_*`` outputs          158.4    243.5    298.4    92.6     58.4     44.3
``pot_ready``              34.5     176.9    252.3    66.9     39.7     15.6
``ahb_*`` inputs           418.4    577.4    671.9    52.7     35.3     20.9
``ahb_hresetn``            528.7    674.3    751.3    44.6     26.0     13.5
``ahb_*`` outputs          410.1    591.8    696.8    122.6    81.3     58.6
``scan_in[0:7]``           333.8    404.1    425.5    14.6     17.0     4.5
``scan_out[0:7]``          352.9    407.0    445.1    121.8    77.1     57.2
``scan_in[8]``             1,538.0  1,576.6  1,597.7  32.6     18.4     10.6
``scan_out[8]``            1,402.5  1,464.9  1,501.2  215.4    163.4    134.6
``scan_en``, fabric_clk    1,197.6  1,308.1  1,367.1  143.6    115.8    97.9
``scan_en``, core_clk      38.4     158.0    214.2    .        .        .
``core_rst_n``             863.1    876.9    883.8    .        .        .
=========================  =======  =======  =======  =======  =======  =======

The hold margin of ``tile_last`` at FF is 0.8 ps, and the chip path into the
tile input must not be faster than the budget's minimum of 0. The ``scan_en``
paths into core_clk at TT and FF end at SRAM chip enables and are estimates
(section 9). The worst
output setup paths of ``tile_ready`` and ``pot_valid`` start at the reset
synchronizer's output register, which is the late port register of 4.1.

6. Test
=======

Full scan uses ASAP7 SDFH mux-D flip-flops, stitched by placement into nine
chains, none crossing a clock domain. Every one of the 8,273 registers is on
a chain. The chains below were counted on R11's finished database by
following each chain from its ``scan_in`` through the scan input and QN
output of every flip-flop to its ``scan_out``, and they match the
stitching's report and the scan-shift check of R11 on the placed database,
which passed on all nine.

=======  ============  ===========  =====================
Chain    Clock         Flip-flops   ``scan_out`` polarity
=======  ============  ===========  =====================
0        core_clk      995          inverted
1        core_clk      996          not inverted
2        core_clk      995          inverted
3        core_clk      996          not inverted
4        core_clk      995          inverted
5        core_clk      996          not inverted
6        core_clk      995          inverted
7        core_clk      996          not inverted
8        fabric_clk    309          inverted
=======  ============  ===========  =====================

Each SDFH flip-flop shifts out on QN and so inverts, and the polarity at
``scan_out`` follows from the chain length. ``scan_en`` reaches about 8,300
pins through its own buffer tree, which is split by place so that no net
drives more than 20 scan-enable pins (514 buffers on 185 nets in R11).
Capture cycles, with ``scan_en`` low, are
timed by the functional constraints.

The next run reorders the flip-flops inside each chain after the clock tree.
Chain membership, ports, lengths and polarities stay as listed, and only the
order of the bits within a chain changes. Scan patterns are therefore
generated from that run's netlist.

7. Hand-off views
=================

``make views`` writes the views into ``build/views`` from the ECO's finished
database (``build/flow/clock_eco``), and rebuilds them whenever that database or the constraints change.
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
``montuno_gce_func.sdc``            Functional constraints
``montuno_gce_shift.sdc``           Scan shift constraints
``model_<corner>/``                 The model as written and the fit's tables, not handed off
==================================  ===============================================================

The timing models are written by ``write_timing_model`` with propagated
clocks, from a copy of the functional constraints without
``set_driving_cell``, because a driving cell would be counted into every arc.
ASAP7 has one set of extraction rules, so the three SPEF files carry the
same wires. Both SDC files source the sign-off installation's clock-arrival
helper to place the budgets at the mean arrival, and they can be read only
where that helper is installed. The clock files give the same arrivals as
numbers, for a chip flow without it.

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
pessimism of R16's views (model slack less flat slack, in ps). No port of
any model is optimistic.

======  ===========  ==========  ============  ===========
Corner  Input setup  Input hold  Output setup  Output hold
======  ===========  ==========  ============  ===========
SS      11.1         13.3        1.0           1.0
TT      11.1         13.4        1.0           1.0
FF      8.0          13.8        1.0           1.0
======  ===========  ==========  ============  ===========

The fit is made at the constraints' 4 fF output load and for inputs driven
by a ``BUFx2`` or ideal. Each port is compared by its worst path only. The
``scan_en`` and ``core_rst_n`` arcs come out as ordinary setup and hold arcs
against ``core_clk``, whereas the block's constraints bound them by a
maximum delay with no hold check, so the ``core_rst_n`` setup arc is about
420 ps pessimistic under a plain input delay.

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

9. Estimates and open items
===========================

The ``fakeram_256x128`` macro has one Liberty view, at the typical corner
(0.7 V, 25 C), which is used at every corner with a 10% derate on its own
delay. The following figures therefore rest on that model and are estimates:

* the timing of every path that meets an SRAM, at every corner, and the
  SRAM arcs of the timing models
* the power of 102.2 mW (R11; 101.8 mW in R15), with each SRAM at 5 mW,
  and the IR drop of section 3.2

The SRAM has no layout in the block's GDS, and the sign-off's DRC and LVS
take it as its LEF pins.

Sign-off (R11, and R15 alike) does not cover the following:

* DRC. The kit's deck ran on 88 of the die's 440 windows and found no marker
  in the rules it judges (258 rules in R15). 50,529 markers in R15 (50,679
  in R11) lie in 16 rules that stock blocks break too, and these are not
  judged. The other windows were not run.
* LVS. ASAP7 has no LVS deck. The GDS's metal and vias were traced to the
  cells' pins, and no device was extracted.

Sign-off of R15 (release 1.0) gave SIGNOFF PASS with no open item, and
so did the sign-off of R16's ECO database (release 1.0.1), frozen against
release 1.0. Setup is met with 18.8 ps at SS and hold with 0.24 ps at FF
in both modes (a scan hop inside the block, not an interface path). The
port registers lie within 40.3 ps of each clock's mean against 45.45 ps.
The sign-off's pending list (``signoff/pending``) is empty. What the
sign-off does not cover is listed above. The thin hold margin at FF is a
figure of the block's own paths and needs nothing from the chip.
