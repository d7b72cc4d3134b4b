Tile clock tree and global route
================================

The tile's clock tree, the repair after it and the global route were built
with ``make global_route LEVEL=rls_tile THREADS=8`` (commit 36bc69d). The input
is the placed tile of commit fe23c06 (setup +37.5 ps at the slow corner, hold
-48.1 ps at the fast corner, ideal clocks). Both stages load the slow and the
fast corner in one session, with 5% derates and the specification's 30 ps
setup and 8 ps hold uncertainty.

Clock tree
----------

The tree is built from SLVT buffers, with its wires estimated on M5. Its skew
is bounded, because an unbounded tree spends skew on data paths. The 74 clock
gates sit inside the tree and are balanced against the free branches, so the
gates are clocked about 95 ps before the latest register. Once the tree stands,
the functional constraints are read again so that the port budgets count from
the mean clock arrival. Setup and hold are then repaired at both corners with
10 ps of margin, and the cells are legalized.

=====================  ===========================================
setting                value
=====================  ===========================================
root buffer            BUFx12f (SLVT)
tree buffers           BUFx4, BUFx6f, BUFx8, BUFx12f (SLVT)
registers per leaf     up to 30
skew bound             30 ps
slew aim at registers  60 ps at the slow corner
repair margins         10 ps setup, 10 ps hold
=====================  ===========================================

The tree has 264 buffers in up to six levels above the 4,954 registers. The
global route stage repairs setup and hold again on the routed estimates, with
the same margins, and routes the changed nets again.

Trials
------

Each trial built the tree on the same placed tile (``build/tile_cts``). The
arrivals below are at the slow corner on placement estimates, measured at
every register's clock pin midway between the early and the late reading,
which takes the derates out. The last two rows were read after global route
instead, where the kept tree reads 171.1 to 195.3 ps.

=====================================================  ============  ========
tree                                                   arrival (ps)  skew
=====================================================  ============  ========
LVT buffers, 20 registers a leaf, 50 ps slew aim       187.3-215.1   27.8
SLVT buffers, 30 a leaf, 60 ps slew aim (kept)         164.6-179.1   14.5
SLVT, 40 a leaf                                        169.7-187.3   17.6
SLVT, 20 a leaf                                        169.1-190.5   21.4
SLVT, 45 ps slew aim                                   167.3-191.8   24.5
BUFx6f to BUFx16f, BUFx24 root                         166.4-192.3   25.9
skew bound 20 ps                                       183.8-205.3   21.5
copies of the clock gates                              158.4-181.9   23.4
copies of the clock gates, 45 ps slew aim, routed      157.0-193.1   36.1
SLVT, 25 a leaf, routed                                166.2-194.1   27.9
=====================================================  ============  ========

Copies of the clock gates shortened the tree by a few picoseconds but left
72 ps of slew at some registers, and after global route they gained under
3 ps, so the gates stay as the RTL instantiates them. A skew bound of 40 ps
built the same tree as 30 ps.

Results
-------

Slacks are the worst of the functional mode, with the scan enable free and
timed at the core clock, so the shift paths are held to 1 ns as well.

===============================  ======  =====  ==========  ==========  =========  =========
stage                            cells   SLVT   setup slow  setup fast  hold slow  hold fast
===============================  ======  =====  ==========  ==========  =========  =========
placement, ideal clocks          17,645  13.5%  +37.5       not read    -41.3      -48.1
tree and repair (estimates)      18,581  13.6%  +46.9       not read    +25.2      +9.7
global route, no repair          18,581  13.6%  +3.0        +273.3      +19.6      +4.9
global route and repair          18,870  9.3%   +23.0       +271.3      +26.8      +10.1
===============================  ======  =====  ==========  ==========  =========  =========

Slacks are in ps, and no endpoint fails at either corner. The tree stage added
264 clock buffers and 709 hold buffers. Each chain input gets a string of hold
buffers for its -46 ps hold budget, for example six BUFx2 after the port
buffer of ``chain_in_data[30]``. The repair on the global routes added 295 more hold
buffers and changed the threshold flavour of about 3,260 cells, which brought
the SLVT share down to 9.3%. No pin fails a slew or capacitance limit (the worst slew is 251 ps against
320 ps, on a data pin of the first phase stage).

Clock arrival at the 4,954 registers at the slow corner, after global route:

====================================  ========
figure                                value
====================================  ========
earliest arrival                      171.1 ps
latest arrival                        195.3 ps
mean arrival                          180.4 ps
skew (latest less earliest)           24.2 ps
latest arrival, late derate included  213.3 ps
====================================  ========

The insertion delay meets the specification's 200 ps with 4.7 ps to spare, and
the skew is well inside the 80 ps limit. The arrivals count from the clock
port and include its driving cell (about 17 ps). With the 5% late derate the
latest register is reached at 213.3 ps, so the margin depends on the reading
that sign-off takes. Global route added about 16 ps to the latest arrival over
the tree stage's estimate.

Worst paths after global route:

- Setup, slow corner, +23.0 ps: ``u_engine.g_angle[33].u_stage.b_re_out[17]``
  to ``u_engine.g_angle[34].u_stage.b_im_out[17]``, an angle stage's adder.
  Before the repair on the routes the worst path (+3.0 ps) ran from
  ``u_engine.u_scale.read_entry[16]`` through a buffer with 18 loads and
  144 ps of slew into ``u_engine.u_scale.forgotten_entry[17]``.
- Hold, fast corner, +10.1 ps: the scan path from
  ``u_engine.g_angle[21].u_stage.own_direction[0]`` to the SI pin of
  ``own_direction[1]``.

Congestion
----------

Global routing of M2 to M5 with 25% of every layer held back left 609 tracks
of overflow on 422 gcell edges before the repair (M4 372, M2 234, M3 and M5
together 3), and 602 tracks on 419 edges after it. No edge is short of real
tracks. About four fifths of the overflow (493 of 602 tracks) lies in the
south 20 um of the tile, over the storage and its read mux and along the south
pin edge. The router puts its tightest window near (55, 13) um at 111% of what
detailed routing can fill, and 1.7% of the die above 100%. Wire length is
135,437 um.

.. image:: pictures/rls_tile_global_route.png

The picture is the one that the global route stage draws from its DEF, without
the supply grid, scaled down to 500 pixels.

Not run or not checked
----------------------

- Detailed routing was not started, so whether the south congestion routes
  clean is open. Lowering it is a matter for placement (density in the
  storage box), which these stages leave as it is.
- The shift mode's own constraints were not timed in these stages. The free
  scan enable covers the shift paths at the core clock's period.
- Clock-pin slew was not measured at the typical corner, where sign-off sets
  its 60 ps limit. The tree builder reported 52.4 ps as the largest slew at a
  register at the slow corner.
- Equivalence of the repaired netlist with the RTL was not checked. The repair
  swaps pins and rebuilds logic.
- Sign-off was not run on these stages.
