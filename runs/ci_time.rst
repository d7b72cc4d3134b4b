make ci in three lanes
======================

``make ci`` ran its 16 steps one after another. On a fresh clone of commit
9d3c5c5 it took 2,048 s (34 minutes) at 4 threads (run record Release 1.0),
against an aim of about 20 minutes. The top's mutants took 935 s of it, and the
steps that build and check the layouts took 760 s together.

The steps do not all depend on each other. Every layout step walks the tile's
flow stages and rewrites their input checksums, because the top's stages read
the tile's views, and the scan simulations share their cell models and the
tile's chain file. These steps must run one at a time, in their order. The
model's tests, both benches, the mutants and the four-state simulation read
only sources and write only their own folders. Commit 3729e4d therefore runs
three lanes with ``make -j 3``: the top's mutants alone, the layout steps in
their order, and the other source-only steps. Each step runs at 4 threads, so
CI takes 12 threads. A step runs whatever the others gave, and its line is
printed as it ends.

Run at commit 0f286e4
---------------------

``env -i HOME=$(mktemp -d) PATH=$PATH CI=true bash .ci/run`` on a fresh clone
of the release 1.4 commit, 0f286e4, passed 21 of 21 steps in 707 s (11.8
minutes), on a quiet machine. The source lane now also runs the patched
copy's bench, model tests, proofs and hand mutants, and the top's final step
makes the change of release 1.4 and checks the changed top. The mutants' lane
still bounds the run.

.. code-block:: text

   PASS flow (26 s)
   PASS model (38 s)
   PASS equiv (12 s)
   PASS tile-early (112 s)
   PASS tile-floorplan (2 s)
   PASS tile-scan (2 s)
   PASS tile-bench (134 s)
   PASS top-bench (97 s)
   PASS xprop (3 s)
   PASS formal (7 s)
   PASS eco-bench (97 s)
   PASS eco-model (42 s)
   PASS eco-formal (8 s)
   PASS top-early (308 s)
   PASS top-floorplan (3 s)
   PASS top-scan (4 s)
   PASS tile-final (25 s)
   PASS eco-mutants (173 s)
   PASS top-final (137 s)
   PASS self-tests (21 s)
   PASS top-mutants (704 s)
   21 passed, 0 failed

The top's sign-off mutants in CI are drawn on the release 1.3 RTL and bench;
the changed top's own draw, on the patched RTL and bench, runs in ``make
signoff`` (29 of 30 and 19 of 20 killed in the record run, the two survivors
of release 1.1).

Run at commit 3729e4d
---------------------

``env -i HOME=$(mktemp -d) PATH=$PATH CI=true bash .ci/run`` on a fresh clone
of commit 3729e4d passed 16 of 16 steps in 966 s (16 minutes). Other layout and
timing runs were on the machine at the same time, with a load average of up to
13 on its 15 cores.

.. code-block:: text

   PASS flow (30 s)
   PASS equiv (20 s)
   PASS model (55 s)
   PASS tile-early (163 s)
   PASS tile-floorplan (2 s)
   PASS tile-scan (3 s)
   PASS tile-bench (197 s)
   PASS top-bench (113 s)
   PASS xprop (5 s)
   PASS top-early (399 s)
   PASS top-floorplan (5 s)
   PASS top-scan (8 s)
   PASS tile-final (31 s)
   PASS top-final (165 s)
   PASS self-tests (19 s)
   PASS top-mutants (961 s)
   16 passed, 0 failed

==============  =======  ===============  ===============
step            lane     one at a time    in three lanes
==============  =======  ===============  ===============
top-mutants     mutants  935 s            961 s
flow            layout   27 s             30 s
equiv           layout   18 s             20 s
tile-early      layout   128 s            163 s
tile-floorplan  layout   2 s              2 s
tile-scan       layout   2 s              3 s
top-early       layout   357 s            399 s
top-floorplan   layout   4 s              5 s
top-scan        layout   7 s              8 s
tile-final      layout   32 s             31 s
top-final       layout   164 s            165 s
self-tests      layout   19 s             19 s
model           source   55 s             55 s
tile-bench      source   180 s            197 s
top-bench       source   110 s            113 s
xprop           source   4 s              5 s
all             wall     2,048 s          966 s
==============  =======  ===============  ===============

The wall time is the mutants' lane. The layout lane ended about 845 s after
the first step started and the source lane about 370 s after it. Side by side,
the steps took up to 27% longer than one at a time (tile-early 163 s against
128 s). The source lane stands idle for its last ten minutes. A shorter run at
12 threads needs faster mutants, and the layout lane would then bound it at
about 14 minutes.

