==========================
Jatropha-RLS design review
==========================

The plan of Jatropha-RLS was reviewed against the requirements before design
work began. Each fault was shown with a concrete failing case, worked through
the plan or through its budgets, and the plan was then fixed. Rows R1 to R12
and the check of the weight output port come from the first review, row R13
from a review of the routed design, rows R14 to R16 from the review of the
weight-set status of release 1.2, which release 1.2 made as an ECO, and rows
R17 to R20 from the review of release 1.3, the base for changes in the metal
layers alone, and rows R21 to R25 from the review of release 1.4, the first
change in the metal layers alone on that base. Rows R26 and R27 are faults
found in the delivered release 1.4 top, which release 1.5 mends. Rows S1 to S3 come from a second review of
the fixed plan, which found them by reading, and nothing was run for it.
Figures that depend on the micro-rotation count are given at M = 18, the count
now in use. The last column names the bench case or flow check that covers each
row. Its results are recorded with the runs, not here.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A frozen array scales each flush output α by g, so α·conj(g) gives
       -\|g\|² w. One tap with r = 2.0, z = 1.0 and a true weight of 0.5 reads
       -0.400, and \|g\| differs from index to index.
     - serious
     - The weight unit divides by g, using α·conj(g) and one reciprocal of
       \|g\|² per flush from a sequential divider.
     - Top bench weight-set case, bit-exact against the model. Model unit test
       against back-substitution of R w = z.
   * - R2
     - With a separate row B issue stage the loop is 2M + 2 stages, so a row A
       result returns on row A's parity. Element 2 issued at edge 3 would
       issue for row B at edge 41, a row A slot, and waiting one cycle gives a
       latency of 82 against 81.
     - serious
     - The correction register is row B's issue register and reads row B's
       entry. The loop is 2M + 1 stages and the latency 4M + 8 = 80.
     - Tile bench latency figure (at most 4M + 9) and the assertion that rows
       A and B never issue in one cycle.
   * - R3
     - If each tile added its entries right after the drain token passed,
       the entries of ``u_tile_1`` and those that it forwards from
       ``u_tile_0`` would need the same ``chain_out`` cycles, and the
       checkpoint would be corrupt.
     - moderate
     - The token is a tail marker. A tile forwards everything until the token
       arrives, emits its own entries and then the token, and all 168 entries
       reach the checkpoint.
     - Tile bench drain, init and load round trip. Top bench move rejected.
   * - R4
     - The a posteriori error of a fresh 16-unknown fit averages
       σ²(1 - 16/n), about 0.66σ² over updates 33 to 64, against about 0.98σ²
       in steady state at k = 10. A window up to 1.7 dB worse is accepted.
     - moderate
     - The rebuild is judged by sums of \|α\|², the desired-column outputs
       before any product with g, whose mean is nearly the same for a fresh
       and a converged factor.
     - Top bench move accepted and move rejected.
   * - R5
     - 18 micro-rotations reach about ±99.9 degrees, so about 44% of leading
       elements cannot be vectored. x = -1000 - 100j (-174.3 degrees) leaves
       74 degrees unrotated, and the angle pass gets 0.27 \|x\|.
     - moderate
     - A fold by 0 or 180 degrees into the right half-plane, merged into the
       first phase stage and passed on with the directions. The model applies
       the same fold.
     - Tile bench quadrant cases, with leading elements in all four quadrants
       and near ±180 degrees.
   * - R6
     - Scaling R by 1 - 2\ :sup:`-k` gives an effective forgetting factor of
       about 1 - 2\ :sup:`-(k-1)` and a growth of 2\ :sup:`(k-1)/2`, while the
       headroom assumes 2\ :sup:`k/2`.
     - minor
     - R is scaled by √λ through the fixed sequence
       1 - 2\ :sup:`-(k+1)` - 2\ :sup:`-(2k+3)`, which the model repeats.
     - Model unit test of the effective forgetting factor for k = 4 to 10.
       Tile bench full scale at k = 10.
   * - R7
     - After reset the SRAMs hold X. After a window move about 3,900 symbol
       times are never written, so a dwell near lag 445 and about 11 live
       updates pair live references with symbols from before the freeze. When
       ``sym_valid`` stops, updates every 44 cycles repeat one regressor about
       230 times in 10 us, and R collapses to rank one at k = 4.
     - serious
     - A valid-symbol count runs from reset and from the end of each freeze. A
       live update needs a newer symbol than the last one and a count of at
       least the largest delay + 4, and a dwell needs a count of 512.
     - Top bench traffic from reset and with gaps, including the resume after
       a move. Four-state simulation after reset.
   * - R8
     - With a stopped AXI clock or scan flip-flops with synchronous reset,
       ``awready`` and ``wready`` stay 1 while ``rst_n`` is low, so the master
       completes a write that the slave never sees.
     - serious
     - Both clocks run through either reset. An AXI reset drops all five
       READY and VALID outputs at once, each being a flip-flop ANDed with the
       asynchronously asserted AXI reset release. A core reset closes the
       READYs through a synchronizer before the register file enters reset
       (S1), so no request is taken while the register file is in reset.
     - Top bench runs ``reset_axi`` and ``reset_traffic``.
   * - R9
     - An internal divider released by an asynchronously timed reset starts on
       an odd core edge about half the time. The master and the block then
       disagree on the AXI edge, and the 1.0 ns budgets leave 0 ns inside,
       while the block's own timing analysis passes.
     - serious
     - ``axi_clk`` is a port, divided from the source of ``clk`` by the
       chip's clock controller and edge-aligned at the pins. The block has no
       divider.
     - Sign-off timing of both modes. Bench runs with both clocks from one
       source.
   * - R10
     - About 15 updates are in the chain at once, so a write of k changes it
       partway through an update, and the result depends on the write's
       cycle. A model that applies one k per update cannot match.
     - moderate
     - Each vector carries its forgetting code, stamped as it enters
       ``u_tile_0``. The tiles have no configuration pin for k.
     - Tile bench k change per vector. Top bench LAMBDA_K during traffic.
   * - R11
     - Seven channels of 10 by 76 um give about 5,300 um² of placeable area,
       more than the top's own cells need at 53% (about 3,400 to 3,900 um²),
       so the top reads at most 48% whatever its zones hold.
     - moderate
     - The channels and the strips beside the tiles carry placement
       blockages, except reserved sites for the trunk buffers and return bus
       registers, and utilization is counted over the unblocked area. The
       return stages and the row-crossing registers are placed by script, and
       every other cell that placement leaves over the tile row goes back to
       its zone before legalization.
     - Floorplan check in CI (utilization, channel blockages, and the count
       of each window's cells by kind, which fails on any kind not allowed
       there); ``make floorplan-selftest`` shows it failing on a bad case.
   * - R12
     - Each added micro-rotation adds about 175 to 220 um² of tile area, so at
       M = 18 the tile side is 75.4 to 76.0 um against a top height of 76 um.
     - minor
     - The top height is the tile side plus a fixed margin, set once trial
       synthesis fixes M, which it has at 18.
     - Floorplan check in CI.
   * - R13
     - At delay 0 the regressor builder reads the history word whose other
       half is written, under its bit mask, in the same cycle. A two-port
       register file leaves that read undefined, but the SRAM models returned
       the word from before the write, so benches and model agreed and the
       hazard could not be seen. On silicon the element can be corrupt in
       every update at that delay.
     - serious
     - The SRAM models return unknown data for a read of a word written in
       the same cycle. The history unit does not make such a read of the
       builder's and takes the even half from a copy of the last even symbol
       written.
     - Top bench run ``small_delays`` (entries at delays 0, 1 and small
       delays on both antennas, with symbol gaps), which failed on the RTL of
       the freeze with the changed SRAM models and passes with the fix. The
       history unit's assertion that such a read asks only for that half.
   * - R14
     - ``wt_ready`` holds a full set and ``rst_n`` falls. The east zone's
       reset register takes it at ``clk`` edge 1, the buffer clears at edge 2
       and the registered empty flag rises at edge 3, while the register file
       takes its own reset only at edges 8 to 11. A rise detector then sets
       WT_DONE and counts a set whose ``wt_last`` was never transferred, and a
       read answered OKAY in that window shows it. A previous-value register
       that resets to 0 sees a rise in the first cycle after the reset.
     - serious
     - A rise counts only while a copy of ``core_rst_n``, delayed by three
       registers to line up with the flag, is high, and the previous-value
       register resets to empty. The interface specification states what a
       ``wt_last`` offered at the east zone's reset edge does.
     - Top bench run ``reset_traffic``: core resets with a set held at weight
       9, with the last weight taken at the east zone's reset edge (lost) and
       one edge earlier (counted), each with a read answered OKAY before the
       register file's reset and reads of STATUS and WT_SETS first after it.
       Proof ``weight_status`` (``make formal``).
   * - R15
     - The floorplan check reads utilization from the DEF it is given. The
       routed release 1.1 top holds 4,481.9 um² of cells against 4,212 um² at
       placement, so on the ECO'd DEF the check reads about 56.9% against its
       bound of 54% before any ECO cell is added.
     - serious
     - On the ECO'd top the utilization item takes the release 1.1 placed
       area plus the area that the ECO adds. The other items read the ECO'd
       DEF.
     - Floorplan check of the ECO'd top (``make eco-floorplan-check`` in
       release 1.2, commit bfccb18), with the added area from the ECO's
       final step.
   * - R16
     - ``wt_last`` is transferred at edge T and WT_PENDING reads 0 from the
       next served read, but a registered detector updates WT_DONE and
       WT_SETS one cycle later. A read served between them returns neither
       pending nor done, which firmware takes for a lost set. With reads every
       8 cycles about one set in eight hits it. A write of 1 to bit 5 in that
       cycle also leaves the flag set, against the plan's wording that only a
       clear in the set's own cycle loses.
     - moderate
     - The read mux returns WT_DONE and WT_SETS with the rise of the present
       cycle included, and the interface specification gives the set and
       clear timing at the register file, as for LAG_RANGE.
     - Top bench run ``weights``: STATUS reads with handshakes from two cycles
       before the ``wt_last`` transfer to three after, and clears that reach
       the register file from one cycle before the set to two after, over 12
       sets. Proof ``weight_status``.
   * - R17
     - The spare cluster ties every logic input low, the flip-flops' SE
       included. The scan stitching collects only flip-flops whose SE is on
       ``scan_en``, and the scan swap skips those that are already scan
       flip-flops, so the 32 spare flip-flops of each tile and those of the
       top stay off the chains. The floorplan check's scan coverage then
       fails with 32 unchained in the tile.
     - serious
     - The cluster wrappers have ports ``clk`` and ``scan_en``, and SE is on
       ``scan_en``. Only the gate inputs, D and SI are tied low, and the
       stitching takes each flip-flop into a chain through SI and QN.
     - Floorplan check item ``spare_chains`` (every spare flip-flop on a
       chain and on ``clk``), and the scan shift simulation through every
       chain of both routed levels (``make scan-sim SCAN_STAGE=final``).
   * - R18
     - The return-stage registers and the clock trunk buffers sit in the
       channel windows. With a grid over the zones only, the window between
       ``u_tile_3`` and ``u_tile_4`` is about 330 um from the nearest
       cluster, so the distance item fails, or a metal fix in return stages
       1 to 7 must route across tiles.
     - serious
     - Each channel window holds a small cluster (scan flip-flop, buffer,
       inverter, NAND2, tie-low) after its return stage's cells. The window
       check allows the spare kind, and the distance item covers the windows
       as well as the zones.
     - Floorplan check items ``spare_distance`` and ``window_cells`` on the
       placed and the routed top (``make floorplan-check`` and ``make
       floorplan-check-final``, ``LEVEL=rls_top``).
   * - R19
     - The tile pitch is the tile's width plus 6.912 um, rounded up to
       0.432 um, so it grows by 0.432 um. Over seven pitches, with the
       rounding of the east edge, the row grows by 3.456 um, not 2.2 um. With
       the top's spares and the weight-set logic the die is about
       68,830 um², which leaves about 170 um² under the die-area goal, not
       300 um².
     - moderate
     - The specification derives the growth and the margin of about 1.9 um
       of length, and the top's margins, halos and zone widths do not grow
       beyond what the change needs.
     - Goal ``die_area_um2`` of the top's sign-off run.
   * - R20
     - The weight-set status proof reads only the register file and its
       checker. With ``rls_revision`` instantiated inside the register file,
       the proof finds neither the wrapper nor a model of the tie cells and
       stops elaborating.
     - moderate
     - ``rls_revision`` is instantiated in ``rls_top``, and the register file
       takes the revision on its port ``revision[7:0]``.
     - ``make formal`` with the proof ``weight_status``, in CI.
   * - R21
     - The frozen-layer list of the release 1.4 sign-off configuration named
       M1 to M4 and V1 to V3. Each listed layer passes only when no net has a
       shape on it that the other layout lacks, and moving ID bit 0 from its
       tie-high to its tie-low cell changes M1, M2 and V1, so those items
       fail on any correct change. V4 to M9, whose masks are to be reused,
       went unchecked until the GDS comparison of the hand-off.
     - serious
     - The ``[frozen]`` layer list names the layers that must not change,
       which are every routing layer and via from V4 to M9. The base layers
       cover everything below M1, and M1 to V3 are free to change.
     - The ``[frozen]`` layer items from V4 up of the changed top's sign-off
       run (``signoff/rls_top_move_rejected.toml``), and the list of changed
       masks that ``make handoff`` writes from a layer-by-layer comparison of
       the release 1.3 and 1.4 GDS, which must show no layer below M1 and
       none from V4 up.
   * - R22
     - A core reset in mid-move. The sequencer takes it at ``clk`` edge 1
       and drops REBUILDING with LAST_ACCEPTED at 0, while the register file
       takes its own reset only at edges 8 to 11 and answers reads
       meanwhile. With no mask, or with WT_DONE's mask ``east_reset_n[2]``,
       which is still high then, MOVE_REJECTED sets at edge 2, and a STATUS
       read at ``axi_clk`` edge 1 or 2 is answered OKAY with a rejection that
       never happened. A check made only after the reset sees the flag
       cleared by the register file's reset and passes with any mask.
     - serious
     - The set is masked by ``east_reset_n[0]``, ``core_rst_n`` registered
       once, which is the copy that the sequencer's reset edge saw. The
       bench aims STATUS reads at ``axi_clk`` edges 1 and 2 of the reset.
     - The patched top bench's core resets in each phase of a move (drain,
       replay, wait for the empty chain, restore, hold), with the flag at 0
       and at 1, in runs ``duplicates``, ``lambda`` and ``search``. The hand
       mutants ``rejected_no_mask`` and ``rejected_weight_mask``, each of
       which fails those runs (``make eco-mutants``, in CI's lane of the
       change). The proof ``move_rejected``, whose reference delays
       ``core_rst_n`` by one edge (``make eco-formal``).
   * - R23
     - The change adds loads to existing nets (REBUILDING, LAST_ACCEPTED,
       the reset mask, the register file's reset, the address and strobe
       registers' outputs, and the D net of ``acknowledge_data[6]``). An ECO
       route that removes each touched net's wiring and routes the whole net
       again would lose any of its release 1.3 wiring on M5 to M7 and change
       those masks, and a register output on a scan chain would be rerouted
       to its next SI as well.
     - serious
     - The start step lists every touched net with the layers of its release
       1.3 wiring. The change taps only nets whose release 1.3 wiring lies
       wholly on M1 to M4, and the route step routes those again on M1 to M4
       with every other net fixed and V4 blocked around them. It never rips
       up a net with wiring above M4, and it refuses the change, naming the
       nets, if a touched net has any. All 29 nets that release 1.4 touches
       are wired within M1 to M4.
     - The start step's list of touched nets with their layers
       (``eco/move_rejected/spares.txt``), the route step's refusal of any
       touched net with wiring above M4 and its V4 blockage around the
       touched nets, the ``[frozen]`` layer items from V4 up, and the list of
       changed masks of ``make handoff``.
   * - R24
     - The four-state testbench fails unless ID reads 0x524C5301, and the
       floorplan check's revision target is 0x01, so both fail on the changed
       top. Lowering the floorplan check's spare counts by the used cells
       would fail as well, because it counts whole clusters by name and
       master, and used spares keep both.
     - moderate
     - Both checks take the revision as a setting: ``+revision`` in the
       four-state testbench and ``FLOORPLAN_REVISION`` in the floorplan
       check, 0x02 for the changed top. The cluster counts stay at 24 and 7.
     - The four-state simulation of the changed top with ``+revision=02``
       (``make eco-xprop`` and ``make eco-xprop-rtl``) and its floorplan
       check with ``FLOORPLAN_REVISION=0x02`` (``make
       eco-floorplan-check``), with the cluster counts unchanged.
   * - R25
     - With the flag's registers written in the register file, the patched
       RTL still holds ``u_spare_k.u_flop_0`` with D tied low, while the
       changed netlist holds that name with D on the flag logic and no flag
       register in the register file. The equivalence checker pairs
       registers by name first, so it pairs the two spare flip-flops, whose
       next states differ, and leaves the RTL's flag unpaired, and the check
       can then pass only through a match by behaviour, where an undecided
       point fails.
     - moderate
     - The spares are chosen first, by a query on the release 1.3 database,
       and listed. In the patched RTL each chosen cluster is an instance of
       ``rls_spare_cluster_flop_0``, which brings out its flip-flop's D and
       QN, so the flip-flop holds the new register under its own name. The
       register file drives D and reads QN, and the proof puts a plain
       register between those ports.
     - The list of chosen spares and their connections
       (``eco/move_rejected/change.tcl``, ``eco/move_rejected/spares.txt``),
       the cluster's D and QN ports in the patched RTL
       (``rls_spare_cluster_flop_0``), the equivalence and RTL checks of the
       changed top's sign-off run, and the proof ``move_rejected``.
   * - R26
     - Full-scale symbols of random sign at LAMBDA_K 10 with ``sym >>> 1``
       as the regressor. The truncating √λ terms and micro-rotations settle
       the diagonals at 48,334, 4.3% above 2\ :sup:`k/2` \|x\| = 46,341,
       so the angle section's pair reaches 131,082 and wraps after 1,095 to
       4,798 updates, and every later weight set comes from a corrupt factor.
       The headroom table's margin of 4% did not count that bias.
     - serious
     - The regressor element is 7/16 of the symbol, (``sym >>> 1``) less its
       own ``>>> 3``. Diagonals settle at 43,027, and the engine at 116,689,
       11% below the word limit, with the bias counted (specification,
       section Bit formats and headroom).
     - Model test ``test_full_scale_corners_past_settling``: 8,000 updates of
       random full-scale corners from INIT_DIAG 256 and 48,000, which fails
       with ``sym >>> 1``. The top bench's cases are regenerated from the
       model.
   * - R27
     - A reset's synchronizer cleared its output flip-flop asynchronously, so
       the synchronized reset fell at any point of a period, and two sinks on
       either side of a clock edge took it at different edges. A core reset
       in mid-move then set MOVE_REJECTED (the sequencer drops REBUILDING an
       edge before the register file's mask), a ``wt_last`` at the east
       zone's last running edge could be lost or the buffer's reset counted,
       and an AXI reset could raise the slave's request for one cycle and
       carry out a write whose handshake the master never saw.
     - minor
     - Both synchronizers are plain two-flop synchronizers, so every
       flip-flop of a domain takes a reset from the second stage over a timed
       path, at one edge. The AXI slave closes its READYs with the
       synchronized reset, drops its VALIDs at once from the pin and
       completes a handshake only with the VALIDs high (specification,
       section Resets). The READYs of R8 no longer fall at once, and the
       edges of S1 move one ``axi_clk`` edge later.
     - ``make reset-skew``, which gives each sink its own delay and sweeps
       the phase of the fall, fails on the release 1.4 RTL and passes on
       release 1.5's. The top bench checks the new reset edges. Sign-off's
       timing of every path from the synchronizers.
   * - W
     - The weight output port was estimated at -150 ps of slack with a clock
       latency of 600 ps at the east end.
     - none
     - Port budgets count from the mean clock arrival at the port registers,
       so that latency is not in the path. Checked and not changed.
     - Sign-off timing of ``wt_*``.
   * - S1
     - A core reset alone with AXI traffic running. Asynchronous gating of
       READY and VALID withdraws BVALID while BREADY is low, and a READY that
       drops just before an ``axi_clk`` edge can be seen as 1 by the master
       and as 0 by the slave, so the master waits for a response for ever.
     - serious
     - READY and VALID are registered, and ``rst_n`` reaches the slave through
       its own synchronizer, so a core reset changes no output
       asynchronously. The READYs close by ``axi_clk`` edge 3 after the fall
       of ``rst_n`` (edge 4 when the synchronizer misses an edge), the
       register file's reset follows at edge 4 (5), and a request still
       unanswered then gets SLVERR with RDATA 0 at the next edge. No VALID is
       withdrawn.
     - Top bench runs ``reset_axi`` and ``reset_traffic``.
   * - S2
     - Overlapping delay windows (both entries of one antenna at delay 20, or
       at 20 and 22) make taps of one window copies of the other. The
       dependent diagonals fade to zero, g collapses in a flush and the
       weights become noise. The model repeats the arithmetic, so bit-exact
       tests pass.
     - serious
     - A duplicate tap is sent as zero with forgetting code 0, which freezes
       its row (no write-back), so its diagonal keeps its initial value, and
       both of its weights are output as zero. Merely not forgetting was
       rejected, because the engine's gain error then drifts the row's
       entries to overflow in about 60,000 updates.
     - Tile bench k = 0 case. Top bench duplicate delays, equal and
       overlapping.
   * - S3
     - Weight sets do not say which delays they belong to. A set waiting under
       back-pressure can be applied with the delays of a later accepted move.
     - moderate
     - ``wt_delay`` carries the set's four delays, stable from its first
       ``wt_valid`` until ``wt_last`` has been transferred.
     - Top bench back-pressure and move cases.

The first review found these parts of the plan sound: 19 operations in M + 4
issue slots (which excludes M = 14), the read-to-write-back recurrence of
2M + 3, 35 entries per tile and 168 in the checkpoint, the replay bound of 445
symbols, the history word packing and the load on the read ports, the phase
and angle passes of the complex rotation with the common phase removed through
g, the pin counts on all edges, the split of the IR drop between the levels
and the scan chain lengths.

The review of release 1.2 found these parts of the change sound: one rise of
the empty flag for each completed set apart from resets (an INIT, a window move
or a configuration write leaves the buffer alone, and back-to-back sets keep
the flag high for at least 4 cycles), an AXI reset alone leaving both fields,
byte strobes and writes to 0x048, the wrap of the count (no sooner than about
48 ms), the read mux change as OR terms at the D pins of
``acknowledge_data[15:0]``, which removes or resizes no cell and can be proved
register by register, the placement space (about 15 um², 0.2 points of
utilization), scan (one chain grows by the new flip-flops), and the shift and
test modes.

The review of release 1.3 found these parts of the change sound: the tile at
276 rows (58.8% utilization and a die of 5,879.8 um² against the goal of 5,780
to 5,900 um², where 277 rows would give 5,921 um²), a cluster of about 1.5 to
1.7 um², the spare flip-flops' clock power of about 1.2 uW each against the
tile's 0.32 mW of margin to its power goal, no unconstrained endpoint (the
spare flip-flops are clocked, and tie-driven pins already pass at the top),
nothing in the wrappers for the mutant draw, equivalence and gate simulation
with ``scan_en`` held at 0, the tile's list of power sources, the channel
width of 7.128 um, and tile pin offsets that follow the core height. Three
points were fixed in the wording only: a change that needs a spare
flip-flop's true output uses a spare inverter too, because QN is its only
output, the tile's spare distance is given as x plus y, as wires run, and the
tie-fanout repair leaves the spare and revision tie cells alone.

The review of release 1.4 found these parts of the change sound: in normal
operation REBUILDING falls with LAST_ACCEPTED at 0 only at the end of a
rejected move, STATUS bit 6 is free, including the cycle's set in the read
keeps one STATUS read consistent, the nearest cluster lies within 22.11 um of
any site of the top, and CI stays near its release 1.2 time with a lane for
the change. Timing and hold were not estimated, because the gate count and
the wire lengths depend on nets that only the release 1.3 netlist shows.
