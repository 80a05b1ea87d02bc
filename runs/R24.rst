.. ============================================================================
.. R24.rst : ECO stage routing only its changed nets
.. ============================================================================

=====================================================
R24 : the ECO stage routes only the nets it changes
=====================================================

Trials of ``flow/eco.tcl`` on copies of R21's databases in a scratch build
folder, at four threads.  The hold_pad step's input is R21's ECO database
before its hold buffer (build folder ``vh``, ``5_route.odb``); the frozen
check compares each output with R21's ``5_3_fillcell.odb``, the database
that the stage starts from.

1. Cause
========

R09 and R21 took the blow-up of the detailed router's first iteration for
the router routing every net that has a guide over the kept wires.  The
router does not: a net with wires counts as routed, and its first three
iterations route only the others.  What breaks the kept wires is the
extraction that each ECO session ran before its edits.
``extract_parasitics`` rewrites the wire of every net in the session's
database (all 45,555 on R21's block changed length and size), as one path
through its vias and without the router's patches.  For ``_00002_``, before and after::

    + ROUTED M3 ( 103113 63369 ) ( * 63495 )
      NEW M2 ( 101817 63369 ) ( 103113 * )
      ...
      NEW M2 ( 103113 63495 ) RECT ( -23 -9 0 9 )

    + ROUTED M1 ( 103113 63495 ) VIA12 VIA23 ( * 63369 ) VIA23 ( 102537 * ) ( 101817 * )
     VIA23 ( * 63495 ) VIA23 ( 100989 * ) VIA23 ( * 63603 ) VIA23 ( 100701 * 0 )

The untouched nets then read back into the router as shorts, off-direction
wires (``Rect Only``) and bare via pads (``Min Area``).  By the router's
source, its reader takes the layer after a via from the last wire, not the
via before, so a path through two stacked vias lands on the wrong layer;
that reading was not checked on this build.  The same one-buffer
edit on the same database, with the extraction and without it (``-droute_end_iter 0``)::

    with:     Completing 80% with 1179667 violations.
              [INFO DRT-0199]   Number of violations = 1372167.
              Short 531532, Rect Only 504210, Min Area 211953, ...
    without:  [INFO DRT-0199]   Number of violations = 0.

The figure at 80% is the one of R21's own trial, to the violation.  The
markers of the run with the extraction name nets that the edit did not
touch, such as ``Min Area`` on 28 x 18 nm via pads of ``tile_desc[4]`` and
a ``Short`` of ``net7584`` with VDD on M2.

2. Fix
======

A step that edits the routed block (balance, hold_pad, repair) now
extracts nothing before its edits.  It reads the extraction that an
earlier session wrote of its input, checked by a stamp beside
``5_4_eco.spef`` (name, size and time of the database extracted), and
times from it as before; the stage's new first session, the extract step,
writes the one of ``5_3_fillcell.odb``.  After its edits the step removes
the wires of only the changed nets (new, gained or lost a pin, or reaching
a new, resized or moved cell), ends the incremental global route and runs
``detailed_route`` as the flow does.  Unchanged cells stay LOCKED around
the legalization, and spare cells are set dont_touch.  The fill cells are
placed afresh after the route, since ``filler_placement`` ignores fill
already placed (a first trial that put the old cells back first failed
``check_placement`` with 91,759 overlaps); a new fill cell where an old one
of the same master stood takes that one's name.

3. Results
==========

One hold buffer (R21's case, ``chain_high_q[1][199]/D``):

============================  ====================  ====================
                              R21 (every net)       R24 (changed nets)
============================  ====================  ====================
Nets routed again (FLW-0982)  45,555                2
Pin access                    14:06                 11:59
Violations per iteration      12,181  1,485  924    0
                              73  4  3  3  0
Detailed routing              37:51                 8:24
frozen: nets_rerouted         17,321                2
frozen: cells_added/moved     1 / 0                 1 / 0
Hold at FF                    +5.0 ps               +5.5 ps
Setup at SS                   +49.7 ps              +46.7 ps
============================  ====================  ====================

Fill: 91,747 of 91,760 fill cells back in place, 15 new.  The frozen
check (``signoff/eco_frozen.toml``) passed with cells_resized 8, the
threshold-voltage swaps of the vt step, and cells_removed 0.  Setup at SS
stays what the extraction read before the edit; R21's full route had
moved it to +49.7 ps.

Fifty hold buffers (the hold target raised to 10 ps for the trial, 100 nets
routed again): pin access 14:55, violations 43, 2, 2, 0, detailed routing
14:06, no antenna violation; 91,620 fill cells back in place and 170 new.
The frozen check passed with nets_rerouted 102, cells_added 50,
cells_moved 0 and cells_removed 0::

    [INFO FLW-0990] ECO hold_pad slow: setup WNS 46.8 ps TNS 0.0 ps, hold WNS 26.2 ps
    [INFO FLW-0990] ECO hold_pad fast: setup WNS 191.3 ps TNS 0.0 ps, hold WNS 9.7 ps

The two sessions of the one-buffer and fifty-buffer cases ran side by side
on a machine shared with other flows: 25 and 33 minutes from start to the
last report, against R21's 38 minutes of detailed routing alone.

The whole stage, ``make do-eco`` from R21's ``5_3_fillcell.odb`` (extract,
balance, vt, vt_apply and hold_pad), then ran in 28 minutes.  Its steps
read as R21's did (balance start: setup +40.2 ps, hold +3.6 ps, 5 slew
violations; 0 clock pins moved; 8 swaps), the hold step routed 2 nets with
no violation after the first iteration, and the frozen check of its
``5_route.odb`` against ``5_3_fillcell.odb`` passed::

    cells_added 1, cells_removed 0, cells_resized 8, cells_moved 0, nets_rerouted 2
    [INFO FLW-0990] ECO hold_pad slow: setup WNS 46.7 ps TNS 0.0 ps, hold WNS 25.1 ps
    [INFO FLW-0990] ECO hold_pad fast: setup WNS 191.2 ps TNS 0.0 ps, hold WNS 5.5 ps

