==============================
Jatropha-RLS integration notes
==============================

Jatropha-RLS is the QR-RLS adaptation core of the sparse-window 2x2 LoS-MIMO
equalizer. The modem chip carries two copies of it, one per radio carrier. Each
copy is the hard block ``rls_top`` on ASAP7 at 1.0 GHz, which contains eight
instances of the hard macro ``rls_tile``, four history SRAMs
(``fakeregfile_128x64``) and one checkpoint SRAM (``fakeram_256x64``). The
block is a long rectangle with the tiles in one row. In release 1.5 its die
is 786.672 um long and 87.48 um high, 68,818 um² (layout of commit 4bb7ffe).
The die of releases 1.3 and 1.4 was 787.104 um long, 68,856 um² (layout of
commit 8e2b52d), and that of release 1.1 was 87.21 um high and 68,191 um² in
area (run record Top sign-off). Symbols and references enter on the west edge,
weights leave on the east edge, and the AXI4-Lite slave, the clocks, the
resets and the test pins are on the south edge.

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

Release 1.5 lays the top out again from the release 1.3 sources with the
patches of releases 1.4 and 1.5 applied (specification, section RTL freeze),
and ``make handoff`` delivers it from ``build/rls_top/final/``. The top's GDS,
DEF, both netlists, SPEF, Liberty views and delivered SDC files are new. Its
die is 0.432 um shorter than in release 1.3, because the zones are sized from
the synthesized cell area and the east zone comes out narrower, while the tile
row keeps its place. The top's LEF therefore changes in its outline, in its M8
supply straps, which end with the core 0.432 um further west, and in the
``clk`` pin, which moves 0.24 um west to
393.324 um so that it stays at the middle of the south edge. Every other pin
keeps its edge, layer and offset, so the pin map changes in the ``clk`` row
alone. The M9 straps, which are the block's supply pins, keep their places,
and the supply entry points of `Supplies`_ are unchanged. The tile is byte for
byte the release 1.3 tile, so its GDS, LEF, netlists, SPEF, Liberty views,
delivered SDC files and pin map are those of release 1.3.

Release 1.3 was a new base of both levels, laid out again from RTL with the
spare cells and the revision field (`Spare cells and metal changes`_), so
every view of both levels was new. The tile grew to 76.68 um square (276
rows), the top placed the tiles at a pitch of 83.808 um, and the top's die
grew to 87.48 um by 787.104 um.

Release 1.4 was a change in the metal layers alone (M1 to M4 and V1 to V3) on
the routed and filled release 1.3 top, which added STATUS.MOVE_REJECTED and
raised the revision to 0x02. It is built from commit 0f286e4, and its scripts
stay in ``eco/move_rejected/``, unused by release 1.5. Its tile, and the top's
LEF, pin map, outline and clock tree, were those of release 1.3.

Figures in this document that were measured on a layout are those of the
release 1.5 top and of the tile that releases 1.3 to 1.5 share, unless the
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
tile of releases 1.3 to 1.5 (``make handoff`` of release 1.5), as on that of
release 1.1. With the tile's views in place, the release 1.5 top agrees with
flat timing of both levels within 10 ps at all 1,922 figures, the largest
difference being 1.5 ps (``make flat-timing LEVEL=rls_top`` on the layout of
commit 4bb7ffe). The changed top of release 1.4 read 1.6 ps, and release 1.1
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

.. list-table:: Reference registers of the delivered SDC (``make handoff`` on the layouts of release 1.5)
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
     - ``u_east.u_weight_unit.u_scaler.partial[2]$_DFFE_PP_/CLK``
     - ``u_west.u_regressor.tick$_SDFFE_PP0P_/CLK``
   * - ``rls_top``
     - ``func``
     - ``axi_clk``
     - ``u_axi_slave.s_axi_rdata[27]$_DFFE_PP_/CLK``
     - ``u_axi_slave.request_data[12]$_DFFE_PP_/CLK``
   * - ``rls_top``
     - ``shift``
     - ``scan_clk``
     - ``u_register_file.acknowledge_data[9]$_DFFE_PP_/CLK``
     - ``u_west.u_sequencer.chain_data[10]$_DFFE_PP_/CLK``

