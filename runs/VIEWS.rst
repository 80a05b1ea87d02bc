.. ============================================================================
.. VIEWS.rst : the hand-off views of R11 and their read-back
.. ============================================================================

===========================================
VIEWS : hand-off views of R11, read back
===========================================

Built by ``make do-views`` (the recipe of ``make views`` without its stage
line) from copies of R11's finished files (``6_final.odb``, ``6_final.gds``)
and the trimmed platform, then read back by ``make views-check``.  No view
is committed; the two targets rebuild and check them from ``FLOW_RESULTS``,
``PLATFORM_COPY`` and ``VIEWS_DIR`` (default ``build/views``).  The figures
below were made with ``VIEWS_DIR=/tmp/views_new`` and again, to the same
figures, in the default ``build/views`` from the committed scripts.  The three corners take
about 6 minutes and the read-back about 3.

1. What ``make views`` writes
=============================

=================================  ==========================================================
File                               Content
=================================  ==========================================================
``montuno_gce.gds``                ``6_final.gds``, held to the stack and the kit's layers by ``check_stack.py``
``montuno_gce.lef``                abstract: pins, M7 supply pins, obstructions clear of the keep-out
``montuno_gce.v``                  netlist without fill, tap or decap cells
``montuno_gce_{SS,TT,FF}.lib``     timing models, each written in its own openroad session
``montuno_gce_{SS,TT,FF}.spef``    parasitics of each corner
``montuno_gce_{SS,TT,FF}_clocks``  ``.tcl``: mean clock arrival, reference register, early and late
``montuno_gce_{func,shift}.sdc``   ``constraints/func.sdc`` and ``shift.sdc`` as sign-off reads them
``func_model.sdc``                 ``func.sdc`` without ``set_driving_cell``, which the models come from
``timing_{SS,TT,FF}.txt``          flat timing of the block under ``func_model.sdc``
=================================  ==========================================================

GDS.  ``check_stack: PASS  no shape above M7 in montuno_gce.gds, M1=1441108
M2=750520 M3=518294 M4=114712 M5=46043 M6=11916 M7=4353``; V7, M8, V8 and M9
hold no shape.

Parasitics.  Each corner's session extracts its own parasitics from the
routed database with ``rcx_patterns.rules`` and reads them back.  ASAP7 has
one rules set, so the three files are the same except for their date line,
and they are the same as sign-off's ``parasitics/SS.spef`` (and its TT and FF
copies) except for that line too.

Liberty.  Each model is written with ``write_timing_model`` from
``func_model.sdc``: the clocks propagated, ``set_clock_latency -source 0``,
the SDC read after the SPEF and the SPEF read again after it, as sign-off
does.  Each model has setup and hold arcs for 146 of the 147 data inputs
(``core_rst_n`` has no hold; ``ahb_htrans[0]`` reaches no register, in the
flat timing either), clock-to-output arcs for all 126 outputs, and on
``core_clk`` and
``fabric_clk`` the clock insertion as ``min_clock_tree_path`` and
``max_clock_tree_path``:

======  ==========================  ==========================  ================================
Corner  core_clk insertion (ps)     fabric_clk insertion (ps)   reference register, late (ps)
        min / max, rise             min / max, rise             core_clk / fabric_clk
======  ==========================  ==========================  ================================
SS      393.8 / 643.3               136.4 / 193.7               464.4 / 187.9
TT      294.1 / 492.3               108.8 / 159.8               351.2 / 152.3
FF      236.8 / 408.2               92.6 / 140.2                284.1 / 131.2
======  ==========================  ==========================  ================================

The model gives VDD and VSS as plain input pins.  ``views.tcl`` turns them
into ``pg_pin`` groups with a ``voltage_map`` at the corner's voltage, so the
model has 275 signal pins, the same as the netlist's ports.

Port budgets count from the clocks' mean arrival at the block's registers,
not from the clock port.  The SDC ties them to the register nearest the mean
(``at_mean_arrival``), and OpenSTA then takes that register's late arrival
for ``-max`` delays and its early arrival for ``-min`` delays.  Flat reports
show 464.4 ps and 407.4 ps for ``u_tile_in.g_buffer[1].g_slot[1].slot_q[8]``
at SS.  The integrator needs these figures to turn the budgets into delays
at the block's pins, so ``montuno_gce_CORNER_clocks.tcl`` gives them.
Because the models are written without driving cells, the figures here are
smaller than sign-off's.  Sign-off's reference register for core_clk is at
484.9 ps mean and 520.8 ps late, the difference being its BUFx2 on the clock
port.

