Top sign-off
============

``signoff run signoff/rls_top.toml -j 6 --record --out build/signoff/rls_top``
ran whole on the routed top of commit 86b9bcf, with the routed tile of commit
f4164c2 as a hardened block (its LEF, GDS, SS, TT and FF views and the report
of its own whole run, runs/tile_signoff.rst). Its figures are recorded in
``runs/signoff.csv``. The verdict is **SIGNOFF OPEN**: 27 groups pass, and two
items are open. The update interval of 44 cycles stands against the locked 40,
the interval at M = 16, and is listed in ``signoff/pending``; the levels check
is open because the tile's own run is open on its latency goal.

Earlier partial and whole runs of the top found five faults, each fixed before
this run:

=====================================  ==============================================
finding                                fix
=====================================  ==============================================
crossings: the raw resets reached      the synchronizers' test-mode bypass is built
560 registers behind the reset         from kit cells (commit 0aed591); the core and
synchronizers                          AXI clocks are related, the synchronizers
                                       listed
gatesim, power, ir: the kit's          the project's own SRAM models named for both
register file model has other ports    SRAMs
equiv: the first tile's scan inputs    held low for the comparison; the tile's own
differ from synthesis                  equivalence proves that they reach no register
gatesim: the tile's issue-slot         the assertion is also disabled under the
assertion fired at the first edge      reset pin (commit 536d74f)
from a random start
slack, shift mode: axi_rst_n to the    that path takes the scan budget of an input
AXI ready outputs had no budget        (commit 86b9bcf)
ir: 7.3% and then 2.9% static drop     M7 to M9 straps made denser and wider
                                       (doc/power.rst), 1.44%
=====================================  ==============================================

============================  ==================================================
figure                        value
============================  ==================================================
setup slack                   +57.0 ps (SS, extracted, 5% OCV, 30 ps)
hold slack                    +10.1 ps (FF)
own cells after synthesis     23,540
core area                     64,455.3 um2, own cells 4,434.9 um2
signal wire                   242,630 um
power                         148.46 mW on the top bench's workload run, with
                              each tile at its own run's 12.97 mW
static IR drop                1.44% on both rails, fed at a micro-bump map
mutants                       3 survivors, listed in tests/cases/top/README.rst
============================  ==================================================

DRC ran on 143 of the die's 711 windows, which the command draws, and did not
judge 177,450 markers of 14 rules that stock blocks break too. The SRAMs have
no layout and were taken as their LEF pins. The kit has no antenna rules and no
LVS deck. The SRAMs count in the IR analysis with their kit Liberty power plus
the locked 1.5 mW, about four times the specification's 1.5 mW each, so the
drop at the history SRAMs is read high.

Excerpt of the report (notes and the crossing list left out):

