.. ============================================================================
.. specification.rst : design specification of the convolution engine
.. ============================================================================

==================================
Montuno-GCE design specification
==================================

1. Design
=========

Montuno-GCE convolves one 16 x 16 x 16 charge tile of a multilevel-summation
grid with the kernel of the tile's level and returns the 8 x 8 x 8 valid
potentials. The arithmetic is overlap-save convolution against stored filter
spectra, as in "Combining Multiple Optimized FPGA-based Pulsar Search Modules
Using OpenCL", section 2.1 (FT Convolution Module) for the overlap-save
filter and section 3.2 (FOP Preparation) for discard and transpose. A tile
carries a 4-point halo on every face, so the circular convolution of length
16 with a kernel of radius 4 is exact at points 4 to 11 on each axis, and
the rest is discarded.

One FFT engine runs six passes over each tile: forward along x, y and z,
then inverse along z, y and x. The forward z pass multiplies every point by
the real, even kernel spectrum. Between passes the tile is held in one of
two transpose buffer sets as complex points of 2 x 16 bits in block floating
point. The block is one level, ``montuno_gce``, placed flat on the
seven-metal ASAP7 stack.

The main figures follow from the requirements.

==============================  ===============  ===============================================
Figure                          Value            Derivation
==============================  ===============  ===============================================
core_clk period                 0.909 ns         1,100 MHz
Points per tile                 4,096            16^3
Lanes (parameter ``LANES``)     2                one point per lane per cycle
Cycles per full pass            2,048            4,096 / LANES
Cycles per tile, sustained      9,760            section 3.4
Valid potentials per tile       512              8^3, in 256 beats of two
Buffer set                      4 x 256 x 128    4,096 points of 32 bits
Kernel octant                   9 x 9 x 9        real spectrum, even on each axis
==============================  ===============  ===============================================

``LANES`` is built at 2 only. The value 4 would halve passes 2 to 6 but
needs a 4-parallel engine and two kernel reads per frame. The RTL stops
elaboration for any other value (see section 13).

2. Arithmetic
=============

2.1 Formats and operators
-------------------------

Charges and potentials are 24-bit two's complement integers. Buffered points
are complex with 16-bit two's complement real and imaginary parts. The
following operators define every rounding in the datapath. All shifts are
arithmetic.

=================  ===================================================================
Operator           Definition
=================  ===================================================================
``rnd(v, s)``      ``(v + 2^(s-1)) >> s`` for s > 0, ``v`` for s = 0, ``v << -s`` for s < 0
``sat(v, n)``      ``v`` clamped to ``[-2^(n-1), 2^(n-1) - 1]``
``mag(v)``         ``v`` for v >= 0, ``-v - 1`` for v < 0
``bl(v)``          number of bits of ``mag(v)`` (0 for 0 and -1)
``fold(k)``        ``min(k, 16 - k)`` for k in 0 to 15
=================  ===================================================================

Operators on complex values act on the real and the imaginary part
separately. ``bl`` of a complex value is the larger of the two parts.

2.2 Block exponent
------------------

Each buffered value stands for ``mantissa x 2^E``. The exponent ``E`` is held
per x line after pass 1, per z plane after pass 2 and per tile from pass 3
on, so pass 1 never needs a maximum of a tile that is still arriving.

*Line exponent.* For each x line (y, z) of the input tile,
``lambda = max bl(q)`` over its 16 charges and
``e_line = min(max(lambda - 15, -7), 8)``, held in 4 bits as
``e_line + 7``. The line enters
pass 1 as ``u = sat(rnd(q, e_line), 16)`` with a zero imaginary part, so
every line but an all-small one uses the full 16 bits.

*Plane and tile exponents.* ``E_plane(z)`` is the largest ``e_line`` of the
plane and ``E_tile`` the largest ``E_plane``. Pass 2 reads line (y, z)
aligned to its plane as ``rnd(w, E_plane(z) - e_line(y, z))``, and pass 3
reads plane z aligned to the tile as ``rnd(w, E_tile - E_plane(z))``. Both
shifts lie in 0 to 15. Passes 4 to 6 read without alignment.

*Output shift.* Every pass k ends with ``w = sat(rnd(P, s_k), 16)``, where P
is the transform output (after the kernel multiply in pass 3). The shift is
chosen so that the worst-case growth of one 16-point transform, 4 bits for
the butterflies and half a bit for the twiddle, cannot overflow.

* ``beta_1 = 15`` and ``s_k = beta_k - 10``.
* ``b_k`` is the largest ``bl(P)``, taken before the shift, over every
  output of pass k, including those discarded later.
* ``beta_(k+1) = min(max(b_k - s_k, 0), 15)``.

``s_k`` therefore lies in -10 to 5. The rule is safe without a rounding
carry. After the shift every written value satisfies ``|w| <= 2^(b_k - s_k)``,
and a 16-point transform grows a component by at most 20.1 (the largest
``sum |cos| + |sin|`` over one output), so the next pass's output before
saturation stays below ``20.1 x 2^10``, well inside 16 bits. The worst-case
allowance is also what limits the accuracy (section 2.5). The shift of pass k+1 depends on the
maximum of pass k, which is final only when pass k has drained from the
engine. Because the passes overlap in the pipeline, the shift is applied at
the engine output, after the transform, and the maximum detector sits two
stages ahead of the shifter (section 5.4).

*Output exponent.* With ``sigma = E_tile + s_1 + ... + s_6``, the potentials
carry ``E_out = sigma + KEXP_sel - L - 12``, where KEXP_sel is KEXP_TOP for a
top-level tile and KEXP_INT otherwise, ``L`` is the descriptor's LEVEL for an
intermediate-level tile and 0 for a top-level tile, and 12 removes the
1/4,096 of the inverse transform. A potential is
``sat(rnd(Re(w6), -E_out), 24)``, with ``-E_out`` clamped to -31 to 31.

2.3 Transform
-------------

Each pass computes 16-point transforms ``X[k] = sum x[n] W^(nk)`` with
``W = exp(-j 2 pi / 16)`` forward and its conjugate inverse, without a
scale. The transform is radix-2^2 decimation in frequency with the indices
``n = 8 n3 + 4 n2 + 2 n1 + n0`` and ``k = k0 + 2 k1 + 4 k2 + 8 k3``. ``J`` is
``-j`` forward and ``+j`` inverse. Each step is exact integer arithmetic
except the twiddle product.

