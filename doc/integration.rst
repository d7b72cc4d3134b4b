==============================
Jatropha-RLS integration notes
==============================

Jatropha-RLS is the QR-RLS adaptation core of the sparse-window 2x2 LoS-MIMO
equalizer. The modem chip carries two copies of it, one per radio carrier. Each
copy is the hard block ``rls_top`` on ASAP7 at 1.0 GHz, which contains eight
instances of the hard macro ``rls_tile``, four history SRAMs
(``fakeregfile_128x64``) and one checkpoint SRAM (``fakeram_256x64``). The
block is a long rectangle with the tiles in one row. In releases 1.3 and 1.4
its die is 787.104 um long and 87.48 um high, 68,856 um² (layout of commit
8e2b52d). The die of release 1.1
was 87.21 um high and 68,191 um² in area (run record Top sign-off). Symbols
and references enter on the west edge, weights leave on the east edge, and the
AXI4-Lite slave, the clocks, the resets and the test pins are on the south
edge.

The two copies share no signal, so their clocks, resets, scan chains and
supply feeds are connected separately for each copy as given below. Both
copies use the same views. The state of sign-off, with what is still open, is
given in the README, section Status. The ports and their behaviour are
specified in the interface specification.

Hand-off views
==============

``make handoff`` builds the views of each level from the committed files and
the routed databases into ``build/handoff/rls_tile/`` and
``build/handoff/rls_top/``. A manifest in ``build/handoff/`` lists each file
with its SHA-256 and the commit that it was built from. No view is committed.
The tools that write each view, and their versions, are listed in the tools'
notes in ``tools/``.

.. list-table:: Views of each level
   :header-rows: 1
   :widths: 14 30 30 26

   * - View
     - ``rls_tile``
     - ``rls_top``
     - Use
   * - GDS
     - full layout of the macro
     - full layout, with the tile's layout in each of the eight instances and
       the SRAMs as empty cells
     - merge, DRC and LVS of the chip
   * - LEF
     - outline, pins, and obstructions on M1 to M5 over the whole die
     - outline, pins, obstructions on M1 to M7, and the M8 and M9 supply
       straps as the pins of VDD and VSS
     - placement and routing of the level above
   * - Verilog netlist
     - routed, with the scan chains stitched
     - routed, with the tiles and SRAMs as instances and the chains stitched
     - simulation, LVS, timing
   * - Liberty
     - SS, TT and FF
     - SS, TT and FF
     - timing of the level above
   * - SPEF
     - one, from the routed tile
     - one, from the routed top
     - timing with the block's netlist
   * - SDC
     - ``func`` and ``shift`` at SS and at FF, the constraints with their
       port budgets written out
     - ``func`` and ``shift`` at SS and at FF, the constraints with their
       port budgets written out
     - the block's analysis and its port budgets
   * - Pin map
     - ``doc/pins/rls_tile.csv``
     - ``doc/pins/rls_top.csv``
     - pin planning

The GDS, netlist and SPEF come from the route stage (``make route gds``, in
``build/<level>/final/``), and the tile's LEF and Liberty views from
``make abstract`` (in ``build/rls_tile/abstract/``). ``make handoff`` writes
the top's LEF and Liberty views and collects the rest. The route stage also
writes a netlist without fillers and taps (``<level>_sim.v``), which the
project's simulations use.

Both pin maps are generated from the routed LEF by ``doc/pins/pin_map.py``
and are committed beside it. They give each pin's direction, edge, layer and
position along the edge.

Release 1.3 is a new base of both levels, laid out again from RTL with the
spare cells and the metal revision field (`Spare cells and metal changes`_),
so every view of both levels is new. ``make handoff`` delivers both levels
from ``build/<level>/final/``. The tile's outline grows from 76.41 um to
76.68 um square (276 rows). Its pins keep their edges, order and layers, and
their offsets along each edge scale with the new side, so the tile's LEF and
pin map change, and the top places the tiles at a pitch of 83.808 um. The
GDS, netlist, SPEF and Liberty views of both levels are new, and the SDC files
are written again from the new layouts. The top's die grows to 87.48 um by
787.104 um, so the top's LEF and supply straps change as well. The tile row
starts 4.32 um further east, and the top's ``scan_out`` pins move 4.32 um east
with ``u_tile_7`` so that they stay under the tile's scan outputs; every other
pin of the top keeps its place. The supply entry points of `Supplies`_ were
generated again for the new outline.