.. code-block:: text

   signoff 1.6d: rls_top (block, asap7); logs in /var/cache/jatropha/build/signoff/rls_top
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 40 s
   PASS  size         2 of 2 items passed, 65 s
   PASS  structure    7 of 7 items passed, 71 s
   PASS  design       14 of 14 items passed, 95 s
   PASS  equiv        6 of 6 items passed, 347 s
   PASS  parasitics   3 of 3 items passed, 361 s
   PASS  electrical   13 of 13 items passed, 362 s
   PASS  slack        42 of 42 items passed, 374 s
   PASS  crossings    4 of 4 items passed, 381 s
   PASS  corners      11 of 11 items passed, 381 s
   PASS  grid         7 of 7 items passed, 385 s
   PASS  routing      5 of 5 items passed, 566 s
   PASS  lvs          7 of 7 items passed, 574 s
   PASS  exceptions   3 of 3 items passed, 632 s
   PASS  constrained  19 of 19 items passed, 632 s
   PASS  clocks       13 of 13 items passed, 632 s
   PASS  sdc          21 of 21 items passed, 633 s
   PASS  power        4 of 4 items passed, 734 s
   PASS  coverage     3 of 3 items passed, 785 s
   PASS  macros       15 of 15 items passed, 816 s
   PASS  ir           2 of 2 items passed, 890 s
   PASS  rtl          7 of 7 items passed, 1011 s
   PASS  bench        16 of 16 items passed, 1032 s
   PASS  gatesim      24 of 24 items passed, 1190 s
   PASS  mutants      2 of 2 items passed, 2671 s
   PASS  drc          3 of 3 items passed, 2724 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail rls_tile: build/signoff/rls_tile/report.json says OPEN [open: listed at the block's level]
   OPEN  goals        0 of 1 items passed, 0 s
           fail bench_update_cycles: 44 (at most 40) [open: 44 cycles at M = 18 against the locked 40, which is the M = 16 figure; the requirements allow two more cycles per added micro-rotation]
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_update_cycles=44 synth_cells=23540 die_area_um2=68191 core_area_um2=64455 cell_area_um2=4434.9 wire_length_um=2.4263e+05 power_mw=148.46 period_ns=1 setup_slack_ns=0.057026 hold_slack_ns=0.010107 timed_endpoints=26668 exceptions=13 excepted_endpoints=765 max_delays_ns=13
   SIGNOFF OPEN rls_top (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

Rebuilt top
-----------

The limits were corrected to the M = 18 bound of 44 cycles for the update
goal, a die-area goal of 67,400 to 69,000 um2 and 48,000 planned cells, and the
top was rebuilt from synthesis with the history unit's fix of review finding
R13 (commit e007751, ``make route gds`` at 8 threads, 173 s from synthesis to
GDS). The first whole run failed its design check, because the top bench then
had 13 runs against the twelve that sign-off allows:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 8 s
           fail bench/runs: 13 runs (at most 12)

The ``weights`` case now runs once, from its random start state, and
``small_delays`` takes the place of its run from the reset state (commit
f348927). The whole run ``signoff run signoff/rls_top.toml -j 8 --record`` on
that commit then ended in SIGNOFF PASS. Its closing lines:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 907 s
   PASS  drc          3 of 3 items passed, 1920 s
   PASS  mutants      2 of 2 items passed, 2102 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_update_cycles=44 synth_cells=23677 die_area_um2=68229 core_area_um2=64491 cell_area_um2=4491.9 wire_length_um=2.3866e+05 power_mw=148.19 period_ns=1 setup_slack_ns=0.021641 hold_slack_ns=0.012783 timed_endpoints=26914 exceptions=13 excepted_endpoints=765 max_delays_ns=13
   SIGNOFF PASS rls_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==============================  ==================  ==================
figure                          86b9bcf             f348927
==============================  ==================  ==================
setup slack at SS               +57.0 ps            +21.6 ps
hold slack at FF                +10.1 ps            +12.8 ps
cells after synthesis           23,540              23,677
die area                        68,191 um2          68,229 um2
power                           148.46 mW           148.19 mW
static IR drop, VDD             1.44%               1.45%
verdict                         SIGNOFF OPEN        SIGNOFF PASS
==============================  ==================  ==================

The run took 36 minutes on 8 cores, DRC most of it. The setup slack fell by
35 ps with the new cells of the history unit and the placement that followed;
the worst paths were not read for this record. The supply entry points of
``signoff/rls_top.toml`` were generated for the outline of 86b9bcf, 38 um2
smaller, and were not generated again. On the same layout ``make measure``
gave 14 passed (core insertion 322.6 ps at SS, AXI 336.7 ps, skew 36.1 ps with
the tiles' registers, SLVT 7.0%), ``make flat-timing`` 1,922 passed, 0 failed,
``make scan-sim SCAN_STAGE=final`` 45,884 bits shifted with none wrong, and
``make handoff`` 8 checks passed, after the top's pin map was written again.

Closed channel windows
----------------------

The top was built again with its channel windows closed (commit f2c83ae,
``make route gds`` at 8 threads on the netlist of commit e007751, which the
change does not touch; run record Top channel windows). A first whole run
ended in ERROR at its ``power`` and ``ir`` items, because the working build had
no tile sign-off report (``macro.report: there is no file
build/signoff/rls_tile/report.json``). The tile's report of the fresh-clone
``make signoff`` run of commit 700644e, on a tile byte for byte the same (run
record make signoff from a clean checkout), was put in its place, and the whole
run ``signoff run signoff/rls_top.toml -j 6 --record`` on commit f2c83ae ended
in SIGNOFF PASS. Its closing lines:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1063 s
   PASS  drc          3 of 3 items passed, 2373 s
   PASS  mutants      2 of 2 items passed, 2588 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_update_cycles=44 synth_cells=23677 die_area_um2=68229 core_area_um2=64491 cell_area_um2=4513 wire_length_um=2.4896e+05 power_mw=148.72 period_ns=1 setup_slack_ns=0.061191 hold_slack_ns=0.013036 timed_endpoints=26914 exceptions=13 excepted_endpoints=765 max_delays_ns=13
   SIGNOFF PASS rls_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The IR items read ``drop/VDD: 1.4614 % (at most 1.5), 10.2 mV at
u_west.u_history.u_history_ram_1.u_ram`` and ``drop/VSS: 1.4364 % (at most
1.5), 10.1 mV at u_west.u_history.u_history_ram_0.u_ram``.

==============================  ==================  ==================
figure                          f348927             f2c83ae
==============================  ==================  ==================
setup slack at SS               +21.6 ps            +61.2 ps
hold slack at FF                +12.8 ps            +13.0 ps
cells after synthesis           23,677              23,677
cell area                       4,491.9 um2         4,513.0 um2
wire length                     238,661 um          248,960 um
power                           148.19 mW           148.72 mW
static IR drop, VDD             1.45%               1.46%
verdict                         SIGNOFF PASS        SIGNOFF PASS
==============================  ==================  ==================

The run took 43 minutes at 6 threads, beside other runs. On the same layout
``make measure`` gave 14 passed (core insertion 350.0 ps at SS, 372.5 ps with
the late derate, AXI 380.7 ps, skew 43.3 ps with the tiles' registers, SLVT
10.3%), ``make flat-timing`` 1,922 passed, 0 failed (largest difference 9.1 ps,
at ``u_tile_7/scan_out[6]``), ``make scan-sim SCAN_STAGE=final`` 45,884 bits
shifted with none wrong, ``make floorplan-check`` 22 passed, and ``make
handoff`` 8 checks passed, after the top's pin map was written again: the pin
placer ordered the east edge's weight pins anew.
