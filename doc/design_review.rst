.. ============================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ============================================================================

=============================
Montuno-GCE design review
=============================

1. Scope
========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was taken from a later
reading of the plan and the requirements. Each finding below was worked
through against the plan, fixed where it held, and is covered by the test or
run named in its row. The runs are the testbench runs of ``tb/montuno_gce_tb.sv``
(named by their ``+test`` value), the reference model's checks in ``model/``
and the flow's checks.

2. Findings
===========

The table lists each finding with its failing case, severity, the fix or the
reason for none, and the test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - At two lanes the x passes run one transform at a time and the y and z
       passes four interleaved, so pass 6 must wait for pass 5 to drain and a
       tile took 12,309 cycles.
     - Serious
     - Pass 5 transforms only z = 4 to 11 and pass 6 only y, z = 4 to 11. The
       sequencer inserts 24 bubble cycles after pass 5 and 8 after pass 1.
       The kernel stage stays in the pipeline in every pass. A tile takes
       9,760 cycles.
     - ``model/schedule.py``; bench ``workload`` (``FIGURE tile_cycles``)
   * - R2
     - Pass 1 has no tile maximum, so one tile exponent forces a 12-bit shift
       and a tile with one charge of 1,000 LSB gives zero potentials.
     - Serious
     - Each x line is normalized by its own exponent (4 bits per line). Pass 2
       aligns lines to their plane and pass 3 planes to the tile.
     - Bench ``precision`` (small charge, full-scale lines); ``model/accuracy.py``
   * - R3
     - A read is issued, the stall sets, and the macro outputs go unknown
       before the lane register loads them.
     - Serious
     - The buffer and kernel macro clocks sit behind the engine's stall gate,
       so a read in flight holds its data. Note that the engine stalls only
       when the output queue is full, which happens while pass 6 produces
       potentials, so stalls begin only in pass 6 and in the first slots of
       the next tile's pass 1.
     - Bench ``stalls``
   * - R4
     - A core reset while stalled leaves gated registers at mid-pass values.
     - Serious
     - The synchronized reset of each domain opens every functional clock
       gate.
     - Bench ``core_reset_stalled``
   * - R5
     - The first AHB transfer after the fabric reset is lost behind a
       synchronizer.
     - Serious
     - The slave uses ``ahb_hresetn`` directly, timed as an AHB input.
     - Bench ``ahb_reset``
   * - R6
     - The catch-all port budget bound the scan ports in func mode to 2.0 ns.
     - Serious
     - The catch-all budget binds shift mode only; scan ports have 0.3 ns in
       func mode; every crossing bound is at most 0.909 ns.
     - ``signoff run --early`` in both modes in CI
   * - R7
     - The macro walls did not fit the outline beside the keep-out.
     - Serious
     - Pin channels of about 10 um, both wall columns facing the engine, set B
       west of the keep-out's x range, the south band under the spine only.
       The floorplan script fails when the regions do not fit.
     - CI floorplan check on the placed database
   * - R8
     - The IR drop was measured with a feed along whole pin shapes that the
       chip grid cannot provide without M8 and M9.
     - Serious
     - The supply pins are the M7 strap ends on the north and south edges,
       and the straps are sized for that feed.
     - The flow's IR analysis; sign-off ``ir``
   * - R9
     - At four lanes one frame of pass 3 needs 16 kernel values.
     - Minor
     - Two kernel reads per frame at four lanes. Four lanes are not built.
     - Not covered: four lanes are not built
   * - R10
     - The cell ceiling of 100,000 lets synthesis reach 83% utilization
       without a size failure.
     - Minor
     - No change. The design is held to its size by the lane count and the
       project's own count, and utilization by the floorplan check.
     - Cell count in ``runs/``; CI floorplan check
   * - R11
     - After ``core_rst_n`` alone, a source that was not reset resumes in
       mid-tile, and every later tile is misaligned without an error.
     - Serious
     - ``tile_last`` frames each tile. An early ``tile_last`` or a missing one
       breaks the tile, which is discarded, and the next beat starts a tile.
     - Bench ``core_reset`` and ``gaps``
   * - R12
     - A gap after the first line of the next tile stalls the engine with the
       previous tile's last potentials inside, which deadlocks a source that
       waits for them.
     - Serious
     - The engine never stalls for input. Pass 1 issues empty slots while no
       line is ready, so the previous tile drains.
     - Bench ``gaps`` (unlimited gap after one line)
   * - R13
     - ``ahb_hresetn`` during a kernel load clears the payload while the core
       samples it, and a wrong word is written.
     - Serious
     - The payload registers are outside the reset and change only when the
       four-phase handshake is idle on both sides. The acknowledge
       synchronizer keeps running through the fabric reset.
     - Bench ``ahb_reset``
   * - R14
     - ``core_rst_n`` during a kernel load leaves the AHB slave waiting for an
       acknowledge that never comes.
     - Serious
     - KCMD completes at once and the load's state is in STATUS.LOAD_BUSY.
       Core-domain accesses are refused while CORE_RESET is set. After the
       core reset the destination sees the held request again and repeats
       the same write.
     - Bench ``core_reset``
   * - R15
     - The input shift of a pass is needed before the previous pass's maximum
       is known, since the passes overlap.
     - Serious
     - The shift chosen from the previous pass's maximum is applied at the
       engine output, and the maximum detector sits two stages ahead of the
       shifter. The datapath holds the full growth of one transform.
     - Model and bench bit-exact in every run