Release 1.4 is a change in the metal layers alone on the routed and filled
release 1.3 top. It adds STATUS.MOVE_REJECTED and raises the metal revision to
0x02, so ID reads 0x524C5302 (interface specification, section Register map).
``make handoff`` delivers the changed top from
``build/eco/move_rejected/final/``. The tile is not touched, so its GDS, LEF,
netlists, SPEF, Liberty views, delivered SDC files and pin map are those of
release 1.3. The top's LEF, pins and pin map, outline, clock tree and base
layers are those of release 1.3 as well, and so are its masks from V4 up. Its
GDS, DEF, both netlists, SPEF and timing views (Liberty and the delivered SDC
files) are new. ``make handoff`` also writes the list of masks that the
changed top alters, from a layer-by-layer comparison of the release 1.3 and
1.4 GDS. It names M1, V1, M2, V2, M3, V3 and M4, and no layer below M1 or from
V4 up.

Figures in this document that were measured on a layout are those of the
release 1.4 top and of the tile that releases 1.3 and 1.4 share, unless the
text names another release.

Corners and modes
-----------------

.. list-table:: Corners
   :header-rows: 1
   :widths: 18 22 20 40

   * - Corner
     - Conditions
     - Liberty view
     - Analysis
   * - SS
     - 0.63 V, 100 C
     - ``*_slow.lib``
     - setup in ``func`` and ``shift``
   * - TT
     - 0.7 V, 25 C
     - ``*_typical.lib``
     - power, static IR drop, clock-pin slew
   * - FF
     - 0.77 V, 0 C
     - ``*_fast.lib``
     - hold in ``func`` and ``shift``

Each Liberty view is written from the routed level with its extracted
parasitics in a session that loads that one corner, because with several
corners loaded all views would take the slow corner's clock-to-output arcs.
The views' constraints are those of mode ``func`` without
``set_driving_cell``, so the arcs of the clock pin hold no driver and the
chip's driver must be timed with them. ``scan_en`` is left free, so the
scan ports keep their arcs. The views carry the level's clock insertion in
each arc timed from ``clk`` and as its clock tree path. The tile's views
were compared with the routed tile on its extraction at SS, TT and FF, and
720 figures agree within 10 ps, the largest difference being 0.6 ps on the
tile of releases 1.3 and 1.4 (``make handoff``), as on that of release 1.1.
With the tile's views in place, the changed top of release 1.4 agrees with
flat timing of both levels within 10 ps at all 1,922 figures, the largest
difference being 1.6 ps (``make eco-flat-timing LEVEL=rls_top``). Release 1.1
read 2.6 ps (run record Release 1.1).

The top's views model mode ``func``, where ``test_mode`` is 0 and the AXI
registers run on ``axi_clk``. In mode ``shift`` the AXI registers run on
``clk``, which the views do not model, so the block's shift timing at the chip
is given by the budgets of ``constraints/rls_top_shift.sdc`` (see
`Port budgets`_).

The kit has one set of extraction rules, so each level has one SPEF, which is
read at all three corners.

The delivered SDC of each mode and corner holds the level's constraints with
every port budget written out as ``set_input_delay`` or ``set_output_delay``
with its clock, its reference pin and its value, and it sources no other file.
The committed constraints take the reference of their budgets from the
sign-off command's SDC procedure ``at_mean_arrival``, which selects the
register nearest the mean clock arrival at the corner of the timing session,
and that register can differ between SS and FF. A file is therefore delivered
for each corner (``<level>_<mode>_slow.sdc`` for SS and
``<level>_<mode>_fast.sdc`` for FF), and it names the register that the
procedure selects at that corner on the routed level. Each file holds at its
own corner only. ``make handoff`` times the routed level on its extraction
with each delivered file and with the committed constraints at that file's
corner, one corner a session, and its ``sdc`` check fails where the setup or
hold slack of a port or a path group differs by more than 1 ps.

