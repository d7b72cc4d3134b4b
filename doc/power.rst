=========================
Jatropha-RLS power supply
=========================

The block has one supply, VDD, and one ground, VSS, on a grid that is built in
two levels. The tile's grid ends on M5, and the top's grid runs from M1 up to
M9, where the block's supply pins are. The static IR drop limit of 2% per rail
is shared as 0.5% in the tile and 1.5% in the top, because the drops of the
two levels add.

Grids
=====

The table gives the grids of the routed tile and top whose figures are given
below. Every strap pair is drawn ground first, with the power strap one width and one
spacing to the right of (or above) the ground strap. Offsets count from the
lower left corner of the level's core, to the centre of the ground strap.

.. list-table:: Supply straps
   :header-rows: 1
   :widths: 12 8 12 12 12 12 32

   * - Level
     - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Offset (um)
     - Joins
   * - ``rls_tile``
     - M5
     - vertical
     - 0.12
     - 2.976
     - 1.488
     - the M1 and M2 rails below; these straps are the tile's supply pins
   * - ``rls_top``
     - M5
     - vertical
     - 0.12
     - 2.16
     - 1.5
     - the rails in the top's own rows, and the SRAMs' M4 rails
   * - ``rls_top``
     - M6
     - horizontal
     - 0.288
     - 4.32
     - 1.504
     - the tiles' M5 straps and the top's M5 straps
   * - ``rls_top``
     - M7
     - vertical
     - 0.544
     - 10.8
     - 4.32
     -
   * - ``rls_top``, over each SRAM
     - M7
     - vertical
     - 0.544
     - 2.72
     - 0.68
     - M6 below and M8 above
   * - ``rls_top``
     - M8
     - horizontal
     - 1.7
     - 5.4
     - 1.35
     -
   * - ``rls_top``
     - M9
     - vertical
     - 1.7
     - 5.4
     - 1.35
     - the bumps; these straps are the block's supply pins

The pitch is that of one net, and the two straps of a pair are 0.072 um (tile
M5, top M5), 0.096 um (M6), 0.544 um (M7), 0.816 um (M7 over the SRAMs) or
1.0 um (M8, M9) apart. The SRAMs' M7 offset counts from the SRAM's own edge.

Supply entry points
===================