3. Clock tree of release 1.1
============================

The planned clock tree (specification, section 9.4) was reviewed before it
was built, by a reviewer who had no part in the plan and was given only
the requirements and that section, and who broke it by concrete cases. The
table lists each finding with the fix or the reason for none, and the check
or run that covers it. Run R17 is the first build of the planned tree.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - Three trunk levels of at most four loads cannot reach 73 branches,
       and the sinks span more than the top level's 200 um, so the stated
       insertion fits four levels, not three.
     - Serious
     - The section gives the level count of the built tree (four trunk
       levels at ``core_clk``) and its insertion from run R17, not a count
       assumed in advance.
     - Own clock-tree check, insertion at SS on the routed block; R17
   * - C2
     - The flow's tree builder has no fixed levels, per-level fanout or gate
       copies, so it cannot build the plan.
     - Serious
     - The tree is built by the project's own script in the tree stage,
       which clusters, places and sizes every driver and copies the gates;
       the flow's builder is not run.
     - Own clock-structure check (levels and cells of each tree); R17
   * - C3
     - Gated and plain drivers share each level but are balanced at SS
       only; an ICG's clock arc need not scale like a buffer's at FF, which
       would skew gated against ungated sinks there.
     - Moderate
     - The copies are LVT like the buffers. The arrival of each sink class
       is reported at SS and FF.
     - Own clock-tree check at SS, TT and FF; sign-off hold at FF; R17
   * - C4
     - Gate copies are clocked up to 130 ps before the registers that
       drive their enables, and the engine enable reaches about 50 copies
       across the core, so enable setup is short.
     - Moderate
     - The enable nets are repaired for slew and fanout right after the
       tree is built, and timing repair then sees each copy's enable check
       (2,050 ps of slew on the engine enable without that repair in R17).
     - Sign-off ``slack`` (clock-gating checks included)
   * - C5
     - An SRAM on a leaf of its own can run early or late against the lane
       registers, which costs the one-cycle bank read path its margin.
     - Serious
     - The SRAM's leaf hangs on the nearest loaded branch of its class, and
       the leaf balance includes it. The SRAM clock arrivals and the
       kernel-store paths are reported for each corner.
     - Own store-paths and clock-tree checks; sign-off setup at SS
   * - C6
     - The north-row SRAM clock pins lie at the core's top edge, so a
       driver 4 um above the pin is outside the core.
     - Serious
     - The driver stands 4 um to the side of the macro at the pin's height,
       inside the core, as the section now says; the stub to its branch is
       measured in the run record.
     - Sign-off ``placement``; R17
   * - C7
     - Port registers at the ends of the longest wires may leave the
       45.45 ps window around the mean once derated.
     - Serious
     - No fix in the plan: the window is judged as sign-off judges it, at
       each corner with its own mean.
     - Sign-off ``clocks``; own clock-tree check
   * - C8
     - About 450 scan hops cross leaves and may need several hundred hold
       buffers.
     - Moderate
     - Chains stay ordered by leaf (section 10). The hold buffers on scan
       inputs are counted apart.
     - ``make hold-buffers`` (bound 1,600); sign-off shift hold
   * - C9
     - The flow repairs setup to 0 ps and hold to 10 ps, short of the
       +45.5 ps setup target, and TT hold is not repaired.
     - Serious
     - The ECO stage's threshold swaps now aim at +45.5 ps of setup at SS
       and +5 ps of hold at FF. TT lies between the two and is judged by
       sign-off.
     - Sign-off ``goals`` and ``slack``
   * - C10
     - Static drop at the tree cells slows them unevenly, which no timing
       run includes.
     - Minor
     - Not fixed. The drop is bounded by the 3% limit at the workload;
       its effect on skew is not analysed.
     - Sign-off ``ir``; own IR report (not a delay analysis)
   * - C11
     - A leaf pushed to its smallest size may exceed 60 ps of slew at its
       pins, since the balance has no slew bound.
     - Moderate
     - Not fixed in the balance. Slew is judged after the tree step.
     - Sign-off ``clocks`` (TT); own clock-tree check (SRAM pins at SS, TT
       and FF)
   * - C12
     - Default-rule trunk wires beside switching buses gain coupling that
       no timing run here analyses.
     - Moderate
     - Not analysed: sign-off has no crosstalk analysis. The default rule
       is kept so that the router leaves no marker on the reloaded block.
     - Own router-markers check
   * - C13
     - Resizing cannot slow the lightest drivers below the smallest size,
       and upsizing a leaf loads its branch after the branch was balanced.
     - Moderate
     - The balance prints the farthest driver of each level each round.
       In R27 the lightest leaves stayed up to 66 ps early and set the
       skew at SS (92.1 ps); since then a leaf still more than 20 ps
       before the leaves' mean gets BUFx2 delay buffers in series at its
       input (section 9.4), and a gate copy below a second gate takes at
       most 12 sinks. On R27's placement that gave 21 buffers on 19
       leaves and estimated sinks within 285 to 334 ps (R29's tree step).
     - Own clock-tree check, skew at SS on the routed block
   * - C14
     - A chain that crosses from fabric_clk to core_clk would hop between
       unbalanced trees in shift mode.
     - Moderate
     - No chain crosses a domain (section 10). Crossings are bounded by
       ``set_max_delay -ignore_clock_latency`` (section 9.3).
     - Sign-off ``crossings``; shift hold at FF
   * - C15
     - The engine gate stays open in the workload, so the power saving
       rests on the tree's own cells and the idle gated groups.
     - Moderate
     - The saving is measured, not assumed: a goal bounds the clock power
       at 6.214 mW.
     - Sign-off ``goals`` (``clock_power_mw``)

Findings of run R18
-------------------

The first routed build of the planned tree (R18) showed four faults that
the review above did not name. Each is listed with its fix and the run that
judged it (runs R19 and R20).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C16
     - Gate copies took their test enable from a register's scan-enable
       net, eight buffers below ``scan_en``, and the DC gates need 80 to
       97 ps of test-enable setup at SS: -7.6 ps against the 909 ps bound.
     - Serious
     - The copies' test enables get a tree of their own from the port's
       input buffer (specification, section 9.4). A tree rebuilt for all
       8,545 scan-enable pins was slower on estimated wires (-98.4 ps) and
       was dropped.
     - Sign-off ``slack``; R19
   * - C17
     - Every ``scan_en`` path counts from fabric_clk's mean arrival, which
       three trunk levels put at 253 ps at SS, so about 3,000 test enables
       lay under the +45.5 ps setup target.
     - Serious
     - fabric_clk's trunk clusters by count alone: one trunk node, 36.5 ps
       earlier on estimated wires.
     - Sign-off ``goals``; R20
   * - C18
     - The flow, with both corners in one session, read input port hold
       about 15 ps better than sign-off (``scan_in[5]``: +10.0 ps against
       -4.7 ps at FF).
     - Serious
     - Input port paths under 20 ps of hold get a buffer before their
       endpoint in the tree stage; those buffers count as hold buffers.
     - Sign-off ``slack`` (hold at FF); ``make hold-buffers``; R19
   * - C19
     - The router check, on stored access points, stopped with signal 6 on
       cells that the ECO stage swapped, so no marker count existed.
     - Moderate
     - Pin access runs afresh in the check: no marker on R18.
     - Own router-markers check; R18

Findings of runs R19 to R21
---------------------------

R19's sign-off, R20's tree stage and R21's ECO stage showed three more
causes. Each is listed with its fix and the run that judges it (run R21).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C20
     - SRAM inputs lose more hold in routing than the 10 ps hold margin
       leaves: an SRAM address read +10.0 ps at FF at global route, +2.5 ps
       at the ECO stage's first extraction and +3.6 ps at sign-off, against
       the +5 ps target.
     - Moderate
     - SRAM inputs under 20 ps of hold get a buffer in front of them in the
       tree stage, where the pin keeps 60 ps of setup; those buffers count
       as hold buffers.
     - Sign-off ``goals`` (``hold_slack_ns``); ``make hold-buffers``; R21
   * - C21
     - The tree stage's setup repair stops once every endpoint meets its
       margin: with 30 ps, R20 stopped at +30.0 ps, below the +45.5 ps
       target, with the route's gain of about 5 ps still to come.
     - Moderate
     - The tree and global-route repairs aim at 50 ps.
     - Sign-off ``goals`` (``setup_slack_func_SS_ns``); R21
   * - C22
     - A hold hop between the leaves of two copies of one clock gate,
       48 ps apart at FF, with one LVT inverter as its data path, held by
       +3.6 ps, and neither threshold swap could raise it without losing
       setup elsewhere.
     - Moderate
     - The ECO stage's last step puts a buffer before each endpoint still
       under +5 ps and routes the block again.
     - Sign-off ``goals`` (``hold_slack_ns``); R21

4. Spare cells of release 1.2
=============================

The plan for spare cells and metal-only changes (Montuno-GCE design
specification, section 12) was reviewed by a reviewer who had only the
requirements and that section, and who broke it by concrete cases. The
findings are listed with the fix taken into the plan and what covers it. A
trial metal-only change with a spare buffer was run on R27's finished
block (R31); the cases that need a spare flip-flop stay open in the last
column.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A spare flip-flop that must join a gated branch: one more sink on a
       leaf of 24 makes it up to 16 ps later at SS and 7 ps at FF, and
       the island's clock gate hung on a leaf net clocks the flip-flop
       about 30 ps late.
     - Moderate
     - Section 12.4 defines the register's class (same clock, same gates),
       gives both costs, and requires the change's sign-off to time every
       path through the leaf, with hold pads from the island's buffers.
       Joining the island's gate to the tree at the tree stage was not
       taken, since it adds 42 clock pins to every release.
     - Open: a trial change with a gated state bit
   * - S2
     - A spare gate on a bank-path net: those paths have far less than the
       slack that a spare 40 um away costs, and a fault in the 128-bit
       data needs hundreds of cells.
     - Major
     - Section 12.5 puts bank-select faults into the select's control one
       cycle ahead and the data out of reach of a metal-only change.
     - Plan text only
   * - S3
     - Targets that fall on an SRAM or in the keep-out move, and the reach
       was only to be judged after placement.
     - Moderate
     - Islands take the nearest free stacked runs (12.0 um at most on the
       release 1.1 floorplan), and the spare check can run on the placed
       database as well as on the finished one.
     - ``make spare-cells``; R22
   * - S4
     - A used spare flip-flop left out of the chains breaks full scan, and
       ``SDFHx1`` adds an inversion to a chain.
     - Major
     - Section 12.4 stitches every used spare flip-flop into its leaf's
       chain in the same change and runs the scan shift simulation with
       the new length and polarity.
     - Open: a trial change
   * - S5
     - IR drop of the islands.
     - Minor
     - None needed: about 10 uW of leakage in all.
     - ``make ir-report``; R22
   * - S6
     - The tree script could take the spare flip-flops and gate as sinks,
       and the gate copies' test-enable tree as gates.
     - Major
     - The tree finds its sinks by tracing the clock nets, where no spare
       pin lies, and the test-enable tree skips ``spare_*`` cells.
     - ``make spare-cells`` (every spare input on a tie net); R22
   * - S7
     - The reach of 40 um left out the spare's own delay, so a path needs
       164.5 ps of slack, not 129 ps.
     - Moderate
     - ``scripts/spare_reach.tcl`` times the cost against a path without
       the spare, and section 12.2 gives 119 ps at 40 um and the share of
       endpoints (89.1%) that can take it, clock-gate enables included.
     - ``scripts/spare_reach.tcl``
   * - S8
     - The kinds lacked AOI and OAI gates, a stronger driver and enough
       inverters for an enabled state bit with a reset.
     - Moderate
     - Each island gains ``AOI21x1``, ``OAI21x1``, ``BUFx4`` and two more
       ``INVx2`` (2.55 um2, 1.57% of the cells in all).
     - ``make spare-cells``
   * - S9
     - One tie cell for every input: its fanout, and the leakage of NOR,
       OR and buffer inputs held low.
     - Minor
     - NOR, OR and buffer inputs go to the island's tie-high cell, so the
       ties drive 33 and 8 pins.
     - ``make spare-cells``; sign-off ``timing`` (capacitance)
   * - S10
     - Spares made in the RTL are swept by synthesis, the floorplan's tie
       repair splits tie nets, and buffer removal can take the spare
       buffer.
     - Major
     - Spares are made after global placement, after the tie repair and
       before buffer removal, and are marked don't-touch in the same step.
     - ``make spare-cells``; R22
   * - S11
     - The unclocked spare flip-flops could show as unconstrained endpoints.
     - Moderate
     - Their clock pins are tied low. Whether sign-off then counts them as
       unconstrained endpoints is judged on the placed database.
     - CI's early sign-off on the placed database; R22
   * - S12
     - The change's sign-off: the spare check fails on a changed database
       by construction, and the used spare flip-flops do not match the new
       registers by name.
     - Moderate
     - Section 12.4 gives the spare check the change's list of used spares
       (``SPARE_CELLS_USED``) and maps the flip-flops to the new registers
       by name.
     - R31: a trial change with one spare buffer passed the frozen check
       (no cell added, removed, resized or moved, 3 nets rerouted); the
       spare check failed on it without the list and passed with it. Open:
       no whole sign-off of a changed database, and no equivalence with
       a used spare flip-flop

5. Setup and hold of release 1.2's builds
=========================================

The release 1.2 builds R27, R30 and R32 and the ECO trial R33 showed four
more causes; R35 is the build with the fixes. Each is listed with its fix and what judges it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The tree's balance sized clock gate copies up to ``ICGx8DC``, whose
       test-enable setup is 80 to 97 ps at SS against 45 to 50 ps for
       ``ICGx2`` to ``ICGx5``, and their test enables made the worst setup
       paths: the lane gate copies at the leaf level in R27 (+36.3 ps),
       the engine gate copies at the branch level in R30 (+34.9 ps).
     - Serious
     - Leaf and branch gate copies stop at ``ICGx5``, and a gated branch
       drives at most four leaves (specification, section 9.4).
     - R32's sign-off: no clock gate on a path under the +45.5 ps target
   * - B2
     - The placement repair builds the scan-enable tree by slew alone: in
       R32 it took 290 ps at SS from the port to the farthest scan enables,
       with stages of up to 90 ps over wires of 60 um and more, and 889
       scan-enable pins lay under the +45.5 ps target (+34.8 ps).
     - Serious
     - A tree built by place from the port, with nodes at the point of
       their region nearest to their driver and repeaters at most 50 um
       apart (specification, section 10).
     - On R32's global placement with estimated wires: worst scan-enable
       path +100.2 ps before, +186.3 ps after. R35's sign-off: setup at
       SS +57.3 ps against the +45.5 ps target
   * - B3
     - Sizing on the routed block does not shorten a long wire, and the
       rerouted nets of the resized drivers lost more than sizing gained
       (R33: +35.5 ps to +28.6 ps).
     - Moderate
     - The ECO stage's repair rounds stay off (``ECO_ROUNDS`` 0).
     - R33
   * - B4
     - The hold step's threshold, 3.5 ps above the target, was below the
       gap between the step's extraction and sign-off in R30: an input
       port path read +8.6 ps in the step and +4.80 ps at sign-off.
     - Moderate
     - The threshold lies 4.0 ps above the target (specification,
       section 9).
     - Sign-off ``goals`` (``hold_slack_ns``); R35: +9.04 ps at FF, where
       the step's own extraction read +9.0 ps
   * - B5
     - The ECO stage's route of the changed nets can stop on a pin of an
       unchanged net without an access point (DRT-1231), and can end with
       violations against unchanged nets' wires, which no step checks: R34's
       hold step with 28 buffers left 25 (4 shorts).
     - Serious
     - On DRT-1231 the named pins' nets lose their wires and the route runs
       again (``flow/eco.tcl``). Open: reading the router's violation
       report after the route, routing the named nets again and failing on
       any violation left.
     - R34 (retry seen working); the rest open