.. list-table:: Reference registers of the delivered SDC (``make handoff`` on the layouts of release 1.4)
   :header-rows: 1
   :widths: 10 8 10 36 36

   * - Level
     - Mode
     - Clock
     - Register at SS
     - Register at FF
   * - ``rls_tile``
     - ``func``
     - ``core_clk``
     - ``u_engine.g_phase[4].u_stage.x_out[11]$_DFF_P_/CLK``
     - ``u_engine.g_phase[2].u_stage.x_out[4]$_DFF_P_/CLK``
   * - ``rls_tile``
     - ``shift``
     - ``scan_clk``
     - ``u_spare_4.u_flop_0/CLK``
     - ``u_engine.stage_valid[29]$_DFF_P_/CLK``
   * - ``rls_top``
     - ``func``
     - ``core_clk``
     - ``u_west.u_regressor.vector_position[5]$_DFFE_PP_/CLK``
     - ``u_west.u_correlator_bank.g_lag[3].u_correlator.metric[16]$_DFF_P_/CLK``
   * - ``rls_top``
     - ``func``
     - ``axi_clk``
     - ``u_axi_slave.request_address[5]$_DFFE_PP_/CLK``
     - ``u_axi_slave.request_address[5]$_DFFE_PP_/CLK``
   * - ``rls_top``
     - ``shift``
     - ``scan_clk``
     - ``u_east.u_weight_unit.u_scaler.operand[1][30]$_DFFE_PP_/CLK``
     - ``u_west.u_history.write_position[5]$_SDFFE_PP0P_/CLK``

The layouts are the release 1.3 tile (commit 8e2b52d) and the changed top of
release 1.4 (layout of commit ba7c1b8). Every clock but ``axi_clk``
takes a different register at SS than at FF, and on the release 1.1 layouts
(commit b92fe79) ``axi_clk`` did as well. In the release 1.4 run each
delivered file gave the same slack as the committed constraints at every port
and path group, to the 0.001 ps that the check reads: 960 figures of the tile
and 2,236 of the top, in both modes at SS and FF. A file is not timed at the
other corner.

Pins
====

.. list-table:: Pins of rls_top by edge
   :header-rows: 1
   :widths: 18 58 24

   * - Edge
     - Pins
     - Layer
   * - West
     - ``sym_valid``, ``sym*_i``, ``sym*_q``, ``ref_pilot``, ``ref*_i``,
       ``ref*_q``
     - M4
   * - East
     - ``wt_*``
     - M4
   * - South, west zone
     - ``s_axi_*``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in[7:0]``
     - M5
   * - South, middle
     - ``clk``
     - M5
   * - South, under ``u_tile_7``
     - ``scan_out[7:0]``
     - M5

The block's signals use M1 to M7, and M8 and M9 carry its supply grid, so
the chip routes no wire over the block.

The tile's pins are placed by the tile's floorplan: the chain pins on M4 on
the west and east edges, and the other pins on M5 on the south edge.

.. list-table:: Pins of rls_tile
   :header-rows: 1
   :widths: 34 10 56

   * - Pins
     - Edge
     - Connected at the top to
   * - ``chain_in_valid``, ``chain_in_op[2:0]``, ``chain_in_tag[8:0]``,
       ``chain_in_data[35:0]`` (49 pins)
     - west
     - the chain output of ``rls_west`` for ``u_tile_0``, otherwise
       ``chain_out_*`` of the west neighbour
   * - ``chain_out_valid``, ``chain_out_op[2:0]``, ``chain_out_tag[8:0]``,
       ``chain_out_data[35:0]`` (49 pins)
     - east
     - ``chain_in_*`` of the east neighbour, or the east zone for
       ``u_tile_7``
   * - ``clk``
     - south
     - the ``clk`` trunk
   * - ``rst_n``
     - south
     - the synchronized core reset
   * - ``cfg_tile_index[2:0]``
     - south
     - the constant instance number, 0 to 7 from west to east
   * - ``scan_en``
     - south
     - the top's ``scan_en``
   * - ``scan_in[7:0]``
     - south
     - chain i of the top's own flip-flops for ``u_tile_0``, otherwise
       ``scan_out[7:0]`` of the west neighbour
   * - ``scan_out[7:0]``
     - south
     - ``scan_in[7:0]`` of the east neighbour, or the top's ``scan_out`` for
       ``u_tile_7``

The east pins sit at the same offsets and on the same layers as the west pins,
so a chain wire runs straight across the channel between two tiles, which is
7.128 um wide in release 1.3 (6.97 um in release 1.1, run record Top on the
routed tile, to GDS). Each chain pin is registered inside the tile. The top
reaches the south pins on M6 and M7 above the tiles.

Clocks
======

.. list-table:: Clocks at the block's pins
   :header-rows: 1
   :widths: 14 16 70

   * - Pin
     - Frequency
     - Use
   * - ``clk``
     - 1.0 GHz
     - ``core_clk`` in ``func``. In ``shift`` it is ``scan_clk`` at 100 MHz
       and also clocks the AXI registers.
   * - ``axi_clk``
     - 500 MHz
     - ``axi_clk`` in ``func``. It may keep running in ``shift``, where it
       reaches no flip-flop.