Sign-off feeds a net at its block pins unless the configuration names its
sources. At both levels the pins are long straps (the tile's M5 straps, the
top's M9 straps), and a grid fed along all of them shows almost no drop. Each
level's configuration therefore names the points where current really enters.
Both tables are written by ``flow/checks/power_sources.py`` and are not edited
by hand::

    python3 flow/checks/power_sources.py tile --def build/rls_top/global_route/rls_top.def
    python3 flow/checks/power_sources.py top --def build/rls_top/global_route/rls_top.def

Tile
----

The tile is fed only through the M5-M6 vias where the top's M6 straps cross the
tile's M5 straps. These crossings follow from the two grids and the tile's
place in the top:

- The tile's M5 straps lie at x = 2.568 + 2.976 j (VSS) and 2.760 + 2.976 j
  (VDD), j = 0 to 24, from y = 1.057 (VSS) or 1.071 (VDD) up to about 75.35,
  in the tile's coordinates.
- The top's M6 straps lie at y = 3.664 + 4.32 k (VSS) and 4.048 + 4.32 k (VDD)
  in the top's coordinates, along the whole core.
- Every tile is placed unrotated at y = 6.48, the core margin (2.16 um) plus
  the south strip (4.32 um), so the M6 straps cross it at y = 4.32 k - 2.816
  (VSS) and 4.32 k - 2.432 (VDD) in its own coordinates.

A via is placed wherever an M6 strap covers an M5 strap of its net. This
gives 18 rows of 25 points per net, VSS at y = 1.504 to 74.944 and VDD at
y = 1.888 to 71.008. The last VDD strap (tile y = 75.328) reaches 0.12 um past
the end of the M5 straps, and its vias stand in the overlap, at y = 75.268.
The M6 straps run the full length of the core, so the crossings do not depend
on a tile's x position, and all eight instances are fed alike. The generator
derives the points from the settings of both levels and the tile's LEF, and
stops if the vias over any tile in the given top layout differ from them. On
the top's global route and on the routed top each tile has 450 VDD and 450 VSS
vias, which equal the derived points.

Top
---

The block is assumed to be mounted face down on micro-bumps. The assumed bump
map is:

- a square pitch of 43.2 um, equal to the pitch of the M9 strap pairs,
- two rows, at y = 22.14 and 65.34 um (the core's centre line, 43.74 um,
  plus and minus half a pitch),
- 18 columns, centred on the core and each over the middle of the nearest M9
  strap pair, at x = 26.46 + 43.2 k, k = 0 to 17 (on the outline of release
  1.3, 787.104 um by 87.48 um, for which the table was generated again, and
  on the release 1.5 outline, 786.672 um by 87.48 um, whose routed DEF gives
  the same table),
- VDD and VSS alternating along each row and each column, with VDD in the
  south row of the west column, which gives 18 bumps per net,
- pads of 16 um, each connected only to the M9 straps of its own net.

A bump's pad covers both straps of its pair, but it reaches down only to the
strap of its own net. It feeds that strap at five points 3.5 um apart, from
7 um below to 7 um above the bump's centre.
M9 has about 0.4 ohm per square in sign-off, so a single point per bump would
crowd the current into the strap and overstate the drop. The columns follow
the M9 straps, and the number of columns follows the top's length, so the
table must be generated again whenever the top's outline changes. The routed
top gives the same points as its global route. On
an M9 grid whose pairs are narrower than a pad, each pad feeds every strap of
its net that it covers, five points on each. The top's pads cover three straps
of their net, which gives 270 points per net.

Workloads
=========

Power, and with it the current drawn at every cell, comes from the testbench
run that sign-off's ``[power] workload`` names. The tile runs
``+test=workload``, 150 updates back to back at the 2M + 8 cycle interval and
one set of 16 flushes, through tile 0, which has the most entries in use. The
top runs its own ``+test=workload``, the sustained traffic with adaptation and
search on. The tile's run includes 91 cycles of pipeline fill and 156 cycles of
drain at its end, 3.7% of its 6,759 cycles.

Results
=======

.. list-table:: Static IR drop at TT (0.7 V, 25 C)
   :header-rows: 1
   :widths: 12 40 12 12 12 12

   * - Level
     - Run
     - Power
     - VDD drop
     - VSS drop
     - Limit
   * - ``rls_tile``
     - ``signoff run signoff/rls_tile.toml --only power,ir,grid --out
       build/power_dev/tile -j 4`` on the routed tile
     - 12.97 mW
     - 2.11 mV (0.30%)
     - 1.93 mV (0.28%)
     - 0.5%
   * - ``rls_tile``
     - the same with no ``[power]`` sources, so fed along its M5 pins (a copy
       of the configuration, ``--only power,ir --out build/power_dev/tile_pins``)
     - 12.97 mW
     - 2.11 mV (0.30%)
     - 1.93 mV (0.28%)
     - 0.5%
   * - ``rls_top``
     - ``signoff run signoff/rls_top.toml --only power,ir,grid --out
       build/power_dev/top -j 4`` on the first routed top (M8 and M9 straps
       of 1.6 um at pitches of 21.6 and 43.2 um, M7 at 21.6 um)
     - 148.49 mW
     - 55.2 mV (7.89%)
     - 48.0 mV (6.85%)
     - 1.5%
   * - ``rls_top``
     - ``signoff run signoff/rls_top.toml -j 6 --only power,ir --out
       build/signoff/top_ir``, M8 and M9 straps of 2.0 um at a pitch of 10.8 um
       and M7 at 10.8 um (commit 4635f43)
     - 148.45 mW
     - 20.1 mV (2.87%)
     - 20.7 mV (2.96%)
     - 1.5%
   * - ``rls_top``
     - the same run on the grid in the table above (commit 86b9bcf)
     - 148.46 mW
     - 10.1 mV (1.44%)
     - 10.1 mV (1.44%)
     - 1.5%
   * - ``rls_tile``
     - release 1.0: whole sign-off run of ``make signoff RELEASE=1`` on a
       fresh clone of commit 9d3c5c5
     - 12.97 mW
     - 2.11 mV (0.30%)
     - 1.93 mV (0.28%)
     - 0.5%
   * - ``rls_top``
     - release 1.0: the same run, on the outline of 782.352 um with the supply
       points generated for 781.488 um
     - 148.72 mW
     - 10.2 mV (1.46%)
     - 10.1 mV (1.44%)
     - 1.5%
   * - ``rls_tile``
     - release 1.1: whole sign-off run with ``--record`` on the layout of
       commit b9d50bf (run record Release 1.1)
     - 11.35 mW
     - 1.99 mV (0.28%)
     - 1.61 mV (0.23%)
     - 0.5%
   * - ``rls_top``
     - release 1.1: whole sign-off run with ``--record`` on the layout of
       commit b9d50bf, with the supply points generated again for the
       present outline
     - 118.10 mW
     - 6.80 mV (0.97%)
     - 6.49 mV (0.93%)
     - 1.5%
   * - ``rls_tile``
     - release 1.3, which releases 1.4 and 1.5 keep: whole sign-off run with
       ``--record`` on the layout of commit 8e2b52d (run record Release 1.3)
     - 11.35 mW
     - 1.96 mV (0.28%)
     - 2.66 mV (0.38%)
     - 0.5%
   * - ``rls_top``
     - release 1.3: whole sign-off run with ``--record`` at commit ec18719
       (run record Release 1.3)
     - 118.12 mW
     - 7.00 mV (1.00%)
     - 6.50 mV (0.93%)
     - 1.5%
   * - ``rls_top``
     - release 1.4: whole sign-off run of the changed top
       (``signoff/rls_top_move_rejected.toml``) with ``--record`` on the
       layout of commit ba7c1b8
     - 118.12 mW
     - 7.00 mV (1.00%)
     - 6.50 mV (0.93%)
     - 1.5%
   * - ``rls_top``
     - release 1.5: whole sign-off run with ``--record`` at commit 9c9e523
       (run record Release 1.5)
     - 118.15 mW
     - 6.82 mV (0.97%)
     - 6.47 mV (0.92%)
     - 1.5%

The tile's grid check passed in the same run. The tile's worst VDD drop is at a
clock leaf buffer of the rotation engine, at about (67.4, 19.2) um in the east
half of the U, and the worst VSS drop is at a clock leaf buffer at
(59.5, 18.9) um. Both lie in rows of clock leaf buffers between two M5 straps.
In the first layout of release 1.1 (commit 5eb5f18, 11.39 mW) they read 0.24%
and 0.22%, at (67.3, 19.2) and (24.9, 27.5) um. The drop there is in the rails and the
vias up to M5, so feeding the tile at the crossings instead of along its pins
leaves the worst figure unchanged.

On the first grid the top's worst points were the history SRAMs in the west
zone (55.2 mV at ``u_history_ram_2``), and the tiles read 29.6 to 36.6 mV
(VDD). On the grid as built the worst points were still at the history SRAMs
in release 1.0, at 1.46% and 1.44%. That top counted each tile at the 12.97 mW
of its own run, its own cells at 12.3 mW, and each SRAM with its kit Liberty
power on the top's workload (5.5 mW for a history SRAM, 2.8 mW for the
checkpoint SRAM, since their clock pins had an edge in every cycle) plus the
1.5 mW of the limits, 32.4 mW for the five.

