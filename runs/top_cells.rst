The top's own cells by unit
===========================

The top's own logic was synthesized from the frozen RTL in a clean checkout of
commit 82256f6, with the project's synthesis at 4 threads::

   make synth LEVEL=rls_top THREADS=4 BUILD=build/cells_dev/flat TILE_VIEWS_DIR=build/cells_dev/tile_views

The RTL of that commit is the RTL frozen at commit 536d74f except for the
simulation model of the history SRAM, which synthesis replaces with the kit's
cell. The views folder held a copy of the signed-off tile's slow timing view,
with the same SHA-256 as the one in the tile's own build, so that make did not
ask the tile's build for its views. The netlist came out byte for byte equal to
that of the top's last build, and the top's sign-off run recorded the same
23,540 synthesized cells (Top sign-off).

Synthesis keeps every module, optimises logic across the module borders, then
assigns each cell to one module and writes the netlist flat, with the name of
every cell beginning with the instance path of its module (Tools, section
Synthesis). The unit figures are counts of the netlist's standard cells by that
path, with each instance of ``rls_top`` and of its zones ``rls_west`` and
``rls_east`` mapped to one unit as in the table. The area is the Liberty area
of each cell, as the synthesis cell report gives it. Flops are the flip-flop
cells (DFFHQNx1 to DFFHQNx3, and DFFASRHQNx1 in the reset synchronizers),
which the scan swap later replaces one for one. A clock gate counts in the
unit whose module instantiates it, so the 39 clock gate cells lie in the
correlator bank (33), the history, the checkpoint and the weight buffer (two
each).

.. list-table:: Own cells of the top by unit, commit 82256f6
   :header-rows: 1
   :widths: 20 40 10 10 10 10

   * - Unit
     - Instances
     - Cells
     - Flops
     - Area (um²)
     - Share of cells
   * - Correlator bank
     - ``u_west/u_correlator_bank`` (16 ``rls_correlator``, the delay line),
       ``u_west/u_search``
     - 10,965
     - 2,028
     - 1,566.5
     - 46.6%
   * - History
     - ``u_west/u_history``, with the four history SRAM wrappers
     - 1,016
     - 296
     - 145.8
     - 4.3%
   * - Regressor builder
     - ``u_west/u_regressor``
     - 423
     - 48
     - 52.8
     - 1.8%
   * - Sequencer and checkpoint
     - ``u_west/u_sequencer``, ``u_west/u_checkpoint`` with the checkpoint
       SRAM wrapper
     - 1,880
     - 454
     - 273.1
     - 8.0%
   * - Register file
     - ``u_register_file``
     - 822
     - 198
     - 118.6
     - 3.5%
   * - Weight unit
     - ``u_east/u_weight_unit`` (divider, scaler, buffer),
       ``u_east/u_products``
     - 6,012
     - 2,202
     - 1,050.2
     - 25.5%
   * - Return stages
     - ``u_return_stage_0`` to ``u_return_stage_7``
     - 755
     - 384
     - 128.6
     - 3.2%
   * - Rest
     - see the next table
     - 1,667
     - 417
     - 204.3
     - 7.1%
   * - Total
     -
     - 23,540
     - 6,027
     - 3,540.0
     - 100%

.. list-table:: The rest
   :header-rows: 1
   :widths: 20 50 10 10 10

   * - Part
     - Instances
     - Cells
     - Flops
     - Area (um²)
   * - Input stage
     - ``u_west/u_input_stage``
     - 249
     - 183
     - 56.3
   * - AXI slave
     - ``u_axi_slave``, with its two bit synchronizers
     - 213
     - 84
     - 37.3
   * - Reset synchronizers
     - ``u_core_reset_sync``, ``u_axi_reset_sync``
     - 12
     - 4
     - 2.0
   * - AXI clock mux
     - ``u_axi_clock_mux``
     - 2
     - 0
     - 0.2
   * - West glue
     - cells of ``rls_west`` itself
     - 471
     - 2
     - 34.5
   * - East glue
     - cells of ``rls_east`` itself
     - 420
     - 143
     - 60.4
   * - Top glue
     - cells of ``rls_top`` itself
     - 300
     - 1
     - 13.6

The correlator bank and the weight unit hold 72% of the cells. In the bank the
16 correlators take 7,733 cells (1,056 flops), the bank's own delay line, spare
line and reference-sign registers 2,137 and the search 1,095. In the weight
unit the scaler takes 1,742 cells, the buffer of 32 weights 1,334 (1,165 flops)
and the divider 479. The shared multiplier of ``u_east/u_products``, which also
forms the update energies for the rebuild test, takes 2,430 (555 flops).

The glue rows hold the cells that synthesis assigns to the parent module. Those
of ``rls_east`` are its registers where the row-crossing signals arrive, the
chain capture and the return-bus select, 143 flops in all. Those of
``rls_west`` are the weight-buffer state (two flops) and 469 cells, 273 of them
inverters, that the optimisation across borders leaves at that level. At the
top level, 292 of the 300 cells are inverters after flops of the units whose
value leaves for a port or a tile pin, because the flop cells have an inverted
output only. The registered buffer-empty flag, five AND gates and two tie cells
are the rest.

Against the flat synthesis
--------------------------

The unit total equals the flat synthesis exactly, because it is the same
netlist. The top's last build gives 23,553 cells with the 13 macros (the eight
tiles and the five SRAMs), 6,027 registers and 32,196.1 um² with the macros'
28,656.1 um², which leaves 23,540 own cells and 3,540.0 um².

To see what the module borders would cost, the same RTL was synthesized once
more with a variant of the synthesis script, kept outside the repository, in
which each module is built inside the borders and ports of its text at its
place in the design. That netlist is only a comparison, and the flow never
places it. It holds 24,815 own cells (1,275 or 5.4% more), 6,035 flops and
3,578.9 um². The glue at the parent levels falls from 1,191 to 363 cells, since
each unit then drives its outputs with its own inverters and keeps logic that
the flat build shares or moves across a border. The eight extra flops are the
sequencer's ``ws_duplicates[7:0]``, which ``rls_east`` never reads and the flat
build drops.

=========================  ===========  ============  ==========
Unit                       flat build   borders kept  difference
=========================  ===========  ============  ==========
Correlator bank            10,965       11,851        +886
History                    1,016        1,096         +80
Regressor builder          423          759           +336
Sequencer and checkpoint   1,880        2,050         +170
Register file              822          906           +84
Weight unit                6,012        6,352         +340
Return stages              755          776           +21
Rest                       1,667        1,025         -642
Total                      23,540       24,815        +1,275
=========================  ===========  ============  ==========

Synthesis times the flat build with ideal clocks and wires by fan-out at
-70.5 ps of worst setup slack (TNS -1,657 ps), on the correlators' threshold
flags, which its layout estimate meets with 15.9 ps to spare. Layout closes
them (Top sign-off).

What the table leaves out
-------------------------

The table counts synthesized cells only. The tiles and the five SRAMs are not
in it. Nor are the cells that layout adds: taps and fillers, the clock tree,
the buffers of timing, hold and electrical repair, and the buffers of the
ports and the scan enable. The routed top of commit 86b9bcf holds 28,336 own
cells without fillers and taps (Top on the routed tile, to GDS, section Supply
grid change), 4,796 more than synthesis, and which unit each of those cells
serves was not counted. The area is the cells' Liberty area, not the placed
utilization. The figures hold for the RTL of commit 82256f6, and a later
change of the RTL is not in them.