The layouts are the release 1.3 tile (commit 8e2b52d) and the release 1.5 top
(commit 4bb7ffe). Every clock takes a different register at SS than at
FF. On the changed top of release 1.4 ``axi_clk`` took
``u_axi_slave.request_address[5]`` at both corners. In the release 1.5 run
each delivered file gave the same slack as the committed constraints at every
port and path group, to the 0.001 ps that the check reads: 960 figures of the
tile and 2,236 of the top, in both modes at SS and FF. A file is not timed at
the other corner.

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
7.128 um wide in releases 1.3 to 1.5 (``make measure LEVEL=rls_top`` on the
release 1.5 layout) and was 6.97 um in release 1.1 (run record Top on the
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
figures below are measured by ``make measure LEVEL=rls_top`` on the release 1.5
layout (commit 4bb7ffe). Insertion counts from the ``clk`` or ``axi_clk`` pin,
after its modelled driver, to the clock pins of the registers, midway between
the early and the late reading, and the ``core_clk`` figures include the
SRAMs' clock pins and the tiles' registers, with the tile's own insertion from
``make measure LEVEL=rls_tile``. The earliest register is the latest less the
skew.

.. list-table:: Insertion delay of rls_top, release 1.5 (ps)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure
     - SS
     - TT
     - FF
   * - ``core_clk``, latest register
     - 340.7
     - 263.8
     - 222.9
   * - ``core_clk``, earliest register
     - 268.3
     - 204.9
     - 171.9
   * - ``core_clk``, latest register with the late derate
     - 364.2
     - 281.7
     - 237.8
   * - ``core_clk`` skew
     - 72.4
     - 58.9
     - 51.0
   * - ``axi_clk``, latest register
     - 373.9
     - 286.4
     - 237.6
   * - ``axi_clk``, earliest register
     - 369.5
     - 283.4
     - 235.3
   * - ``axi_clk`` skew
     - 4.3
     - 3.0
     - 2.3

On the top of releases 1.3 and 1.4 (``make eco-measure LEVEL=rls_top`` on the
layout of commit ba7c1b8) the latest ``core_clk`` register read 333.1, 259.0
and 219.8 ps, with a skew of 69.2, 58.5 and 51.7 ps, and the latest ``axi_clk``
register 360.4, 275.4 and 228.1 ps.

Port budgets count from the mean clock arrival at the block's registers, not
from the clock pin. On the release 1.5 top the top's own timing takes the mean
of ``core_clk`` from ``u_east.u_weight_unit.u_scaler.partial[2]`` at
338.73 ps at SS and from ``u_west.u_regressor.tick`` at 219.41 ps at FF, and
the mean of ``axi_clk`` from ``u_axi_slave.s_axi_rdata[27]`` at 382.44 ps at
SS and from ``u_axi_slave.request_data[12]`` at 242.44 ps at FF (view side of
``make flat-timing LEVEL=rls_top``). The mean of all registers, the tiles'
among them, lies 20.4 ps and 14.2 ps earlier for ``core_clk``, so flat timing
counts both sides from the view side's register, and the figures agree within
1.5 ps. On the changed top of release 1.4 the references of ``core_clk`` were
``u_west.u_regressor.vector_position[5]`` at 335.35 ps and
``u_west.u_correlator_bank.g_lag[3].u_correlator.metric[16]`` at 216.11 ps.
These arrivals include the modelled driver of the ``clk`` pin and the derates
of the timing session, which the insertion figures leave out.

Inside the block the tile's insertion, from its ``clk`` pin to its registers,
is measured by ``make measure LEVEL=rls_tile`` on the tile's layout of commit
8e2b52d, which releases 1.3 to 1.5 share.

.. list-table:: Insertion delay of rls_tile, releases 1.3 to 1.5 (ps)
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

``rst_n`` (core) and ``axi_rst_n`` (AXI) are active low and asynchronous at
the pins. Each enters a two-flop synchronizer in the domain of its clock, which
both the assertion and the release pass, so the chip may assert and release
either at any time with respect to the clocks. Every other flip-flop takes the
synchronized reset as a synchronous reset over a timed path, so the flip-flops
that it reaches take it at one clock edge wherever they lie, and those of the
tiles and the east zone, which register it again, one edge later. Either reset can be asserted alone, and both clocks must
keep running through either reset. The mechanism and the edge-by-edge
sequence of a core reset are given in the specification, section Resets, and
the AXI slave's behaviour in the interface specification, section Reset
behaviour.

Edges below are counted from the fall or the rise of the pin, edge 1 being the
first rising edge of the clock after it. A figure in parentheses applies when
the synchronizer's first flip-flop misses edge 1. On the ``axi_clk`` side of a
core reset this costs an edge only when ``clk`` edge 1 is also an ``axi_clk``
edge.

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
       and CONTROL.ADAPT reads 0 afterwards. The west zone takes the reset at
       ``clk`` edge 3 (4), and the tiles and the east zone at edge 4 (5),
       because they register it again. Symbols are ignored and not counted
       during the reset. The AXI slave stays up and changes no output at the
       assertion. Its READYs can be sampled high up to ``axi_clk`` edge 4 (5)
       and are low after it. It answers every request that it has taken, with
       SLVERR and RDATA 0 at edge 6 (7) for a request still unanswered when
       the register file takes reset at edge 5 (6). The READYs can be sampled
       high again from ``axi_clk`` edge 9 (10) after the rise of ``rst_n``.
       ``wt_valid`` is low during the reset, and a weight set held in the
       output buffer is lost.
   * - ``axi_rst_n`` alone
     - 4 ``axi_clk`` cycles
     - Only the AXI slave is cleared. ``s_axi_bvalid`` and ``s_axi_rvalid``
       fall at the assertion, without waiting for a clock edge. The READYs can
       be sampled high up to ``axi_clk`` edge 2 (3) and are low after it, and
       every register of the slave takes the reset at edge 3 (4). A request
       outstanding at the assertion, or taken at one of those edges, gets no
       response. A write whose handshake lies at edge 2 (3) or earlier takes
       effect, as does one that has already reached the register file. The
       register file and the adaptation go on. The READYs can be sampled high
       again from ``axi_clk`` edge 4 (5) after the rise of ``axi_rst_n``.
   * - both
     - both of the above
     - The whole block is reset. The outputs close as for ``axi_rst_n`` alone,
       and the READYs reopen at the later of the two edges above.

The AXI master is expected to share ``axi_rst_n``, because the slave drops its
VALIDs at once. ``s_axi_bvalid`` and ``s_axi_rvalid`` are flip-flops ANDed
with the ``axi_rst_n`` pin, so their path from the pin is combinational. The
READYs are flip-flops ANDed with the synchronized AXI reset and have no
combinational path from the pin in ``func``. The master must accept SLVERR
from the block after a core reset.

In ``func`` each reset pin reaches only the first flip-flop of its
synchronizer, and ``axi_rst_n`` also reaches ``s_axi_bvalid`` and
``s_axi_rvalid`` through their AND gates. The constraints bound the paths from
``rst_n`` by 1.0 ns and those from ``axi_rst_n`` by 2.0 ns, with no hold
check. With ``test_mode`` at 1 the synchronizers are bypassed, so each reset
pin reaches the flip-flops' synchronous resets directly and ``axi_rst_n``
reaches all five READY and VALID outputs, with the bounds of
``constraints/rls_top_shift.sdc`` (see `Port budgets`_). The resets must then
be held steady while the chains shift.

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
* two rows, at y = 22.14 um and 65.34 um in the block's coordinates,
* 18 columns, each over the middle of an M9 strap pair, at
  x = 26.46 + 43.2 k um, k = 0 to 17 (on the release 1.5 outline),
* VDD and VSS alternating along each row and each column, with VDD in the
  south row of the west column, which gives 18 bumps per net,
* pads of 16 um, each connected only to the M9 straps of its own net.

The chip's bump map, or its grid above the block, must feed each copy at
points at least as dense and at least as strong as these. The columns follow
the M9 strap pairs and their number follows the block's length, so the map
must be generated again whenever the block's outline changes.

.. list-table:: Power and static IR drop at TT, release 1.5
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
     - sign-off run of the release 1.3 tile, which releases 1.4 and 1.5 keep
       (run record Release 1.3)
   * - ``rls_top``
     - the bump map above
     - 118.15 mW
     - 0.97%, 0.92%
     - whole sign-off run with ``--record`` at commit 9c9e523, power
       document, section Results

The block's power of 118.15 mW, about 169 mA at 0.7 V, comes from the top
testbench's sustained workload with adaptation and search on. It counts each
tile at the 11.35 mW of the tile's sign-off run, the top's own cells at
12.63 mW and the five SRAMs at 14.71 mW, which is 7.21 mW from their Liberty
views and the specification's 1.5 mW for each. The SRAMs' clocks pass a clock
gate on each port's enable, so an SRAM draws its clock energy only on an
access. The worst VDD and VSS drops both lie in ``u_tile_3``, at
(379.75, 44.82) and (379.56, 44.82) um in the block's coordinates. The changed top of release 1.4
read 118.12 mW, 1.00% and 0.93%, with its worst VDD drop at a buffer in the
west zone, and release 1.1 read 118.10 mW, 0.97% and 0.93% at the top (layout
of commit b9d50bf) and 0.28% and 0.23% in the tile.

Scan
====

The block has 8 scan chains of muxed-D scan flip-flops, from ``scan_in[7:0]``
to ``scan_out[7:0]``. Chain i runs through the top's own flip-flops and then
through chain i of ``u_tile_0`` to ``u_tile_7`` in that order. Every
flip-flop is on a chain, the spare flip-flops and the four of the two reset
synchronizers included, and no flip-flop has an asynchronous clear. The layout
flow swaps the scan flip-flops in and stitches the chains by location, so the
chain lengths are known only from the stitched netlist.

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

The table gives the chain lengths of the release 1.5 top with the release 1.3
tile, from the chain trace of ``make scan-sim LEVEL=rls_top SCAN_STAGE=final``
on the layout of commit 4bb7ffe, whose shift of 46,268 bits found none wrong.
Each tile's chains hold 624 flip-flops (chains 0, 2, 4 and 6) or 625 (chains
1, 3, 5 and 7), the 32 spare flip-flops of the tile included. The top's own
share includes its 55 spare flip-flops and the four synchronizer flip-flops,
which lengthen chains 1, 3, 5 and 7 by one each against release 1.4, where
every chain held 770 of the top's own flip-flops and the chains were 5,762 or
5,770 long (``make eco-scan-sim LEVEL=rls_top``, 46,256 bits).