4. Repair rounds
================

The extraction is not what breaks the repair.  On R24's one-buffer
database (``5_4_eco_h1.odb``), timed from its extraction read back,
``repair_timing -setup -setup_margin 80`` was run after
``global_route -start_incremental``, with an extraction in the session and
without one.  Both stopped at the same net::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'scan_enable_buffer_459/Y'
    and net 'scan_enable_net_459' at grid (18525, 93195): found route to 1 pins, expected 18

after five ``RSZ-0075 makeBufferedNet failed`` warnings (``place7873/Y``,
``place7875/Y``, ``place7867/Y``).  The resizer takes the 49 guides that
the database holds for that net (the same in ``5_3_fillcell.odb``) for its
global route; the centre of the driver's pin (18182, 93555) lies in no
guide box, nor do those of 10 of its 18 loads.  Without
``-start_incremental`` the same repair crashed at its first buffer
removal::

    Signal 11 received
     2# grt::GlobalRouter::getPinGridPositions(odb::dbNet*)
     3# rsz::Resizer::makeBufferedNetGroute(sta::Pin const*, sta::Scene const*)
     5# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
     7# rsz::UnbufferMove::doMove(sta::Path const*, float)

so the resizer builds trees from the guides in the database whether or not
the global router is set up in the session, and crashes where it is not.
``repair_design -max_wire_length 60`` with the incremental global route and
an extraction (2,622 buffers on 2,097 nets) ran through.  Why the guides
of a routed database miss the driver's pin was not found: the guides come
from the global route stage, and the pin positions that the resizer asks
of the router may differ from the ones that the guides were made for.
The repair rounds stay off.

5. Not checked
==============

* The balance step with moved pins and the repair step with its fresh
  global route remove the wires of only the changed nets by the same
  procedure; neither case was run.
* Sign-off ran only ``frozen`` and ``routing`` on the trial databases;
  no other check, and no finished database.  ``routing`` passed on both
  trial databases: 0 of 45,558 (one buffer) and 45,607 (fifty) signal
  nets open, 0 shorts, 0 violations.
* In the fifty-buffer case the frozen check counted 102 nets rerouted for
  100 changed: the router's later iterations moved two neighbours, not
  named here.
* Pin access still takes 12 to 15 minutes of each route.  Reusing the
  access points in the database (``detailed_route -no_pin_access``) was
  not tried.
* No spare cells were in these databases; the ECO sets any ``spare_*``
  cell dont_touch, and FIXED cells stay out of the legalization.
