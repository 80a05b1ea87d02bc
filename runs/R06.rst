.. ============================================================================
.. R06.rst : clock tree with scan_en timed against fabric_clk
.. ============================================================================

=====================================================
R06 : clock tree with scan_en timed against fabric_clk
=====================================================

This run rebuilt the block from synthesis (commits f5cb4e7 to e7eed85, the
RTL of R04, eight threads, ``build/flow/base``) with three changes: the
``scan_en`` port timed against fabric_clk alone and bounded into core_clk,
the fixed outline in the floorplan script, and the tree step's move of late
port-path register groups (``flow/cts_balance.tcl``). It was stopped during
global route, because the clock-tree figures called for an RTL change at
the tile input (R07).

The tree balance found the sixteen slot gates of the tile input 47 to 81 ps
after core_clk's mean arrival and moved fourteen of them onto earlier
nets of the delay chain that feeds them::

    [INFO FLW-0976] u_tile_in.g_buffer\[1\].g_slot\[7\].u_gate.u_icg/CLK: 52 port registers
                    80.9 ps after the core_clk mean, now on delaynet_21_core_clk (66.5 ps earlier)
    [INFO FLW-0977] core_clk mean arrival 552.7 ps over 7798 registers, bound 45.4 ps
    [INFO FLW-0978] 14 clock pins moved toward the root

Timing at the slow corner, from the tree step's own report::

    [INFO FLW-0990] CTS before repair slow: setup WNS -205.8 ps TNS -539403.7 ps, hold WNS -111.7 ps
    [INFO FLW-0990] CTS after repair slow: setup WNS -35.8 ps TNS -27512.0 ps, hold WNS 10.7 ps
    [INFO FLW-0990] CTS after repair fast: setup WNS 177.4 ps TNS 0.0 ps, hold WNS 9.2 ps
    [INFO FLW-0991] CTS after repair: 50998 cells, 7274 um2

A timing session on ``4_cts.odb`` (placement parasitics, the committed
constraints) split the setup misses by endpoint::

    SE: 1895 endpoints, TNS -26478.8 ps ; D: 48, -755.0 ps ; other: 16, -245.0 ps

Diagnosis:

* The scan enable pins of core_clk now take the one-period bound from
  fabric_clk: the delay counts from fabric_clk's mean arrival (260 ps) plus
  300 ps outside, so the buffer network from the port to about 8,200 pins
  has 290 ps less the flip-flop's 56 to 59 ps scan-enable setup. Placement's
  repair had built it as a chain of eight buffers (316 ps from the port to
  the farthest pin), and the tree step's repair left 2,010 endpoints at up
  to -34.8 ps. Before this change the same pins read -444 ps (R05). A
  balanced buffer tree built by script at the tree step was tried on the
  R05 placement and gave no gain under placement parasitics (683.7 ps at the
  latest pin against 738.9 ps, but 228 ps on the long root wire once the
  logic loads were split off), so it was not kept; the pins are left to the
  flow's repair at each later stage.
* The enables of the tile input's slot gates come from the ``tile_valid``
  port through the beat logic, and the gates' clocks arrive ahead of their
  registers, the more so after the move: -23 to -27 ps at the gates. R05
  had the beat counter and line exponent from the port at -9 and -35 ps at
  global route. This led to the port stage in the tile input (commit
  ec51a2f), after which no port path has logic.
* The tree step's repair inserted 4,978 hold buffers (4,242 in R05); the
  worst hold before repair was -118.2 ps at an SRAM address pin.

Figures of this run are superseded by R07; none is quoted in the README.