.. list-table:: Scan chains of rls_top, release 1.5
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
     - 771
     - 625
     - 5,771
   * - 2
     - 770
     - 624
     - 5,762
   * - 3
     - 771
     - 625
     - 5,771
   * - 4
     - 770
     - 624
     - 5,762
   * - 5
     - 771
     - 625
     - 5,771
   * - 6
     - 770
     - 624
     - 5,762
   * - 7
     - 771
     - 625
     - 5,771

The trace writes each chain's length and whether it inverts to
``chains.txt`` in the scan simulation's folder for the level and layout at
hand (``build/scan_sim/final/<level>/`` for ``make scan-sim``). The scan
flip-flops have only an inverted output, so a chain with an odd number of them
inverts. The tile's chains 1, 3, 5 and 7 invert within the tile. In release
1.5 the top's chains 1, 3, 5 and 7 hold an odd number of flip-flops and invert
end to end, and chains 0, 2, 4 and 6 do not. On the tops of releases 1.1, 1.3
and 1.4 no chain inverted end to end.

``scan_en`` and ``test_mode`` are held by case analysis in each timed mode,
so sign-off does not time their paths. The layout built the buffer tree of
``scan_en`` for ten core clock cycles from the pin, which is one scan clock
period.

Spare cells and metal changes
=============================