In release 1.1 the SRAM clocks run only on an access (specification, section
Power), the five SRAMs count 14.7 mW with the 7.5 mW of the limits, and each
tile counts 11.35 mW. The supply points were generated again for the present
outline, where they had stayed those of the 781.488 um outline, 5.4 um west of
each strap pair's middle. The worst node is now in ``u_tile_6``, at 0.97% and
0.93% (0.98% and 0.93% on the first layout of release 1.1, commit ca0361c),
and the drop near the history SRAMs is below it, so the grid was left as
it is.

Release 1.3 laid both levels out again, and release 1.4 keeps its tile and the
top's grid. The tile's worst VDD drop is now at ``_3112_``, at
(58.5, 19.2) um, and its worst VSS drop at the clock leaf buffer
``clkbuf_leaf_7_clk``, at (19.2, 17.8) um. At the top of releases 1.3 and 1.4
the worst VDD node is the west-zone buffer ``rebuffer565``, at
(33.3, 71.0) um, and the worst VSS node lies in ``u_tile_3``. The change of
release 1.4 leaves both drops as they were and adds less than 0.001 mW. The
release 1.4 run passed its power, IR and grid items and ended in SIGNOFF
PASS.

Release 1.5 lays the top out again on the same grid, with the release 1.3
tile. Its worst VDD node lies in ``u_tile_3``, at (379.75, 44.82) um, and its
worst VSS node beside it, at (379.56, 44.82) um. The release 1.5 run passed
its power, IR and grid items and ended in SIGNOFF PASS.

