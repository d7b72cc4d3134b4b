====================================
Jatropha-RLS interface specification
====================================

The block ``rls_top`` receives two symbol streams and a reference stream on its
west edge, delivers sets of 32 complex weights on its east edge and is
configured through an AXI4-Lite slave on its south edge. Inside it, eight
instances of the hard macro ``rls_tile`` form the rotation chain. This document
specifies what is seen at the ports and registers of both. The arithmetic, the
sequences and the symbol-count rules that decide the values are in the
specification, and M is ``MICRO_ROTATIONS`` (18).

Ports of rls_top
================

Each budgeted port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with
4 fF. The minimum input and output delay is 0 ns. Budgets apply in ``func``
unless the ``shift`` mode is named.

.. list-table:: Ports of rls_top
   :header-rows: 1
   :widths: 22 7 8 12 9 42

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``clk``
     - in
     - 1
     - \-
     - south
     - ``core_clk``, 1.0 ns in ``func``; ``scan_clk``, 10 ns in ``shift``
   * - ``axi_clk``
     - in
     - 1
     - \-
     - south
     - 2.0 ns, rising edges aligned with every other rising edge of ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - low for at least 16 ``clk`` cycles
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - south
     - low for at least 4 ``axi_clk`` cycles
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - south
     - 4.0 ns input delay in ``shift``, 0 in ``func``
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     - south
     - 4.0 ns input delay in ``shift``
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - south
     - 4.0 ns output delay in ``shift``
   * - ``sym_valid``
     - in
     - 1
     - ``core_clk``
     - west
     - 450 ps input delay
   * - ``sym0_i``, ``sym0_q``, ``sym1_i``, ``sym1_q``
     - in
     - 12 each
     - ``core_clk``
     - west
     - 450 ps input delay
   * - ``ref_pilot``
     - in
     - 1
     - ``core_clk``
     - west
     - 450 ps input delay
   * - ``ref0_i``, ``ref0_q``, ``ref1_i``, ``ref1_q``
     - in
     - 4 each
     - ``core_clk``
     - west
     - 450 ps input delay
   * - ``wt_valid``
     - out
     - 1
     - ``core_clk``
     - east
     - 400 ps output delay
   * - ``wt_data``
     - out
     - 36
     - ``core_clk``
     - east
     - 400 ps output delay
   * - ``wt_index``
     - out
     - 5
     - ``core_clk``
     - east
     - 400 ps output delay
   * - ``wt_last``
     - out
     - 1
     - ``core_clk``
     - east
     - 400 ps output delay
   * - ``wt_delay``
     - out
     - 36
     - ``core_clk``
     - east
     - 400 ps output delay
   * - ``wt_ready``
     - in
     - 1
     - ``core_clk``
     - east
     - 400 ps input delay
   * - ``s_axi_awvalid``, ``s_axi_awaddr[11:0]``, ``s_axi_awprot[2:0]``
     - in
     - 1, 12, 3
     - ``axi_clk``
     - south
     - 1.0 ns input delay
   * - ``s_axi_awready``
     - out
     - 1
     - ``axi_clk``
     - south
     - 1.0 ns output delay
   * - ``s_axi_wvalid``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in
     - 1, 32, 4
     - ``axi_clk``
     - south
     - 1.0 ns input delay
   * - ``s_axi_wready``
     - out
     - 1
     - ``axi_clk``
     - south
     - 1.0 ns output delay
   * - ``s_axi_bvalid``, ``s_axi_bresp[1:0]``
     - out
     - 1, 2
     - ``axi_clk``
     - south
     - 1.0 ns output delay
   * - ``s_axi_bready``
     - in
     - 1
     - ``axi_clk``
     - south
     - 1.0 ns input delay
   * - ``s_axi_arvalid``, ``s_axi_araddr[11:0]``, ``s_axi_arprot[2:0]``
     - in
     - 1, 12, 3
     - ``axi_clk``
     - south
     - 1.0 ns input delay
   * - ``s_axi_arready``
     - out
     - 1
     - ``axi_clk``
     - south
     - 1.0 ns output delay
   * - ``s_axi_rvalid``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out
     - 1, 32, 2
     - ``axi_clk``
     - south
     - 1.0 ns output delay
   * - ``s_axi_rready``
     - in
     - 1
     - ``axi_clk``
     - south
     - 1.0 ns input delay

