Power recovery for release 1.1
==============================

Release 1.0 drew 12.97 mW in the tile and 148.72 mW in the top on the locked
workloads (run record Power of release 1.0). The goals of release 1.1 are 10%
less: 11.67 mW and 133.8 mW. The tables of that record showed two causes that
no data needs. Each SRAM clock pin had an edge in every cycle, 24.2 mW of the
top's own 44.9 mW, while the ports were accessed in 2% to 42% of the cycles
(rows S1 to S5). In the tile, two delay lines clocked every stage on every
valid cycle to carry values that only their last stage reads: the scaled
stored entry (rows TR6 and T3, 540 registers) and the element's tag and flags
(row TR5, 396 of the stage control's 468 registers). The storage write bus
toggled at every slot's D pins while a slot took it in 2% of the cycles (row
TR10).

Each change was judged by sign-off's power check alone
(``signoff run signoff/NAME.toml --only power`` with its own ``--out``) on a
layout routed from the change, in a worktree of its own. The tile figures below
count the tile alone. The top's count each tile with the figure of the tile run
that it was built with.

Changes
-------

=====================================  ==========  ========  ========  ==========================
change                                 rows        before    after     run
=====================================  ==========  ========  ========  ==========================
SRAM port clocks gated (c98d501)       S1 to S5    148.72    130.75    top, tile of release 1.0
storage write bus held (5c0dc90)       TR10        12.97     12.79     tile, 4 threads
scaled entry ring (f09a21d)            TR6, T3     12.79     12.19     tile, 4 threads
tag ring (8a1edd4)                     TR5         12.19     11.66     tile, 4 threads
rings as registers, leaf sizes         none        11.66     11.60     tile, 8 threads
(0ba5a55, 7092f6a)
outline of release 1.0 kept (55a4b1e)  none        11.60     11.74     whole tile run, 8 threads
hold margin 5 ps (fec7fd0)             none        11.74     11.70     tile, 8 threads
chain input registers held (5eb5f18)   TR11, T9    11.70     11.39     tile, 8 threads
tile synthesis aim 90% (4c8707f)       none        11.39     11.35     whole tile run, 8 threads
top with that tile (b9d50bf)           none        118.49    118.10    whole top run, 8 threads
=====================================  ==========  ========  ========  ==========================

Figures are in mW. The synthesis aim of the last two rows was changed for the
tile's placed utilization, not for power (run record Tile equivalence and
utilization of release 1.1); the figures before them are those of the record
runs at commits 5eb5f18 and ca0361c. The first trial of the SRAM gates gave 130.93 mW, but its
gates were the wrapper's smallest cell, which clocked the SRAMs up to 177 ps
after their registers when the tree was built. The tree step now sizes each
SRAM's gates with their buffer, and the SRAM clock pins came within 19 to 33 ps
of their registers.

The storage bus gained less than the D-pin toggles suggested (0.18 mW), because
a scan flop's data pin costs little internal power while its clock is off. The
rings gained most, 0.60 and 0.53 mW, because a ring clocks one row and one
output register on each valid cycle. Holding the chain input registers between
items gained 0.31 mW, though their clocks still run, because the issue mux,
the storage bus and the forward path behind them no longer switch between
items.

The tile's outline had followed its synthesized cell area, and grew by one row
with the new RTL. Keeping the 275 rows of release 1.0 gave the same cells
3% less core, and the tree builder then chose larger leaves (231 of BUFx6f
and 42 of BUFx12f, against 135 and 23 with 152 of BUFx4), which cost 0.09 mW
of clock network and put the tile 0.07 mW over its goal. Of its 1,124 hold
buffers, 724 lay on paths into scan inputs, where they switch with the data,
and a hold margin of 5 ps in place of 10 ps took 426 cells out.

What was dropped
----------------

Gating the tile's chain input registers on ``chain_in_valid`` (row TR11, 48
registers clocked in every cycle and valid in 0.42 of them) was tried twice,
with one clock gate and with three. In both runs detailed routing did not
converge: 7 to 13 spacing markers on M2 and M4 remained after 16 and 10
minutes, where the other tiles routed clean in about 5. Both runs were stopped
and the change was left out. Its gain was estimated at 0.1 to 0.3 mW from row
T9 and was not measured.

Sizing every tile leaf to the smallest buffer that reaches 50 ps on estimated
wires changed 162 leaves. The tree's skew then rose, hold repair added 782
buffers at the tree where it had added 592, global routing overflowed by
1,071 tracks where it had by 626, and detailed routing had not converged after
12 minutes, so the run was stopped and only the upsizing half of the rule was
kept. The route stage's repair with its area recovery turned on changed no
cell on the tile (setup slack 31.7 ps), and was left out.

Moving every west-zone cell that placement leaves east of the tile row back to
the west edge, in detailed placement, was tried for the top's miss described
below. It made the miss worse (-965.8 ps at placement), because setup repair
again built a chain of buffers on the sequencer's enable, and it was left out.

What the first whole runs found
-------------------------------

The first whole sign-off of the 1.1 tile (commit d3ab594, 8 threads) met the
power goal (11.658 mW) but failed three checks:

* ``rtl``: the rings, written as arrays, were read as memories, which the
  check cannot compare (``$mem_v2``). Each row is now a register of its own
  generate block, read through an array of wires.
* ``clocks``: 7 storage registers saw 60.411 ps of clock slew at TT, against
  60 ps. The tree builder had given their leaves the smallest buffer, sized on
  estimated wires, and routing added up to 18 ps at the far registers. The tree
  step now takes a leaf of the smallest buffer to the next size when its
  registers see more than 50 ps at the slow corner on estimated wires. On the
  layout of the grown outline that took 33 leaves, most of them behind the
  storage slots' gates, which clock in 2% of the cycles. It took none on the
  layout of commit 55a4b1e, whose tree builder had chosen larger leaves, and
  18 on the final tile.
* The view check (own check): the tile's worst ``scan_en`` setup now ends at a
  clock gate, which the views hold and the routed side did not look at, and the
  new gates made the clock reconvergence credit of the pulse width check 10 to
  12.5 ps. The check now takes clock gates' enable pins on the routed side and
  compares pulse widths without the credit at both levels, as it did for the
  top.

With the 1.1 tile, the top missed setup by 434 ps at SS on the paths from the
sequencer's state to its weight-set delay registers (``ws_delays``). These feed
only u_east's row-crossing registers ``set_delays``, so placement drew half of
them east of the tile row, with their enable, and setup repair strung 53
buffers on that path. In release 1.0 the same registers also stood east and the
path met. They are now held beside u_tile_0 with the west row-crossing
registers, so the row is crossed between them and ``set_delays``. The top then
routed at +81.8 ps setup at SS and +13.1 ps hold at FF on the route stage's
extraction, and the floorplan check passed its 22 items with 84 row-crossing
registers in place.

Result
------

The whole sign-off runs with ``--record`` on the final layouts are in the run
record Release 1.1.