==========  ==================================================================================
Step        Result
==========  ==================================================================================
Stage 1     ``A[k0][n] = x[n] + (-1)^k0 x[n + 8]``, n = 0 to 7
Rotation 1  ``A'[k0][n] = A[k0][n] J^(n2 k0)``
Stage 2     ``B[k0,k1][m] = A'[k0][m] + (-1)^k1 A'[k0][m + 4]``, m = 2 n1 + n0
Twiddle     ``C = rnd(B x T(m (k0 + 2 k1)), 14)`` for the real and imaginary sums
Stage 3     ``D[k0,k1,k2][n0] = C[k0,k1][n0] + (-1)^k2 C[k0,k1][n0 + 2]``
Rotation 2  ``D'[..][n0] = D[..][n0] J^(n0 k2)``
Stage 4     ``X[k] = D'[k0,k1,k2][0] + (-1)^k3 D'[k0,k1,k2][1]``
==========  ==================================================================================

``T(e) = (round(16384 cos(2 pi e / 16)), -dir round(16384 sin(2 pi e / 16)))``
with ``dir = 1`` forward and -1 inverse, rounded half away from zero. The
complex product is ``re = rnd(br tr - bi ti, 14)`` and
``im = rnd(br ti + bi tr, 14)``. From 16-bit inputs the values need 17, 18,
19 (after the twiddle), 20 and 21 bits.

2.4 Kernel multiply and level scale
-----------------------------------

In pass 3 every transform output is multiplied by its real kernel value,
``P = rnd(X K, 15)`` on both parts, where K is the 16-bit two's complement
mantissa from the kernel store (section 6). P has 22 bits. In the other
passes ``P = X``. The kernel spectrum is even on each axis, so
``K(kx, ky, kz) = K_octant(fold(kx), fold(ky), fold(kz))``. A tile at level
``l`` below the top uses the intermediate spectrum scaled by ``2^-l``, since
the grid spacing doubles per level. The scale only enters ``E_out``.

2.5 Accuracy
------------

The reference is the double-precision overlap-save convolution
``Re(IFFT(FFT(q) K_full))`` at points 4 to 11, where the inverse transform
includes the 1/4,096 and ``K_full`` is the unfolded octant times
``2^(KEXP_sel - 15 - L)``. Errors are stated against the largest magnitude
of the tile's whole circular result (halo included), because a tile whose
charges lie only in the halo has tiny valid potentials. No bound relative
to that magnitude holds for every tile.

The output shift allows for the worst-case growth of every pass. Typical
data grows by 0 to 2 bits per pass against an allowance of 4.33, so the
buffered mantissas carry 10 to 12 significant bits. From pass 3 on one
exponent serves the whole tile, so content far below the tile's strongest
spectral component keeps only a few significant bits. Where the kernel
suppresses the strongest content, its rounding noise still reaches every
output through the kernel's gain, and the error can approach the result
itself. Where the kernel passes it, a few strong isolated charges beside it
spread over every bin far below it, yet their response is as large as its
own, so their few bits set the error. An octant loaded below 2^14 also
loses bits in ``P = rnd(X K, 15)`` before the next pass's shift
renormalizes the values. A line whose charges all lie below 128 in
magnitude enters pass 1 short of 16 bits, since ``e_line`` stops at -7
(section 2.2), and the fixed shift ``s_1 = 5`` leaves it a few significant
bits: a lone charge of 1 keeps about 3.

The table gives the largest error over the largest circular value that the
reference model measured on the tiles below; these figures are not bounds.
Its kernels are the intermediate spectrum of an MSM kernel of grid spacing 2
(radius 4, largest octant magnitude 22,060) and the top spectrum of a
Gaussian of width 1.2 cut to the 9 x 9 x 9 cube (largest magnitude 27,859).
The first seven rows come from ``model/accuracy.py``, with 8 seeded tiles
per class and KEXP swept from the highest value that keeps the circular
result inside 24 bits down by 12. The other rows come from
``model/accuracy.py --outside``. Its first three rows repeat those tiles and
that sweep with either spectrum scaled to the largest octant magnitude
given. A checkerboard holds +8,388,607 and -8,388,607 by the parity of
x + y + z. The line holds the same values alternating along x at y = z = 15, and
every other charge is 0. A uniform tile holds its first charge at every
point but (8, 8, 8), which holds the second, with KEXP swept as in the first
rows. The random octants are 32 octants of random 16-bit entries whose
Nyquist entry (8, 8, 8) is 30,000, so each passes the checkerboard at about
0.9 of its largest gain. One to four charges of random size replace
checkerboard points at random places, with KEXP swept. Each figure is the
largest over the tiles named: 8 per class in the first ten rows, the two
polarities of one tile in each of the next thirteen, and 32 tiles in the
last.

==================================================  ======================  ======================================
Tile class                                          Kernel octant           Largest error / largest circular value
==================================================  ======================  ======================================
mixed charges                                       intermediate            7.6e-3
smooth                                              intermediate            5.5e-3
clustered                                           intermediate            5.2e-3
one charge of 1,000                                 intermediate            1.7e-3
full-scale lines                                    intermediate            2.2e-3
full-scale random                                   intermediate            4.4e-3
halo only                                           intermediate            7.2e-3
the seven classes above                             either, largest 16,384  1.1e-2
the seven classes above                             either, largest 8,191   2.0e-2
the seven classes above                             either, largest 4,095   3.4e-2
checkerboard (the charges of an ionic lattice)      intermediate            2.9e-2
checkerboard with 4,194,304 at (8, 8, 8), KEXP 0    intermediate            2.4e-1 to 8.9e-1
checkerboard with 4,194,304 at (8, 8, 8), KEXP 0    top                     2.6e-1 to 5.5e-1
line at y = z = 15 alternating along x, KEXP -2     intermediate            4.7e-2 to 7.9e-2
line at y = z = 15 alternating along x, KEXP -2     top                     1.6e-1 to 2.1e-1
uniform 200,000 with -8,388,607 at (8, 8, 8)        intermediate            2.5e-1
uniform 200,000 with -8,388,607 at (8, 8, 8)        top                     3.3e-1 to 4.5e-1
uniform 100,000 with -4,000,000 at (8, 8, 8)        intermediate            2.2e-1 to 3.2e-1
uniform 100,000 with -4,000,000 at (8, 8, 8)        top                     2.9e-1 to 4.3e-1
uniform 1,000,000 with -8,388,607 at (8, 8, 8)      intermediate            4.6e-2 to 5.5e-2
uniform 1,000,000 with -8,388,607 at (8, 8, 8)      top                     6.9e-2 to 8.5e-2
uniform 2,000,000 with -1,000,000 at (8, 8, 8)      intermediate            1.5e-2 to 2.0e-2
uniform 2,000,000 with -1,000,000 at (8, 8, 8)      top                     1.3e-2 to 1.5e-2
checkerboard with 1 to 4 random charges             random, Nyquist 30,000  1.7e-2 to 2.7e-2
==================================================  ======================  ======================================