Grid changes were judged by an estimate. OpenROAD's static analysis was run on
the top's global-route layout, with each grid drawn again by the top's own
grid script from changed settings, the layer and via resistances that
sign-off uses (the platform's, and 0.01 kohm/um for M8 and M9), and the bump
sources above. The drop is linear in the currents, so the tiles, the SRAMs
and the own cells were analysed apart and the node drops added with the
powers above. On the grid as built the estimate reads 77.2 mV where sign-off
reads 55.2 mV at the SRAMs, and 44.5 mV where sign-off reads 36.6 mV at the
tiles, so it errs high.

.. list-table:: Estimated top drop, VDD (not a sign-off figure)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Top grid
     - SRAMs at 7.0 mW
     - SRAMs at 1.5 mW
     - Tiles alone
   * - as built (table above)
     - 11.0%
     - 5.4%
     - 4.6%
   * - M8 and M9 straps of 2.0 um at a pitch of 10.8 um, 2.0 um apart, and
       M7 at a pitch of 10.8 um (sign-off read 2.87%)
     - 4.1%
     - 1.86%
     - 1.57%
   * - M8 and M9 straps of 1.7 um at a pitch of 5.4 um, 1.0 um apart, and M7
       at a pitch of 10.8 um
     - 2.3%
     - 1.12%
     - 1.12%
   * - the same with M7 straps of 1.088 um
     - 2.2%
     - 1.02%
     - 1.02%
   * - the second grid with M7 straps of 0.544 um at a pitch of 2.72 um over
       each SRAM, joined to M6 and M8 (as built; sign-off read 1.44%)
     - 1.9%
     - 1.12%
     - 1.12%

The first two columns have the tiles at 12.97 mW and the own cells at
12.3 mW, and the last has the tiles alone. The first column gives all five
SRAMs the 7.0 mW that sign-off counts for a history SRAM, the second the
specification's 1.5 mW.

The first grid missed the top's 1.5% by a factor of about five, because
M8 and M9 have about 0.4 ohm per square in sign-off and the straps as built
covered only 15% of M8 and 7% of M9. Straps of 1.7 um, 1.0 um apart, cover 63%
of each layer and stay below the 1.805 um width at which M8 and M9 need two
cuts in a via from the layer above. Over the tiles that grid reads 1.12%. At
the history SRAMs the current of 10 mA an SRAM must reach M7, whose straps are
10.8 um apart, through 0.288 um M6 straps, and M7 straps over each SRAM lower
that drop. Scaled by the estimate's error on the first grid (55.2 over 77.2 mV), the last
grid read about 1.4% at the SRAMs, and sign-off read 1.44% on it. The DRC of
the grid as built is part of the top's whole sign-off run.
