Release 1.3
===========

Release 1.3 is a new base of both levels for changes in the metal layers
alone, laid out again from RTL with spare cells and a metal revision field
(run record Spare cells). The weight-set status of release 1.2 is in the RTL
itself, and release 1.2 stays buildable from its commit, bfccb18.

Release run
-----------

``env -i HOME=$(mktemp -d) PATH=$PATH make signoff RELEASE=1 THREADS=8`` on a
fresh clone of the release commit, ec18719, with an empty build folder, passed
13 of 13 steps in 67 minutes (4,010 s). It built the tile and the top from their sources, signed off
both under the release bars and ran every own check of both levels.

.. code-block:: text

   PASS tile-layout (212 s)
   PASS tile-signoff (587 s)
   PASS tile-measure (10 s)
   PASS tile-views (10 s)
   PASS tile-scan-final (3 s)
   PASS tile-floorplan (2 s)
   PASS top-layout (117 s)
   PASS top-signoff (1719 s)
   PASS top-measure (12 s)
   PASS top-flat-timing (1321 s)
   PASS top-scan-final (4 s)
   PASS top-xprop (6 s)
   PASS top-floorplan (5 s)
   signoff: 13 passed, 0 failed

   SIGNOFF PASS rls_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rls_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The goals of the top's run:

.. code-block:: text

   bench_update_cycles  44 (at most 44)
   die_area_um2         68856 (at least 67400, at most 69000)
   power_mw             118.12 (at most 133.8)

The clone's tile GDS, DEF and LEF and the top's DEF and GDS are byte for byte
those of the record runs' layouts. The own checks in the clone: clock measurement 7 of 7 (tile) and 14 of 14
(top), the tile's views 720 of 720 within 10 ps, scan shift 5,068 bits through
the tile and 46,256 through the top with none wrong, flat timing 1,922 of
1,922 within 10 ps, the four-state simulation 51,805 checks on the routed
netlists and 55,790 on the RTL with none failed, and the floorplan check 15 of
15 on the routed tile and 27 of 27 on the routed top, spare and revision items
included.

``make handoff`` in the same clone then passed its 10 checks in 279 s:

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

A first release run, on a clone of a995b8f, passed 12 of its 13 steps in 79
minutes. The top's sign-off failed only its ``record`` check, because that
commit still held release 1.2's figures of the top in ``runs/signoff.csv``
(``wire_length_um: 2.3933e+05, recorded as 2.5465e+05``). The top's record run
was then made and committed, and the release commit follows it.

Record runs
-----------

The tile's sign-off run with ``--record`` at 8e2b52d and the top's at 5dff136
and again at ec18719, with the final bench, wrote the rows of
``runs/signoff.csv``. Both top runs gave the same figures.

.. code-block:: text

   SIGNOFF PASS rls_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rls_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Bench and mutants
-----------------

The top's bench is release 1.2's with 42 lines added, and its cases add the
two tests that release 1.2 left open (tests/cases/top/README.rst). It passes
its twelve runs on the RTL, on its synthesis and on the routed netlist
(sign-off checks ``bench`` and ``gatesim``). Coverage is 99.85% of lines and
99.35% of branches. Sign-off's draw of mutants caught 29 of 30 and 19 of 20 in
control logic, with the two survivors of release 1.1, and none of the draw
falls in the weight-set status logic. The eight hand mutants of that logic
from release 1.2, applied to the release 1.3 register file by a script outside
the repository and run against the bench's runs ``weights``,
``reset_traffic`` and ``reset_axi``, each failed at least one run, and the
unchanged copy passed all three:

=============================================  ===========================================
Mutant                                         Runs that failed
=============================================  ===========================================
reset copy one register short                  ``reset_traffic``
previous value reset to 0                      all three
a clear outweighs a set                        ``weights``, ``reset_traffic``
WT_DONE read without this cycle's rise         ``weights``, ``reset_traffic``
WT_SETS read without this cycle's rise         ``weights``
no reset mask                                  ``reset_traffic``
clear without the strobe of byte 0             ``weights``
mask also on the first two copies and          ``reset_traffic``
``core_rst_n``
=============================================  ===========================================

The proofs of ``make formal``, ``ring_slots`` and ``weight_status``, prove,
and their self-tests fail as they must.

Before and after
----------------

.. list-table:: Release 1.2 against release 1.3, sign-off and own checks
   :header-rows: 1

   * - Figure
     - Release 1.2 (bfccb18)
     - Release 1.3 (ec18719)
   * - tile sign-off
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - tile setup, hold
     - +31.7 ps, +6.3 ps
     - +32.6 ps, +8.6 ps
   * - tile power
     - 11.35 mW
     - 11.35 mW
   * - tile die
     - 5,838.5 um2 (275 rows)
     - 5,879.8 um2 (276 rows)
   * - top sign-off
     - SIGNOFF PASS, 31 passed (ECO'd top)
     - SIGNOFF PASS, 30 passed
   * - top setup, hold
     - +49.2 ps, +13.7 ps
     - +72.1 ps, +4.2 ps
   * - top power
     - 118.13 mW
     - 118.12 mW
   * - top die
     - 68,228.9 um2
     - 68,855.9 um2
   * - flat timing
     - 1,922 of 1,922, within 2.6 ps
     - 1,922 of 1,922, within 1.6 ps
   * - scan shift, top
     - 46,231 bits
     - 46,256 bits
   * - spare cells
     - none
     - 16 clusters in the tile, 24 and 7 small ones in the top
   * - revision field
     - none (ID[7:0] fixed at 0x01)
     - tie cells, reads 0x01

Not checked
-----------

No metal change has been made on this base. The command's DRC samples
windows, and the SRAMs have only typical Liberty views.