``axi_clk`` is divided by two from the source of ``clk`` outside the block,
in the chip's clock controller, and its rising edges must coincide at the
block's pins with every other rising edge of ``clk``. The block contains no
divider. It times all paths between the two clocks as synchronous paths
from a common edge at its pins, with the uncertainty below as its only
allowance, so any skew between the ``clk`` and ``axi_clk`` pins must be
covered by the chip's clock budget. Both clocks must keep running while
either reset is asserted.

The block was closed with a clock uncertainty of 30 ps for setup and 8 ps for
hold on both clocks, with 5% early and late derates on cells and wires.

Insertion delay
---------------

The chip balances its clock tree against the block's insertion delay. The
figures below are measured on the layouts of release 1.4: the changed top by
``make eco-measure LEVEL=rls_top`` (layout of commit ba7c1b8, on the
release 1.3 top), and the tile, which release 1.4 keeps, by ``make measure
LEVEL=rls_tile`` (layout of commit 8e2b52d). The change touches no clock net,
and the top's figures equal those of the release 1.3 top. Insertion
counts from the ``clk`` or ``axi_clk`` pin, after its modelled driver, to the
clock pins of the registers, midway between the early and the late reading, and
the ``core_clk`` figures include the SRAMs' clock pins and the tiles'
registers. The earliest register is the latest less the skew.

.. list-table:: Insertion delay of rls_top, release 1.4 (ps)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure
     - SS
     - TT
     - FF
   * - ``core_clk``, latest register
     - 333.1
     - 259.0
     - 219.8
   * - ``core_clk``, earliest register
     - 263.9
     - 200.5
     - 168.1
   * - ``core_clk``, latest register with the late derate
     - 356.4
     - 276.9
     - 234.8
   * - ``core_clk`` skew
     - 69.2
     - 58.5
     - 51.7
   * - ``axi_clk``, latest register
     - 360.4
     - 275.4
     - 228.1
   * - ``axi_clk``, earliest register
     - 357.9
     - 273.4
     - 226.1
   * - ``axi_clk`` skew
     - 2.5
     - 2.0
     - 2.0

On the release 1.1 top (commit b9d50bf, run record Release 1.1) the latest
``core_clk`` register read 330.5, 256.7 and 217.8 ps, with a skew of 56.1,
46.7 and 41.5 ps.

Port budgets count from the mean clock arrival at the block's registers, not
from the clock pin. On the changed top of release 1.4 the top's own timing
takes the mean of ``core_clk`` from ``u_west.u_regressor.vector_position[5]``
at 335.35 ps at SS and from
``u_west.u_correlator_bank.g_lag[3].u_correlator.metric[16]`` at 216.11 ps at
FF, and the mean of ``axi_clk`` from ``u_axi_slave.request_address[5]`` at
370.32 ps and 233.00 ps (view side of ``make eco-flat-timing LEVEL=rls_top``).
The mean of all registers, the tiles' among them, lies 20.5 ps and 12.3 ps
earlier, so flat timing counts both sides from the view side's register, and
the figures agree within 1.6 ps. On the layout of release 1.1 (commit b9d50bf)
the references were ``u_west.u_sequencer.ws_delays[4]`` at 325.05 ps and
``u_east.u_weight_unit.u_buffer.chain_0[10][3]`` at 211.67 ps. These arrivals include the modelled driver of the ``clk`` pin and the
derates of the timing session, which the insertion figures leave out.

Inside the block the tile's insertion, from its ``clk`` pin to its registers,
is measured by ``make measure LEVEL=rls_tile`` on the tile's layout of commit
8e2b52d, which releases 1.3 and 1.4 share.

.. list-table:: Insertion delay of rls_tile, releases 1.3 and 1.4 (ps)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure
     - SS
     - TT
     - FF
   * - latest register
     - 182.1
     - 143.1
     - 123.7
   * - latest register with the late derate
     - 200.0
     - 156.9
     - 135.4
   * - skew
     - 46.0
     - 40.6
     - 38.4

Resets
======

``rst_n`` (core) and ``axi_rst_n`` (AXI) are active low. Each asserts
asynchronously and is released through a two-flop synchronizer in the domain
of its clock, so the chip may assert and release either at any time with
respect to the clocks. Either can be asserted alone. Both clocks keep running
through either reset. The mechanism and the edge-by-edge sequence of a core
reset are given in the specification, section Resets, and the AXI slave's
behaviour in the interface specification, section Reset behaviour.