3. Pass schedule
================

3.1 Slots and element order
---------------------------

The engine takes one complex point per lane per cycle. It works in slots
that begin on a frame boundary (section 4.3). Cycle ``c`` of a slot gives
the element index of both lanes.

======  =========  ========  ==================================================================
Mode    Passes     Cycles    Lane 0 carries x[n], lane 1 x[n + 8], with
======  =========  ========  ==================================================================
x       1, 6       8         one transform; ``c = n0 + 2 n2 + 4 n1``
y/z     2 to 5     32        four transforms ``t = c mod 4`` interleaved; ``n = c div 4`` (0 to 7)
======  =========  ========  ==================================================================

In x mode lane 0 therefore carries x = 0, 1, 4, 5, 2, 3, 6, 7 over the
slot. Outputs leave in the same slot shape, with lane 0 carrying ``X[r]``
and lane 1 ``X[r + 8]``:

======  =================================================================
Mode    Output order
======  =================================================================
x       ``c = k2 + 2 k0 + 4 k1``, so r = 0, 4, 1, 5, 2, 6, 3, 7
y/z     ``c = t + 4 j`` with ``r = bitrev3(j)``, so r = 0, 4, 2, 6, 1, 5, 3, 7
======  =================================================================

3.2 Passes
----------

Each pass runs its slots in a fixed order. In the x passes a slot is a line
``(y, z)``, and in the y and z passes a block of the four transforms of
word column ``m`` (section 4.1).

======  =========  ===========  ====================  ========================================
Pass    Mode       Direction    Slots                 Order
======  =========  ===========  ====================  ========================================
1       x          forward      256 lines             z outer, y inner, from the tile input
2       y          forward      64 blocks (m, z)      m outer, z inner, set A to set B
3       z          forward      64 blocks (m, y)      m outer, y inner, set B to set A, kernel
4       z          inverse      64 blocks (m, y)      m outer, y inner, set A to set B
5       y          inverse      32 blocks (m, z)      z = 4 to 11 outer, m inner, set B to set A
6       x          inverse      64 lines              z = 4 to 11 outer, y = 4 to 11 inner, set A
======  =========  ===========  ====================  ========================================

Pass 5 transforms only the planes z = 4 to 11 and pass 6 only the lines with
y and z in 4 to 11, because every other output is discarded.

3.3 Bubbles
-----------

An empty slot (a bubble) is an x-mode slot of 8 cycles with every element
invalid. The sequencer issues bubbles in three places.

* After pass 1, one bubble, so that the x-mode commutators have drained
  before the y-mode taps take over.
* After pass 5, three bubbles (24 cycles). A y-mode element spends 28 cycles
  in the commutators against 7 for an x-mode element, so pass 6 must start
  at least 22 cycles after the last pass 5 element, or its elements would
  meet the tail of pass 5 in the commutators.
* In pass 1, whenever the tile input has no complete line ready at a slot
  boundary. The engine never stalls for input, so the previous tile's
  potentials always drain.

When no tile is in the engine and the last element has left the pipeline,
the engine clock stops until a line is ready. A tile sent at full rate into
an idle engine therefore sees ``tile_ready`` low for three cycles after its
18th beat.

3.4 Tile time
-------------

With the tile input at full rate a tile takes
``2,048 + 8 + 3 x 2,048 + 1,024 + 24 + 512 = 9,760`` cycles, below the
requirement of about 12,300.

4. Transpose buffers
====================

4.1 Word packing and bank skew
------------------------------

A 128-bit word holds four points of one x line, at ``x = m, m + 4, m + 8,
m + 12`` (m = 0 to 3). Point ``i`` (0 to 3) is bits ``32 i + 31`` to
``32 i``, with the real part in the low half. Word ``(m, y, z)`` lies in bank
``(m + y[3:2] + z[3:2]) mod 4`` at address ``{z[3:0], y[3:0]}``. Both lanes
therefore reach distinct banks on every axis:

======  ============================================  ============================================
Mode    Read event (one frame)                        Write event (one frame)
======  ============================================  ============================================
x       words ``(2f, y, z)`` and ``(2f + 1, y, z)``    words ``(2f', y, z)`` and ``(2f' + 1, y, z)``
y       ``(m, f, z)`` and ``(m, f + 8, z)``            ``(m, r, z)`` and ``(m, r + 8, z)``
z       ``(m, y, f)`` and ``(m, y, f + 8)``            ``(m, y, r)`` and ``(m, y, r + 8)``
======  ============================================  ============================================

4.2 Ping-pong use
-----------------

Pass 1 writes set A, passes 2 to 5 alternate A to B, B to A, A to B and B to
A, and pass 6 reads set A. Pass 6 reads its last word long before pass 1 of
the next tile writes its first.

4.3 Frames and access phases
----------------------------

The engine keeps a cycle count ``g`` that advances only when the engine
runs. A frame is four cycles starting at ``g mod 4 = 0``, and every slot
starts on a frame boundary. In a frame each lane consumes the four points of
one word position. The buffers are single-port macros, so reads and writes
are placed on fixed phases. ``E0`` is the engine's input register and ``W``
its output register (section 5).

===========  =========================================================================================
Event        Timing
===========  =========================================================================================
Read         Address register loaded at the end of phase 0, macro edge at the end of phase 1, lane
             word registers loaded at the end of phase 2, frame at ``E0`` in the next four cycles
x write      Last point of the two words in ``W`` at phase 3, macro edge at the end of phase 0
y/z write    Last point of the word in ``W`` at phase 0, macro edge at the end of phase 2
===========  =========================================================================================

Read edges fall on phase 1, x-mode write edges on phase 0 and y/z-mode write
edges on phase 2, so no bank sees two accesses in one cycle, even while a
pass reads the set that the previous pass is still writing. The RTL asserts
this in simulation, and the reference model enumerates every access of a
tile (section 13).

4.4 Bank path
-------------

A bank read, its set and bank select and the lane routing share one cycle
that ends at the lane word register, including the wire from the farthest
macro. Address to lane data takes three cycles (address register, macro
read, lane word register). The point select from the lane word registers
into ``E0`` is the next cycle.

5. Engine
=========

5.1 Pipeline
------------

