.. ============================================================================
.. R09.rst : the ECO stage on R08's routed database
.. ============================================================================

=====================================================
R09 : ECO trials on R08's routed database
=====================================================

Trials of ``flow/eco.tcl`` on a copy of R08's ``5_3_fillcell.odb`` and
``5_route.sdc`` in a scratch build folder, at six threads.  Nothing of R09
was finished or signed off; it decided how the ECO stage reads its
parasitics and how it routes.

Parasitics
==========

R08's ECO stage extracted the routed database in place, with both library
corners loaded, and read hold misses that sign-off did not find.  The same
database, three ways (``flow/backend_report.tcl`` lines)::

    A plain extract slow: setup WNS 3.8 ps TNS 0.0 ps, hold WNS -86.0 ps
    A plain extract fast: setup WNS 270.9 ps TNS 0.0 ps, hold WNS -62.4 ps
    B no via R, read_spef per corner slow: setup WNS -27.0 ps TNS -1558.5 ps, hold WNS 15.6 ps
    B no via R, read_spef per corner fast: setup WNS 153.6 ps TNS 0.0 ps, hold WNS -3.3 ps

B, the extraction written out and read back with ``read_spef -corner`` for
each corner, gives sign-off's figures of R08 (-27.0 ps setup at SS, -3.3
ps hold at FF) to 0.1 ps; the via resistances that sign-off sets (a third
variant) changed nothing that the report shows.  The ECO stage now reads
its extraction back for each corner.  R08's hold repair had worked from
the in-place extraction, which is why it inserted enough buffers to
congest the incremental global route (GRT-0116).

Routing
=======

First trial: the repair (1 slew buffer, 163 cells resized, 436 hold
buffers, seven port buffers) and ``odb::dbWire_destroy`` on the 1,287 nets
of the 606 new, resized or moved cells, then the incremental global route
and ``detailed_route``.  The router took every net with a guide, over the
wires that were kept::

    [INFO DRT-0199]   Number of violations = 1451733.

after its first iteration, against 13,482 in R08's own route from no
wires.  The trial was stopped.

Second trial: every signal wire removed (52,145 nets) and the whole block
routed again along the guides::

    0: 13661   1: 1499   ...   0 after the last iteration (about 45 minutes)

    [INFO FLW-0990] ECO end slow: setup WNS -22.0 ps TNS -1161.5 ps, hold WNS 22.3 ps
    [INFO FLW-0990] ECO end fast: setup WNS 157.8 ps TNS 0.0 ps, hold WNS 7.8 ps
    [INFO FLW-0984] ECO end: 0 slew and 0 capacitance violations

Hold (-3.3 ps) and slew (seven pins) were mended; setup improved from -27.0
to -22.0 ps only, since the repair worked on the worst tenth of the failing
endpoints and the scan-enable tree of R08 has no short last stage.  The
port-buffer step found scan_out[0] to [5] and [7] driven by no buffer:
R08's last repair had left scan_out[7] on its flip-flop behind a hold
buffer, while scan_out[6] stands behind a long-wire buffer.

A third trial ran the stage's new first half (the port-register balance on
the extracted wires, then the repair) and stopped before routing.  On the
extracted wires it found the tile input's leaves 41 to 57 ps and the reset
synchronizer's output register 77.3 ps after the core_clk mean of 495.4
ps, as sign-off had (46 to 59 ps, 75.9 ps, mean 496.7 ps), and moved 32
clock pins; the repair after it, still on the worst tenth of the failing
endpoints, ended at -14.8 ps setup and +10.0 ps hold.

The trial's script was edited while its first run read it, and that run
stopped after its last report on a garbled line: openroad reads its script
as it runs, so a stage's scripts are not edited while it runs.

Decisions
=========

* The ECO stage reads its extraction back for each corner.
* It removes every signal wire and routes the block again along the
  guides; the stage takes about 50 minutes.
* It balances the port registers on the extracted wires before the repair,
  repairs every failing endpoint, and inserts the port buffers after the
  repair.