.. list-table:: Effect of each reset
   :header-rows: 1
   :widths: 18 16 66

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_n`` alone
     - 16 ``clk`` cycles
     - The register file, the sequencer, the valid-symbol count, the search,
       the weight unit and the tiles' control return to their reset values,
       and CONTROL.ADAPT reads 0 afterwards. Symbols are ignored and not
       counted during the reset. The AXI slave stays up and changes no output
       at the assertion. It closes its READYs by ``axi_clk`` edge 3 after the
       fall of ``rst_n`` (edge 4 when the synchronizer misses an edge) and
       answers every request that it has taken, with SLVERR and RDATA 0 for a
       request still unanswered when the register file takes reset. The
       READYs can be sampled high again from ``axi_clk`` edge 9 after the
       rise of ``rst_n`` (edge 10 when the synchronizer misses an edge).
       ``wt_valid`` is low during the reset, and a weight set held in the
       output buffer is lost.
   * - ``axi_rst_n`` alone
     - 4 ``axi_clk`` cycles
     - Only the AXI slave is cleared. Its five READY and VALID outputs fall at
       the assertion, without waiting for a clock edge, and a request
       outstanding then gets no response. A write that has already reached
       the register file takes effect. The register file and the adaptation
       go on. The READYs can be sampled high again from ``axi_clk`` edge 4
       after the rise of ``axi_rst_n`` (edge 5 when the synchronizer misses
       an edge).
   * - both
     - both of the above
     - The whole block is reset. The READYs reopen at the later of the two
       edges above.

The AXI master is expected to share ``axi_rst_n``, because the slave drops its
outputs at once. Each of those outputs is a flip-flop ANDed with the AXI reset
release, so the path from the ``axi_rst_n`` pin to ``s_axi_awready``,
``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid``
is combinational. The master must accept SLVERR from the block after a core
reset.

The constraints bound the path from ``rst_n`` to its synchronizer by 1.0 ns,
and the paths from ``axi_rst_n`` to its synchronizer and to the five outputs
by 2.0 ns, with no hold or removal check. With ``test_mode`` at 1 the
synchronizers are bypassed, and each reset pin reaches the flip-flops'
synchronous resets directly. The resets must then be held steady while the
chains shift.

Supplies
========

The block has one supply, VDD, and one ground, VSS, at 0.7 V nominal. Its
supply pins are the top's M9 straps, in vertical pairs of 1.7 um straps at a
pitch of 5.4 um, with the two straps 1.0 um apart, over horizontal M8 straps
of the same size. The tile's grid ends on M5 and is fed from the top's
M6 straps. The grids are given in the power document, section Grids.

The static IR drop inside the block is at most 2% of the supply per rail,
shared as 0.5% in the tile and 1.5% in the top, because the drops of the two
levels add. The drop in the chip's grid up to the block's supply pins is
outside this budget.

The top's 1.5% assumes that the block is mounted face down on micro-bumps
(power document, section Supply entry points):

* a square pitch of 43.2 um, equal to the pitch of the M9 strap pairs,
* two rows, at y = 22.005 um and 65.205 um in the block's coordinates,
* one column over the middle of each M9 strap pair, at x = 14.56 + 43.2 k um
  (18 columns on the outline of that analysis),
* VDD and VSS alternating along each row and each column, with VDD in the
  south row of the west column, which gives 18 bumps per net,
* pads of 16 um, each connected only to the M9 straps of its own net.

The chip's bump map, or its grid above the block, must feed each copy at
points at least as dense and at least as strong as these. The columns follow
the M9 strap pairs and their number follows the block's length, so the map
must be generated again whenever the block's outline changes.

.. list-table:: Power and static IR drop at TT, release 1.4
   :header-rows: 1
   :widths: 14 24 22 20 20

   * - Level
     - Fed at
     - Power
     - Drop (VDD, VSS)
     - Record
   * - ``rls_tile``
     - the 450 VDD and 450 VSS vias where the top's M6 straps cross the
       tile's M5 straps
     - 11.35 mW
     - 0.28%, 0.38%
     - sign-off run of the release 1.3 tile, which release 1.4 keeps (run
       record Release 1.3)
   * - ``rls_top``
     - the bump map above
     - 118.12 mW
     - 1.00%, 0.93%
     - sign-off run of the changed top (``signoff/rls_top_move_rejected.toml``),
       power document, section Results

