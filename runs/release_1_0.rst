Release 1.0
===========

Release 1.0 is commit 9d3c5c5, which adds ``VERSION`` (1.0) to the design of
commit fc93d6f: the tile signed off at commit 748eff1 and the top, with closed
channel windows, signed off at commit f2c83ae. The release runs below were made
on a fresh clone of commit 9d3c5c5, with an empty build folder and an empty
HOME, at 8 threads:
``env -i HOME=$(mktemp -d) PATH=$PATH make signoff RELEASE=1 THREADS=8``,
then ``make handoff THREADS=8`` in the same clone. ``make signoff RELEASE=1``
runs ``signoff run signoff/NAME.toml -j 8 --release`` at both levels, under
the release bars, where nothing may be open. ``make ci`` ran beside it on
another fresh clone of the same commit, at 4 threads.

make signoff RELEASE=1
----------------------

====================  ======  =========================================================
step                  time    result
====================  ======  =========================================================
tile-layout           183 s   tile synthesized, placed, routed, streamed, views written
tile-signoff          747 s   ``SIGNOFF PASS rls_tile: 28 passed; not applicable:
                              frozen, macros, antenna, rebuilt, levels, faults``
tile-measure          13 s    measure: 7 passed, 0 failed
tile-views            17 s    views: 720 passed, 0 failed
tile-scan-final       4 s     scan shift: 5030 passed, 0 failed (0 unknown)
top-layout            169 s   top synthesized, placed, routed and streamed
top-signoff           2115 s  ``SIGNOFF PASS rls_top: 30 passed; not applicable:
                              frozen, antenna, rebuilt, faults``
top-measure           21 s    measure: 14 passed, 0 failed
top-flat-timing       2001 s  flat-timing: 1922 passed, 0 failed
top-scan-final        8 s     scan shift: 45884 passed, 0 failed (0 unknown)
all                   5279 s  ``signoff: 10 passed, 0 failed``
====================  ======  =========================================================

Verdict lines of the two release runs:

.. code-block:: text

   signoff run signoff/rls_tile.toml -j 8 --release --out build/signoff/rls_tile
   PASS  ir           2 of 2 items passed, 707 s
   PASS  drc          3 of 3 items passed, 724 s
   PASS  mutants      2 of 2 items passed, 739 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_latency_cycles=80 synth_cells=17027 die_area_um2=5838.5 core_area_um2=5513.1 cell_area_um2=3358.4 wire_length_um=96216 power_mw=12.971 period_ns=1 setup_slack_ns=0.043033 hold_slack_ns=0.010595 timed_endpoints=20078 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS rls_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   signoff run signoff/rls_top.toml -j 8 --release --out build/signoff/rls_top
   PASS  ir           2 of 2 items passed, 793 s
   PASS  mutants      2 of 2 items passed, 2054 s
   PASS  drc          3 of 3 items passed, 2103 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_update_cycles=44 synth_cells=23677 die_area_um2=68229 core_area_um2=64491 cell_area_um2=4513 wire_length_um=2.4896e+05 power_mw=148.72 period_ns=1 setup_slack_ns=0.061191 hold_slack_ns=0.013036 timed_endpoints=26914 exceptions=13 excepted_endpoints=765 max_delays_ns=13
   SIGNOFF PASS rls_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Excerpts of the top's report (``build/signoff/rls_top/report.json``):

.. code-block:: text

   setup/func/SS        0.061191 ns (at least 0), u_east.u_products.operand_y[3]$_DFF_P_/QN to u_east.u_products.partial_low[23]$_DFF_P_/D
   recovery/func/SS     0.97118 ns (at least 0), rst_n to u_core_reset_sync.stage_2$_DFF_PN0_/RESETN
   output_setup/func/SS 0.1532 ns (at least 0), u_tile_7/scan_out[1] to scan_out[1]
   drop/VDD             1.4614 % (at most 1.5), 10.2 mV at u_west.u_history.u_history_ram_1.u_ram (26.212, 62.304)
   drop/VSS             1.4364 % (at most 1.5), 10.1 mV at u_west.u_history.u_history_ram_0.u_ram (26.212, 25.2)

Both ``record`` items passed, so every recorded figure of the release runs
equals the committed record in ``runs/signoff.csv``. The clone's top GDS is
byte for byte the one that the whole sign-off run of commit f2c83ae read
(compared with ``cmp``), and so, as in the run of commit 700644e, is the tile's.

make handoff
------------

``make handoff`` took 71 s after ``make signoff RELEASE=1`` in the same clone:

.. code-block:: text

   PASS rls_tile lef: lef: 10 passed, 0 failed
   PASS rls_tile netlist: netlist: 2 passed, 0 failed
   PASS rls_tile views: views: 720 passed, 0 failed
   PASS rls_tile pins: pins: 1 passed, 0 failed
   PASS rls_top lef: lef: 14 passed, 0 failed
   PASS rls_top netlist: netlist: 5 passed, 0 failed
   PASS rls_top views: views: 1680 passed, 0 failed
   PASS rls_top pins: pins: 1 passed, 0 failed
   manifest build/handoff/MANIFEST: 8 checks passed, 0 failed

The manifest names commit 9d3c5c547f6cc22dbb79d5902ac979a670fc70a1 with a
clean working tree, and lists for each level the GDS, LEF abstract, SPEF,
Verilog netlist, Liberty at SS, TT and FF, the SDC of ``func`` and ``shift``
and the pin map with their SHA-256, among them:

.. code-block:: text

   rls_tile  GDS    rls_tile/rls_tile.gds  9475c6717a5dbf450fd9265ed94a51e7467180f70cc10d26d20dc42f90...
   rls_top   GDS    rls_top/rls_top.gds    fbbb034dbd05b898b9e6382314fb8f5e2682d1f08bdc858c8b06ea3d7a...

make ci
-------

``env -i HOME=$(mktemp -d) PATH=$PATH CI=true THREADS=4 bash .ci/run`` on a
fresh clone of commit 9d3c5c5 passed 16 of 16 steps in 2,048 s (34 minutes)
beside the release run. The mutants of the top took 935 s of it, and the final
layouts' steps 196 s.

What release 1.0 leaves open
----------------------------

Nothing is open in sign-off: both release runs pass, and ``signoff/pending``
is empty. The limits of the analysis that the integration notes list stand:
the SRAMs have typical-only timing views and no layout, the command's DRC
reads 143 of the top's 711 windows and 36 of the tile's 64, the kit has no
LVS deck or antenna rules, and the static drop is read at an assumed bump map.
The top's margins are thin in two figures: static drop 1.46% against 1.5%, and
the largest flat-timing difference 9.1 ps against 10 ps.
