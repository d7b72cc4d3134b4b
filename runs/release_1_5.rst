Release 1.5
===========

Release 1.5 mends two faults of the delivered release 1.4 top and lays the top
out again from a patched copy of the release 1.3 sources. The tile is the
release 1.3 tile, rebuilt byte for byte. The changes are the patches of
``eco/release_1_5/``, applied after those of release 1.4.

Headroom at full scale
----------------------

With ``sym >>> 1`` as the regressor, full-scale symbols of random sign at
LAMBDA_K 10 settle the diagonals of R above the figure of the headroom table.
The model's full-scale test ran 2,000 updates from INIT_DIAG 256, before the
settling, and saw no wrap. Run for 8,000 updates on the same arithmetic, with
random QPSK corners of the 12-bit symbols, references random in -8 to 7 and
REF_SCALE 63, the chain wrapped in every sequence:

=============  ========  =======================  ===================================
INIT_DIAG      Sequence  First wrap (update)      Largest diagonal read
=============  ========  =======================  ===================================
256            1 to 4    4,625 to 4,798           48,312 to 48,333
48,000         1 to 4    1,095 to 1,271           48,281 to 48,333
=============  ========  =======================  ===================================

The truncating √λ terms remove up to one LSB less than r 2\ :sup:`-(k+1)` in
each update, and at k = 10 a diagonal loses only about 21 LSB an update to
forgetting, so the bias is several percent. The diagonal settled at 48,334,
4.3% above 2\ :sup:`k/2` \|x\| = 46,341, and the angle section's pair, K² times
that, passed 131,071. The table's margin of 4% had not counted the bias.

Three scales of the element were tried on the same sequences, all with
truncating shifts, 8,000 updates, four sequences at each start. These trials,
and the table above, ran the model with the element's scale changed in a short
script that is not kept in the repository. The settled figures are the largest
diagonals read from INIT_DIAG 256.

=====================  ==============  ==================  ===============
Element                Wraps           Settled diagonal    In the engine
=====================  ==============  ==================  ===============
``sym >>> 1``          all 8 runs      48,334              131,082
15/32 of the symbol    none            45,538              123,500
7/16 of the symbol     none            43,027              116,689
=====================  ==============  ==================  ===============

At a diagonal of 48,000 a full-scale input at 15/32 adds about 19 LSB an update
(\|x\|² / 2r) against about 23 LSB of forgetting, so a bias of four LSB an
update would hold the diagonals at that start value, K² times which is only
0.7% below the word limit. At 7/16 the input adds about 17 LSB, and the settled
value leaves 11% in the engine, so the regressor takes 7/16: h - (h >>> 3), with h = ``sym >>> 1`` from the top 11 bits that the
history gives. A constant full-scale input settled at 44,746 with 15/32 (row
0 alone takes it), below the random corners, so the random corners are the
case that the model test runs.

The model's test ``test_full_scale_corners_past_settling`` forms its elements
from the symbols through the model's regressor and runs 8,000 updates from
INIT_DIAG 256 and from 48,000, two sequences each. It asserts that no word
wraps, that the settled diagonal stays below 95% of 48,330, and that no
diagonal rises above its start. With the regressor at ``sym >>> 1`` all four
runs fail; with 7/16 they pass, with the largest diagonals read at 43,026 and
43,027 from 256, and 47,816 falling to 45,049 from 48,000. The top bench's
cases were generated again from the model, and every window move of the cases
kept its outcome.

The flush weights moved with the element's scale. The model's new test of the
weights against the exact exponentially weighted least-squares solution
(``test_least_squares.py``) measured, on the same stimulus, 0.19 to 0.56 from
the exact solution with 7/16 and 0.22 to 0.46 with ``sym >>> 1``, over k = 5
to 9 and seeds 1 to 5 (model README, section Error bounds). The smaller element
leaves the truncation's bias a larger share of the diagonals.

Reset assertion
---------------

``rls_reset_sync`` cleared both of its flip-flops asynchronously, so the
synchronized reset fell at the pin's time, anywhere in a period, and every
other flip-flop took it as a synchronous reset over a path that the
constraints bounded only by ``set_max_delay`` from the pin. Two sinks on either
side of a clock edge took it at different edges. Zero-delay simulation never
shows this, since every flip-flop takes the fall at the same edge.

Both synchronizers are now two plain flip-flops, so the synchronized reset
leaves the second one just after a clock edge, and sign-off times every path
from it. The AXI slave closes its READYs with the synchronized reset, drops
BVALID and RVALID at once from the pin, and in ACCEPT waits for the VALIDs of
the handshake, so that a master that drops them in reset makes no handshake.
The reset edges move two ``clk`` edges later on the core side and one
``axi_clk`` edge later on the AXI side of a core reset.

The reset skew simulation (``make reset-skew``, ``tests/reset_skew``) gives
the register file, a model of the sequencer and a model of the east zone each
its own transport delay of the synchronized reset, 0 to 0.8 ns, and sweeps the
fall of the pin over an ``axi_clk`` period:

=======================  ============  ============
Check                    Release 1.5   Release 1.4
=======================  ============  ============
MOVE_REJECTED set        0 of 500      80 of 500
STATUS read              0 of 951      34 of 956
WT_SETS count            0 of 1,500    200 of 1,500
WT_DONE flag             0 of 1,500    200 of 1,500
WT_SETS read             0 of 2,850    80 of 2,865
AXI reset at an edge     0 of 80       40 of 80
Total failed             0 of 7,485    634 of 7,505
=======================  ============  ============

The release 1.4 column is the synchronizer and slave of the sources, which
``make reset-skew-before`` runs and which CI's self-tests require to fail. The
test cannot skew the reset between flip-flops of one module, so for the slave
it checks only that the synchronized reset changes at an ``axi_clk`` edge.