The block's power of 118.12 mW, about 169 mA at 0.7 V, comes from the top
testbench's sustained workload with adaptation and search on. It counts each
tile at the 11.35 mW of the tile's sign-off run, the top's own cells at
12.60 mW and the five SRAMs at 14.71 mW, which is 7.21 mW from their Liberty
views and the specification's 1.5 mW for each. The SRAMs' clocks pass a clock
gate on each port's enable, so an SRAM draws its clock energy only on an
access. The change of release 1.4 adds less than 0.001 mW to the release 1.3
top. The worst VDD drop lies at a buffer in the west zone, and the worst VSS
drop in ``u_tile_3``. Release
1.1 read 118.10 mW, 0.97% and 0.93% at the top (layout of commit b9d50bf) and
0.28% and 0.23% in the tile.

Scan
====

The block has 8 scan chains of muxed-D scan flip-flops, from ``scan_in[7:0]``
to ``scan_out[7:0]``. Chain i runs through the top's own flip-flops and then
through chain i of ``u_tile_0`` to ``u_tile_7`` in that order. All flip-flops
are on a chain, the spare flip-flops included, except the four of the two
reset synchronizers, which have an asynchronous clear. Scan flip-flops have no
asynchronous reset. The layout flow swaps the scan flip-flops in and stitches
the chains by location, so the chain lengths are known only from the stitched
netlist.

.. list-table:: Scan control
   :header-rows: 1
   :widths: 20 80

   * - Pin
     - Use
   * - ``test_mode``
     - Static. 1 in test, where ``clk`` drives the AXI domain and the reset
       synchronizers are bypassed. 0 in functional operation.
   * - ``scan_en``
     - 1 shifts the chains, 0 captures. It is also the test enable of all
       clock gates, so gated flip-flops shift.
   * - ``clk``
     - shift clock, 100 MHz (10 ns)

The table gives the chain lengths for the changed top of release 1.4 with the release 1.3 tile, from the
chain trace of ``make eco-scan-sim LEVEL=rls_top``, whose shift of 46,256 bits
found none wrong (layout of commit ba7c1b8). Release 1.4 uses two
spare flip-flops of the top where they stand on their chains, so the chains
are those of release 1.3. Each tile's chains hold 624 flip-flops (chains 0, 2,
4 and 6) or 625 (chains 1, 3, 5 and 7), the 32 spare flip-flops of the tile
included, and the top's own share includes its 55 spare flip-flops. On the
release 1.1 top (commit b9d50bf, run record Release 1.1), before any spare
cells, the top's own share was 760 or 762, the tiles' 620 or 621, and the
chains 5,720 to 5,730 long.

.. list-table:: Scan chains of rls_top, release 1.4
   :header-rows: 1

   * - Chain
     - Top's own flip-flops
     - Flip-flops in each tile
     - Length
   * - 0
     - 770
     - 624
     - 5,762
   * - 1
     - 770
     - 625
     - 5,770
   * - 2
     - 770
     - 624
     - 5,762
   * - 3
     - 770
     - 625
     - 5,770
   * - 4
     - 770
     - 624
     - 5,762
   * - 5
     - 770
     - 625
     - 5,770
   * - 6
     - 770
     - 624
     - 5,762
   * - 7
     - 770
     - 625
     - 5,770

The trace writes each chain's length and whether it inverts to
``chains.txt`` in the scan simulation's folder for the level and layout at
hand (``build/scan_sim/final/<level>/`` for ``make scan-sim``). The scan
flip-flops have only an inverted output, so a chain with an odd number of them
inverts. The tile's chains 1, 3, 5 and 7 invert within the tile, and no chain
of the top inverts end to end, which was also so on the release 1.1 top.

``scan_en`` and ``test_mode`` are held by case analysis in each timed mode,
so sign-off does not time their paths. The layout built the buffer tree of
``scan_en`` for ten core clock cycles from the pin, which is one scan clock
period.

Spare cells and metal changes
=============================

Release 1.3 is a base for changes in the metal layers alone. Both levels hold
clusters of spare cells, and the top holds a metal revision field in ID[7:0]
(specification, section Spare cells and metal revision). A change inside the
tile changes all eight instances, since they share one layout.

Spare cells
-----------