Abstract.  ``write_abstract_lef -bloat_occupied_layers`` writes the pins and
one whole-block obstruction on each occupied layer (LVTN, LVTP, SLVTN,
SLVTP, M1 to M7), which also covers the keep-out.  ``views.tcl`` replaces
each of those with two rectangles: the outline minus the northeast 20 x 20 um
keep-out (192.112 174.4 to 212.112 194.4, from ``flow/regions.tcl``)::

    LAYER M5 ;
     RECT  0 0 212.112 174.4 ;
     RECT  0 174.4 192.112 194.4 ;

As the tool's own abstract does, the obstructions overlap the pin shapes,
which lie at the die edges.  The supply pins come from the database: 138 M7
strap ends per net, 1 um deep, 66 on the north edge and 72 on the south
edge.  The straps under the keep-out have no north end.

Netlist.  275 port bits in 27 ports and 52,276 instances (52,266 cells and
10 macros), with no FILLER, TAPCELL or DECAP instance.

SDC.  Both mode files are copied as they are, so both still
``source /opt/signoff/sdc.tcl``, sign-off's helper for ``at_mean_arrival``.
An integrator who reads them without that helper must give the reference
arrival from ``montuno_gce_CORNER_clocks.tcl``.

2. Read-back (``make views-check``)
===================================

``scripts/views_readback.tcl`` runs in three parts: ``lef`` in openroad,
``flat`` in openroad (at ``READBACK_FLAT_CORNERS``, default SS), and ``lib``
in sta for each corner.  Each check prints a PASS or FAIL line.  The target
exits non-zero and prints ``views_readback: FAIL`` on any FAIL.

LEF.  openroad reads the platform tech LEF, the R, L and SL cell LEFs and
the block LEF.  Only INFO messages came out (layers, library cells,
duplicate site), with no warning or error::

    PASS  views                  14 files (GDS, LEF, netlist, 2 SDC, 3 corners of Liberty, SPEF and clock arrival)
    PASS  netlist                27 ports (275 bits), 52276 instances, 0 fill, tap or decap cells
    PASS  macro                  montuno_gce BLOCK, 212.112 x 194.400 um
    PASS  pin count              275 signal pins and 2 supply pins in the LEF, 275 ports in the netlist
    PASS  pin edges              109 south M3, 83 east M4, 83 west M4
    PASS  supply pins            66 VSS north, 72 VSS south, 66 VDD north, 72 VDD south M7 shapes
    PASS  keep-out open          no obstruction on any of 11 layers in 192.112 174.400 to 212.112 194.400
    PASS  obstructions           M1 to M7 covered outside the keep-out (11 layers: LVTN LVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6 M7)

The pin-edge rule is the interface specification's: tile pins on the west
edge and pot pins on the east edge, both on M4; the AHB, clock, reset and
scan pins on the south edge on M3.  The macro's pin names are the same set
as the netlist's port bits.

Liberty.  sta read each model with no warning or error and found 275
signal pins (the same as the netlist).  Each model has, on core_clk, 93
setup, 92 hold and 91 clock-to-output arcs plus the min and max insertion,
and on fabric_clk 54 setup, 54 hold and 35 clock-to-output arcs plus the
insertion.  The block then goes into a generated wrapper netlist, and the
port-budget part of ``constraints/func.sdc`` is applied at the wrapper's
ports, with the reference register's late arrival added to ``-max`` delays
and its early arrival to ``-min`` delays.  The wrapper leaves out the
driving cells and the derates, as the models do.  The 12 warnings in each
``lib_CORNER.log`` come from the SDC's crossing commands, which name cells
inside the block.

Port arcs at SS, against sign-off's figure for the same path.  The sign-off
column is from ``build09/signoff_full/timing/func/SS/sta.tsv``.  My own flat
sta run on ``6_final.odb`` with the SS SPEF and ``func.sdc`` (OCV, as
sign-off runs) gave the same four figures to 0.1 ps.  The "flat, model SDC"
column is the same run under ``func_model.sdc``, without OCV, as the models
were written:

