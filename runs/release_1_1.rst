Release 1.1
===========

Release 1.1 is commit 55ad7c2. It has the function, ports, outline, floorplan
zones, channel windows, latency (80 cycles) and update interval (44 cycles) of
release 1.0, and draws a fifth less power on the locked workloads: the SRAMs
are clocked only on an access, two delay lines of the tile became rings, the
storage bus and the chain input registers hold still between uses, and the
tile's hold repair keeps a smaller margin (run records Power of release 1.0 and
Power recovery for release 1.1).

The first release commits, fe195a1 and 90260bd, signed off at both levels, but
``make ci`` failed two of its steps on them: the tile's placed utilization was
59.1% against 58% (-2/+1), and the equivalence check of the placed tile ended
INCONCLUSIVE. Commit 4c8707f aims the tile's synthesis at 90% of the period
instead of 88%, which takes the placed tile to 58.7%, and commits 33879cf and
060099e check the tile's equivalence with the reference's x as don't-care,
with a proof that the rings' pointers stay on their rows once reset (run record
Tile equivalence and utilization of release 1.1). The tile and the top were
routed again from those commits, and their figures below replace those of the
first release commits, which stand under Earlier release commits.

Record runs
-----------

The layouts were built at commit b9d50bf with ``make route gds`` at 8 threads
(tile 165 s, top 176 s, in a fresh clone). The whole sign-off runs with
``--record`` ran on them in the main checkout at commit 7630012, which differs
from b9d50bf in a tool log only, and renewed ``runs/signoff.csv`` (commit
55ad7c2): ``make signoff-tile-signoff SIGNOFF_FLAGS=--record THREADS=8`` (685
s) and then the top's (1,903 s).

.. code-block:: text

   SIGNOFF PASS rls_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: bench_latency_cycles=80 synth_cells=16851 ... cell_area_um2=3392 wire_length_um=1.0905e+05 power_mw=11.346 period_ns=1 setup_slack_ns=0.031739 hold_slack_ns=0.006281 ...
   SIGNOFF PASS rls_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: bench_update_cycles=44 synth_cells=23614 ... cell_area_um2=4481.9 wire_length_um=2.5465e+05 power_mw=118.1 period_ns=1 setup_slack_ns=0.049189 hold_slack_ns=0.013923 ...
   measure: 7 passed, 0 failed            (tile)
   views: 720 passed, 0 failed            (tile, largest difference 0.66 ps)
   scan shift: 5036 passed, 0 failed      (tile)
   floorplan: 11 passed, 0 failed         (tile, utilization 58.7%)
   measure: 14 passed, 0 failed           (top)
   floorplan: 22 passed, 0 failed         (top, utilization 53.5%, own cells 4,211.7 um2)
   scan shift: 45948 passed, 0 failed     (top)
   flat-timing: 1922 passed, 0 failed     (largest difference 2.6 ps)

The tile's worst setup path runs inside angle stage 27
(``own_direction[2]`` to ``a_im_out[12]``) and its worst hold path from one
storage slot's register into the next one's scan input. The tile's routed wire
grew from 98,638 um to 109,051 um. The top's worst setup path is the correlator
bank's ``sum[0]`` to ``exceeds`` of lag 4 (+49.2 ps; +93.6 ps on the first
layout). Flat timing took each corner's reference register from
``u_west.u_sequencer.ws_delays[4]`` at SS and
``u_east.u_weight_unit.u_buffer.chain_0[10][3]`` at FF, and the mean of all
registers lay 6.1 ps and 4.8 ps earlier.

Both benches passed on the RTL and in the gate simulations of the synthesized
and routed netlists, the tile's 11 runs and the top's 12. The tile covered
every line (204) and branch (87). The top covered 1,312 of 1,314 lines (99.8%)
and 602 of 606 branches (99.3%), and the misses are in the history SRAM's
model and one branch of the sequencer.

The tile's mutant check left the three mutants of release 1.0 alive (two in
the stored entry's code decode, one in the drain sequence), each at the same
statement, and the top's two of them (the correlator bank's
``negate_sum[0]`` and the checkpoint unit's ``!replay_mode``). No mutant of the
changed RTL survived.

Release run
-----------

The fresh clone of commit 55ad7c2 ran ``env -i HOME=$(mktemp -d) PATH=$PATH
make signoff RELEASE=1 THREADS=8`` with an empty build folder, in 64 minutes
(3,840 s), beside ``make ci`` in another clone. Every step passed. Both sign-off
runs ended in SIGNOFF PASS under the release bars, and their ``record`` checks
compared the figures with ``runs/signoff.csv`` and passed (15 and 16 items).
The GDS of both levels equals that of the record runs' layouts (same SHA-256).

.. code-block:: text

   PASS tile-layout (146 s)
   PASS tile-signoff (633 s)
   PASS tile-measure (9 s)
   PASS tile-views (11 s)
   PASS tile-scan-final (2 s)
   PASS top-layout (111 s)
   PASS top-signoff (1630 s)
   PASS top-measure (12 s)
   PASS top-flat-timing (1281 s)
   PASS top-scan-final (4 s)
   signoff: 10 passed, 0 failed
   SIGNOFF PASS rls_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rls_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat-timing: 1922 passed, 0 failed     (largest difference 2.6 ps, u_tile_3/chain_out_valid hold at FF)
   scan shift: 5036 passed, 0 failed      (tile)
   scan shift: 45948 passed, 0 failed     (top)

