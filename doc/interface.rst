.. ============================================================================
.. interface.rst : ports, streams, registers and reset behaviour
.. ============================================================================

=======================================
Montuno-GCE interface specification
=======================================

1. Overview
===========

Montuno-GCE takes charge tiles on a valid/ready stream, convolves each tile
with the kernel of its grid level and returns the 8 x 8 x 8 valid potentials
on a second valid/ready stream. Kernel spectra are loaded and the engine is
enabled over a 32-bit AHB-Lite slave. The streams run on ``core_clk``, the
slave on ``fabric_clk``, and the two clocks are asynchronous.

2. Ports
========

The ports are listed below with the edge of the block on which they are
placed. Every input is sampled on the rising edge of its clock.

====================  =====  =====  ============  =====================================================
Port                  Dir    Width  Clock         Function
====================  =====  =====  ============  =====================================================
``core_clk``          in     1      .             Engine clock, 1,100 MHz (south)
``core_rst_n``        in     1      async         Engine reset, active low, synchronized to core_clk (south)
``fabric_clk``        in     1      .             AHB clock, 500 MHz (south)
``ahb_hresetn``       in     1      fabric_clk    AHB HRESETn, active low, released synchronously (south)
``tile_valid``        in     1      core_clk      Tile beat valid (west)
``tile_ready``        out    1      core_clk      Tile beat accepted when high with ``tile_valid`` (west)
``tile_data``         in     48     core_clk      Two 24-bit charges (west)
``tile_desc``         in     32     core_clk      Tile descriptor, sampled on the first beat (west)
``tile_last``         in     1      core_clk      Marks beat 2,047 of a tile (west)
``pot_valid``         out    1      core_clk      Potential beat valid (east)
``pot_ready``         in     1      core_clk      Potential beat accepted when high with ``pot_valid`` (east)
``pot_data``          out    48     core_clk      Two 24-bit potentials (east)
``pot_desc``          out    32     core_clk      Descriptor of the tile the beat belongs to (east)
``pot_last``          out    1      core_clk      Marks beat 255 of a tile (east)
``ahb_hsel``          in     1      fabric_clk    AHB slave select (south)
``ahb_haddr``         in     12     fabric_clk    AHB address, byte address within the block (south)
``ahb_htrans``        in     2      fabric_clk    AHB transfer type (south)
``ahb_hwrite``        in     1      fabric_clk    AHB write (south)
``ahb_hsize``         in     3      fabric_clk    AHB transfer size (south)
``ahb_hwdata``        in     32     fabric_clk    AHB write data (south)
``ahb_hready``        in     1      fabric_clk    AHB bus ready (south)
``ahb_hreadyout``     out    1      fabric_clk    AHB slave ready (south)
``ahb_hresp``         out    1      fabric_clk    AHB response, 1 is ERROR (south)
``ahb_hrdata``        out    32     fabric_clk    AHB read data (south)
``scan_en``           in     1      .             Scan shift enable, 0 in functional operation (south)
``scan_in``           in     9      .             Scan chain inputs, chains 0 to 7 on core_clk, 8 on fabric_clk (south)
``scan_out``          out    9      .             Scan chain outputs (south)
====================  =====  =====  ============  =====================================================

HBURST, HPROT and HMASTLOCK are not used by the slave and have no ports.
``ahb_haddr`` carries the low 12 bits of HADDR; the interconnect decodes the
rest into ``ahb_hsel``.

3. Tile input stream
====================

3.1 Beats
---------

A tile is 16 x 16 x 16 charges, halo included, and is sent as exactly 2,048
beats. A beat is transferred in every cycle in which ``tile_valid`` and
``tile_ready`` are both high. Beat ``b`` (0 to 2,047) carries the points with
linear index ``p = 2b`` and ``p = 2b + 1``, where ``p = x + 16 y + 256 z``.
The x coordinate therefore runs fastest, and one x line is eight beats.

=================  ==========================================================
Field              Content
=================  ==========================================================
tile_data[23:0]    Charge at point ``2b``, two's complement
tile_data[47:24]   Charge at point ``2b + 1``, two's complement
tile_desc[31:0]    Descriptor, sampled on beat 0 and ignored on later beats
tile_last          1 on beat 2,047 and 0 on every other beat
=================  ==========================================================

The source may hold ``tile_valid`` low between any two beats, for any number
of cycles. Gaps never stall the engine (see 6.2).

3.2 Descriptor
--------------

The descriptor travels with the tile and is returned unchanged on
``pot_desc``. Bits 4 to 0 select the kernel.

============  =========  ===============================================================
Bits          Name       Meaning
============  =========  ===============================================================
3:0           LEVEL      Grid level ``l`` of an intermediate-level tile (0 to 15)
4             TOP        1 selects the top-level spectrum, 0 the intermediate spectrum
13:5          TILE_X     Tile x coordinate, not interpreted
22:14         TILE_Y     Tile y coordinate, not interpreted
31:23         TILE_Z     Tile z coordinate, not interpreted
============  =========  ===============================================================