The top bench's reset checks follow the new edges. On the release 1.4
synchronizer and slave its ``reset_axi`` and ``reset_traffic`` runs failed
(SLVERR at ``axi_clk`` edge 5 where 6 is given, the last weight at ``clk``
edge 3 not counted, the slave not met in ACCEPT at an AXI reset).

Problems on the way
-------------------

The first layout failed the floorplan check's spare count: synthesis had
grouped three gates of the register file's logic at the D of the two spare
flip-flops under ``u_spare_3`` and ``u_spare_7``. Synthesis now keeps the
borders of ``rls_spare_cluster_flop_0`` (``WHOLE_MODULES``), and the check
passed 27 of 27.

The first sign-off run failed ``crossings``, because the raw resets now reach
only the first synchronizer stage, and ``exceptions``, because one of the four
reset exceptions had no comment of its own. The crossing entries name the
first stage alone, and each pair of exceptions has its reason.

The four-state simulation and the sign-off's gate-level runs from random
starts met the tiles' assertion ``no_double_issue`` in the first two ``clk``
edges, while the synchronizer still held its start state. The assertion is
turned off by the reset at the tile's own ``rst_n`` pin, which now arrives two
edges after power-up. Both testbenches hold the assertions off for the first
three ``clk`` edges, so that the check starts once the reset has reached the
tiles.

Sign-off
--------

The tile's whole run at 4bc0fef passed 28 checks, with its record check 15
of 15 against the release 1.3 rows. The top's whole run with ``--record`` at
commit 4bb7ffe failed only ``gatesim`` (12 of 24, every run from random start
3, through the tiles' assertion above). At commit 9c9e523, with the bench's
assertions held off for the first three edges, it passed:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 365 s
   PASS  mutants      2 of 2 items passed, 1166 s
           note: survivor 8 (all): rtl/top/rls_correlator_bank.sv:84: u_west.u_correlator_bank.negate_sum[0] inverted
           note: survivor 96 (control): rtl/top/rls_checkpoint.sv:33: '!replay_mode' stuck at 1
   SIGNOFF PASS rls_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ===================  ===================
Figure (sign-off)           Release 1.4          Release 1.5
==========================  ===================  ===================
Setup slack, SS             +72.1 ps             +66.2 ps
Hold slack, FF              +4.2 ps (shift)      +11.3 ps (shift)
Power, TT workload          118.12 mW            118.15 mW
Static drop, VDD and VSS    1.00% and 0.93%      0.97% and 0.92%
Synthesized own cells       24,089               23,841
Die                         68,855.9 um2         68,818.1 um2
Coverage, lines, branches   99.85%, 99.35%       99.85%, 99.35%
Mutants                     29 of 30, 19 of 20   29 of 30, 19 of 20
==========================  ===================  ===================

The top's die is 0.432 um narrower, because the floorplan sizes the zones from
the synthesized cell area. Only the ``clk`` pin, which the floorplan puts at
the middle of the south edge, moved (393.564 to 393.324 um), and the committed
pin map was written again from the delivered LEF.

The own checks on the same layout: clock measurement 14 of 14, flat timing
1,922 of 1,922 within 10 ps (largest difference 1.46 ps), scan shift 46,268
bits with none wrong, floorplan check 27 of 27 at revision 0x03, the
four-state simulation 55,790 checks on the patched RTL with none failed.

Release run
-----------

``env -i HOME=$(mktemp -d) PATH=$PATH make signoff RELEASE=1 THREADS=8`` on a
fresh clone of the release commit, fe5c89c, with an empty build folder, passed
13 of 13 steps in 39 minutes (2,335 s). It built the tile from the sources and
the top from the patched copy, signed both off under the release bars and ran
every own check.

.. code-block:: text

   PASS tile-layout (110 s)
   PASS tile-signoff (311 s)
   PASS tile-measure (5 s)
   PASS tile-views (6 s)
   PASS tile-scan-final (1 s)
   PASS tile-floorplan (1 s)
   PASS top-layout (64 s)
   PASS top-signoff (1153 s)
   PASS top-measure (7 s)
   PASS top-flat-timing (667 s)
   PASS top-scan-final (3 s)
   PASS top-xprop (4 s)
   PASS top-floorplan (3 s)
   signoff: 13 passed, 0 failed

   SIGNOFF PASS rls_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rls_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's run passed its record check (16 of 16) against the rows of the
record run at 9c9e523. The clone's tile DEF, GDS and LEF and the top's DEF
and GDS are byte for byte those of the record runs' layouts. The own checks in
the clone: clock measurement 7 of 7 (tile) and 14 of 14 (top), the tile's
views 720 of 720 within 10 ps, scan shift 5,068 bits through the tile and
46,268 through the top with none wrong, flat timing 1,922 of 1,922 within
10 ps, the four-state simulation 51,805 checks on the routed netlists and
55,790 on the patched RTL with none failed, both at revision 0x03, and the
floorplan check 15 of 15 on the routed tile and 27 of 27 on the top.

``make handoff`` in the same clone then passed its 10 checks:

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

The first release candidate, 0f2ef4b, passed the same 13 steps and ``make
handoff``, but ``make ci`` on a fresh clone of it failed its ``self-tests``
step: the floorplan check's cases hold revision 0x01, and the top's make
passed them its own 0x03, so two cases failed the revision check as well as
the checks that they are built to fail. Commit fe5c89c runs the cases without
the top's revision and moves the least-squares figure into the model README,
and the release was run again on it. ``make ci`` on a fresh clone of fe5c89c
passed 19 of 19 steps in 574 s (run record CI time).
