Release 1.1
===========

Release 1.1 is commit 90260bd. It has the function, ports, outline, floorplan
zones, channel windows, latency (80 cycles) and update interval (44 cycles) of
release 1.0, and draws a fifth less power on the locked workloads: the SRAMs
are clocked only on an access, two delay lines of the tile became rings, the
storage bus and the chain input registers hold still between uses, and the
tile's hold repair keeps a smaller margin (run records Power of release 1.0 and
Power recovery for release 1.1).

Record runs
-----------

The whole sign-off runs with ``--record`` on the final layouts renewed
``runs/signoff.csv`` before the release commit. The tile ran at commit 5eb5f18
in ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` (738 s), with its
measure, view check and scan shift on the same layout, and the top at commit
ca0361c (2,055 s), after the top's pins were placed from the committed pin map:

.. code-block:: text

   SIGNOFF PASS rls_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=11.394 period_ns=1 setup_slack_ns=0.032299 hold_slack_ns=0.007246 ...
   SIGNOFF PASS rls_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=118.49 period_ns=1 setup_slack_ns=0.093566 hold_slack_ns=0.012859 ...
   measure: 7 passed, 0 failed            (tile)
   views: 720 passed, 0 failed            (tile)
   scan shift: 5036 passed, 0 failed      (tile)
   measure: 14 passed, 0 failed           (top)
   floorplan: 22 passed, 0 failed         (top)

On the same layouts, ``make handoff`` passed its 10 checks, the ``sdc`` check
with 960 figures of the tile and 2,236 of the top, every one 0.000 ps from the
committed constraints. The first flat-timing run on them passed 1,907 of 1,922
figures: the 15 paths from u_tile_7's ``scan_out`` pins to the top's ports
differed by 10.6 to 12.3 ps, because the flat side counted their output budgets
from a register 13.1 ps earlier than the view side's. The flat side now takes
the view side's register (commits 1b62a77 and 972696a). Run again on the same layouts,
it passed:

.. code-block:: text

   flat-timing: 1922 passed, 0 failed
   port budgets at SS on the flat run count from u_west.u_correlator_bank.spare[5][15]$_DFF_P_/CLK (core_clk, mean arrival 309.28 ps)
   port budgets at SS on the view run count from u_west.u_correlator_bank.spare[5][15]$_DFF_P_/CLK (core_clk, mean arrival 322.38 ps)

The largest difference is now 2.6 ps, at the hold of ``chain_in_valid`` into
u_tile_0 at FF. The mean arrival printed is still each side's own mean.

The tile's mutant check left the three mutants of release 1.0 alive (two in
the stored entry's code decode, one in the drain sequence) and the top's the
three of release 1.0 (the correlator bank's ``negate_sum[0]`` and two in the
checkpoint unit's replay control), each at the same statement. No mutant of
the changed RTL survived.

Release runs
------------

The first release commit, fe195a1, ran ``env -i HOME=$(mktemp -d) PATH=$PATH
make signoff RELEASE=1 THREADS=8`` on a fresh clone with an empty build folder
in 53 minutes. Both sign-off runs ended in SIGNOFF PASS under the release bars,
with the recorded figures, and measure, view check and scan shift passed at both
levels, but flat timing stopped at once: make started the flat session of the
slow corner before the view session whose reference registers it reads, since
a pattern rule had given the order and the sessions have an explicit rule of
their own. In the main checkout the view figures had been there from the run
before. Commit 90260bd gives each flat session its view session as a
prerequisite and is the release.

.. code-block:: text

   PASS tile-layout (131 s)
   PASS tile-signoff (686 s)
   PASS tile-measure (13 s)
   PASS tile-views (15 s)
   PASS tile-scan-final (3 s)
   PASS top-layout (184 s)
   PASS top-signoff (2077 s)
   PASS top-measure (15 s)
   FAIL top-flat-timing (46 s), log in build/signoff/top-flat-timing.log
       Error: flat_timing.tcl, 103 couldn't open "build/rls_top/flat_timing/view_slow/figures.txt": no such file or directory
   PASS top-scan-final (7 s)
   signoff: 9 passed, 1 failed

The fresh clone of commit 90260bd ran ``env -i HOME=$(mktemp -d) PATH=$PATH
make signoff RELEASE=1 THREADS=8`` with an empty build folder. ``make handoff``
ran in the same clone once the top's layout stood, beside the top's sign-off
run, and passed its 10 checks (5 min 25 s):

.. code-block:: text

   PASS rls_tile lef: lef: 10 passed, 0 failed
   PASS rls_tile netlist: netlist: 2 passed, 0 failed
   PASS rls_tile views: views: 720 passed, 0 failed
   PASS rls_tile pins: pins: 1 passed, 0 failed
   PASS rls_tile sdc: sdc: 960 passed, 0 failed
   PASS rls_top lef: lef: 14 passed, 0 failed
   PASS rls_top netlist: netlist: 5 passed, 0 failed
   PASS rls_top views: views: 1680 passed, 0 failed
   PASS rls_top pins: pins: 1 passed, 0 failed
   PASS rls_top sdc: sdc: 2236 passed, 0 failed
   manifest build/handoff/MANIFEST: 10 checks passed, 0 failed

Both sign-off runs ended in SIGNOFF PASS under the release bars, with the
recorded figures, and the GDS of both levels equals that of the record runs'
layouts (same SHA-256):

.. code-block:: text

   PASS tile-layout (126 s)
   PASS tile-signoff (703 s)
   PASS tile-measure (13 s)
   PASS tile-views (14 s)
   PASS tile-scan-final (3 s)
   PASS top-layout (184 s)
   PASS top-signoff (2031 s)
   PASS top-measure (10 s)
   SIGNOFF PASS rls_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rls_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The run ended with every step passing, in 79 minutes at 8 threads, with the largest flat-timing difference 2.6 ps and a routed scan shift of 45,948 bits:

.. code-block:: text

   PASS top-flat-timing (1647 s)
   PASS top-scan-final (7 s)
   signoff: 10 passed, 0 failed
   flat-timing: 1922 passed, 0 failed

Checks outside make signoff
---------------------------

``make ci`` on a fresh clone of commit fe195a1, whose design and checks equal
the release's but for the order of the flat-timing sessions, which CI does not
run, passed 14 of 16 steps (run record make ci in three lanes). The tile's
floorplan check fails its utilization, 59.1% against 58% with a band of -2 and
+1 points, because the tile keeps the 275 rows of release 1.0. The equivalence
check of the placed tile against the RTL ends INCONCLUSIVE when its budget runs
out. Both are listed as open in the README. The top's floorplan check passes
its 22 items on the release layout.

Before and after
----------------

Release 1.0 figures are those of its own release run (run record Release
1.0); release 1.1 figures are those of the record runs above.

====================================  =====================  =====================
figure                                release 1.0            release 1.1
====================================  =====================  =====================
power, tile                           12.97 mW               11.39 mW
power, top                            148.72 mW              118.49 mW
tile: clock network                   2.220 mW               1.987 mW
tile: registers                       6.682 mW               5.471 mW
tile: combinational                   4.039 mW               3.907 mW
tile: leakage                         0.029 mW               0.028 mW
block: clock network                  20.916 mW              18.936 mW
block: registers                      59.667 mW              50.107 mW
block: combinational                  35.454 mW              34.444 mW
block: SRAM                           31.757 mW              14.066 mW
block: leakage                        0.926 mW               0.937 mW
setup slack at SS, tile / top         +43.0 / +61.2 ps       +32.3 / +93.6 ps
hold slack at FF, tile / top          +10.6 / +13.0 ps       +7.2 / +12.9 ps
static drop VDD / VSS, tile           0.30% / 0.28%          0.24% / 0.22%
static drop VDD / VSS, top            1.46% / 1.44%          0.98% / 0.93%
tile insertion at SS, skew            161.1 ps, 19.2 ps      172.7 ps, 36.8 ps
top core insertion at SS, skew        350.0 ps, 43.3 ps      325.6 ps, 61.2 ps
top AXI insertion at SS               380.7 ps               353.4 ps
SLVT share, tile / top                9.1% / 10.3%           9.5% / 15.6%
cells routed, tile / top              19,139 / 28,934        18,697 / 28,667
cell area, tile / top                 3,358.4 / 4,513 um2    3,391.2 / 4,526 um2
largest flat-timing difference        9.1 ps                 2.6 ps
====================================  =====================  =====================

The block's rows count each tile with its own run's figure, as sign-off does,
and its SRAM row holds the configuration's 1.5 mW for each of the five. The
tables are written by ``flow/checks/power_table.py`` from the sign-off run
folders. The static drop's worst node moved from the history SRAMs into
u_tile_6, so the top's grid was left as it is.

What was not checked
--------------------

The SRAM power is the kit Liberty's and the configuration's, and the activity
comes from runs without cell delays, so glitch power is left out. The tiles
count with the tile bench's activity. No delivered SDC is timed at the other
corner.