.. list-table:: Spare clusters by level
   :header-rows: 1
   :widths: 11 25 34 30

   * - Level
     - Instances
     - Grid
     - Content of each cluster
   * - ``rls_tile``
     - ``u_spare_0`` to ``u_spare_15``
     - 4 by 4 over the core, at a pitch of 18.63 um in x and y
     - ``u_flop_0`` and ``u_flop_1`` (``SDFHx1``), ``u_inv_0`` and
       ``u_inv_1`` (``INVx1``), ``u_nand2_0`` and ``u_nand2_1``
       (``NAND2x1``), ``u_nor2_0`` and ``u_nor2_1`` (``NOR2x1``), ``u_ao21``
       (``AO21x1``), ``u_aoi22`` (``AOI22x1``), ``u_xor2`` (``XOR2x1``),
       ``u_buf`` (``BUFx4``), ``u_tie_lo`` (``TIELOx1``)
   * - ``rls_top``
     - ``u_spare_0`` to ``u_spare_15``
     - 4 by 4 over the west zone, at a pitch of at most 25 um (20.79 um in y)
     - as in the tile
   * - ``rls_top``
     - ``u_spare_16`` to ``u_spare_23``
     - 2 by 4 over the east zone, at a pitch of at most 25 um (20.79 um in y)
     - as in the tile
   * - ``rls_top``
     - ``u_spare_window_0`` to ``u_spare_window_6``
     - one in the open window of each channel, ``u_spare_window_k`` between
       ``u_tile_k`` and ``u_tile_k+1`` beside return stage k + 1
     - ``u_flop_0`` (``SDFHx1``), ``u_inv_0`` (``INVx1``), ``u_nand2_0``
       (``NAND2x1``), ``u_buf`` (``BUFx4``), ``u_tie_lo`` (``TIELOx1``)

Every cell is regular threshold (``_ASAP7_75t_R``). A cell's full name is the
cluster's name and its own, for example ``u_spare_5.u_nor2_1``. The clusters of
a grid are numbered from its south-west corner, west to east along a row and
then row by row northward. The floorplan check holds the largest distance from
any row site to the nearest cluster to 19 um in the tile and 25 um at the top,
measured x plus y, channel windows included.

In the base, every gate input and each flip-flop's D are on the cluster's
tie-low net, and the gate outputs are open. Each flip-flop is clocked by the
level's core clock tree, its SE is on ``scan_en``, its SI is on its scan chain
and its QN drives the next SI of that chain.

.. list-table:: Use of a spare cell in a metal change
   :header-rows: 1
   :widths: 22 78

   * - Cell
     - Connections that the change makes
   * - Gate or buffer
     - Each input that the function uses is cut from the tie net and joined
       to its new driver. An unused input stays on the tie net where a low
       level suits the function, and otherwise joins a used input. The
       output, open in the base, is joined to its new loads.
   * - Flip-flop
     - D is cut from the tie net and joined to the new source. The function
       reads QN, the flip-flop's only output, which also keeps driving the
       next SI of its chain, and a spare inverter gives the true value where
       it is needed. CLK and SE stay as they are. SI stays on its chain. A
       change that takes a flip-flop out of a chain rejoins the chain from
       the flip-flop before it to the one after it.
   * - Tie-low
     - Stays in place, driving every spare input left on the tie net.

A change uses the cells of the clusters nearest the logic that it alters, and
its new wires run on the routing layers, M2 to M5 in the tile and M2 to M7 at
the top, with vias down to the cells' pins. Every change also raises the
metal revision, and a change that moves a flip-flop in or out of a chain
needs its chains traced again.

Release 1.4 uses 13 cells of two west-zone clusters of the top, all on M1 to
M4 and V1 to V3: ``u_flop_0``, ``u_ao21``, ``u_nand2_0``, ``u_nor2_0`` and
``u_nand2_1`` of ``u_spare_7``, and ``u_flop_0``, ``u_inv_0``, ``u_aoi22``,
``u_nand2_0``, ``u_nand2_1``, ``u_nor2_0``, ``u_nor2_1`` and ``u_ao21`` of
``u_spare_3``. Both flip-flops keep their places on their chains, so the
chains are those of release 1.3. The other 22 full clusters, the 7 window
clusters and every spare of the tile stay free. The function of each used
cell and the free cells left are listed in the specification, section Spare
cells used in release 1.4.

Metal revision field
--------------------

Bit b of ID[7:0] is the net ``revision[b]`` at the register file's input. In
``u_revision`` it is joined to the output of one of two tie cells that sit
side by side on one row beside the bit's load in the register file's read mux:
``u_revision.u_rev_hi_b`` (``TIEHIx1_ASAP7_75t_R``, output H) or
``u_revision.u_rev_lo_b`` (``TIELOx1_ASAP7_75t_R``, output L). The other
cell's output is open.

.. list-table:: Moving a revision bit
   :header-rows: 1
   :widths: 20 40 40

   * - Change of bit b
     - The bit's net leaves
     - and joins
   * - 0 to 1 (set)
     - ``u_revision.u_rev_lo_b/L``
     - ``u_revision.u_rev_hi_b/H``
   * - 1 to 0 (clear)
     - ``u_revision.u_rev_hi_b/H``
     - ``u_revision.u_rev_lo_b/L``

