.. ============================================================================
.. R23.rst : spare islands placed before placement
.. ============================================================================

==========================================================================
R23 : spare islands placed before placement
==========================================================================

R23 is the first placement with the spare islands of the Montuno-GCE
design specification (section 12), built at ``NUM_CORES=4`` in a worktree
whose build folder held R21's stages. It took three starts and was
stopped in the tree stage once the placement had passed its checks, so
that the release build could start from an empty build folder.

1. Starts
=========

The islands are made by ``flow/spares.tcl``, the hook before the first
global placement. Each start is listed with what stopped it.

=========  ================================================  ==============================================
Commit     Result                                            Fix
=========  ================================================  ==============================================
3359b34    ``Error: global_place_skip_io.tcl, 4 can't read   The flow sources its hooks inside a
           "origin_x": no such variable``                    procedure: the names that the script's
                                                             procedures share are declared global
ed6c85d    Placement ran, but every spare's supply pins      Supplies are connected before the spares
           were open: ``[WARNING ODB-0383] spare_1_flop_1    and tie nets are marked don't-touch
           is marked do not touch and will be skipped in
           global connections``; the spare check found
           1,764 supply pins off VDD and VSS on
           ``3_3_place_gp.odb``
618b479    Placement complete, every check passed            Stopped in the tree stage
=========  ================================================  ==============================================

2. Placement
============

``flow/spares.tcl`` placed 42 islands, each at most 12.0 um from its grid
point (``[INFO FLW-1303] 42 spare islands placed, at most 12.0 um from
their grid points``). On ``3_place.odb``:

==========================================  ==========================================
Check                                       Result
==========================================  ==========================================
``make spare-cells``                        PASS: 882 spares in 42 islands, 107.16 um2,
                                            1.64% of the cell area, worst reach
                                            35.15 um (``OAI21x1`` from ``place6991``)
``signoff run --early``                     PARTIAL with 5 of 5 groups passed; no
                                            unconstrained endpoint, so the unclocked
                                            spare flip-flops are no endpoints
``make check-floorplan``                    all checks passed: 8,273 of 8,273 scan
                                            flip-flops on a chain, utilization 52.2%
                                            at the floorplan, before the islands
==========================================  ==========================================

3. Not run
==========

The tree stage was stopped after its start, so nothing after placement was
measured on R23. The floorplan check was first started with
``NUM_CORES=2``, which the stage keys count, so it ran the scan swap and
floorplan stages again at two threads and began the placement before it
was stopped. The stamps of those stages were then written again from their
keys at four threads, and the placement above is the four-thread one.
