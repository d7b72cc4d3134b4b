Spare cells and the metal revision field
========================================

Release 1.3 lays both levels out again from RTL with spare cells and a metal
revision field, so that later fixes can be made in the metal layers alone
(specification, section Spare cells and metal revision). This record compares
the first release 1.3 layouts with those of release 1.2, whose tile is that of
release 1.1 and whose top is the ECO'd release 1.1 top.

Cluster mix and grid
--------------------

A cluster (``rls_spare_cluster``) holds two SDFHx1 scan flip-flops, two each of
INVx1, NAND2x1 and NOR2x1, one each of AO21x1, AOI22x1, XOR2x1 and BUFx4, and
a TIELOx1, all in regular threshold, 1.72 um2 in all. The small cluster of the
top's channel windows (``rls_spare_cluster_small``) holds one scan flip-flop,
one BUFx4, one INVx1, one NAND2x1 and a TIELOx1 (0.64 um2).

.. list-table::
   :header-rows: 1
   :widths: 14 36 25 25

   * - Level
     - Clusters
     - Grid pitch (x, y)
     - Largest distance, x plus y
   * - ``rls_tile``
     - 16 on a 4 by 4 grid over the core
     - 18.63 um, 18.63 um
     - 18.55 um (limit 19 um)
   * - ``rls_top``
     - 16 on 4 by 4 over the west zone, 8 on 2 by 4 over the east zone,
       and one small cluster in each of the 7 channel windows
     - 21.90 um and 15.39 um, 20.79 um
     - 22.11 um (limit 25 um)

The distances are those of the floorplan check (``make floorplan-check`` and
``make floorplan-check-final``) on the placed and routed layouts: from every
row site to the nearest cluster's centre. Each cluster stands within 0.08 um
(tile) and 0.92 um (top) of its grid point. Two grid points of the top's west
zone fall on the checkpoint SRAM's keep-out, and their clusters take the free
sites west of it. The pictures ``runs/pictures/rls_tile_spares.png`` and
``rls_top_spares.png`` show the clusters in red on the routed layouts, on
their grids.

Cause and fix
-------------

The first tile route did not converge. Detailed routing stood at 4 to 15
spacing and cut markers after 16 minutes, where release 1.1's tile routed in
about 3. Every input of a cluster is on its tie net, 22 pins in about 3 um2
when the cells abut. The packing now leaves four sites between the cells of a
cluster, and the next route ended with no marker in under 3 minutes.

The first top layout placed four slew buffers of the ``scan_out`` port nets in
the channel window between ``u_tile_6`` and ``u_tile_7``, which the window
check does not allow. The tile row now starts 4.32 um further east, and the
``scan_out`` pins, which had kept their release 1.0 offsets, were then within
4 um of that window. They move 4.32 um east with ``u_tile_7`` in the pin map,
and the next layout kept the window clean.

The first top layout's global route read 109 ps of clock skew at SS, against
49.7 ps in release 1.2, with the return stage of one window 30 ps late. After
detailed routing and extraction the spread of the top's registers was 23.8 ps,
and the clock measurement gave 69.2 ps across the block with the tiles'
registers, under the limit of 100 ps. The global route's estimate was not
acted on.

Before and after
----------------

Sign-off figures come from the whole sign-off runs with ``--record`` (tile at
commit 8e2b52d; top at commit 5dff136), the rest from the flow's metrics, the
floorplan check and the scan trace of the same layouts. Release 1.2's are
those of its records (tile at 7630012, top at 7096484). Cell counts are the
core cells of the routed database, without tie cells, which the metric does
not count (16 in the tile's spares; 31 in the top's spares and 16 in the
revision field).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Tile 1.2
     - Tile 1.3
     - Top 1.2
     - Top 1.3
   * - Die (um)
     - 76.41 square
     - 76.68 square
     - 782.352 x 87.21
     - 787.104 x 87.48
   * - Die area (um2)
     - 5,838.5
     - 5,879.8
     - 68,228.9
     - 68,855.9
   * - Cell area in sign-off (um2)
     - 3,392.0
     - 3,443.2
     - 4,498.5
     - 4,586.2
   * - Placed utilization
     - 58.7%
     - 58.8%
     - 53.5% (1.1 placed)
     - 53.0%
   * - Setup at SS (ps)
     - +31.7
     - +32.6
     - +49.2
     - +72.1
   * - Hold at FF (ps)
     - +6.3
     - +8.6
     - +13.7
     - +4.2
   * - Power, TT (mW)
     - 11.35
     - 11.35
     - 118.13
     - 118.12
   * - Synthesized cells
     - 16,851
     - 17,037
     - 23,690
     - 24,118
   * - Routed cells
     - 18,514
     - 18,977
     - 28,563
     - 28,947
   * - of which spare cells
     - none
     - 192
     - none
     - 316
   * - Routed cells without spares
     - 18,514
     - 18,785
     - 28,563
     - 28,631
   * - SLVT share
     - 7.2%
     - 8.1%
     - 10.0%
     - 13.5%
   * - Registers on the core clock
     - 4,964
     - 4,996
     - 6,023
     - 6,078
   * - Clock insertion at SS, skew
     - 178.1 ps, 40.4 ps
     - 182.1 ps, 46.0 ps
     - 330.5 ps, 56.1 ps
     - 333.1 ps, 69.2 ps
   * - Scan chain lengths
     - 620 and 621
     - 624 and 625
     - 5,720 to 5,749
     - 5,762 and 5,770

The tile's spares take 27.5 um2 and 32 clock pins, and its placed cell area
grew by 25.2 um2, from 3,238.0 to 3,263.2 um2. The hold
slack of the tile at FF rose from +6.3 to +8.6 ps with the same 5 ps repair
margin, and stays above release 1.1's figure, as the plan asks. The top's
SLVT share rose from 10.0% to 13.5%, under the limit of 25%. The top's
worst hold at FF is now an input path in shift mode, ``s_axi_wdata[11]`` to
``u_axi_slave.request_data[11]`` (+4.2 ps), and in functional mode
``sym1_q[2]`` to the input stage (+7.0 ps), where release 1.2's was a scan
link of the west zone (+13.7 ps). Both are met, and the flow's own figure at
FF, which times functional mode only, was +13.0 ps.

The plan expected about 40 spare flip-flops at the top. A pitch of at most
25 um needs two columns over the east zone, which is 31.1 um wide, and four by
four over the west zone (88.1 by 83.2 um), so the top has 24 clusters with 48
flip-flops and 7 small ones with one each, 55 in all.

Not checked
-----------

The distance item measures x plus y to a cluster's centre, not wire length
around the SRAMs and tiles, and not to a particular cell of the cluster. No
metal change has been made on this base yet. The floorplan check does not
read the clusters' internal ties, SE on ``scan_en`` or the dont_touch marks;
the scan shift simulation and the equivalence check cover the first two.