Release 1.3 reads 0x01, with bit 0 on ``u_rev_hi_0/H`` and bits 1 to 7 on
their ``u_rev_lo_b/L``. Release 1.4 raises it to 0x02, which clears bit 0
(onto ``u_rev_lo_0/L``) and sets bit 1 (onto ``u_rev_hi_1/H``), so ID reads
0x524C5302. Both tie outputs are pins on M1, so the move changes only the bit
net's wiring near the two cells. In the release 1.3 layout each pair stands
within 0.8 um, and the nets of bits 0 and 1 run on M1 to M3, so their move
changes M1 to M3 and their vias. The field is in the top alone, so a revision change leaves the
tile as it is. The floorplan check reads the revision from the layout against
its target value, which is 0x02 for the release 1.4 top.

Port budgets
============

Each input is timed as driven by a ``BUFx2_ASAP7_75t_R`` and each output
as loaded with 4 fF. Budgets count from the mean clock arrival at the block's
registers (see `Insertion delay`_), and the minimum input and output delay of
all ports is 0 ns.

.. list-table:: Port budgets by mode (input or output delay)
   :header-rows: 1
   :widths: 36 12 18 16 18

   * - Ports
     - Direction
     - ``func``
     - Clock in ``func``
     - ``shift`` (``scan_clk``)
   * - ``sym*``, ``ref*``
     - in
     - 450 ps
     - ``core_clk``
     - 4.0 ns
   * - ``wt_ready``
     - in
     - 400 ps
     - ``core_clk``
     - 4.0 ns
   * - ``wt_valid``, ``wt_data``, ``wt_index``, ``wt_last``, ``wt_delay``
     - out
     - 400 ps
     - ``core_clk``
     - 4.0 ns
   * - ``s_axi_*`` inputs
     - in
     - 1.0 ns
     - ``axi_clk``
     - 4.0 ns
   * - ``s_axi_*`` outputs
     - out
     - 1.0 ns
     - ``axi_clk``
     - 4.0 ns
   * - ``scan_in[7:0]``
     - in
     - 500 ps
     - ``core_clk``
     - 4.0 ns
   * - ``scan_out[7:0]``
     - out
     - 500 ps
     - ``core_clk``
     - 4.0 ns
   * - ``test_mode``
     - in
     - held at 0
     -
     - held at 1
   * - ``scan_en``
     - in
     - held at 0
     -
     - held at 1

In ``func`` the scan ports are idle and get half the core period each way. In
``shift`` the functional ports take the scan budget too, because their
registers shift with the chains. The path from ``axi_rst_n`` to the five AXI
READY and VALID outputs is bounded by 6.0 ns in ``shift``, so that with the
output's 4.0 ns the block's part of that path has 2.0 ns, as on the other
paths from an input to an output in this mode. The other reset paths are
bounded by 4.0 ns.

Limits of the analysis
======================

* The kit's SRAM views have a typical corner only. They are used at SS and FF
  with a derate of 10% instead of 5%, so figures on paths into and out of
  the SRAMs at SS and FF are estimates.
* The SRAMs have no layout. The top's GDS holds their LEF outlines as empty
  cells, and DRC and LVS of the block saw only their LEF pins, so the chip's
  merge must bring in their layouts and check them.
* DRC ran on windows that the sign-off command samples: 36 of the tile's 64
  windows (sign-off run of the release 1.3 tile) and 143 of the top's 711
  (sign-off run of the changed top of release 1.4). It did not judge the
  markers of rules that stock blocks of the kit break too.
* The kit has no LVS deck and no antenna rules. LVS traced the layout's metal
  and vias to the cells' pins and extracted no device, and sign-off's antenna
  check had no rules to apply.
* The static drop is read at an assumed bump map. The top's 1.00% on VDD
  (sign-off run of the changed top of release 1.4) lies 0.50 points inside its
  1.5%, and the chip's feed is not known.
* In mode ``shift`` an OpenSTA session of the tile, of the delivered SDC or
  of the committed constraints alike, gives the registers behind a clock gate
  no rising clock edge, so their paths are not timed. With ``scan_en`` held at
  1, the condition of the kit's clock gate's falling-only arc from ``CLK`` to
  ``GCLK`` is true, and the timer then disables the gate's unconditional arc.
  The sign-off command's path reports of that mode show the rising edge
  passing the gates.
* Only the modes ``func`` and ``shift`` are timed. A capture cycle
  (``test_mode`` 1, ``scan_en`` 0) is not constrained as a mode.