======================================  ===========  ========================  ================  =============
Path (setup slack, ps)                  Sign-off     Flat, model SDC           Wrapper (model)   Model arc
======================================  ===========  ========================  ================  =============
tile input: tile_data[22] to head_data  82.8         98.9                      132.0             setup -169.4
pot output: pot_valid                   158.4        160.8                     188.1             clk-out 793.3
AHB input: ahb_hwdata[0] to write_q     418.4        476.1                     507.6             setup 377.5
AHB output: ahb_hrdata[23]              410.1        410.2                     448.1             clk-out 812.8
======================================  ===========  ========================  ================  =============

The gap between sign-off and the flat run under the model SDC comes from
sign-off's BUFx2 driving cells on the inputs, about 16 ps on ``tile_data``
and 58 ps on ``ahb_hwdata[0]``, and from OCV with CRPR.  The gap between the
flat run and the wrapper is the model's own error.  ``lib`` measures it port
by port at SS against the ``flat`` part's table: the model's slack minus the
block's (``readback/model_vs_flat_SS.tsv``), where a positive figure means
the model is optimistic:

=============  =====  ==========================================================
Check          Ports  Model less flat (ps)
=============  =====  ==========================================================
input setup    146    +11.3 to +36.4, mean +30.1, leaving out scan_en (+154) and core_rst_n (+518)
input hold     145    +12.0 to +30.8, mean +23.6
output setup   126    +4.1 to +38.1, mean +20.5
output hold    126    +36.7 to +383, mean +128.8
=============  =====  ==========================================================

The model is optimistic on every port.  The arcs show why:

* The setup arc of ``tile_data[22]`` (-169.4 ps) is the flat path with its
  5% derates taken out: a data path of 249.1 ps / 1.05, plus an 18.4 ps
  setup, minus a capture latency of 403.8 ps / 0.95, gives -169.4 ps.  The
  same path with its derates gives -136.3 ps.  ``write_timing_model`` leaves
  out ``set_timing_derate``.  With OCV set in the model session, the setup
  arcs were the same and the clock-to-output arcs up to 12 ps smaller.
* Each output has one clock-to-output arc, the late one, which serves for
  hold too.  That is where the large output-hold figures come from.
* ``scan_en`` and ``core_rst_n`` are bounded in the SDC by ``set_max_delay
  -ignore_clock_latency`` without hold.  The model turns that into ordinary
  setup and hold arcs against core_clk (``scan_en`` hold 476 ps at SS).  The
  integrator must apply the SDC's own exceptions on these two pins.

The models are good for connectivity, clocks and a first chip-level timing
run.  They are not a substitute for the block's sign-off.  Until the arcs
carry the derates, a chip-level check with them needs about 40 ps of margin
on setup at every tile, pot and AHB port at SS, or hold checks of its own on
the outputs.  If the wrapper applies the SDC's derates to the block instance
as well, the clock-to-output arcs are counted 5% late twice: ``pot_valid``
arrives at 832.9 ps in place of 793.3 ps.

Worst wrapper slack over the whole block: SS setup 92.7 ps, hold 7.2 ps;
TT 204.4 / 14.7 ps; FF 245.4 / 18.4 ps.

3. The check failing
====================

Run on bad inputs, each written to /tmp, the read-back failed each time.

A LEF with one M5 obstruction put in the keep-out
(``RECT 200 180 205 185``, in ``/tmp/views_bad/montuno_gce_bad.lef``),
``make views-check VIEWS_DIR=/tmp/views_new
READBACK_LEF=/tmp/views_bad/montuno_gce_bad.lef
READBACK_DIR=/tmp/views_bad/readback``::

    FAIL  keep-out open          1 obstructions in the keep-out 192.112 174.400 to 212.112 194.400: {M5 200.000 180.000 205.000 185.000}
    views_readback lef: FAIL (1 checks failed)
    views_readback: FAIL
    make: *** [flow/backend.mk:109: views-check] Error 1

A LEF without the pin ``tile_last``::

    FAIL  pin count              274 signal pins and 2 supply pins in the LEF, 275 ports in the netlist, not in the LEF: tile_last

A views folder without ``montuno_gce_TT.lib``::

    FAIL  views                  missing or empty: montuno_gce_TT.lib
    views_readback: FAIL

4. Open
=======

* The models leave out the block's derates and carry no minimum
  clock-to-output.  Section 2 gives the figures.
* The hand-off SDC files need sign-off's ``/opt/signoff/sdc.tcl``.
* The tool's bloated abstract, and this one, lay the obstructions over the
  pin shapes.  No chip-level route to the pins has been tried.