``scan_out`` is tied low in the RTL. The layout flow inserts the scan
flip-flops and connects ``scan_in`` and ``scan_out`` to the stitched chains.

Ports of rls_tile
=================

Every chain port is registered at the pin. The clock's insertion delay from the
``clk`` pin to any flip-flop is at most 200 ps, and the edge-to-edge latency is
the same in all instances.

.. list-table:: Ports of rls_tile
   :header-rows: 1
   :widths: 22 7 8 14 9 40

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     - \-
     - south
     - ``core_clk`` in ``func``, ``scan_clk`` in ``shift``
   * - ``rst_n``
     - in
     - 1
     - ``core_clk``
     - south
     - synchronized core reset from the top, registered again in the tile
   * - ``cfg_tile_index``
     - in
     - 3
     - static
     - south
     - tile number t, tied to the instance number at the top
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - south
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - south
     - chain outputs, tied low in the RTL
   * - ``chain_in_valid``, ``chain_in_op[2:0]``, ``chain_in_tag[8:0]``,
       ``chain_in_data[35:0]``
     - in
     - 1, 3, 9, 36
     - ``core_clk``
     - west
     - chain link from the west neighbour or the top
   * - ``chain_out_valid``, ``chain_out_op[2:0]``, ``chain_out_tag[8:0]``,
       ``chain_out_data[35:0]``
     - out
     - 1, 3, 9, 36
     - ``core_clk``
     - east
     - chain link to the east neighbour or the top, at the same offsets and on
       the same layers as the west pins

Chain link
==========

The fields, operation codes and the tile's arithmetic are specified in the
specification, sections Chain link and Rotation arithmetic. At the pins the
link behaves as follows.

* An item is taken at every rising edge of ``clk`` at which
  ``chain_in_valid`` is high. The link has no back-pressure.
* Items are at least two cycles apart and keep one cycle parity. From one
  tile's ``chain_in`` to the next, a non-engine item advances 2 cycles and an
  element 4M + 4 (76), so the parity is the same at all tiles.
* The elements of one vector arrive in column order, one every second cycle.
  Tile t receives columns 2t to 18, and element c arrives 2(c - 2t) cycles
  after the first. Vectors (UPDATE or FLUSH) follow one another at least
  2M + 8 cycles apart.
* An element captured in ``chain_in`` at edge e is in ``chain_out`` at edge
  e + 4M + 3 and is captured by the next tile at e + 4M + 4. The tile sends
  columns 2t + 2 to 18 on with the op and tag that they arrived with. When the
  first element of a vector is captured at edge 0, the first element out is
  captured by the next tile at edge 4M + 8 (80).
* INIT, DRAIN, ENTRY, LOAD and the reserved codes pass from ``chain_in`` at
  edge e to ``chain_out`` at edge e + 1. They are sent only when no UPDATE or
  FLUSH element is anywhere in the chain.
* When a DRAIN token is captured at edge e, tile t puts its 35 - 4t used
  entries on ``chain_out`` as ENTRY items at edges e + 1, e + 3, and so on (row
  A slots from 0, then row B slots from 0), and then the token at edge
  e + 2(35 - 4t) + 1. Items that arrive ahead of the token are forwarded as
  they arrive.
* A LOAD item is kept by the tile that owns its row (row >> 1 = t) and does not
  appear on that tile's ``chain_out``.

Symbol and reference inputs
===========================

A valid symbol is a rising edge of ``clk`` at which ``sym_valid`` is high. At
that edge all ``sym*`` and ``ref*`` inputs are taken. Valid symbols can come in
consecutive cycles or with gaps of any length, and the inputs have no
back-pressure.

