.. ============================================================================
.. README.rst : table of implementation runs
.. ============================================================================

===================
Montuno-GCE runs
===================

1. Table of runs
================

Each run is listed with the furthest stage it reached. Timing is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 27 ps of setup uncertainty, ideal
clocks before the clock tree; hold is at the fast corner. Overflow is from
the global-route estimate. R08's, R11's, R13's, R14's, R15's, R16's, R18's, R19's, R21's, R22's, R27's, R30's, R32's, R35's and R39's figures are sign-off's, on the extracted
layout; R12's are the ECO stage's first extraction; R28's, R31's and R33's are the ECO step's own extraction, and R36's, R37's and R38's the ECO stage's own extraction at its end; R09's are the ECO stage's own extraction, read back for each
corner, and R10's are from before the tree step's repair, where it was
stopped; R17's and R20's are the tree or global-route stage's own, on estimated wires. DRC counts the errors that sign-off judges. Cells count standard cells without
taps or fill.

=====  ===========  ===============  ===========  ==========  ==========  ========  =====  =================
Run    Commit       Stage reached    WNS func     TNS func    Hold func   Overflow  DRC    Cells
=====  ===========  ===============  ===========  ==========  ==========  ========  =====  =================
R01    pre-commit   placement        -1,027 ps    -7,094 ns   n/a         n/a       n/a    n/a
R02    pre-commit   placement        -241 ps      n/a         +8.4 ps     0         n/a    41,904 cells
R03    see record   bench sign-off   n/a          n/a         n/a         n/a       n/a    n/a
R04    e575c2c      placement        -7.2 ps      -18.5 ps    +8.0 ps     n/a       n/a    41,810 cells
R05    pre-commit   global route     -36.6 ps     -160.5 ps   +1.7 ps     0         n/a    51,768 cells
R06    e7eed85      clock tree       -35.8 ps     -27,512 ps  +9.2 ps     n/a       n/a    50,998 cells
R07    a7271ee      global route     -34.9 ps     -25,258 ps  n/a         0         n/a    50,990 cells at CTS
R08    2641df3      sign-off         -27.0 ps     -1,554 ps   -3.3 ps     0         0      52,186 cells routed
R09    see record   ECO trial        -22.0 ps     -1,162 ps   +7.8 ps     n/a       n/a    on R08's database
R10    f3cd416      clock tree       -355.5 ps    -988 ns     -214.5 ps   n/a       n/a    44,356 cells at CTS
R11    7cfab2f      sign-off         -4.2 ps      -5.9 ps     -12.1 ps    0         0      52,266 cells routed
R12    451a954      ECO (failed)     -11.6 ps     -49.0 ps    -0.7 ps     0         n/a    47,059 cells at CTS
R13    36a5f3f      sign-off         -19.1 ps     -52.7 ps    +0.06 ps    0         0      47,502 cells placed
R14    8d9c119      sign-off         -17.4 ps     -96.5 ps    -0.4 ps     0         0      47,499 cells placed
R15    14de279      sign-off (PASS)  +18.8 ps     0 ps        +0.23 ps    0         0      47,513 cells placed
R16    721ac61      sign-off (PASS)  +18.8 ps     0 ps        +0.24 ps    n/a       0      47,515 cells placed
R17    c67938f      clock tree       -4.5 ps      -221.4 ps   +9.8 ps     n/a       n/a    44,287 cells at CTS
R18    c67938f      sign-off (FAIL)  -7.6 ps      -28.7 ps    -4.7 ps     0         0      44,485 cells placed
R19    11269a8      sign-off (open)  +12.4 ps     0 ps        +3.6 ps     0         0      44,097 cells placed
R20    e7fbe8d      global route     +29.7 ps     n/a         +10.0 ps    0         n/a    43,908 cells at CTS
R21    fa6787d      sign-off         +49.7 ps     0 ps        +5.0 ps     0         0      44,129 cells placed
R22    397398a      sign-off         +49.7 ps     0 ps        +5.0 ps     0         0      44,129 cells placed
R23    618b479      placement        n/a          n/a         n/a         n/a       n/a    882 spares in 42 islands
R24    a87c051      ECO trials       +46.7 ps     n/a         +5.5 ps     n/a       0      one buffer, 2 nets rerouted
R25    b23d847      global route     -12.5 ps     n/a         n/a         n/a       n/a    44,980 cells at CTS
R26    8bb0712      clock tree       +20.6 ps     n/a         +10.0 ps    n/a       n/a    n/a
R27    330ddde      sign-off (open)  +36.3 ps     0 ps        +8.6 ps     0         0      45,054 cells placed
R28    see record   ECO trial        +34.6 ps     n/a         +8.6 ps     n/a       n/a    90 resized, 115 nets rerouted
R29    f5ef459      global route     +25.9 ps     n/a         +10.0 ps    0         n/a    on R27's placement
R30    457fa64      sign-off (open)  +34.9 ps     0 ps        +4.8 ps     0         0      45,158 cells placed
R31    see record   metal-only ECO   +35.9 ps     n/a         +8.6 ps     n/a       n/a    one spare used, 3 nets rerouted
R32    4418399      sign-off (open)  +34.8 ps     0 ps        +8.5 ps     0         0      45,370 cells placed
R33    see record   ECO trial        +28.6 ps     n/a         +8.6 ps     n/a       n/a    109 resized, 134 nets rerouted
R34    ff49c6e      ECO (failed)     +35.5 ps     n/a         +9.0 ps     n/a       25     on R32's routed database
R35    7e0b14d      sign-off (PASS)  +57.3 ps     0 ps        +9.0 ps     0         0      45,329 cells placed
R36    594e2da      finish (open)    +29.4 ps     0 ps        -15.9 ps    0         n/a    46 hold buffers
R37    see record   ECO trial        +29.4 ps     0 ps        +5.1 ps     n/a       n/a    52 hold buffers, 95 nets rerouted
R38    f37e458      finish (open)    +40.8 ps     0 ps        +7.5 ps     0         n/a    50 hold buffers
R39    ebc9d09      sign-off (PASS)  +51.1 ps     0 ps        +7.7 ps     0         0      45,579 cells placed
=====  ===========  ===============  ===========  ==========  ==========  ========  =====  =================

