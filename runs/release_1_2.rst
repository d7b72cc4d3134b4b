Release 1.2
===========

Release 1.2 adds STATUS.WT_DONE and WT_SETS to the register file as an ECO on
the routed release 1.1 top (run record ECO of release 1.2). The tile is that
of release 1.1, and release 1.1 stays buildable from its commit, 55ad7c2.

Release run
-----------

``env -i HOME=$(mktemp -d) PATH=$PATH make signoff RELEASE=1 THREADS=8`` on a
fresh clone of the release commit, bfccb18, with an empty build folder, passed
13 of 13 steps in 81 minutes (4,887 s). It built the tile and the release 1.1
top from their sources, made the ECO on that top, and signed off the tile and
the ECO'd top under the release bars, with every record check passed.

.. code-block:: text

   PASS tile-layout (182 s)
   PASS tile-signoff (780 s)
   PASS tile-measure (13 s)
   PASS tile-views (15 s)
   PASS tile-scan-final (4 s)
   PASS top-layout (151 s)
   PASS eco-layout (48 s)
   PASS eco-signoff (1897 s)
   PASS eco-measure (16 s)
   PASS eco-flat-timing (1752 s)
   PASS eco-scan-final (10 s)
   PASS eco-xprop (7 s)
   PASS eco-floorplan (11 s)
   signoff: 13 passed, 0 failed

   SIGNOFF PASS rls_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rls_top_weight_status: 31 passed; not applicable: antenna, rebuilt, faults

The goals of the ECO'd top's run:

.. code-block:: text

   bench_update_cycles  44 (at most 44)
   die_area_um2         68229 (at least 67400, at most 69000)
   power_mw             118.13 (at most 133.8)
   cells_moved          0 (at most 0)
   cells_removed        0 (at most 0)
   cells_added          107 (at most 216)

The clone's tile GDS and LEF, its release 1.1 top's DEF, and the ECO'd top's
DEF and GDS are byte for byte those of the record runs' layouts. The own
checks in the clone: flat timing 1,922 of 1,922 within 10 ps (largest
difference 2.6 ps), scan shift 46,231 bits through the 8 chains with none
wrong, four-state simulation 51,805 checks on the routed netlist and 55,790 on
the patched RTL with none failed, clock measurement 14 of 14, and the
floorplan check 22 of 22 (utilization 53.7%). The tile's own checks passed as
in release 1.1.

``make handoff`` in the same clone then passed its 11 checks in 284 s, among
them ``release``, in which the delivered LEF of the ECO'd top equals the one
written from the release 1.1 top:

.. code-block:: text

   PASS rls_top lef: lef: 14 passed, 0 failed
   PASS rls_top netlist: netlist: 5 passed, 0 failed
   PASS rls_top views: views: 1680 passed, 0 failed
   PASS rls_top pins: pins: 1 passed, 0 failed
   PASS rls_top sdc: sdc: 2236 passed, 0 failed
   PASS rls_top release: release: 1 passed, 0 failed
   manifest build/handoff/MANIFEST: 11 checks passed, 0 failed

Record run
----------

The sign-off run of the ECO'd top with ``--record`` at commit 7096484 wrote the
rows of ``rls_top_weight_status`` to ``runs/signoff.csv``. The tile's rows are
those of its record run at 7630012, since the tile did not change.

.. code-block:: text

   SIGNOFF PASS rls_top_weight_status: 30 passed; not applicable: antenna, rebuilt, faults, record

Bench and mutants
-----------------

The patched bench passes its twelve runs on the patched RTL, on its
synthesis and on the ECO'd netlist (sign-off checks ``bench`` and
``gatesim``). Coverage of the patched RTL is 99.85% of lines (1,329 of 1,331)
and 99.35% of branches (607 of 611). The runs took 42 to 48 s together, over
the 40 s that the command asks of a bench, which it gives as a note.