.. list-table:: Symbol and reference inputs
   :header-rows: 1
   :widths: 30 70

   * - Input
     - Format and use
   * - ``sym0_i``, ``sym0_q``
     - antenna 0 symbol, 12-bit two's complement per axis
   * - ``sym1_i``, ``sym1_q``
     - antenna 1 symbol, 12-bit two's complement per axis
   * - ``ref0_i``, ``ref0_q``
     - reference of output 0, 4-bit signed code per axis (level = 2 code + 1),
       kept with the antenna 0 history and used for d0 and for the search of
       entries 0 and 1
   * - ``ref1_i``, ``ref1_q``
     - reference of output 1, kept with the antenna 1 history and used for d1
       and for the search of entries 2 and 3
   * - ``ref_pilot``
     - 1 when the reference of this symbol is the link's pilot. The
       correlators accumulate only at these symbol times. It is used as the
       symbol arrives and is not kept in the history.

While the core is in reset the inputs are ignored and no symbol is counted.
The first symbol counted after a core reset is the one at ``clk`` edge 3 after
the rise of ``rst_n`` (edge 4 when the first flip-flop of the reset's
synchronizer misses edge 1).
When a sweep that ends at symbol n\ :sub:`f` starts a window move, the symbols
n\ :sub:`f` + 1 to n\ :sub:`f` + 8192 are counted towards the end of the
freeze and not written into the history. Symbol n\ :sub:`f` + 8193 is the
first one written after the freeze, and the valid-symbol count is 1 with it.

Weight link
===========

The weight link is a valid/ready link on ``core_clk``. A weight is transferred
at a rising edge of ``clk`` at which ``wt_valid`` and ``wt_ready`` are both
high.

.. list-table:: Weight link signals
   :header-rows: 1
   :widths: 18 10 72

   * - Signal
     - Width
     - Meaning
   * - ``wt_valid``
     - 1
     - a weight is offered
   * - ``wt_data``
     - 36
     - the weight, real part in bits 35:18 and imaginary part in bits 17:0,
       18-bit two's complement with 14 fraction bits
   * - ``wt_index``
     - 5
     - weight index i = 16c + j, for output c and regressor column j
   * - ``wt_last``
     - 1
     - high with index 31, the last weight of a set
   * - ``wt_delay``
     - 36
     - {D\ :sub:`3`, D\ :sub:`2`, D\ :sub:`1`, D\ :sub:`0`}, 9 bits each, the
       delays with which the set was taken
   * - ``wt_ready``
     - 1
     - the receiver takes the offered weight

A set is 32 transfers in index order 0 to 31, with ``wt_last`` high on index 31
only. Once ``wt_valid`` is high, it stays high and ``wt_data``, ``wt_index``
and ``wt_last`` stay unchanged until the transfer, except at a core reset.
``wt_delay`` is stable from the first ``wt_valid`` of a set until ``wt_last``
has been transferred. The weight values are defined in the specification,
section Weight extraction, and the weights of a duplicate column are 0.

A set is offered only when all 16 flush results are in the output buffer.
The first ``wt_valid`` of a set rises about 73 cycles after the g element of
flush column 15 leaves ``u_tile_7``. The divider takes 32 cycles for every
flush, whatever the value of g, so when symbols arrive in every cycle the time
from the first flush slot of a set to its first ``wt_valid`` is the same for
every set whose first slot has the same clock parity. A set whose first slot
falls on the other parity waits one more cycle for the chain's parity. The
parity counts ``clk`` edges from the release of the core reset, since a core
reset restarts the chain's parity.

``wt_ready`` may stay low for any time. The set then waits in the output
buffer and no weight is lost. The buffer counts as not empty from the start of
a set, its first flush slot, until ``wt_last`` has been transferred, and only
then can the next set start. STATUS.WT_PENDING follows the buffer with a lag,
because it comes from the east zone across the tile row. FLUSHING rises and
CONTROL.FLUSH falls for a read whose handshake lies 4 ``clk`` cycles after the
edge that takes the first slot's symbol, and WT_PENDING rises for a read 7
cycles after it, so a read whose handshake lies 4 to 6 cycles after that edge
returns FLUSHING 1 with WT_PENDING 0. ``wt_valid`` is low while the core is in reset,
and a set that was in the buffer at a core reset is lost.