2. Records
==========

* ``R01.rst`` : first placement of the full RTL
* ``R02.rst`` : placement with the sized grid and crossing bounds
* ``R03.rst`` : testbench, coverage and mutants in sign-off
* ``R04.rst`` : placement from a clean checkout, every crossing bounded
* ``R05.rst`` : clock tree and global route
* ``R06.rst`` : clock tree with scan_en timed against fabric_clk
* ``R07.rst`` : the tile input's port stage through global route
* ``R08.rst`` : first routed database, GDS and whole sign-off run
* ``R09.rst`` : ECO trials on R08's routed database
* ``R10.rst`` : a fanout limit for the scan-enable tree, stopped at the tree step
* ``R11.rst`` : scan-enable split, SRAM clock buffers, balance and ECO, to sign-off
* ``R12.rst`` : scan chains ordered by clock leaf, slew-bounded balance, ECO rounds
* ``R13.rst`` : own tree buffers for late port groups, the ECO's repair rounds, sign-off
* ``R14.rst`` : far clock pins moved to a nearer leaf, own buffers for late launches, routed and signed off
* ``R15.rst`` : late captures, own stub buffers, threshold-voltage swaps in the ECO
* ``R16.rst`` : clock ECO on the kernel stores' SRAM clock pins, fitted timing views (release 1.0.1)
* ``R19.rst`` : copies' test-enable tree, repair margins, port hold padding; R20's shorter fabric_clk tree
* ``R21.rst`` : SRAM input hold padding and a 50 ps setup margin, to sign-off
* ``R22.rst`` : release 1.1 rebuilt from its commit in an empty build folder
* ``R23.rst`` : spare islands placed before placement
* ``R24.rst`` : the ECO stage routes only the nets it changes, on R21's databases
* ``R25.rst`` : first release 1.2 build, islands before global placement
* ``R26.rst`` : release 1.2 build with the islands after global placement
* ``R27.rst`` : release 1.2, spare islands and one fabric_clk trunk node
* ``R28.rst`` : one ECO repair round on R27's databases, in the global router's incremental session
* ``R29.rst`` : delay buffers for early leaves, on R27's placement
* ``R30.rst`` : release 1.2 build, delay buffers for early leaves
* ``R31.rst`` : trial metal-only change on R27's finished block
* ``R32.rst`` : release 1.2 build, branch gate copies stopped at ICGx5
* ``R33.rst`` : one ECO repair round on R32's databases
* ``R34.rst`` : release 1.2 rebuilt from R32's routed database
* ``R35.rst`` : release 1.2 build with the scan-enable tree built by place
* ``R36.rst`` : first layout of the ENABLE and KEXP change
* ``R37.rst`` : ECO trial of the hold step with buffers in series
* ``R38.rst`` : layout of the ENABLE and KEXP change with the near-branch trunk node
* ``R39.rst`` : release 1.3, the ENABLE and KEXP change laid out and signed off
* ``VIEWS.rst`` : hand-off views of R11 and their read-back

3. Recorded figures
===================

``signoff.csv`` holds the main figures of the last whole sign-off run of
each configuration. It is written by ``signoff run --record`` and not
edited. The rows of ``montuno_gce`` were written by the whole sign-off run
of R39 at commit ebc9d09 (``make signoff SIGNOFF_FLAGS=--record`` in a clean
clone), and the sign-off check ``record`` compares later runs with them.
R22 was compared with the rows that R21 had written, and R39's release run
with its own.
The rows of ``montuno_gce-eco`` are from the clock ECO's first whole run in
R16 (release 1.0.1), whose configuration later releases no longer carry.