A tile with TOP = 1 ignores LEVEL.

3.3 Framing and broken tiles
----------------------------

The block counts beats from the first beat after reset or after the previous
tile's end. A tile ends at the beat that carries ``tile_last``.

* A tile whose ``tile_last`` arrives on beat 2,047 is complete and is
  convolved.
* A ``tile_last`` on an earlier beat ends a broken tile. The block discards it
  without any output and takes the next beat as beat 0 of a new tile.
* A beat 2,047 without ``tile_last`` also breaks the tile. The block discards
  it and every following beat up to and including the next ``tile_last``, and
  then starts a new tile.

A broken tile sets STATUS.FRAME_ERROR. Because a source that was not reset
resumes in mid-tile after a ``core_rst_n``, its partial tile is discarded by
this rule and the next whole tile is convolved normally.

4. Potential output stream
==========================

Each complete tile produces exactly 256 beats, in the order of the valid
points with x fastest. The valid points are those with x, y and z in 4 to 11.
Beat ``b`` (0 to 255) carries the points ``(x, y, z) = (4 + 2i, 4 + j, 4 + k)``
and ``(5 + 2i, 4 + j, 4 + k)`` with ``b = i + 4 j + 32 k``.

=================  ==========================================================
Field              Content
=================  ==========================================================
pot_data[23:0]     Potential at the even x, two's complement, saturated
pot_data[47:24]    Potential at the odd x, two's complement, saturated
pot_desc[31:0]     Descriptor of the tile
pot_last           1 on beat 255 of the tile
=================  ==========================================================

Tiles leave in the order in which they arrived. ``pot_valid`` stays high and
the beat stays unchanged until ``pot_ready`` is high, as valid/ready requires.
The potential scaling and rounding are defined in the specification, section
2 (Arithmetic).

5. AHB-Lite slave
=================

5.1 Transfers
-------------