From release 1.2, STATUS.WT_DONE and WT_SETS record each set whose ``wt_last``
has been transferred, so that firmware that polls less often than a set lasts
can still see that one ended. A read whose AR handshake lies at the ``clk``
edge of the ``wt_last`` transfer or later returns WT_SETS counting the set,
WT_DONE = 1 unless a clear has reached it since, and WT_PENDING = 0 until the
next set starts. A read whose handshake lies before that edge returns
WT_PENDING = 1 and the old WT_DONE and WT_SETS. No read therefore returns
WT_PENDING = 0 and WT_DONE = 0 after a set ends, unless WT_DONE has been
cleared since. The bound from the ``wt_last`` transfer to the handshake of a
read that returns the new values is therefore 0 ``clk`` cycles. At the
register file, a request is served two ``clk`` cycles after its handshake, and
the set is taken into WT_DONE and WT_SETS two ``clk`` cycles after the
``wt_last`` transfer, in the cycle of the set.

A set is counted only when its ``wt_last`` is transferred while the east zone
is out of reset. The east zone takes a core reset one ``clk`` edge after the
rest of the core, at ``clk`` edge 4 after the fall of ``rst_n`` (5 when the
first flip-flop of the reset's synchronizer misses edge 1, specification,
section Resets). A ``wt_last`` that is
offered at that edge, which is the east zone's reset edge, is taken by a
receiver with ``wt_ready`` high, because ``wt_valid`` falls only after it, but
the set counts as lost: WT_DONE and WT_SETS keep their values until the
register file's own reset clears them. A ``wt_last`` transferred at an earlier
edge is counted.

Register map
============

The registers are 32 bits wide at word-aligned byte addresses in a 12-bit
space. Addresses that are not listed read 0 and ignore writes, with an OKAY
response.

.. list-table:: Registers
   :header-rows: 1
   :widths: 13 14 11 62

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - 0x000
     - ID
     - RO
     - [31:8] 0x524C53, fixed. [7:0] revision, 0x03 in release 1.5, so
       the register reads 0x524C5303 (release 1.3 read 0x01 and release 1.4
       0x02). A new layout, or a change made in the metal layers alone,
       raises the revision.
   * - 0x004
     - CONTROL
     - RW
     - [0] ADAPT (0), [1] SEARCH (0), [2] FLUSH (0)
   * - 0x008
     - STATUS
     - RO, W1C
     - [0] REBUILDING (0), [1] FLUSHING (0), [2] WT_PENDING (0),
       [3] LAG_RANGE (0), [4] LAST_ACCEPTED (0), [5] WT_DONE (0, from
       release 1.2), [6] MOVE_REJECTED (0, from release 1.4), [11:8]
       LAG_RANGE of entries 3 to 0 (0)
   * - 0x00C
     - LAMBDA_K
     - RW
     - [3:0] k (8)
   * - 0x010
     - REF_SCALE
     - RW
     - [5:0] (32)
   * - 0x014
     - INIT_DIAG
     - RW
     - [17:0] (256)
   * - 0x018
     - HYSTERESIS
     - RW
     - [8:0] (2)
   * - 0x01C
     - DWELL_LEN
     - RW
     - [9:0] (512)
   * - 0x020, 0x024, 0x028, 0x02C
     - DELAY0 to DELAY3
     - RW
     - [8:0] (0)
   * - 0x030, 0x034, 0x038, 0x03C
     - BEST_LAG0 to BEST_LAG3
     - RO
     - [8:0] (0)
   * - 0x040
     - MOVES
     - RO
     - [15:0] window moves started (0), [31:16] window moves accepted (0)
   * - 0x044
     - UPDATES
     - RO
     - [31:0] live updates sent (0), wrapping
   * - 0x048
     - WT_SETS
     - RO
     - [15:0] weight sets transferred (0), wrapping. From release 1.2.

