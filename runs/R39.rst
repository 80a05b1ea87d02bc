.. ============================================================================
.. R39.rst : release 1.3, the ENABLE and KEXP change laid out and signed off
.. ============================================================================

=========================================================================
R39 : release 1.3, the ENABLE and KEXP change laid out and signed off
=========================================================================

R39 is a build of commit ebc9d09 in a clean clone beside the lock, with its
build folder linked to an empty cache folder: ``make finish NUM_CORES=8``,
then ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10``
and ``signoff run signoff/montuno_gce.toml --release``. Commit 60afc75,
which adds only a paragraph of the design specification, has the same stage
inputs. The RTL is that of commit 594e2da (tile input framing follows the
port stage; tiles are accepted from the fifth cycle of ENABLE), and the
views step writes the self-contained hand-off SDC files of commit 214ad82.
An earlier attempt that ran the ECO stage of ebc9d09 on R38's routed
database was cut off with its machine before its route ended.

1. Placement, tree and global route
===================================

Every stage up to the route has the inputs of R38 (commit f37e458), and at
the same thread count gave the same figures::

    [INFO FLW-1217] fabric_clk: 1 branches near the clock pin on trunk nodes of their own
    [INFO FLW-0990] CTS after repair slow: setup WNS 30.1 ps TNS 0.0 ps, hold WNS 21.0 ps
    [INFO FLW-0990] CTS after repair fast: setup WNS 202.6 ps TNS 0.0 ps, hold WNS 10.0 ps

The global route ended with no overflow and its repair at +27.3 ps on
``u_xbuf.u_bank_b3.u_ram/ce_in``. The detailed route ended with 0
violations.

2. ECO stage
============

::

    [INFO FLW-0990] ECO extract start slow: setup WNS 41.8 ps TNS 0.0 ps, hold WNS 20.1 ps
    [INFO FLW-0990] ECO extract start fast: setup WNS 206.1 ps TNS 0.0 ps, hold WNS -9.4 ps
    [INFO FLW-0977] fabric_clk mean arrival 220.6 ps over 309 registers, bound 100.0 ps
    [INFO FLW-0995] vt: setup 41.8 ps at u_pot_out.g_line[0].g_pos[7].pos_q[1]$_DFF_P_/SE, 4 cells to SLVT, now 45.1 ps
    [INFO FLW-0995] vt: setup 45.1 ps at u_xbuf.u_bank_b3.u_ram/ce_in, 34 tree buffers of its reference clock to SLVT, now 75.3 ps
    [INFO FLW-0993] 38 threshold-voltage swaps applied
    [INFO FLW-0990] ECO vt_apply start slow: setup WNS 53.9 ps TNS 0.0 ps, hold WNS 20.1 ps
    [INFO FLW-0978] hold -9.4 ps at u_kernel.u_store_int.u_ram/addr_in[6]: hold_eco1, hold_eco2 before u_kernel.u_store_int.u_ram/addr_in[6]
    [INFO FLW-0977] 51 hold buffers added on the routed block
    [INFO FLW-0982] ECO hold_pad: 94 signal nets routed again
    [INFO FLW-0990] ECO hold_pad slow: setup WNS 53.3 ps TNS 0.0 ps, hold WNS 23.8 ps
    [INFO FLW-0990] ECO hold_pad fast: setup WNS 211.7 ps TNS 0.0 ps, hold WNS 7.7 ps

The 34 buffers of ``fabric_clk``'s tree went to SLVT in one step: the
``scan_en`` paths count from that clock's reference register, and their
data paths were already SLVT. Every hold buffer went in front of its
endpoint's own pin, which had the setup room; the kernel stores' chip
enables took one each (``hold_eco21``, ``hold_eco28``).

3. Sign-off
===========

``make signoff`` gave **SIGNOFF PASS** (28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record) and wrote ``runs/signoff.csv``::

    slack | setup/func/SS  | 0.051132 ns (at least 0), scan_en to u_kernel.u_store_top.u_ram/ce_in
    slack | hold/func/FF   | 0.007733 ns (at least 0), u_kernel.read_addr_q[3]$_SDFFE_PN0P_/QN to u_kernel.u_store_int.u_ram/addr_in[3]
    clocks | port_skew/func/SS/core_clk   | 0.012562 ns (at most 0.04545), ...; 0 of 279 port registers over
    clocks | port_skew/func/SS/fabric_clk | 0.035828 ns (at most 0.1), ...; 0 of 309 port registers over
    goals | setup_slack_func_SS_ns | 0.051132 (at least 0.0455)
    goals | hold_slack_ns          | 0.007733 (at least 0.005)
    goals | clock_power_mw         | 5.2332 (at most 6.214)
    goals | clock_skew_ns          | 0.058455 (at most 0.08)
    ir | drop/VDD | 2.3597 % (at most 3)
    bench | run/test=reload | BENCH PASS
    mutants | all     | 29 of 30 caught
    mutants | control | 18 of 20 caught
    SIGNOFF PASS montuno_gce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at TT and FF reads +155.0 and +210.8 ps, hold at SS and TT +23.9 and
+15.0 ps; shift setup at SS +577.7 ps. The total power at the workload is
99.12 mW at TT, of which the clock trees take 5.23 mW.

The own checks ran beside it on the same database and all passed; the
reports ``clock-structure`` and ``store-paths`` (8 kernel-store paths and
10 SRAM clock pins a corner) were written and judge nothing:

=========================  ===============================================================
Check                      Result
=========================  ===============================================================
xsim, scan-shift           reset simulation; 8,276 flip-flops in 9 chains shifted
clock-tree (SS)            core_clk insertion 249 to 307 ps, skew 58 ps, SRAM clock slew at most 53.0 ps
hold-buffers               1,194 (limit 1,600): scan 334, functional 590, both 33, SRAM 236, port 1
eco-frozen                 6 of 6 items
ir-report                  VDD 2.33%, VSS 2.23%
vt-share                   3,762 SLVT of 53,985 cells with taps, 7.0%
check-floorplan            all checks
router-markers             no marker, pin access run afresh
check-stack                no shape above M7, none off the layer table
views, views-check         18 files; no model optimistic at SS, TT or FF; hand-off SDC of both modes at each corner read without the sign-off helper, 543 (func) and 511 (shift) port figures within 0.05 ps
spare-cells                882 spares in 42 islands, 1.55% of the cell area, reach 34.86 um
=========================  ===============================================================

The finished database holds 45,579 standard cells (882 of them spares),
8,406 taps, 91,805 fill cells and the 10 macros.

4. Release run
==============

``signoff run signoff/montuno_gce.toml --release`` on the same build, with
the ``record`` check against the figures that the run above wrote::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS montuno_gce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

5. Not run
==========

``make metal-eco`` with its trial script stopped at the script's own check
(``[ERROR FLW-1413] trial change: hold8390/A is not on _02867_``), since
the script names R27's cells and nets. No metal-only change was tried on
R39. DRC ran on 88 of the die's 440 windows that the deck samples.

.. image:: img/routed_r39.png