The engine is a 2-parallel radix-2^2 feed-forward pipeline. Each lane
carries one point per cycle, and every butterfly works across the two lanes.
Between the butterflies, commutators move the lane digit into time and the
next index digit onto the lanes. The stages are listed in order, with the
cycle at which an element reaches each register when it enters ``E0`` at
cycle 0.

=======  ===================================================  ============  ============
Stage    Function                                              x mode        y/z mode
=======  ===================================================  ============  ============
E0       Input point (buffer point select or tile input)       0             0
E1       Alignment shift (passes 2 and 3)                      1             1
E2       Stage 1 butterfly                                     2             2
CA       Commutator A, digit n2, length 2 / 16                 4             18
E3       Rotation 1 and stage 2 butterfly                      5             19
E4-E6    Twiddle multiply, three registers                     8             22
CB       Commutator B, digit n1, length 4 / 8                  12            30
E7       Stage 3 butterfly                                     13            31
CC       Commutator C, digit n0, length 1 / 4                  14            35
E8       Rotation 2 and stage 4 butterfly                      15            36
E9-E10   Kernel multiply, two registers                        17            38
E11      Register, maximum detector input is E10               18            39
E12      Output shift and rounding                             19            40
W        Saturation to 16 bits, the written value              20            41
=======  ===================================================  ============  ============

A commutator of length L delays lane 1 by L registers, exchanges the lanes
when the element's index digit of weight L is 1, and then delays lane 0 by L
registers, so both lanes see a latency of L.

5.2 Tags
--------

Each element carries a tag that follows it through the pipeline with the
same delay: valid, mode, pass (1 to 6, 0 for a bubble) and the slot cycle
``c``. The commutators, rotations and twiddles take their control from the
tag of the element at their input. A commutator takes its length from the
mode of the last valid element at its input, so its taps change when the
first valid element of the other mode arrives. Bubbles keep the length, so
the bubbles after pass 5 push its tail out through the y/z-mode taps.

5.3 Twiddles
------------

The twiddle of stage 2's output on lane ``k1`` is ``T(m (k0 + 2 k1))``, with
``m = 2 n1 + n0`` and ``k0`` read from the index digit that commutator A
filled. The table holds T(0) to T(9).

5.4 Maximum detector and output shift
-------------------------------------

The detector takes ``bl(P)`` of every valid element at E10 and keeps the
largest per pass. When the first valid element of a new pass reaches E10,
the finished pass's ``b`` is frozen, and in the next cycle the new pass's
``s`` is computed and registered for E12. A killed element (section 7.3)
never counts. Each output in ``W`` carries its pass's ``s`` with it, for the
exponent of the tile.

5.5 Flow control
----------------

The engine advances only as a whole. One clock gate carries the engine, the
sequencer's counters, the lane registers, the address registers and the
clocks of the eight buffer macros, so a read in flight keeps its data on the
macro outputs through a stall. A ``fakeram_256x128`` output goes unknown
after a clock edge with its chip enable low, and the gate prevents that
edge. The gate opens when the output queue has room (section 8) and the
engine is not asleep (section 3.3). Each domain's synchronized reset forces
every functional clock gate open, so gated registers still see their
synchronous reset.

6. Kernel store
===============

6.1 Layout
----------

Two 256 x 128 macros hold the unique octant of the intermediate-level and
the top-level spectrum. A word serves one frame of pass 3 on both lanes. In
that frame lane 0 produces ``kx = m + 4 t`` (t = 0 to 3), ``ky = y`` and
``kz = r``, and lane 1 the same with ``kz = r + 8``. The four ``fold(kx)``
values of a word column fall into three classes.

=======  =========  ================  ========================================
Class    Columns    Octant kx         Slot of element t (t = 0, 1, 2, 3)
=======  =========  ================  ========================================
0        m = 0      0, 4, 8           0, 1, 2, 1
1        m = 1, 3   1, 3, 5, 7        m = 1: 0, 2, 3, 1; m = 3: 1, 3, 2, 0
2        m = 2      2, 6              0, 1, 1, 0
=======  =========  ================  ========================================