.. list-table:: Field rules
   :header-rows: 1
   :widths: 28 72

   * - Field
     - Rule
   * - CONTROL.ADAPT
     - Enables live updates. A change from 0 to 1 sends INIT with INIT_DIAG
       before the first update. The INIT waits for an empty chain, which is
       TILES x (4M + 8) = 640 cycles after the last element sent, and for the
       end of any weight set or window move in progress. Update slots before
       it are skipped. A clear of ADAPT while that INIT waits does not cancel
       it, so a set requested before the clear is taken from the INIT's
       factor.
   * - CONTROL.SEARCH
     - Enables the correlator search. A sweep starts on the first valid symbol
       with SEARCH set and a valid-symbol count of at least 512. Clearing
       SEARCH abandons the sweep in progress, which leaves BEST_LAG0 to
       BEST_LAG3 and the flags unchanged, and the next sweep starts again at
       its first dwell. SEARCH is sampled at valid symbols, so a clear and a
       new set with no valid symbol between them leave the sweep running.
   * - CONTROL.FLUSH
     - A write of 1 requests a weight set, and a write of 0 has no effect. The
       bit reads 1 from the request until the set starts, and a read whose
       handshake lies 4 ``clk`` cycles or more after the edge that takes the
       set's first slot symbol returns 0. A write of 1 is ignored while a
       request is pending and while CONTROL.ADAPT is 0.
   * - STATUS.REBUILDING
     - 1 from the sweep end that starts a window move until the freeze ends.
   * - STATUS.FLUSHING
     - A weight set is in progress, which is from its first flush slot
       through its 16th. FLUSHING rises and falls for reads whose handshake
       lies 4 ``clk`` cycles after the edges that take those two slots'
       symbols.
   * - STATUS.WT_PENDING
     - The weight output buffer is not empty, which is from the start of a set
       until its ``wt_last`` has been transferred. WT_PENDING lags the start
       of a set and reads 1 from a handshake 7 ``clk`` cycles after the edge
       that takes the first slot's symbol, so a read 4 to 6 cycles after that
       edge returns FLUSHING 1 with WT_PENDING 0.
   * - STATUS.LAG_RANGE, STATUS[11:8]
     - Set at the end of a sweep in which the best lag of an entry is above
       445, bit 8 + e for entry e. Sticky. A write of 1 to bit 3 clears bit 3
       and bits 11:8.
   * - STATUS.LAST_ACCEPTED
     - The outcome of the last window move, 1 when it was accepted. A move's
       outcome is taken when its rebuild is judged, while REBUILDING is still
       1, and it stands from then on.
   * - STATUS.WT_DONE
     - Set when the last weight of a set is transferred, which is a ``clk``
       edge with ``wt_valid``, ``wt_ready`` and ``wt_last`` high. Sticky. A
       write of 1 to bit 5 with the strobe of byte 0 high clears it. Added in
       release 1.2.
   * - STATUS.MOVE_REJECTED
     - Set at the end of a window move whose rebuild was rejected, which is
       the ``clk`` cycle in which REBUILDING falls while LAST_ACCEPTED is 0.
       Sticky, so it shows that some move since the last clear restored the
       checkpoint, where LAST_ACCEPTED gives only the last move's outcome. A
       write of 1 to bit 6 with the strobe of byte 0 high clears it, and a
       set in the same cycle outweighs the clear. A read returns the flag
       with the set of its own cycle included, so a read that returns
       REBUILDING 0 at the end of a rejected move also returns
       MOVE_REJECTED 1, unless a clear has reached the flag since. A core
       reset clears the flag, and the fall of
       REBUILDING that a core reset causes in mid-move never sets it. An AXI
       reset alone leaves it. Added in release 1.4.
   * - LAMBDA_K
     - A write below 4 stores 4, and a write above 10 stores 10.
   * - DWELL_LEN
     - A write below 16 stores 16. A sweep latches the value at its first
       symbol, so a write applies from the next sweep.
   * - DELAY0 to DELAY3
     - A write applies only while CONTROL.ADAPT is 0, and a value above 445
       stores 445. A read returns the entry's delay in use, which an accepted
       window move changes for its moving entries only.
   * - BEST_LAG0 to BEST_LAG3
     - Best lag of each entry in the last completed sweep.
   * - MOVES, UPDATES
     - Counters from the core reset. Each half of MOVES wraps at 16 bits.
   * - WT_SETS
     - Counts the sets whose ``wt_last`` has been transferred since the core
       reset, and wraps at 16 bits. Bits 31:16 read 0, and a write is ignored
       with OKAY. Added in release 1.2.

AXI4-Lite behaviour
===================