Sign-off's draw of mutants over the patched top caught 29 of 30 and 19 of 20
in control logic, with the survivors of release 1.1 (``negate_sum[0]``
inverted in the correlator bank, ``!replay_mode`` stuck at 1 in the
checkpoint unit). None of the 50 fell in the new logic. Eight hand mutants of
the new logic in a copy of the patched register file were therefore run
against the patched bench's runs ``weights``, ``reset_traffic`` and
``reset_axi``, built in Verilator with the sign-off command's own command
lines, by a script outside the repository. The unchanged copy passed all
three runs, and every mutant failed at least one:

=============================================  ===========================================
Mutant                                         Runs that failed, first error
=============================================  ===========================================
reset copy one register short                  ``reset_traffic``: a read in the reset
(``east_reset_n[1]``)                          window finds WT_DONE clear after a set
                                               transferred at ``clk`` edge 1
previous value reset to 0                      all three: WT_SETS counts a set after
                                               each reset
a clear outweighs a set                        ``weights``: a clear at offset 0 leaves
                                               WT_DONE clear
WT_DONE read without this cycle's rise         ``weights``: WT_PENDING = 0 and WT_DONE = 0
                                               after a completed set (review finding R16)
WT_SETS read without this cycle's rise         ``weights``: WT_SETS one short at offset 0
no reset mask                                  ``reset_traffic``: a lost set is counted
                                               (review finding R14)
clear without the strobe of byte 0             ``weights``: the strobe-low write clears
                                               WT_DONE
mask also on the first two copies and          ``reset_traffic``: the set transferred at
``core_rst_n``                                 edge 1 is not counted
=============================================  ===========================================

The proof ``weight_status`` (``make eco-formal``) holds both reads to a
reference from the ports, the wrap of the count included, and fails as it
must when the reference lets a clear outweigh a set.

Before and after
----------------

.. list-table:: Release 1.1 against release 1.2, sign-off and own checks
   :header-rows: 1

   * - Figure
     - Release 1.1 (55ad7c2)
     - Release 1.2 (bfccb18)
   * - tile
     - SIGNOFF PASS, 28 passed
     - the same tile, SIGNOFF PASS, 28 passed
   * - tile setup, hold
     - +31.7 ps, +6.3 ps
     - +31.7 ps, +6.3 ps
   * - top verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed (``[frozen]`` added)
   * - top setup at SS, hold at FF
     - +49.2 ps, +13.9 ps
     - +49.2 ps, +13.7 ps
   * - top power (TT, workload)
     - 118.10 mW
     - 118.13 mW
   * - top static drop, VDD
     - 0.97%
     - 0.97%
   * - top synthesized cells
     - 23,614
     - 23,690
   * - top cell area at sign-off
     - 4,481.9 um²
     - 4,498.5 um²
   * - top utilization (floorplan check)
     - 53.5% placed
     - 53.7%, placed area and the ECO's
   * - flat timing
     - 1,922 of 1,922, largest 2.6 ps
     - 1,922 of 1,922, largest 2.6 ps
   * - scan shift of the top
     - 45,948 bits
     - 46,231 bits, chain 5 inverting
   * - core clock insertion at SS, skew
     - 330.5 ps, 56.1 ps
     - 330.5 ps, 56.1 ps
   * - make signoff RELEASE=1
     - 10 of 10 steps, 64 minutes
     - 13 of 13 steps, 81 minutes
   * - make ci
     - 17 of 17 steps, 861 s
     - 21 of 21 steps, 1,090 s (b455681)

The tile's hold slack of +6.3 ps is that of release 1.1, since the tile is not
changed, and flat timing reads the same hold inside each tile within the top
as the tile alone.

Not run
-------

- The bench's cases of a core reset during a set hold the set at weight 9 and
  at its last weight. A set held before its first weight is not among them,
  although the empty flag rises on the reset in that case too.
- The sign-off command was run once under the release bars, on one clone.