Checks outside make signoff
---------------------------

``make handoff`` ran in the same clone once the top's layout stood, beside
the top's sign-off run, and passed its 10 checks in 270 s:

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

``env -i HOME=$(mktemp -d) PATH=$PATH CI=true bash .ci/run`` on another fresh
clone of commit 55ad7c2 passed 17 of 17 steps in 861 s, beside the release run
(run record make ci in three lanes). Its ``equiv`` step proved the placed tile
in 14 s, its ``tile-floorplan`` step passed 11 of 11 at 58.7%, and its
``formal`` step passed the ring pointers' proof and its self-test. ``make
equiv LEVEL=rls_tile`` in the main checkout on the layout of commit b9d50bf
passed too (17 s).

Before and after
----------------

Release 1.0 figures are those of its own release run (run record Release
1.0); release 1.1 figures are those of the record runs above, and the first
layouts' those of the record runs under Earlier release commits.

====================================  =====================  =====================  =====================
figure                                release 1.0            1.1, first layouts     release 1.1
====================================  =====================  =====================  =====================
power, tile                           12.97 mW               11.39 mW               11.35 mW
power, top                            148.72 mW              118.49 mW              118.10 mW
tile: clock network                   2.220 mW               1.987 mW               1.973 mW
tile: registers                       6.682 mW               5.471 mW               5.468 mW
tile: combinational                   4.039 mW               3.907 mW               3.882 mW
tile: leakage                         0.029 mW               0.028 mW               0.023 mW
block: clock network                  20.916 mW              18.936 mW              18.921 mW
block: registers                      59.667 mW              50.107 mW              50.139 mW
block: combinational                  35.454 mW              34.444 mW              34.089 mW
block: SRAM                           31.757 mW              14.066 mW              14.067 mW
block: leakage                        0.926 mW               0.937 mW               0.879 mW
setup slack at SS, tile / top         +43.0 / +61.2 ps       +32.3 / +93.6 ps       +31.7 / +49.2 ps
hold slack at FF, tile / top          +10.6 / +13.0 ps       +7.2 / +12.9 ps        +6.3 / +13.9 ps
static drop VDD / VSS, tile           0.30% / 0.28%          0.24% / 0.22%          0.28% / 0.23%
static drop VDD / VSS, top            1.46% / 1.44%          0.98% / 0.93%          0.97% / 0.93%
tile insertion at SS, skew            161.1 ps, 19.2 ps      172.7 ps, 36.8 ps      178.1 ps, 40.4 ps
top core insertion at SS, skew        350.0 ps, 43.3 ps      325.6 ps, 61.2 ps      330.5 ps, 56.1 ps
top AXI insertion at SS               380.7 ps               353.4 ps               355.8 ps
SLVT share, tile / top                9.1% / 10.3%           9.5% / 15.6%           7.2% / 10.0%
cells routed, tile / top              19,139 / 28,934        18,697 / 28,667        18,514 / 28,456
cell area, tile / top                 3,358.4 / 4,513 um2    3,391.2 / 4,526 um2    3,392.0 / 4,482 um2
tile placed utilization               57.9%                  59.1%                  58.7%
largest flat-timing difference        9.1 ps                 2.6 ps                 2.6 ps
====================================  =====================  =====================  =====================

The block's rows count each tile with its own run's figure, as sign-off does,
and its SRAM row holds the configuration's 1.5 mW for each of the five. The
tables are written by ``flow/checks/power_table.py`` from the sign-off run
folders; the block's rows of the first layouts are those of the script before
commit 9aa0a66, which gave a few microwatts of one clock leaf to the wrong
units but the same kinds. The static drop's worst node moved from the history
SRAMs into u_tile_6, so the top's grid was left as it is.

Earlier release commits
-----------------------

The first layouts of release 1.1 were those of the power recovery, signed off
before commit fe195a1.

Record runs of the first layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~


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


Release runs of fe195a1 and 90260bd
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

make ci on fe195a1
~~~~~~~~~~~~~~~~~~

``make ci`` on a fresh clone of commit fe195a1, whose design and checks equal
those of commit 90260bd but for the order of the flat-timing sessions, which CI
does not run, passed 14 of 16 steps (run record make ci in three lanes). The
tile's floorplan check failed its utilization, 59.1% against 58% with a band of
-2 and +1 points, because the tile keeps the 275 rows of release 1.0. The
equivalence check of the placed tile against the RTL ended INCONCLUSIVE when
its budget ran out. Both were listed as open in the README until the fixes
above. The top's floorplan check passed its 22 items on that layout.

What was not checked
--------------------

The SRAM power is the kit Liberty's and the configuration's, and the activity
comes from runs without cell delays, so glitch power is left out. The tiles
count with the tile bench's activity. No delivered SDC is timed at the other
corner.

No run of ``make handoff-selftest`` on the release 1.1 views is recorded. Its
cases (the top's slow view with the arcs of ``wt_valid`` moved, a moved LEF
pin, a pin map with one offset changed, a tile pin moved off the pin that it
faces, a top with one tile renamed, and the top's SS constraints without the
setup budget of ``wt_ready``) were seen to fail when they were added, in
commits 9cee448, ed7092e and 7d09432.
