Release 1.4
===========

Release 1.4 adds STATUS[6] MOVE_REJECTED and metal revision 0x02 as a change
in M1 to M4 and V1 to V3 alone on the routed release 1.3 top (run record
Metal-only change of release 1.4). The tile is release 1.3's. The checkout
still builds the release 1.3 top byte for byte, and the change is made on it.

Release run
-----------

``env -i HOME=$(mktemp -d) PATH=$PATH make signoff RELEASE=1 THREADS=8`` on a
fresh clone of the release commit, 0f286e4, with an empty build folder, passed
14 of 14 steps in 73 minutes (4,402 s). It built the tile and the release 1.3
top from their sources, made the change on the top, signed off the tile and
the changed top under the release bars and ran every own check.

.. code-block:: text

   PASS tile-layout (184 s)
   PASS tile-signoff (549 s)
   PASS tile-measure (9 s)
   PASS tile-views (11 s)
   PASS tile-scan-final (2 s)
   PASS tile-floorplan (3 s)
   PASS top-layout (125 s)
   PASS eco-layout (33 s)
   PASS eco-signoff (1892 s)
   PASS eco-measure (18 s)
   PASS eco-flat-timing (1547 s)
   PASS eco-scan-final (9 s)
   PASS eco-xprop (12 s)
   PASS eco-floorplan (8 s)
   signoff: 14 passed, 0 failed

   SIGNOFF PASS rls_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rls_top_move_rejected: 31 passed; not applicable: antenna, rebuilt, faults

The changed top's run passed its ``[frozen]`` check (16 of 16: base layers,
ports, pins, pin order, outline, clock tree and every layer from V4 to M9), its
8 goals (no cell added, removed, moved or resized, power 118.12 mW against at
most 133.8 mW, bench update interval 44 cycles, die area 68,856 um2) and its
record check against the rows of the record run at ba7c1b8.

The clone's tile GDS, DEF and LEF, the release 1.3 top's DEF and GDS and the
changed top's DEF and GDS are byte for byte those of the record runs'
layouts. The own checks in the clone: clock measurement 7 of 7 (tile) and 14
of 14 (changed top), the tile's views 720 of 720 within 10 ps, scan shift
5,068 bits through the tile and 46,256 through the changed top with none
wrong, flat timing 1,922 of 1,922 within 10 ps, the four-state simulation
51,805 checks on the routed netlists and 55,790 on the patched RTL with none
failed, both at revision 0x02, and the floorplan check 15 of 15 on the routed
tile and 27 of 27 on the changed top, revision 0x02 included.

``make handoff`` in the same clone then passed its 11 checks in 353 s, the
mask list among them:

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
   PASS rls_top masks: masks: 43 passed, 0 failed
   manifest build/handoff/MANIFEST: 11 checks passed, 0 failed

The mask list (``rls_top_masks.txt`` in the hand-off) reads M1, V1, M2, V2,
M3, V3 and M4 as changed, and no layer below M1 or from V4 up. The pin maps
in ``doc/pins/`` are unchanged. The hand-off's make started while the release
run's flat timing was still running, and both read the same finished
databases.

Record runs
-----------

The tile's record run is release 1.3's, at 8e2b52d, whose layout release 1.4
keeps. The changed top's sign-off run with ``--record`` at ba7c1b8 ended in
SIGNOFF PASS with 30 checks passed and wrote the 14 rows of
``rls_top_move_rejected`` in ``runs/signoff.csv``. Its ``lock`` check ran
there as well. A first whole run of the changed top, before the revision
cells' swap, ended in SIGNOFF FAIL on the goal ``cells_removed`` (run record
Metal-only change of release 1.4).

CI
--

``env -i HOME=$(mktemp -d) PATH=$PATH CI=true bash .ci/run`` on a fresh clone
of 0f286e4 passed 21 of 21 steps in 707 s (run record CI time, section Run at
commit 0f286e4). Its source lane ran the patched copy's bench and coverage,
model tests, proofs and the 18 hand mutants (all caught), and its layout lane
made the change on the routed top and ran the changed top's clock
measurement, scan shift, floorplan check and four-state simulation.