One run was made. The handling of a failed step (the steps after it still
run, the count and the exit code) was tried with stand-in steps outside the
repository, not with a failing flow step.

Run at commit fe195a1
---------------------

``env -i HOME=$(mktemp -d) PATH=$PATH CI=true bash .ci/run`` on a fresh clone
of the first release 1.1 commit, fe195a1, took 23 minutes (1,380 s) and passed
14 of 16 steps. The fresh-clone release run at 8 threads ran beside it, so
every step shared the machine's 15 cores with that run.

.. code-block:: text

   PASS flow (28 s)
   PASS model (41 s)
   PASS tile-bench (189 s)
   PASS top-bench (146 s)
   PASS xprop (7 s)
   FAIL equiv (713 s), log in build/ci/equiv.log
       Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 710 s
   PASS tile-early (138 s)
   FAIL tile-floorplan (1 s), log in build/ci/tile-floorplan.log
       FAIL utilization: 59.1% (cells 3259.0 um2 over 5513.1 um2 placeable), target 58% (-2/+1 points)
   PASS tile-scan (3 s)
   PASS top-mutants (916 s)
   PASS top-early (271 s)
   PASS top-floorplan (2 s)
   PASS top-scan (6 s)
   PASS tile-final (26 s)
   PASS top-final (171 s)
   PASS self-tests (17 s)
   14 passed, 2 failed

The two failures are misses of the release 1.1 design, not of the lanes. The
tile keeps the 275 rows of release 1.0, and its 1.1 netlist fills them to
59.1%, 0.1 point over the floorplan check's band. The equivalence check of the
placed tile against the RTL took 20 s on release 1.0's RTL and now ends without
a verdict when its budget runs out; it did the same alone in the main checkout
(723 s at 4 threads), and a trial with ``rst_n`` named as the reset and held for three cycles
ended INCONCLUSIVE at 560 s too, having found no run in which the designs part. Sign-off's own ``equiv`` and ``rtl``
checks pass at both levels.

Run at commit 55ad7c2
---------------------

``env -i HOME=$(mktemp -d) PATH=$PATH CI=true bash .ci/run`` on a fresh clone
of the release 1.1 commit, 55ad7c2, with the tile's synthesis aimed at 90% of
the period, its equivalence job reading the reference's x as don't-care and the
new step ``formal``, took 14 minutes (861 s) and passed 17 of 17 steps. The
fresh-clone release run at 8 threads ran beside it.

.. code-block:: text

   PASS flow (21 s)
   PASS equiv (14 s)
   PASS model (41 s)
   PASS tile-early (132 s)
   PASS tile-floorplan (2 s)
   PASS tile-scan (4 s)
   PASS tile-bench (173 s)
   PASS top-bench (121 s)
   PASS xprop (4 s)
   PASS formal (6 s)
   PASS top-early (347 s)
   PASS top-floorplan (4 s)
   PASS top-scan (7 s)
   PASS tile-final (32 s)
   PASS top-final (143 s)
   PASS self-tests (14 s)
   PASS top-mutants (856 s)
   17 passed, 0 failed

The equivalence step took 14 s where it had run out of its 900 s, and the top's
mutants, at 856 s, are again nearly all of the run's time (run record Tile
equivalence and utilization of release 1.1).

Run at commit b455681 (release 1.2)
-----------------------------------

Release 1.2 adds a fourth lane for the ECO'd top: its bench and coverage on the
patched copy of the sources (``eco-bench``), its proof (``eco-formal``) and its
mutants (``eco-mutants``), whose run takes as long as the top's. The layout
lane gains the ECO itself with its scan, floorplan and four-state checks
(``eco-final``). Three lanes take 4 threads a step and the light source lane
3, 15 threads in all on the machine's 15 cores. ``env -i HOME=$(mktemp -d)
PATH=$PATH CI=true bash .ci/run`` on a fresh clone of commit b455681, with
nothing else on the machine, took 18 minutes (1,090 s) and passed 21 of 21
steps.

.. code-block:: text

   PASS flow (27 s)
   PASS equiv (19 s)
   PASS model (47 s)
   PASS eco-bench (141 s)
   PASS eco-formal (10 s)
   PASS tile-early (192 s)
   PASS tile-floorplan (2 s)
   PASS tile-scan (6 s)
   PASS tile-bench (278 s)
   PASS top-bench (159 s)
   PASS xprop (6 s)
   PASS formal (6 s)
   PASS top-early (417 s)
   PASS top-floorplan (4 s)
   PASS top-scan (7 s)
   PASS tile-final (41 s)
   PASS top-final (184 s)
   PASS top-mutants (917 s)
   PASS eco-final (98 s)
   PASS self-tests (20 s)
   PASS eco-mutants (931 s)
   21 passed, 0 failed