The slave answers 32-bit single transfers (``ahb_hsize`` = 2) with zero wait
states. A transfer is taken in its address phase when ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` are high. Accesses with another size, to
an unmapped address, or refused by the rules below receive the two-cycle
ERROR response: ``ahb_hresp`` high with ``ahb_hreadyout`` low for one cycle,
then ``ahb_hresp`` high with ``ahb_hreadyout`` high. A refused write changes
nothing. The slave accepts a transfer in the first cycle after
``ahb_hresetn`` rises.

5.2 Register map
----------------

Addresses are byte offsets. Reserved bits read as 0 and ignore writes.

=======  ========  ======  ======================================================================
Offset   Name      Access  Fields
=======  ========  ======  ======================================================================
0x000    ID        RO      [31:0] 0x4743_4501
0x004    CTRL      RW      [0] ENABLE: 1 lets the engine accept tiles
0x008    STATUS    RO      [0] ENABLED, [1] IDLE, [2] CORE_RESET, [3] LOAD_BUSY, [4] FRAME_ERROR
0x00C    KEXP      RW      [7:0] KEXP_INT, [15:8] KEXP_TOP, both two's complement
0x010    KADDR     RW      [7:0] ADDR, [8] STORE (0 intermediate, 1 top)
0x014    KDATA0    RW      Kernel word bits [31:0]
0x018    KDATA1    RW      Kernel word bits [63:32]
0x01C    KDATA2    RW      Kernel word bits [95:64]
0x020    KDATA3    RW      Kernel word bits [127:96]
0x024    KCMD      WO      Any write loads KDATA3..0 into word ADDR of store STORE
=======  ========  ======  ======================================================================

All registers reset to 0 with ``ahb_hresetn``. KCMD reads as 0.

LOAD_BUSY is set by an accepted KCMD and reads 1 from the next transfer. The
other fields are taken from the core through synchronizers and lag it by up
to three ``fabric_clk`` cycles. After ``ahb_hresetn`` rises, ENABLED, IDLE,
CORE_RESET and FRAME_ERROR read 0 in the first transfer, and KEXP and KCMD
are refused in the first two cycles.

==============  =================================================================
STATUS field    Meaning
==============  =================================================================
ENABLED         The core has taken CTRL.ENABLE = 1 and accepts tiles. It falls when the
                core sees CTRL.ENABLE fall, while the tile being received still
                completes.
IDLE            No tile is in the engine, the input buffer or the output queue, and
                no tile is being received or discarded at the port
CORE_RESET      ``core_rst_n`` is asserted, or its synchronizer has not released
LOAD_BUSY       A kernel load is in flight to the core
FRAME_ERROR     A broken tile was discarded since the last core reset
==============  =================================================================

5.3 Refused accesses
--------------------

The table gives the outcome wherever an access meets core-domain state.

=====================================  =========================================================
Access                                 Outcome
=====================================  =========================================================
Write KCMD while CTRL.ENABLE = 1       ERROR, no load
Write KCMD while STATUS.IDLE = 0       ERROR, no load
Write KCMD while CORE_RESET = 1        ERROR, no load
Write KCMD while LOAD_BUSY = 1         ERROR, no load
Write KEXP while CTRL.ENABLE = 1       ERROR, KEXP unchanged
Write KEXP while STATUS.IDLE = 0       ERROR, KEXP unchanged
Write KEXP while CORE_RESET = 1        ERROR, KEXP unchanged
Write CTRL while LOAD_BUSY = 1         ERROR, CTRL unchanged
Write KADDR or KDATA at any time       OKAY. The staging registers are copied at KCMD, so a
                                       load in flight is not affected
=====================================  =========================================================

The core copies KEXP when it sees CTRL.ENABLE rise, and uses that copy for
every tile until ENABLE falls and rises again.

6. Operation
============

6.1 Start-up
------------

After both resets, software writes KEXP, loads both kernel stores word by
word through KADDR, KDATA0 to KDATA3 and KCMD, waiting for LOAD_BUSY = 0
between loads, and then sets CTRL.ENABLE. The kernel word layout is given in
the specification, section 6 (Kernel store). ``tile_ready`` rises five
``core_clk`` cycles after the core sees ENABLE, because the core accepts
tiles only once it has seen ENABLE high for five cycles in a row.

6.2 Flow control
----------------

``tile_ready`` is high while the input buffer has room for a beat, the core
is enabled and out of reset. A gap in the tile stream never stalls the
engine, so the potentials of the previous tile leave while the next tile is
still arriving. A low ``pot_ready`` fills the output queue and then stops the
engine as a whole. While the engine is stopped the input buffer fills and
``tile_ready`` falls.

6.3 Disabling
-------------

Clearing CTRL.ENABLE lets the tile being received complete (``tile_ready``
stays high until its ``tile_last``), finishes every tile in the engine and
then stops accepting tiles. A broken tile in progress ends at its
``tile_last`` as in 3.3.

7. Resets
=========

Each clock domain has its own reset, and either may be asserted alone.

==========================  ======================================================================
Event                       Outcome
==========================  ======================================================================
``core_rst_n`` alone        Every tile in the input buffer, the engine and the output queue is
                            discarded. ``tile_ready`` and ``pot_valid`` fall within three
                            ``core_clk`` cycles of the assertion and stay low until the
                            synchronizer releases the reset. The kernel stores keep their
                            contents. The core reads CTRL.ENABLE and KEXP afresh after the
                            release. STATUS.CORE_RESET is 1 meanwhile, and AHB accesses that need
                            the core (KCMD, KEXP) receive ERROR. A kernel load in flight is either
                            written in full after the release or was written before it; no other
                            word is changed.
``ahb_hresetn`` alone       The AHB registers return to their reset values, so CTRL.ENABLE falls.
                            The core finishes the tile being received and every tile in the
                            engine, and then stops accepting tiles (as 6.3). A kernel load in
                            flight completes with its own address and data, which are held
                            outside the reset. LOAD_BUSY reads 1 until the core side of that load
                            is idle, and KCMD is refused until then. A KCMD whose response the
                            reset cuts may or may not load, and no other word changes. A reset
                            that cuts a CTRL.ENABLE = 1 write short lets the core take a tile
                            only if it saw ENABLE for five cycles, and that tile is convolved
                            with the KEXP written before ENABLE rose.
Both                        The block is empty and disabled when both are released. A kernel load
                            in flight is written or lost, and no other word changes.
==========================  ======================================================================

No port accepts a transfer while the logic behind it is in reset: ``tile_ready``
is low during a core reset, ``pot_valid`` is low, and the AHB slave holds
``ahb_hreadyout`` high with OKAY only for the idle transfer state.

8. Concurrent requests on one resource
======================================

=========================================================  ==================================================
Requests that meet                                         Outcome
=========================================================  ==================================================
Kernel load while the engine runs                          Refused with ERROR (5.3). Loads and tile reads of
                                                           a kernel store never meet.
AHB write to KEXP while the core uses it                   Refused with ERROR (5.3).
CTRL.ENABLE falls while a tile arrives                     The tile completes as in 6.3.
KCMD right after CTRL.ENABLE is cleared, as a tile begins  Accepted or refused. An accepted load is written
                                                           before that tile's pass 3, which uses the new
                                                           word.
Stall and ``core_rst_n`` together                          The reset wins. Every clock gate of the core
                                                           opens during reset, so gated registers take their
                                                           reset values, and the engine starts empty.
Stall and input gap together                               The engine stops for the stall only. The gap
                                                           inserts empty slots when the engine runs.
``tile_last`` early and ``core_rst_n``                     The reset wins and the beat is dropped.
Two AHB transfers back to back                             Each is answered in its own data phase. A write
                                                           followed by a read of the same register returns
                                                           the written value.
=========================================================  ==================================================
