Top clock tree and global route
===============================

The top's clock tree, the repair after it and the global route were built with
``make global_route LEVEL=rls_top THREADS=8 -o build/rls_top/place/rls_top.def``
(commit 2a2bf2e). The ``-o`` keeps the placed top in ``build/rls_top/place`` as it is
(setup +49.7 ps at the slow corner, hold -5.0 ps at the fast corner, ideal
clocks), because the new stage scripts are also inputs of the top's placement
stages. Both stages load the slow and the fast corner in one session, with 5%
derates and the specification's 30 ps setup and 8 ps hold uncertainty. The
stages were judged at global route. Detailed routing was not started.

Clock structure
---------------

``clk`` enters at the middle of the south edge. The tree builder places the
root buffer in the channel window between ``u_tile_3`` and ``u_tile_4``, and
from there a trunk of BUFx12f buffers runs west and east along the row, one in
each channel's trunk window (at x = 337, 253 and 170 um to the west, 499, 582
and 666 um to the east), about 40 ps a hop. The tiles' clock pins hang off
this trunk, and the west and east zones are reached from its ends. No trunk
had to be built by hand.

The tile's views come from its placed database with ideal clocks, so they
carry no insertion. The clock tree stage writes run-time copies of the slow and
fast views that add the tile's own clock-pin-to-register insertion in two
places: as the macro's clock tree delay, which the tree builder balances
against the top's registers, and in every arc timed from ``clk`` (setup
earlier, hold and clock-to-output later), so that the paths across the tile's
edge see the tile's registers where the tree puts them. Setting a latency on
the macro pins was not used, because such a pin is timed as ideal from then on.
The insertion is the mean arrival of the tile's global route (180.4 ps slow,
111.3 ps fast, the latter measured on the same database) less the delay of the
driving cell that the tile's constraints put on its clock port (about 17 and
9 ps), since the top's tree drives that pin itself. The copies also give the
clock pin the 6.3 fF of the tile's root buffer and its wire instead of the
unbuffered clock net (203 fF) that the ideal-clock view shows.

=================================  ===========================================
setting                            value
=================================  ===========================================
tile insertion, slow and fast      163.4 ps, 102.3 ps
tile clock pin load                6.3 fF
root buffer                        BUFx12f (SLVT)
tree buffers                       BUFx4, BUFx6f, BUFx8, BUFx12f (SLVT)
registers per leaf                 up to 30
skew bound, slew aim               30 ps, 60 ps at the slow corner
clock wire estimate                M5
repair margins                     10 ps setup, 10 ps hold
=================================  ===========================================

The SRAMs' clock pins are taken off the clock net before the tree is built,
because the tree builder would otherwise balance them with the tiles on one
macro tree. Afterwards each SRAM gets a buffer of its own beside the nearest
ungated register leaf, driven from that leaf's input net, and of the tree
buffer that brings it closest to the leaf's register arrival (BUFx8 for the
checkpoint SRAM, BUFx12f for the four history SRAMs).

The tree builder balances the AXI clock mux's ``clk`` input against the core
registers (243 ps), but gives its ``axi_clk`` input only the port's buffer
(26 ps), so in functional mode the AXI registers were clocked about 220 ps
before the core registers. Eleven BUFx4 buffers are now chained in front of
that input until it is reached at 251 ps, so both synchronous domains are
clocked together in functional and in shift mode. The SRAM buffers and the
chain are kept out of repair.

The tree has 324 clock buffers: 308 from the tree builder (30 BUFx12f,
3 BUFx8, 80 BUFx6f, 195 BUFx4), 11 in the AXI chain and 5 for the SRAMs.

Trials
------

Each trial built the tree on the same placed top (``build/top_cts``). Arrivals
are read at the slow corner on placement estimates, midway between the early
and the late reading. Tile registers are the tile's clock pin plus the
insertion given to its views, and skew counts the top's core registers, the
SRAMs and the tile registers. Hold buffers are those of the tree stage.