Word ``(c, ky', r)`` sits at address ``24 ky' + 8 c + r`` with
``ky' = fold(ky)`` (0 to 8) and r = 0 to 7, 216 words in all. Slot ``i`` is
bits ``16 i + 15`` to ``16 i``. Slots 0 to 3 hold
``K_octant(kx_i, ky', r)`` for lane 0 and slots 4 to 7
``K_octant(kx_i, ky', 8 - r)`` for lane 1, where ``kx_i`` is the class's
i-th octant kx. Unused slots are not read. Software writes them as zero.

Software scales each spectrum by a power of two so that the octant's largest
magnitude lies in 2^14 to 2^15 - 1, and carries that power in KEXP. An octant
loaded smaller loses accuracy (section 2.5).

6.2 Reads and loads
-------------------

During pass 3 the store reads one word per frame. The word register is
loaded at the end of the cycle before the frame's first element reaches E8
and holds for the frame's four cycles, so the macro edge falls two cycles
and the address register three cycles before the frame reaches E8. The
engine picks each lane's value by slot. The store
is chosen by the tile's TOP bit. Loads come from the AHB slave through the
handshake crossing and are accepted only while the engine is disabled and
idle, so a load never meets a read. The kernel macros' clock gate opens for
pass 3 reads and for loads.

7. Tile input
=============

7.1 Line buffers
----------------

Every tile input lands in a register before any logic: a two-entry port
stage holds the head beat, which the framing takes on its registered ready,
and a second entry for the beat that arrives in the cycle after the
framing stops. ``tile_ready`` is itself a register, high while the second
entry is free and the core is enabled or a tile has begun at the port. The
core counts as enabled from the fifth cycle in which it sees ENABLE high
without a break (9.3).

The tile input collects each x line of eight beats, computes its
``e_line`` while it arrives, and holds it until pass 1 takes it. It holds
two lines of eight beat slots each. A beat slot is freed as soon as the
feed has read it, so at full input rate a line arrives while the previous
one is fed, and pass 1 takes a line in every slot. The framing
takes beats while a line buffer is free, the core is enabled (or the port
stage holds, takes or still expects a beat of a tile) and out of reset. A
tile that the port stage has begun therefore always reaches its
``tile_last``. When the framing stops, the port stage fills
and ``tile_ready`` falls. The tile input feeds a line in x-mode
element order with the rounding and saturation of section 2.2.

7.2 Exponent tables
-------------------

The sequencer records ``e_line`` when pass 1 takes a line, keeps
``E_plane`` and ``E_tile``, and reads them for the alignment of passes 2 and
3. Tile state is recorded when a line is taken, never when it arrives, so
lines of the next tile may wait in the tile input while the current tile is
still in passes 2 and 3.

7.3 Broken tiles
----------------

When the tile input finds a broken tile (interface specification, section
3.3), the sequencer kills every pass 1 element of that tile in the pipeline,
clears the maximum detector if it holds pass 1, and restarts pass 1 with the
next tile. Writes already made to set A are overwritten by the next tile.

8. Potential output
===================

The output stage takes the real part of every pass 6 output with x in 4 to
11, orders the eight values of a line, converts them to 24 bits with
``E_out`` (section 2.2), and queues them as four beats with the tile's
descriptor. The queue holds 16 beats. The engine stops when fewer than eight
entries are free, which covers the line being assembled and every element in
flight at the moment of the decision. ``E_out`` and the descriptor are taken
when the tile's first pass 6 output arrives.

9. Clocks, resets and crossings
===============================

9.1 Clocks
----------

=============  =========  =====================================================
Clock          Period     Use
=============  =========  =====================================================
core_clk       0.909 ns   Tile input, engine, buffers, kernel store, output
fabric_clk     2.0 ns     AHB slave and the source side of the load crossing
=============  =========  =====================================================

In scan shift both clocks run at 10 ns.

9.2 Resets
----------

``core_rst_n`` is synchronized in its own domain by ``gce_reset_sync`` and
``ahb_hresetn`` is used directly by the AHB slave, which accepts a transfer
in the first cycle after it rises. The core learns of an AHB reset only
through CTRL.ENABLE falling, which is all the behaviour in the interface
specification (section 7) needs, so ``ahb_hresetn`` has no synchronizer into
``core_clk``. Every register resets synchronously, since ASAP7 scan
flip-flops have no asynchronous reset.

9.3 Crossings
-------------

=====================  ==========================  =====================================
Signal                 Direction                   Scheme
=====================  ==========================  =====================================
CTRL.ENABLE            fabric to core              two-flop synchronizer
KEXP                   fabric to core              held, copied on the synchronized ENABLE rise
                                                   and used only after ENABLE stands five cycles
Kernel load            fabric to core              four-phase handshake, payload held
ENABLED, IDLE,         core to fabric              two-flop synchronizers
CORE_RESET,
FRAME_ERROR
=====================  ==========================  =====================================

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` of
0.909 ns with a hold false path.

``ahb_hresetn`` clears KEXP at the same ``fabric_clk`` edge as CTRL.ENABLE,
so a reset right after an ENABLE = 1 write can change KEXP as the core
copies it. The copy is taken at the end of cycle c, the first in which the
synchronized ENABLE is high, and tiles are accepted only from cycle c + 4
with ENABLE still high. The synchronizer's second stage high in cycle c + 4
means that CTRL.ENABLE, and with it KEXP, still stood one crossing bound
(0.909 ns) before the edge that ends cycle c + 2, a whole cycle after the
copy edge.

9.4 Clock trees
---------------

Each clock has one tree from its pin on the south edge (``core_clk`` at
x = 101.2 um, ``fabric_clk`` at x = 100.5 um), built in the tree stage by
the project's own script from LVT buffers and from copies of the design's
clock gates. The ECO stage can move every buffer of ``fabric_clk``'s tree
to SLVT (section 9.4, last paragraph). The flow's tree builder is not used. Every
sink of a clock sits the same number of cells below its pin, but for the
delay buffers of early leaves (below). The table
gives the levels from the pin down.

=========  ====================================  =====================  ========================================
Level      Driver                                Loads                  Placement
=========  ====================================  =====================  ========================================
Root       BUFx24                                the top trunk node     3 um inside the core above the pin
Trunk      BUFx8 to BUFx24                       at most 4 drivers      centroid of its loads, span 50 um at the
                                                                        lowest level, doubling up to one node
Branch     BUFx6f to BUFx24, or a copy of the    at most 8 leaf         centroid of its loads, within a
           engine gate (ICGx3 to ICGx8DC)        drivers                half-perimeter of 50 um
Leaf       BUFx4 to BUFx16f, or a copy of the    at most 24 sinks, 12   centroid of its sinks, within a
           sink's own gate (ICGx2 to ICGx5)      below a second gate    half-perimeter of 36 um
=========  ====================================  =====================  ========================================

The design has 63 clock gates (``gce_clock_gate``, an ICGx1 after
synthesis). The engine gate is the only one that clocks other gates (the
two scan-chain gates of the sequencer and the ten gates of the transpose
buffers), so it sits at the branch level, and every other gate at the leaf
level. Each gate is replaced by copies that share its enable and test
enable, one for each branch or leaf that its sinks form, placed at the
centroid of that cluster. A gate's sinks are clustered by place, so a gate
whose sinks lie on both sides of a macro wall gets a copy on each side. A
flip-flop is therefore clocked through two tree cells below the trunk,
whatever its gating. The sink classes are listed below, as synthesized.

=====================================  ========  ===================  =====================
Sinks                                  Count     Branch driver        Leaf driver
=====================================  ========  ===================  =====================
Ungated ``core_clk`` flip-flops        636       buffer               buffer
Below the engine gate only             4,041     engine gate copy     buffer
Transpose-buffer SRAMs                 8         engine gate copy     buffer (own leaf)
Below the engine gate and a second     1,600     engine gate copy     second gate copy
gate (scan chains, word and lane
gates)
Below one other gate (tile input,      1,728     buffer               gate copy
potential output, kernel words)
Kernel-store SRAMs                     2         buffer               kernel gate copy
                                                                      (own leaf)
``fabric_clk`` flip-flops              309       buffer               buffer
=====================================  ========  ===================  =====================

Sinks are clustered by bisection across the longer side of their bounding
box into equal parts, until each part holds at most the level's load count
within its span. A spread group of sinks keeps at least six sinks together
up to twice the leaf span, since a lightly loaded leaf runs early. A gate copy below a copy of the
engine gate takes at most 12 sinks: with 24, the ten copies of the lane
gate ended at the largest gate (ICGx8DC) and still 29 ps after the mean
of the sinks at SS in R27, and that gate's test-enable setup made their
test enables the worst setup paths. Branches cluster the leaf drivers of
one branch gate, or of none, in the same way, and the trunk clusters the
branch drivers, level by level, up to one node that the root buffer drives.
Each SRAM clock pin is a leaf of its own, with its driver 4 um to the side
of the macro at the pin's height (the pins lie at the top corner of each
macro, y = 85.7 um in the south row and 191.8 um in the north row). Its driver hangs on the
nearest branch of its class, because a branch of its own would be lightly
loaded and early. The SRAMs are therefore clocked at the flip-flops'
latency, with no useful skew.

The tree wires are estimated on M5 (19.3 ohm and 0.172 fF per um) and
routed on M4 to M7 with the default width and spacing. A non-default rule of
double spacing, which the flow's tree builder put on its root nets in
earlier releases, made the router mark spacing faults against the rails on
those nets when the routed database was loaded again.

After placement, each level in turn from the trunk down to the leaves is
balanced on estimated wires at SS: a driver whose output is more than 4 ps
early against the level's mean arrival (weighted by the sinks below it)
takes the next smaller size of its level, and a late one the next larger,
for up to five rounds. A driver whose loads see more than 45 ps of slew at
SS goes up a size whatever its arrival, one within 10 ps of that bound
never goes down, and a last round sizes up every driver still over it, so
that the routed tree keeps the 60 ps limit at TT. The DC clock gates need
30 to 40 ps more enable setup than ICGx1 to ICGx5, so they come last in
the branch level's sizes, and a leaf gate copy stops at ICGx5 (in R27 the
balance took the lane gate copies to ICGx8DC, whose 92.9 ps of test-enable
setup left the worst setup paths at +36.3 ps). Sizing cannot slow a lightly loaded driver below the
smallest size of its level, so a leaf of either clock still more than
20 ps before the mean of its clock's leaves after the balance gets a BUFx2
in series at its input
(``clkbuf_pad_<n>``), one a round, until none is. In R27, without this
step, leaves of one to six sinks below lightly loaded engine gate copies
stayed up to 66 ps before that mean and set the skew at SS (92.1 ps).

The insertion at SS follows from the levels. With the estimated wires, the
root and its wire to the top trunk node take about 40 ps, each trunk level
about 40 ps, the branch level about 40 ps and the leaf with its wires about
50 ps. The 73 branches of ``core_clk`` need four trunk levels of at most
four loads, so its registers are reached in about 290 to 320 ps. The spread comes from the wire lengths between levels,
about 10 ps at the trunk, 20 ps at the branches and 20 ps at the leaves
after the balance, and the estimate of the built tree gives 268 to 324 ps
at the registers (56 ps of skew). ``fabric_clk``'s trunk is one node that
drives its six to eight branches, with no span: every ``scan_en`` path
counts from 300 ps after ``fabric_clk``'s mean arrival (section 10). A
branch nearer the clock pin than that node (the AHB error registers, which
drive ports beside the pin, can form one) gets a trunk node of its own on
the root, and the trunk node moves to the centroid of the other branches,
so that no wire runs from the trunk back to the pin. The leaf pad then
delays that branch toward the mean.
With the 50 um span its trunk took three levels and a mean arrival of
253.4 ps at SS on estimated wires (R19), with four branches a node two
levels and 216.9 ps (R20), and with seven branches, two levels and
232.0 ps (R26).

The port budgets count from each clock's mean arrival at its registers, and
the registers on port paths (from data inputs, to outputs, scan ports
included) must lie within 5% of the period of that mean, 45.45 ps at
``core_clk``. The tree holds them there by its skew alone. Scan chains are
reordered by leaf once the tree is built (section 10), and scan hops between
leaves are repaired for hold like any other path. The gate copies' enable
nets are repaired for slew and fanout. Their test enables get a tree of
their own from the input buffer of ``scan_en``: leaves of at most 12
copies within 40 um (BUFx6f), branches of at most six leaves (BUFx12f),
trunk nodes of four and a root (BUFx16f), all SLVT and each at the
centroid of its loads. The DC gates need 80 to 97 ps of test-enable setup
at SS against 45 to 50 ps for ICGx2 to ICGx5, and the copies therefore
cannot sit at the end of the registers' scan-enable tree, eight buffers
below the port, where R18 missed the 909 ps bound by 7.6 ps.

Timing repair then runs for setup and hold at SS and FF, with margins of
50 ps for setup, so that the release target of +45.5 ps at SS is aimed at
on estimated wires with 4.5 ps to spare (with 30 ps, R20's repair stopped at
the margin itself, +30.0 ps), and 10 ps for hold. Hold repair in the tree stage may
use the kit's hold buffers (HB1xp67 to HB4xp67), which the flow's
don't-use list bars elsewhere. After the repair, every input port path
with less than 20 ps of hold at either corner gets a BUFx2 in front of its
endpoint, up to four a port, where the endpoint keeps 60 ps of setup: the
flow, with both corners in one session, read the hold of input port paths
about 15 ps better than sign-off in R18. Each SRAM input other than the
clock with less than 20 ps of hold gets a BUFx2 in front of it in the same
way, up to two a pin, where the pin keeps 60 ps of setup: in R19 an SRAM
address read +10.0 ps of hold at FF at global route and +2.5 ps after
routing, the worst hold of the block. The ECO stage's threshold swaps
aim at the release targets of +45.5 ps of setup at SS and +5 ps of hold
at FF. A setup path from an input port whose data path is already SLVT
counts from the clock arrival at its budget's reference register, so every
buffer of that clock's tree goes to SLVT at once where the tree has no gate
(``fabric_clk`` for the ``scan_en`` paths), kept only if the path gains and
no worst slack gets worse. A hold path that the swaps leave under +9.0 ps
gets BUFx2 cells in series, one for every 10 ps under +9.0 ps and up to
four, in front of the input pin nearest its endpoint on the path that keeps
35 ps of setup over +45.5 ps for each buffer (R21: one hop between two gate
copies' leaves 48 ps apart at FF). The 4.0 ps above the target covers the
largest gap seen between the step's own extraction and sign-off at FF:
R21's new route after that step moved hold at FF by up to 3.5 ps on an
endpoint under 12 ps, and in R30 an input port path that the step read at
+8.6 ps read +4.80 ps at sign-off (3.8 ps). Only the nets of the new buffers lose their wires and are routed
again, along the incremental global route, and the step times the block
from an extraction made in an earlier session, since an extraction rewrites
every wire of its session's database (run R24).

10. Test
========

Full scan uses mux-D scan flip-flops (ASAP7 SDFH), swapped in after the
floorplan and stitched by placement after global placement: eight chains on
``core_clk`` and one on ``fabric_clk``, no chain crossing a domain and none
ending on a synchronizer's first stage. Every clock gate is a
``gce_clock_gate`` whose test enable is ``scan_en``. The SRAM chip enables
are held low while ``scan_en`` is high. ``scan_en`` reaches about 8,300
pins from one port on the south edge, and its paths have one core_clk
period from fabric_clk's mean arrival (section 9), which leaves the tree
about 275 ps at SS for the +45.5 ps setup target. After the placement
repair, the repair's buffers below the port's input buffer give way to a
tree built by place (``flow/scan_enable_tree.tcl``): the pins are split,
halving the longer side of their bounding box, into leaves of at most 20
pins on a BUFx6f at their centroid, so that the last stage's slew and the
flip-flops' scan-enable setup stay low; each node above drives four parts
of its region and stands at the point of the region nearest to its own
driver, so that every path runs close to its Manhattan distance from the
port; and repeaters (BUFx12f) stand at most 50 um apart on any longer
load. The repair's tree, built by slew alone, took 290 ps at SS in R32,
with stages of up to 90 ps over long wires, and 889 scan-enable pins
missed the target; a tree with its nodes at their pins' centroids and its
root at the die's centre lost 115 ps over the one wire from the port to the
centre (R19). A scan input or output that the flow's port buffering left
without a buffer, because synthesis found it unread or tied, gets one at
the stitching. Once the clock tree is built, each chain keeps its
flip-flops, ports and length and is reordered by clock leaf: the flip-flops
of one leaf follow each other, nearest first, and the chain then enters the
nearest leaf not yet visited. A scan hop inside one leaf needs no hold
buffer, so the order by leaf takes the scan hops across leaves from about
6,100 to about 1,000 and the hold buffers on scan inputs from 4,730 to 924
(runs R11 and R12). The synchronized reset needs no
bypass, because a scan flip-flop takes its scan input rather than the reset
path during shift.

11. Floorplan and power grid
============================

The outline, macro walls, keep-out and power grid are derived in the flow
scripts and summarized in the integration notes. The outline is fixed at
RTL freeze from the measured area at 52% utilization and about 1.1:1, and
never grows: the frozen RTL's synthesized area (6,330.5 um2 of cells, each
flip-flop counted at its scan twin's area, and 14,044.8 um2 for the ten
macros; runs R07 and R08) gives a core of 207.792 x 190.080 um (1.093:1,
widths rounded up to the 0.432 um site and M5 pitch, heights to the 2.16 um
row and M4 pitch) and, with a 2.16 um margin, a die of 212.112 x 194.400 um
(41,235 um2).

The block is one level, ``montuno_gce``, placed flat: it has no hardened
partition, so no timing view of a part is used inside it and flat timing
across a hierarchy does not apply. Sign-off times the whole block flat from
its own extracted layout.

12. Spare cells and metal-only changes
======================================

The block carries spare cells so that a fault found after tape-out can be
fixed in metal alone. They stand in small islands spread over the core,
each holding every spare kind, and are placed and fixed once the logic has
been placed globally, before it is legalized.

12.1 Kinds
----------

A metal-only change of this design is expected to mend control logic: a
missing or inverted term in an enable or a select, or one more state bit
with an enable and a synchronous reset. Each island holds the cells for
one such change, listed below. The library has no two-input multiplexer,
so the multiplexer is an ``AO22x1`` with one of the island's inverters on
its select. The flip-flop is the design's own kind, the scan flip-flop
``SDFHx1``, which has only an inverted output and no reset. The clock gate
lets a spare flip-flop take an enable of its own, and ``BUFx4`` drives an
enable or select that fans out over a bus.

==============  ================  ========  ============  ============
Kind            Cell              Count     Width (um)    Inputs tied
==============  ================  ========  ============  ============
Inverter        ``INVx2``         4         0.216         low
Buffer          ``BUFx2``         1         0.270         high
Driver          ``BUFx4``         1         0.378         high
NAND            ``NAND2x1``       2         0.324         low
NOR             ``NOR2x1``        2         0.324         high
AND             ``AND2x2``        1         0.324         low
OR              ``OR2x2``         1         0.324         high
XOR             ``XOR2x1``        1         0.648         low
Multiplexer     ``AO22x1``        1         0.486         low
AND-OR-invert   ``AOI21x1``       1         0.432         low
OR-AND-invert   ``OAI21x1``       1         0.432         low
Flip-flop       ``SDFHx1``        2         1.350         low
Clock gate      ``ICGx1``         1         0.972         low
Tie high        ``TIEHIx1``       1         0.162         none
Tie low         ``TIELOx1``       1         0.162         none
==============  ================  ========  ============  ============

All are LVT. An island is 21 cells in two stacked rows of 4.644 and
4.806 um, so that it fits the 6 um pin channels between the SRAMs, and
covers 2.55 um2.

12.2 Reach and placement
------------------------

A spare is only useful where a path can reach it and still meet the
period. ``scripts/spare_reach.tcl`` times the shortest such path at SS with
5% OCV, the 27 ps setup uncertainty and the platform's signal wire
(32.3 ohm and 0.173 fF per um): a flip-flop, a wire to a spare ``NAND2x1``,
a wire of the same length back to a flip-flop. Its cost is the slack lost
against the two flip-flops joined by 10 um of wire alone (779.1 ps), and
includes the spare's own delay.

===================  ============  ============
Wire each way (um)   Slack (ps)    Cost (ps)
===================  ============  ============
10                   743.1         36.0
20                   715.3         63.8
40                   660.1         119.0
60                   602.9         176.2
100                  478.1         301.0
200                  90.9          688.2
240                  -97.5         876.6
===================  ============  ============

Within one period a spare reaches about 200 um each way, which takes in the
whole core from its centre. That leaves nothing for the logic that the
change joins. The planned reach is therefore 40 um (Manhattan, cell centre
to cell centre), where a spare costs 119 ps, so that a path needs 164.5 ps
of slack at SS to take it and keep the release setup target of 45.5 ps. Of
the 9,106 register data pins and clock-gate enables of release 1.1 at SS
(the gates' copies included), 89.1% have that much.

The logic fills the spine, the channel between the two rows of macros,
the pin channels and the strips along the west and east edges (section 11),
and none of it is more than one pitch from another. The islands therefore
follow a regular grid: the core is cut into 7 columns and 6 rows of equal
cells (29.7 x 31.7 um), and each cell's centre is an island's target. Every
point of the core then lies within 30.7 um of a target. Each island goes
on the nearest pair of stacked free row runs that are long enough, clear of
taps, macro halos and the keep-out, so a target on an SRAM moves to the
channel beside it, by 12.0 um at most on the release 1.1 floorplan. Placed
so on that floorplan, every logic cell of release 1.1 has each kind within
35.3 um.

The islands go in after global placement, and the legalizer then moves the
cells that lie under them. Placed before global placement (run R25), the
islands changed the whole placement: before the tree stage's repair, setup
at SS read -136.9 ps against release 1.1's -81.7 ps, and the repair
stopped at +5.1 ps against +40.7 ps. Placed after it, the global placement
is release 1.1's own.

The 42 islands cover 107.2 um2, which is 1.57% of the 6,843.7 um2 of
standard cells of release 1.1 (release 1.2 allows 2%) and raises the core's
utilization by 0.27 points. Their cells leak only, about 10 uW in all at
SS, so they change neither the drop nor the power in any measurable way.

12.3 Connections
----------------

Every input of a spare is tied to one of its island's tie cells, as the
table of section 12.1 gives, which is the state of lower leakage. The
flip-flops' clock, data, scan enable and scan input and the clock gate's
clock, enable and test enable are tied low, so these cells are never
clocked, load no tree net and take no part in the tree's clusters or
balance. Outputs are left open. The low tie drives 33 pins and the high
tie 8, about 19 fF at most against the tie cell's limit of 46 fF. The
spares and their tie nets are marked don't-touch and placed FIXED in the
same step, so repair, buffer removal, the tree stage and the ECO stage
leave them as they are, and the spare flip-flops are left out of the scan
chains and of every chain check. Cells are named
``spare_<island>_<kind>_<index>`` (``spare_17_nand_2``), with the kinds
``inv``, ``buf``, ``driver``, ``nand``, ``nor``, ``and``, ``or``, ``xor``,
``mux``, ``aoi``, ``oai``, ``flop``, ``gate``, ``tiehi`` and ``tielo``, and
the tie nets ``spare_<island>_low`` and ``spare_<island>_high``.

12.4 Making a metal-only change
-------------------------------

A change is a script on the released database. It clears the don't-touch
marks of the spares that it uses, disconnects their inputs from the tie
nets and connects them, and their outputs, to the logic. The wires of the
changed nets are then removed and only those nets are routed, in the
global router's incremental session. No cell is added, moved or resized,
and fill cells stay where they are. ``make metal-eco
METAL_ECO_CHANGE=<script>`` runs a change on the finished database
(``flow/metal_eco.tcl``), stops if it added, removed, moved or resized a
cell, and writes ``7_metal_eco.odb`` with its extraction; ``make
metal-eco-frozen`` judges it with sign-off's frozen check
(``signoff/metal_eco.toml``), and ``make spare-cells
SPARE_CELLS_ODB=<database> SPARE_CELLS_USED="<spares>"`` with the spare
check. The trial change ``eco/trial_spare_buffer.tcl`` puts one island
buffer in series on a net and leaves the function as it is (R31).

A spare flip-flop's clock goes to the nearest leaf net of the register's
class, that is a leaf of the same clock below copies of the same gates. A
leaf spans at most 36 um (section 9.4), and one more sink and its stub
make the leaf later by up to about 16 ps at SS and 7 ps at FF, which every
path into and out of the leaf must absorb. Where the register needs an
enable of its own, the island's clock gate is hung on a leaf net and
clocks the flip-flop one cell deeper than every other sink, about 30 ps
late at SS and 20 ps at FF. Either way the change's sign-off times every
path through the leaf at every corner in both modes, and a hold miss into
the new register is padded with the island's buffers.

A used spare flip-flop is stitched into the scan chain of its leaf in the
same change, between two flip-flops of that leaf, with its scan enable on
``scan_en`` and, behind the island's gate, the gate's test enable on
``scan_en`` as well. The chain is one bit longer and, since ``SDFHx1``
drives only QN, inverts once more, and the scan shift simulation through
every chain runs on the changed netlist with that length and polarity.

The change is signed off by its own configuration, with the block's limits
and a ``[frozen]`` table whose start is the released database and which
keeps ``placement``, ``base_layers``, ``pins``, ``pin_order``, ``outline``
and ``ports``. Equivalence is proved against the changed RTL, with the
used spare flip-flops mapped to the new registers by name. A gate-level
test of the fix fails on the released netlist and passes on the changed
one. The spare check (``make spare-cells``) holds the islands of the
released database to this section: the kinds and counts, the area, the
reach from every logic cell, tied inputs, open outputs, FIXED placement,
don't-touch marks and no spare in a scan chain. On a changed database it
takes the list of the spares that the change used.

12.5 Limits
-----------

A path with less than about 164.5 ps of slack at SS cannot take a spare
40 um away. The bank paths (section 4.4) are among them, so a fault in the
bank select is mended in the select's control one cycle ahead of the
select register, and a fault in the 128-bit data is out of reach of a
metal-only change. A clock-domain crossing built from spares would stand
outside the synchronizer cells that the crossing check recognizes, so
crossings are out of reach as well. A register that needs an asynchronous
or synchronous reset takes it through the island's gates, since no scan
flip-flop of the library has a reset.

13. Reference model
===================

``model/`` holds a bit-exact model of the arithmetic of section 2, the
double-precision reference, and a cycle schedule that enumerates every
buffer access of consecutive tiles with the phases of section 4.3. It writes
the testbench vectors into ``tests/cases/``.

14. Open items
==============

``LANES`` = 4 is not built. The plan accepts 1 to 4 lanes after trial
synthesis, and the cell count at 2 lanes is reported in ``runs/``.

RTL freeze is declared at commit ec51a2f, the tile input's registered
port stage. The last RTL change is commit 594e2da, tile input framing at
the fall of ENABLE, made for a failing run of the locked testbench. No run
from R08 on calls for a change of the RTL: their misses lie in the clock tree, the
scan-enable tree and the last repair, which the flow and the ECO stage
address. The ECO stage's repair rounds, which resize and buffer, are off,
since every change of a net on the routed block met a broken global route
(RSZ-0074) or a crash of the global router (run R13). Its last misses are
instead fixed by threshold-voltage swaps on the extracted block: an LVT
cell and its SLVT twin differ in the LEF only by the threshold layer of
their obstruction, so a swap changes no wire. LVT cells on setup paths
that miss at SS go to SLVT (taken back where they make hold at FF worse
and negative); where a path has no LVT cell left, the tree buffers of its
launch below the branch that it shares with its capture go to SLVT one at
a time from the leaf up, each kept only where it raises the path's slack,
lowers no other slack below the worst and leaves a negative hold at FF no
worse. SLVT cells on hold paths that miss at FF go back to LVT
where 20 ps of setup remains through them, and an LVT driver of a net over
the 320 ps slew limit goes to SLVT. From the freeze on, an RTL change needs a reason from a report, a
review or a failing test, written in its commit, and the outline of section
11 stays as it is.