The slave serves one request at a time. A write is taken only when AW and W
are both valid. The slave then raises ``s_axi_awready`` and ``s_axi_wready``
together for one cycle, so both handshakes happen at the same ``axi_clk``
edge, and an AW or W that arrives alone waits for the other. A read is one
handshake on AR. When a read and a write are both pending, the slave takes
them in turn, so neither can be held off by a stream of the other. The
response on B or R follows about three ``axi_clk`` cycles after the handshake,
and the next request is taken only after the response's handshake.

* Every request that is taken gets exactly one response, except one that is
  outstanding when ``axi_rst_n`` is asserted or taken in its first edges,
  which gets none (`Reset behaviour`_).
* The response is OKAY, or SLVERR with RDATA 0 for a request that is still
  unanswered when the register file's reset asserts after a core reset.
* WSTRB is honoured per byte. The written bytes are merged into the register's
  value first, and the clamps of the field rules apply to the merged value.
  Bits above a field are dropped before the clamp, so a write of 0x10 to
  LAMBDA_K stores 4, not 10.
* Address bits 1:0 and AWPROT and ARPROT are ignored. Bits outside the listed
  fields read 0.
* The READY outputs are registered. ``s_axi_bvalid`` and ``s_axi_rvalid``,
  once high, stay high with an unchanged response and read data until their
  handshake, except at an AXI reset.

Reset behaviour
===============

Both clocks keep running through either reset. The minimum lengths are given
with the ports, and the mechanism is described in the specification, section
Resets.

.. list-table:: AXI4-Lite slave during the resets
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Slave behaviour
   * - ``axi_rst_n`` alone
     - ``s_axi_bvalid`` and ``s_axi_rvalid`` go low as soon as ``axi_rst_n``
       is asserted, without waiting for an ``axi_clk`` edge. Counting
       ``axi_clk`` edges from the assertion, a READY can still be sampled high
       up to edge 2 (edge 3 when the first flip-flop of the slave's reset
       synchronizer misses edge 1), and every READY is low after it. This
       holds from power-up too, so a READY can be high in the first edges of
       the first reset. A handshake needs the VALIDs high at its edge, as
       always. A write whose handshake lies at edge 2 (3) or earlier takes
       effect, as does one that had already reached the register file. A
       request outstanding at the assertion, or taken at one of those edges,
       gets no response. All five outputs stay low until the slave has left
       reset. The register file and the adaptation go on. The READYs can be
       sampled high again from edge 4 (5) after the rise of ``axi_rst_n``.
   * - ``rst_n`` alone
     - No output changes at the assertion. Counting ``axi_clk`` edges from
       the fall of ``rst_n``, a READY can still be sampled high up to edge 4
       (edge 5 when the first flip-flop of the core reset's synchronizer
       misses ``clk`` edge 1 and that edge is also an ``axi_clk`` edge), and
       every READY is low after it. A request taken before then gets one
       response. It is OKAY when the register file answered before its reset
       asserted at edge 5 (6), and otherwise SLVERR with RDATA 0 at edge 6
       (7). A request whose handshake lies at edge 4 (5) reaches the register
       file as its reset asserts and gets SLVERR, and one at an earlier edge
       gets OKAY. A write answered OKAY has been carried out and is then
       cleared by the reset. A read answered OKAY returns the register file's
       own fields as before the reset, while the fields held in the rest of
       the core can already read their reset values (specification, section
       Resets). A VALID that is already high stays high until its handshake.
       The READYs can be sampled high again from edge 9 (10) after the rise
       of ``rst_n``.
   * - Both
     - The outputs close as for the AXI reset alone. After both releases the
       READYs reopen at the later of the two edges given above.

A request that the master presents in the first cycle after a reset ends waits
for its READY, which rises once the slave is out of reset and, after a core
reset, once the slave has seen the register file out of reset. The request is
then served normally.

Requests that meet
==================