=============================================  ===========  ===========  ===========  ===========  =====  =====
tree                                           top regs     AXI regs     SRAM pins    tile regs    skew   hold
=============================================  ===========  ===========  ===========  ===========  =====  =====
SRAM pins on the nearest leaf net              313.4-365.6  100.1-112.4  360.4-370.9  336.4-354.0  57.5   1,506
same, tree allowed to wait for the AXI tree    313.4-365.6  100.1-112.4  360.4-370.9  336.4-354.0  57.5   1,506
AXI delay chain added                          313.4-365.6  329.4-341.3  360.4-370.9  336.4-354.1  57.5   1,140
SRAM pins on the leaf's input net              313.4-421.6  328.8-340.6  309.5-394.9  336.4-353.9  112.2  984
SRAM buffer, copy of the leaf's cell           313.3-344.7  329.3-341.1  343.9-349.3  336.4-354.0  40.7   814
SRAM buffer sized to the leaf (kept)           313.8-344.7  328.8-340.7  329.7-335.1  336.4-354.0  40.1   745
insertion 180.4 ps, SRAM pins on leaf net      351.5-471.1  366.8-376.0  372.5-501.8  363.6-377.1  150.4  1,341
insertion 180.4 ps, copy of the leaf's cell    354.5-376.4  365.6-374.7  335.4-413.9  363.6-377.1  78.5   804
insertion 180.4 ps, sized SRAM buffer          354.5-379.3  367.5-376.6  312.3-372.8  363.6-377.1  67.0   709
=============================================  ===========  ===========  ===========  ===========  =====  =====

Two regfile pins (50 fF) on a register leaf made that leaf's registers late,
by up to about 90 ps when the leaf was a BUFx4. Hanging them one level higher put
the SRAMs early and slowed the rest of that subtree. A buffer of their own,
sized to the leaf's arrival, gave the lowest skew and the fewest hold buffers,
and stayed within 67 ps with the record's uncorrected mean (180.4 ps) as well.
The far tiles' clock pins set the tree's latency: the trunk reaches
``u_tile_0`` and ``u_tile_7`` at about 175 ps, so every other sink is delayed
to about 330 ps.

The first full run, with the SRAM pins on leaf nets and no AXI chain, reached
global route with 28,683 cells, 2,469 hold buffers, setup +46.9 ps and hold
+10.6 ps. Its scan paths between the two domains had up to 205 ps of hold to
make up. The AXI chain saved 366 hold buffers at the tree stage and 503 after
global route.

Results
-------

Slacks are the worst of the functional mode, with the scan enable free and
timed at the core clock, so the shift paths are held to 1 ns as well.

==================================  ======  =====  ==========  ==========  =========  =========
stage                               cells   SLVT   setup slow  setup fast  hold slow  hold fast
==================================  ======  =====  ==========  ==========  =========  =========
placement, ideal clocks             25,621  6.9%   +49.7       not read    +18.8      -5.0
tree and repair (estimates)         26,601  7.1%   +36.9       not read    +20.8      +10.0
global route and repair             27,364  6.9%   +31.1       +260.0      +27.8      +10.2
==================================  ======  =====  ==========  ==========  =========  =========

Slacks are in ps, and no endpoint fails at either corner. 1,510 hold buffers
stand after global route. Traced to their loads, roughly two fifths pad scan
inputs, two fifths the data inputs of registers, and under a tenth the SRAMs'
write inputs, whose typical-only model asks for 50 ps of hold and carries a 10%
derate. No pin fails a slew, capacitance or fanout limit.

Clock arrival after global route, midway between the early and the late
reading (ps):