Both levels hold clusters of spare cells, and the top holds a revision field
in ID[7:0] that the metal layers set (specification, section Spare cells and
revision field), so that a later fix can be made in the metal layers alone. A
change inside the tile changes all eight instances, since they share one
layout.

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
revision, and a change that moves a flip-flop in or out of a chain
needs its chains traced again.

Release 1.5 uses two spare flip-flops of the west zone, which its RTL names.
``u_spare_7.u_flop_0`` holds REBUILDING of the previous cycle and
``u_spare_3.u_flop_0`` holds MOVE_REJECTED, each on QN, with D from the
register file's logic. Both keep their places on their chains and their clock
leaves. In the routed DEF of release 1.5 every other spare cell of the top has
all its inputs on its cluster's tie net, so 314 of the top's 316 spare cells
(tie-low cells not counted) are free, and every spare of the tile is free. The specification, section Spare cells in use, gives the function of
both flip-flops. Release 1.4 had used 13 cells of the same two clusters in its
metal change.

Revision field
--------------

Bit b of ID[7:0], the revision field, is the net ``revision[b]`` at the
register file's input. In ``u_revision`` it is joined to the output of one of
two tie cells that sit side by side beside the bit's load in the register
file's read mux:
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

The field reads 0x03 in release 1.5, with bits 0 and 1 on ``u_rev_hi_0/H``
and ``u_rev_hi_1/H`` and bits 2 to 7 on their ``u_rev_lo_b/L``, so ID reads
0x524C5303. Release 1.3 read 0x01 and the metal change of release 1.4 0x02.
Both tie outputs are pins on M1, so a move changes only the bit net's wiring
near the two cells. In the routed DEF of release 1.5 the two cells of each
pair stand within 0.6 um of each other, on one row for six bits and on
adjacent rows for bits 5 and 6, and every bit net runs on M1 to M3 at most, so
a move changes M1 to M3 and their vias. The field is in the top alone, so a
revision change leaves the tile as it is. The floorplan check reads the
revision from the layout against its target value, which is 0x03 for the
release 1.5 top.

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
  (release 1.5 sign-off run with ``--record`` at commit 9c9e523). It did not
  judge the markers of rules that stock blocks of the kit break too.
* The kit has no LVS deck and no antenna rules. LVS traced the layout's metal
  and vias to the cells' pins and extracted no device, and sign-off's antenna
  check had no rules to apply.
* The static drop is read at an assumed bump map. The top's 0.97% on VDD
  (release 1.5 sign-off run with ``--record`` at commit 9c9e523) lies 0.53
  points inside its 1.5%, and the chip's feed is not known.
* In mode ``shift`` an OpenSTA session of the tile, of the delivered SDC or
  of the committed constraints alike, gives the registers behind a clock gate
  no rising clock edge, so their paths are not timed. With ``scan_en`` held at
  1, the condition of the kit's clock gate's falling-only arc from ``CLK`` to
  ``GCLK`` is true, and the timer then disables the gate's unconditional arc.
  The sign-off command's path reports of that mode show the rising edge
  passing the gates.
* Only the modes ``func`` and ``shift`` are timed. A capture cycle
  (``test_mode`` 1, ``scan_en`` 0) is not constrained as a mode.