.. list-table:: Outcome of requests on one address or resource
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - An AXI write and an AXI read of the same register, both pending
     - The slave takes one and then the other. The order is free, so the read
       returns the value from before or after the write, and each request gets
       one response.
   * - An AXI read of a status, lag or counter register in the cycle in which
       the core changes it
     - The order is free. The read returns the old or the new value. WT_DONE,
       WT_SETS (section `Weight link`_) and MOVE_REJECTED (below) are the
       exceptions.
   * - A write of 1 to STATUS bit 3 in the cycle in which a sweep sets a
       LAG_RANGE flag
     - The new flag is kept, so bit 3 and the entry's bit of 11:8 end set.
       Flags that were set before are cleared. A write one cycle earlier
       ends the same way, and a write one cycle later clears the new flag as
       well.
       Reads and writes reach the register file through the same handshake,
       so a write is in the flag's cycle when its handshake lies as many
       ``clk`` cycles after the sweep's last symbol as that of the last read
       that still returns the new flag as 0.
   * - A write of 1 to STATUS bit 5 that reaches the register file in the
       cycle in which a set is taken into WT_DONE (release 1.2)
     - The flag is kept. A write one cycle earlier ends the same way, and a
       write one or more cycles later clears it. The set's cycle lies two
       ``clk`` cycles after the ``wt_last`` transfer, and a request reaches the
       register file two cycles after its handshake, so a write whose
       handshake lies at the transfer's edge or before leaves WT_DONE set, and
       one whose handshake lies after it clears the flag of that set. WT_SETS
       counts the set in every case.
   * - A write of 1 to STATUS bit 6, with the strobe of byte 0 high, that
       reaches the register file in the cycle in which a rejected move sets
       MOVE_REJECTED (release 1.4)
     - The flag is kept. A write one cycle earlier ends the same way, and a
       write one or more cycles later clears it. A write is in the set's
       cycle when its handshake lies as many ``clk`` cycles after the
       freeze's last symbol as that of the first read that returns
       REBUILDING 0, because reads and writes reach the register file
       through the same handshake.
   * - An AXI read of STATUS that the register file serves in the cycle in
       which a rejected move sets MOVE_REJECTED (release 1.4)
     - The order is fixed for this field. The read returns REBUILDING 0,
       LAST_ACCEPTED 0 and MOVE_REJECTED 1, because the read includes the
       set of its own cycle. A read served one cycle earlier returns
       REBUILDING 1 and MOVE_REJECTED as it was. No read therefore returns
       REBUILDING 0 and LAST_ACCEPTED 0 with MOVE_REJECTED 0 after a
       rejected move, unless the flag has been cleared since.
   * - A core reset during a window move, in any of its phases (release 1.4)
     - The move is abandoned. The sequencer takes the reset at ``clk`` edge 3
       (4) and drops REBUILDING with LAST_ACCEPTED at 0, and this does not set
       MOVE_REJECTED. A STATUS read whose handshake lies at ``axi_clk`` edge 1
       to 3 after the fall of ``rst_n`` (1 to 4 in the case given in `Reset
       behaviour`_) is answered OKAY and returns MOVE_REJECTED as it was before
       the reset, 0 or 1. The
       register file's own reset then clears the flag, and the first read
       that the slave takes after the reset returns it as 0.
   * - An AXI reset alone while MOVE_REJECTED is set (release 1.4)
     - The flag keeps its value, because the AXI reset does not reach the
       register file.
   * - A core reset while a set is held in the buffer or is being transferred
       (release 1.2)
     - The set is lost and not counted, as given above for a ``wt_last`` at
       the east zone's reset edge. A read answered OKAY before the register
       file's own reset returns WT_DONE and WT_SETS with every set whose
       ``wt_last`` was transferred before that edge and no later than the
       read's handshake, and without the lost one.
       Its WT_PENDING can already read 0, because the buffer is cleared at
       that edge, so firmware takes a core reset as the loss of any set in the
       buffer. The first read that the slave takes after the reset returns 0
       for both fields.
   * - A write with some WSTRB bits low to a field that is clamped
     - The clamp applies to the merged value. For example, a write of 0 to
       byte 1 of DWELL_LEN while it holds 512 stores 16. The bytes that are
       not written keep the value that a read returns, which for DELAYe is
       the delay in use.
   * - A write with the strobe of byte 0 low to STATUS or CONTROL
     - The write clears no LAG_RANGE, WT_DONE or MOVE_REJECTED flag and
       requests no weight set, and CONTROL.ADAPT and SEARCH keep their
       values, because all these fields lie in byte 0. A write with no strobe
       high changes no register and gets OKAY.
   * - A write of 1 to CONTROL.FLUSH while a request is pending, or while
       CONTROL.ADAPT is 0
     - The FLUSH bit of the write is ignored, the other CONTROL fields are
       written, and the write gets OKAY. ADAPT is the value that the write
       leaves, because ADAPT takes effect first, so a write that clears ADAPT
       and writes 1 to FLUSH requests no set either.
   * - A write of 1 to CONTROL.FLUSH that reaches the sequencer in the cycle
       in which the pending request's set starts
     - The set starts, and the write is kept as a new request, so a second
       set follows once the buffer is empty. At the ports, a write of 1 whose
       handshake lies 2 or more ``clk`` cycles after the edge that takes the
       set's first slot symbol is kept as a new request, while a read returns
       FLUSH 0 only from a handshake 4 cycles after that edge, so a write at
       2 or 3 cycles is kept while a read there still returns 1.
   * - One write that sets CONTROL.ADAPT from 0 to 1 and writes 1 to
       CONTROL.FLUSH
     - ADAPT takes effect first, and then the request is taken. CONTROL.FLUSH
       reads 1 until the set starts. The set starts at the first update slot
       after the INIT at which the output buffer is empty, so it is taken
       from the factor that the INIT has set, and no live update runs before
       it.
   * - A write of 0 to CONTROL.ADAPT
     - Live updates stop at once. A window move in progress still completes,
       accepted or restored.
   * - A write of DELAYe while CONTROL.ADAPT is 1
     - The write has no effect and gets OKAY. The delays change only by a
       window move.
   * - A write of DELAYe during a window move, after CONTROL.ADAPT has been
       cleared
     - The write takes effect at once. The replay keeps the delays captured
       at the move decision. An accepted rebuild then sets only the moving
       entries, so the write survives for every other entry, and a rejected
       one keeps it for all.
   * - A write of LAMBDA_K while adapting
     - A vector takes the value of LAMBDA_K in the cycle before its first
       element is registered onto the chain, and all elements and tiles of
       that vector use it. A write that lands up to about 8 cycles after a
       slot's symbol still applies to that slot's update (specification,
       section Entries and regressor). Vectors already in the chain keep
       their code, and later vectors, replays included, take the new value.
   * - An AXI request and a core reset
     - As given in `Reset behaviour`_.
   * - Reads of the history by a dwell and by the regressor builder (or a
       replay)
     - The order is free and not visible at the ports. Each value read is
       defined by symbol counts, so neither reader changes what the other gets.
   * - An update slot on the symbol that ends a sweep with a window move
     - The live update of that slot is sent first, then the move starts.
   * - A sweep that asks for a window move and ends during a weight set,
       including the slot at which a set begins
     - No move is taken, and the set goes on. The move is taken at the next
       sweep end that still asks for it.
   * - A change of CONTROL.ADAPT from 0 to 1 during a weight set
     - The set completes first, and the INIT goes out once the chain is
       empty. Update slots before it are skipped.
   * - A window move during a replay, during a restore or during another move
     - Cannot occur. A move starts only at a sweep end, no sweep runs during a
       freeze, and the freeze lasts until the rebuild and any restore are
       complete.
   * - A weight-set request during a rebuild
     - The request waits until the freeze ends, and CONTROL.FLUSH reads 1
       meanwhile. The set starts at the first update slot after that at which
       the output buffer is empty, and it is taken with the delays in force
       after the move (the new ones when accepted, the old ones when
       restored).
   * - A weight-set request while ``wt_ready`` holds a set in the buffer
     - The request waits until ``wt_last`` of the held set has been
       transferred, and CONTROL.FLUSH reads 1 meanwhile. Live updates go on at
       their slots. The pending set starts at a slot when ``wt_last`` of the
       held set is transferred no later than 3 ``clk`` cycles after the edge
       that takes that slot's symbol. A move accepted in that time does not change
       ``wt_delay`` of the held set.