The ECO lane ended last, at about 1,080 s (141 + 10 + 931 s). With four lanes
busy and the source lane at 3 threads, its steps ran up to 60% longer than
at 55ad7c2 (tile-bench 278 s against 173 s), and the layout steps up to 30%
(top-early 417 s against 347 s). The self-tests of the next commit also give the
ECO's patch step a patch that needs fuzz and one that needs an offset.

Run at commit bd74bcb
---------------------

The same command on a fresh clone of bd74bcb, which records release 1.2 and
whose self-tests also give the ECO's patch step its two bad patches, passed 21
of 21 steps in 15 minutes (920 s), again alone on the machine. The lanes of the
mutants ended last (top-mutants 801 s, eco-mutants 808 s after eco-bench 102 s
and eco-formal 6 s), and the self-tests step took 17 s:

.. code-block:: text

   PASS the patch step refused a patch that needs fuzz
   PASS the patch step refused a patch that needs offset
   21 passed, 0 failed

Run at commit ec18719, release 1.3
----------------------------------

Release 1.3 takes the ECO's lane out of ``make ci``, since the weight-set
status is in the RTL: its proof runs in the ``formal`` step and its bench in
``top-bench``. Three lanes remain, at 5, 5 and 4 threads (14 in all), and the
final-layout steps also run the floorplan check of both routed levels and the
four-state simulation of the routed top. ``.ci/run`` on a fresh clone of
ec18719, alone on the machine, passed 17 of 17 steps in 12 minutes (737 s).
The mutants' lane ended last.

.. code-block:: text

   PASS flow (20 s)
   PASS equiv (12 s)
   PASS model (37 s)
   PASS tile-early (121 s)
   PASS tile-floorplan (1 s)
   PASS tile-scan (2 s)
   PASS tile-bench (148 s)
   PASS top-bench (104 s)
   PASS xprop (4 s)
   PASS formal (10 s)
   PASS top-early (384 s)
   PASS top-floorplan (3 s)
   PASS top-scan (5 s)
   PASS tile-final (30 s)
   PASS top-final (115 s)
   PASS self-tests (13 s)
   PASS top-mutants (734 s)
   17 passed, 0 failed

Run at commit fe5c89c
---------------------

Release 1.5 drops the steps of release 1.4's change and adds the patched
copy's model tests (``release-model``) and the reset skew simulation
(``reset-skew``) to the source lane, whose ``xprop`` and ``formal`` steps now
run on the copy. The self-tests add the patch step's refusals and the reset
skew simulation of the release 1.4 synchronizers and slave. ``.ci/run`` on a
fresh clone of fe5c89c, alone on the machine, passed 19 of 19 steps in 574 s.
The mutants' lane ended last.

.. code-block:: text

   PASS flow (12 s)
   PASS equiv (5 s)
   PASS model (18 s)
   PASS tile-early (62 s)
   PASS tile-floorplan (0 s)
   PASS tile-scan (2 s)
   PASS release-model (150 s)
   PASS tile-bench (82 s)
   PASS top-early (196 s)
   PASS top-floorplan (3 s)
   PASS top-scan (3 s)
   PASS tile-final (16 s)
   PASS top-bench (61 s)
   PASS xprop (2 s)
   PASS formal (5 s)
   PASS reset-skew (1 s)
   PASS top-final (61 s)
   PASS self-tests (10 s)
   PASS top-mutants (572 s)
   19 passed, 0 failed

Self-tests
----------

The ``self-tests`` step gives the floorplan check and the own checks of the
final layouts a bad input each, which they must fail: the floorplan check the
cases in ``tests/cases/floorplan``, the measurement's judge a skew over its bar
and a line that it cannot read, the tile's view check a slow view with the arcs
of ``chain_out_valid`` moved by 20 ps, and the routed scan shift of each level
a netlist with two scan inputs swapped. The step passes only if each of them
fails as expected, and it passed in 14 s at commit 55ad7c2. The self-tests of
flat timing and of the hand-off checks read a finished run of those checks, so
they are run by hand and not in ``make ci`` (run records Flat timing of the
final top and Release 1.1).