====================================  =====  ===========  ===========  ===========  ===========
group                                 count  slow min     slow max     slow mean    fast mean
====================================  =====  ===========  ===========  ===========  ===========
top registers on ``core_clk``         5,941  309.6        362.6        329.9        217.6
top registers on ``axi_clk``          86     328.1        341.2        337.8        213.3
SRAM clock pins                       9      332.3        339.4        336.0        223.4
tile clock pins                       8      176.5        197.7        189.2        130.8
tile registers (pin plus insertion)   8      339.9        361.1        352.6        233.1
====================================  =====  ===========  ===========  ===========  ===========

Clock gates are left out of the register groups. Across the top's core
registers, the SRAMs and the tile registers, the skew is 53.0 ps at the slow
corner and 43.5 ps at the fast corner. With the tile's own spread of -9.3 to
+14.9 ps around its mean (171.1 to 195.3 ps in the tile's record), the tile
registers span 330.6 to 376.0 ps and the skew across the block is 66.4 ps,
against the specification's 100 ps. The latest insertion is 376.0 ps for the
core clock (limit 600 ps) and 341.2 ps for the AXI clock (limit 715 ps), both
without the 5% late derate.

Worst paths after global route:

- Setup, slow corner, +31.1 ps:
  ``u_west.u_correlator_bank.g_lag[15].u_correlator.difference[21]`` to
  ``g_lag[15].u_correlator.exceeds``, a correlator's compare.
- Hold, fast corner, +10.2 ps: ``s_axi_wdata[9]`` into
  ``u_axi_slave.request_data[9]``, padded to the 10 ps repair margin.

Paths across the macros' edges (ps):

======================================  ==========  ==========
path                                    setup slow  hold fast
======================================  ==========  ==========
regressor builder into ``u_tile_0``     +706.2      +25.1
tile to next tile (worst pair)          +680.9      +22.4
``u_tile_7`` into the east zone         +724.3      +34.5
into the tiles' ``scan_in``             +143.8      +56.0
into the tiles' ``rst_n``               +438.2      +108.0
into the SRAMs                          +78.2       +16.6
out of the SRAMs                        +493.8      +174.9
AXI to core registers                   +300.2      +34.4
core to AXI registers                   +175.3      +35.2
======================================  ==========  ==========

Congestion
----------

Global routing of M2 to M7 with 25% of every layer held back left 3 tracks of
overflow on 3 gcell edges before the repair and 2 on 2 edges after it. No edge
is short of real tracks. M4 carries the most demand (18.8% of its derated
capacity), and M6 holds the only overflow. The tightest window lies over
``u_tile_1`` near (180, 15) um at 94% of what detailed routing can fill.
Wire length is 286,006 um.

.. image:: pictures/rls_top_global_route.png

The picture is the one that the global route stage draws from its DEF, without
the supply grid, scaled down to 1400 pixels. The clock wires are not in it.

Not run or not checked
----------------------

- Every figure rests on the tile's ideal-clock views with the insertion added
  by hand and on the SRAMs' typical-only models, so all of them are
  estimates. The tile's insertion at the fast corner was measured on the
  tile's global route, and the driving cell's share there (9 ps) is scaled
  from the slow corner's.
- The tile's views still give the clock pin a minimum pulse width of 977 ps
  and a minimum period of 963 ps, read off the unbuffered clock net. Pulse
  width was not checked. The views from the routed tile will replace both.
- Detailed routing, sign-off, the shift mode's own constraints and the
  equivalence of the repaired netlist with the RTL were not run.
- Clock-pin slew was not measured at the typical corner, where sign-off sets
  its 60 ps limit.

Next
----

The trial meets its clock targets with the stock tree, a hand-sized buffer
for each SRAM and a delay chain on ``axi_clk``, so the top keeps this
structure. Once the tile is routed and its views carry its own clock tree, the
run-time copies and the tile insertion settings go, and the tree is built
again on those views. The 1,510 hold buffers are the next cost to cut: most
pad the SRAMs' write inputs and scan paths, and a shorter trunk (wider clock
wires on M6 and M7) would lower the 330 ps latency and the derate that every
path between leaves pays on it.
