==========================
Jatropha-RLS specification
==========================

Design
======

Jatropha-RLS adapts the 32 complex weights of a 2x2 line-of-sight MIMO
equalizer by joint QR-decomposition recursive least squares (QR-RLS). It is
built on ASAP7 for a core clock of 1.0 GHz as two levels. The tile
``rls_tile`` is a hard macro that is placed eight times in one row. The top
``rls_top`` holds the tiles, five SRAMs, the units that feed the chain at its
west end and the weight unit at its east end.

Data flows west to east. Two receive streams and a stream of reference symbols
enter at the west edge at up to one symbol per cycle. The top keeps a
512-symbol history of each antenna, searches for the bulk delay of each of the
four channel entries with a bank of lag correlators, and forms a regressor of
16 complex elements with two desired values. The regressor passes through the
eight tiles, which hold the 16 x 16 upper triangular factor R with its two
desired-response columns z and update them by complex Givens rotations in
CORDIC form. To extract the weights, unit vectors are flushed through the
frozen chain, and the weight unit at the east end turns the results into 32
weights that leave on a valid/ready link. When the search moves a delay
window, the factor is drained into a checkpoint SRAM and rebuilt from the
history, and the rebuild is either kept or replaced by the checkpoint.

.. list-table:: Names
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Name
   * - Levels (sign-off configurations, design files, build folders)
     - ``rls_tile``, ``rls_top``
   * - Tile instances, west to east
     - ``u_tile_0`` to ``u_tile_7``, with ``cfg_tile_index`` tied to the
       instance number
   * - Top units
     - ``rls_west`` (west zone), ``rls_east`` (east zone and control),
       ``rls_return_stage`` (one in each tile channel)
   * - Clocks
     - ``core_clk`` (port ``clk``, 1.0 ns), ``axi_clk`` (port ``axi_clk``,
       2.0 ns), ``scan_clk`` (port ``clk``, 10 ns)
   * - Modes
     - ``func``, ``shift``
   * - History SRAMs
     - four ``fakeregfile_128x64`` (one write port, one read port)
   * - Checkpoint SRAM
     - one ``fakeram_256x64`` (single port)
   * - Sizing parameter
     - ``MICRO_ROTATIONS`` (M) in the package ``rls_pkg``

M is 18. The rules below are written for general M, and the design is valid
for M from 15 to 18 (see `Issue slots and the range of M`_). Figures are
given at M = 18. The count was chosen from trial synthesis of the tile at
M = 16, 17 and 18, which gave 14,578, 15,004 and 15,693 cells, 35% to 39%
under the requirements' estimate of 24,000. M = 18 comes nearest to that
estimate (run record, Choice of the micro-rotation count).

The ports, the chain link timing at the tile pins, the weight link, the
register map and the AXI4-Lite behaviour are specified in the interface
specification.

Tile
====

Storage and ownership
---------------------

Tile t (``cfg_tile_index`` = t, 0 to 7) holds row A, which is row 2t of R and
z, and row B, which is row 2t + 1. Columns 0 to 15 are regressor columns,
columns 16 and 17 are the desired-response columns z (for the desired values
d0 and d1) and column 18 is the conversion factor g.

.. list-table:: Storage slots of tile t
   :header-rows: 1

   * - Row
     - Slot p
     - Column held
     - Slots in use
   * - A (row 2t)
     - 0 to 17
     - 2t + p
     - p <= 17 - 2t
   * - B (row 2t + 1)
     - 0 to 16
     - 2t + 1 + p
     - p <= 16 - 2t

Slot 0 of each row is the diagonal, which is real, and its imaginary part is
kept at 0. A tile uses 35 - 4t entries, which is 35 in ``u_tile_0`` and 168
over the chain. All 35 slots are present in each tile, so that one macro serves
all eight positions with the same schedule. Column 18 has no stored entry. It
reads as 0 and is never written.

Chain link
----------

Items travel on the chain as one valid bit, an operation code, a tag and one
36-bit element.

.. list-table:: Chain link fields
   :header-rows: 1
   :widths: 12 10 78

   * - Field
     - Width
     - Meaning
   * - valid
     - 1
     - An item is present.
   * - op
     - 3
     - Operation code (table below).
   * - tag
     - 9
     - UPDATE and FLUSH: tag[8:5] is the forgetting code k (4 to 10, or 0 for
       a frozen row) and tag[4:0] the column c (0 to 18). ENTRY and LOAD:
       tag[8:5] is the row (0 to 15) and tag[4:0] the column (0 to 17). INIT
       and DRAIN: 0.
   * - data
     - 36
     - Element, data[35:18] the real part and data[17:0] the imaginary part.
       INIT: data[35:18] is the initial diagonal delta, and the rest is 0.

.. list-table:: Operation codes
   :header-rows: 1
   :widths: 8 12 80

   * - Code
     - Name
     - Effect in a tile
   * - 0
     - UPDATE
     - Element of an update vector. Processed by both rows, with write-back.
   * - 1
     - FLUSH
     - Element of a flush vector. Processed by both rows without forgetting, and
       no entry is written.
   * - 2
     - INIT
     - Both diagonals are set to delta and the other 33 slots to 0. The token
       is forwarded.
   * - 3
     - DRAIN
     - Tail marker. The tile forwards everything ahead of it, then emits its
       used entries as ENTRY items, then forwards the token. Entries are not
       cleared.
   * - 4
     - ENTRY
     - Drained entry. Forwarded unchanged.
   * - 5
     - LOAD
     - Entry to be restored. Kept and written to its slot by the tile that owns
       the row (row >> 1 = t), forwarded by the others.
   * - 6, 7
     - reserved
     - Forwarded unchanged, like ENTRY.

Items on the link are at least two cycles apart and keep one cycle parity. The
top sends at one parity only, and each tile preserves it. The elements of one
vector arrive in column order, every second cycle, so element c enters a tile
2(c - c\ :sub:`first`) cycles after the vector's first element.

Rotation arithmetic
-------------------

All words are 18-bit two's complement integers, and ``>>>`` is an arithmetic
right shift (floor division by a power of two). All shifts truncate, and
arithmetic wraps at 18 bits.

A row processes each incoming element whose column c is at least its row
number. The element in the row's diagonal column is its boundary element. The
row's forgetting code k\ :sub:`row` for one vector is the k field of its
boundary element, and it is held with the micro-rotation directions while the
vector's other elements pass.

**Stored-entry scaling.** The stored entry r (each part separately) is read in
the issue cycle and scaled while the phase section runs:

.. math::

   s &= r - (r \ggg (k_{row}+1)) - (r \ggg (2k_{row}+3))
        \quad \text{for UPDATE with } k_{row} \neq 0 \\
   s &= r \quad \text{for FLUSH, or } k_{row} = 0 \\
   a &= (s \cdot 107922) \ggg 16

For column 18, a = 0. Each term of s is truncated separately, and a is one
exact product followed by one truncation.

The factor is scaled by the square root of the forgetting factor
λ = 1 - 2\ :sup:`-k`, because R and z hold square roots of the weighted sums.
The two shift terms are the first two terms of the series
√(1 - x) = 1 - x/2 - x²/8 - ..., so the effective forgetting factor is

.. math::

   \lambda_{eff} = (1 - 2^{-(k+1)} - 2^{-(2k+3)})^2
                 = 1 - 2^{-k} + 2^{-(3k+3)} + 2^{-(4k+6)}

which differs from 1 - 2\ :sup:`-k` by about 2\ :sup:`-(3k+3)`, or
2\ :sup:`-15` at k = 4, before truncation.

The constant 107922 is K = ∏ √(1 + 2\ :sup:`-2i`) over i = 0 to M - 1
(1.6467603 at 18 stages), times 2\ :sup:`16` and truncated from 107922.080.
It scales the stored entry to the gain that the phase section gives the
incoming element, so that both members of each pair enter the angle section
with the same gain. K changes by about 10\ :sup:`-9` between 15 and 18
stages, which moves K · 2\ :sup:`16` and 2\ :sup:`16`/K² by less than
10\ :sup:`-4` of an LSB. The two constants are therefore the truncated and
the rounded values at every M from 15 to 18, within 0.08 and 0.20 of an LSB
of the exact values at 18 stages.

**Phase section**, stages i = 0 to M - 1, on the element (x, y) = (re, im). The
boundary element sets the fold f = (x < 0), and the input of stage 0 is (-x,
-y) when f = 1 and (x, y) otherwise. The direction of stage i is σ\ :sub:`i` =
(y\ :sub:`i` < 0), where y\ :sub:`i` is the imaginary part of the boundary
element entering stage i. The other elements of the row use the f and σ\
:sub:`i` of the row's boundary element of the same vector.

.. math::

   \sigma_i = 0:\quad x' = x + (y \ggg i),\quad y' = y - (x \ggg i) \\
   \sigma_i = 1:\quad x' = x - (y \ggg i),\quad y' = y + (x \ggg i)

The section's output is (xp, yp).

**Angle section**, stages i = 0 to M - 1. The boundary element rotates the pair
(A, B) = (a\ :sub:`re`, xp) with τ\ :sub:`i` = (B\ :sub:`i` < 0). The other
elements rotate the real pair (a\ :sub:`re`, xp) and the imaginary pair (a\
:sub:`im`, yp), both with the boundary's τ\ :sub:`i`.

.. math::

   \tau_i = 0:\quad A' = A + (B \ggg i),\quad B' = B - (A \ggg i) \\
   \tau_i = 1:\quad A' = A - (B \ggg i),\quad B' = B + (A \ggg i)

**Gain correction**, one stage, on each final A and B value:

.. math::

   corr(v) = (v \cdot 24167 + 32768) \ggg 16

which is a multiplication by 1/K² (0.3687561, 24166.80 / 2\ :sup:`16`
at 18 stages, rounded half up to 24167 / 2\ :sup:`16`) with one exact
product.

.. list-table:: Results of one row
   :header-rows: 1
   :widths: 30 35 35

   * - Element
     - New entry (UPDATE only)
     - Outgoing element
   * - Boundary
     - (corr(A\ :sub:`re`), 0)
     - none, the element is consumed
   * - Column 0 to 17, not boundary
     - (corr(A\ :sub:`re`), corr(A\ :sub:`im`))
     - (corr(B\ :sub:`re`), corr(B\ :sub:`im`))
   * - Column 18
     - none
     - (corr(B\ :sub:`re`), corr(B\ :sub:`im`))

A FLUSH element is rotated the same way, with s = r, and changes no entry. Row
B takes row A's outgoing elements (columns 2t + 1 to 18), and row B's outgoing
elements (columns 2t + 2 to 18) leave on ``chain_out`` with the op and tag
that they arrived with.

The phase pass removes the phase of the boundary element and rotates the other
elements of the row by the same angle, and the angle pass is the real Givens
rotation between the stored entry and the incoming element. The outgoing
elements therefore carry a common phase. The next row ignores it, since its
phase pass removes the phase of its boundary element whatever it contains. The
g column carries the same phase, and the weight unit removes it through the
product with the conjugate of g (see `Weight extraction`_).

Because 107922 is truncated and 24167 is rounded up, one update multiplies a
stored entry by 1 + 7.5 x 10\ :sup:`-6` and an element by
1 + 8.2 x 10\ :sup:`-6` on top of the rotation. For a row that forgets, this
is far below the forgetting of 2\ :sup:`-10` or more per update.

Quadrant fold
-------------

M micro-rotations reach at most the sum of atan(2\ :sup:`-i`) over
i = 0 to M - 1, which is 99.88 degrees at M = 18. A boundary element whose
phase lies beyond ±99.88 degrees, which is 44% of all phases, cannot be
vectored to the real axis. For example x = -1000 - 100j lies at -174.3
degrees, so 74.4 degrees stay unrotated and the angle pass receives about
0.27 \|x\| instead of \|x\|, which makes the row's update wrong.

The fold rotates the boundary element by 0 or 180 degrees into the right
half-plane before the first micro-rotation, which leaves all phases within ±90
degrees. The fold is a negation of both parts, merged into the input of phase
stage 0, and it travels with the directions so that all elements of the row
receive the same total rotation. The angle section needs no fold, because its
pair (a\ :sub:`re`, xp) has two non-negative parts and therefore an angle from
0 to 90 degrees.

Cycle schedule
--------------

One rotation engine serves both rows. It is a single pipeline of M phase
stages, M angle stages and one gain-correction register. The ``chain_in``
register is row A's issue register, and it issues whenever it holds an UPDATE
or FLUSH element. The correction register is row B's issue register. Stage 1
takes ``chain_in`` in one cycle parity and the correction register in the
other, so the loop from row A to row B is 2M + 1 stages and the two rows never
issue in the same cycle.

The table follows one element that is captured in ``chain_in`` at edge e.

.. list-table:: Stage schedule of one element
   :header-rows: 1
   :widths: 34 22 22 22

   * - Register
     - Row A, edge
     - Row B, edge
     - Work in the cycle before
   * - ``chain_in`` (row A issue)
     - e
     -
     - capture from the west pins
   * - Phase stage j (j = 1 to M)
     - e + j
     - e + 2M + 1 + j
     - micro-rotation j - 1 of the phase pass
   * - Angle stage M + j (j = 1 to M)
     - e + M + j
     - e + 3M + 1 + j
     - micro-rotation j - 1 of the angle pass
   * - Correction (row B issue)
     - e + 2M + 1
     - e + 4M + 2
     - multiplication by 1/K², rounding
   * - ``chain_out``
     -
     - e + 4M + 3
     - capture for the east pins
   * - Next tile's ``chain_in``
     -
     - e + 4M + 4
     - channel

Each row reads its stored entry through the 35-entry read mux in its issue
cycle, the cycle in which the element sits in its issue register. The scaling
by √λ and by K runs beside the phase section and delivers a to angle stage
M + 1. The new entry is written from the correction register at the next edge
(e + 2M + 2 for row A, e + 4M + 3 for row B). The element path of each row
holds only the correction stage beyond the 2M micro-rotations, because the
latency bound leaves no room for more.

The boundary element leaves its direction in each stage that it passes
(σ\ :sub:`i` in phase stage i + 1, τ\ :sub:`i` in angle stage M + i + 1),
together with the fold f and k\ :sub:`row`, separately for row A and row B.
Each later element of the same row and vector uses them there, so an element
follows its boundary element by at least one issue slot (two cycles).

Latency, interval and recurrence
--------------------------------

.. list-table:: Tile timing figures
   :header-rows: 1
   :widths: 40 15 12 33

   * - Figure
     - At M
     - At 18
     - Limit
   * - Latency, first element in to first element out
     - 4M + 8
     - 80
     - 4M + 9 = 81
   * - Update interval
     - 2M + 8
     - 44
     - one update per 40 cycles at M = 16, two more per added
       micro-rotation
   * - Read-to-write-back recurrence of one slot
     - 2M + 3
     - 39
     - below the interval
   * - Issue slots per row per update
     - M + 4
     - 22
     - 19 operations in row A of ``u_tile_0``

**Latency.** The first element of a vector is captured in the tile's
``chain_in`` at edge 0. The tile's first output element is its input's third
element (column 2t + 2), because rows A and B consume the first two. The third
element is captured at edge 4, is in ``chain_out`` at 4 + 4M + 3, and is
captured by the next tile (or the testbench) at edge 4M + 8. Two passes per row
and one correction stage per row make 4M + 2 stages, and the registered ports
and the position of the third element add six. The requirement's bound 4M + 9
leaves one cycle. A separate row B issue stage would make the loop 2M + 2
stages, which returns row A results on row A's parity, and waiting one cycle
for the free parity would give 4M + 10 = 82. The latency is identical in all
instances because all tiles run the same slot schedule, whether or not its
entries are in use.

**Interval.** Vectors (UPDATE or FLUSH) enter ``u_tile_0`` at most once every
2M + 8 cycles (44). In that time each row has M + 4 issue slots (22), one
every second cycle.

**Recurrence.** A slot is read in the cycle after its element is captured in
the issue register at edge e, and it is written at edge e + 2M + 2, which spans
2M + 3 edges (39). The same slot is read for the next vector at e + 2M + 8 at
the earliest, so the interval exceeds the recurrence by five cycles and each
vector sees the entries that the previous vector wrote.

Issue slots and the range of M
------------------------------

Row A of ``u_tile_0`` processes columns 0 to 18, which is 18 stored entries
and g, so it needs 19 operations per update. In general, row A and row B of
tile t need 19 - 2t and 18 - 2t operations. The M + 4 slots (22 at M = 18)
suffice for M = 15 and more. At M = 14 the interval is 36 cycles and a row has
18 slots for 19 operations, so M = 14 is excluded and the range that the
requirements accept (14 to 18) narrows to 15 to 18 with this engine.

Initialize, drain and load
--------------------------

INIT, DRAIN, ENTRY, LOAD and the reserved codes do not enter the rotation
engine. They pass from ``chain_in`` to ``chain_out`` in one cycle (captured at
edge e, in ``chain_out`` at edge e + 1). The top sends them only when no UPDATE
or FLUSH element is anywhere in the chain.

**INIT.** The tile sets both diagonals to delta and all other slots, used or
not, to 0, and forwards the token.

**DRAIN.** The tile forwards all items that arrive ahead of the token. When
the token is captured in ``chain_in`` at edge e, the tile puts its used entries
on ``chain_out`` at edges e + 1, e + 3, and so on, row A slots 0 upwards and
then row B slots 0 upwards, as ENTRY items tagged with their row and column.
The token follows two cycles after the last entry. Because the token marks the
tail, the entries of the tiles to the west have all passed before a tile
starts its own, and no two items compete for one ``chain_out`` cycle. The
entries leave ``u_tile_7`` in row order, each row in column order. The top
sends nothing into the chain between a DRAIN and the token's return at the
east end. A tile drops a second DRAIN that arrives while it is still sending
its entries; this case is outside the link's rules and no bench drives it.

A non-engine item takes 2 cycles from one tile's ``chain_in`` to the next, and
tile t holds the token for 2(35 - 4t) cycles more. The token therefore leaves
``u_tile_7`` and is captured at the east end 352 cycles after it entered
``u_tile_0`` (the sum of 2 + 2(35 - 4t) over the eight tiles), behind all 168
entries. This time does not depend on M, because neither the token nor the
entries pass the rotation engine.

**LOAD.** The tile that owns the row (row >> 1 = t) writes the entry into the
slot of its row and column and does not forward it. The other tiles forward it.
LOAD items can come in any order.

Bit formats and headroom
========================

.. list-table:: Formats
   :header-rows: 1
   :widths: 32 40 28

   * - Quantity
     - Format
     - Range
   * - Word
     - 18-bit two's complement integer, LSB = 1
     - -131072 to 131071
   * - Element
     - two words, real part in bits 35:18
     -
   * - Regressor element from a symbol
     - h - (h >>> 3) per part, with h = ``sym_i >>> 1`` for re and
       ``sym_q >>> 1`` for im (12-bit input, sign-extended), which is 7/16
       of the symbol
     - -896 to 896 per part
   * - Reference level
     - level = 2 code + 1 from the 4-bit signed code of each axis
     - odd, -15 to +15
   * - Desired value
     - d = level x REF_SCALE per part
     - -945 to 945
   * - g entering ``u_tile_0``
     - (32768, 0)
     -
   * - Flush unit element
     - (1024, 0)
     -
   * - Initial diagonal delta
     - INIT_DIAG, unsigned
     - 0 to 131071, default 256
   * - Energy of one update
     - \|α\ :sub:`0`\|² + \|α\ :sub:`1`\|², unsigned
     - 37 bits
   * - Weight
     - 18-bit two's complement, 14 fraction bits
     - saturated

Nothing in the chain saturates. The alignment below keeps a full-scale input
at k = 10 inside the word for as long as the input lasts.

In steady state a diagonal entry is the square root of the weighted sum of the
squared magnitudes of its column, so a constant input of magnitude \|x\| gives
a diagonal of \|x\| / √(1 - λ) = 2\ :sup:`k/2` \|x\|, which is 32 \|x\| at
k = 10. The arithmetic settles a diagonal above that figure, because the
truncating √λ terms remove up to one LSB less than r 2\ :sup:`-(k+1)` in each
update and the truncated micro-rotations add to the magnitude. At k = 10 a
diagonal loses only about 21 LSB an update to forgetting, so this bias is
several percent, and k = 10 is the worst case. Inside the angle section a pair
reaches K² (2.712) times the magnitude of the new entry, before the gain
correction brings it back, so a settled diagonal must stay below
131,071 / 2.712 = 48,330.

.. list-table:: Headroom at k = 10 (word limit 131,071, diagonal limit 48,330)
   :header-rows: 1
   :widths: 34 14 18 18 16

   * - Input
     - Magnitude
     - 2\ :sup:`k/2` \|x\|
     - Settled in R
     - In the engine
   * - Symbol at full scale, 7/16 (-896, -896)
     - 1,267
     - 40,548
     - 43,027
     - 116,689
   * - Symbol at full scale, shifted by one alone (-1024, -1024)
     - 1,448
     - 46,341
     - 48,334
     - 131,082
   * - Desired value at level 15, REF_SCALE 63
     - 1,336
     - 42,766
     -
     - 115,981
   * - g
     - 32,768
     -
     -
     - 88,861

The settled values are the largest diagonals that the bit-exact model
reaches, read every 50 updates, over 8,000 updates of random full-scale QPSK
corners from INIT_DIAG 256 (model test ``test_full_scale_corners_past_settling``
for 7/16, two sequences, and the same sequences with ``sym >>> 1``), where the
diagonals settle after about 2\ :sup:`k` updates. They lie 6.1% and 4.3%
above 2\ :sup:`k/2` \|x\|. With ``sym >>> 1`` alone a full-scale input
settles above the diagonal limit, and the angle section wraps after 1,000 to
5,000 updates, so the regressor takes 7/16 of the symbol, which leaves a margin
of 11% in the engine with the bias counted. The 6-bit REF_SCALE keeps the
desired values below the regressor bound. The initial diagonal must satisfy
K² delta < 2\ :sup:`17`, so INIT_DIAG must be at most 48,000 for the same
guarantee. From 48,000 a full-scale input lowers the diagonals toward their
settled value (largest read 47,816, 45,049 in the second half of the same
model test), and no word leaves the range. The
register accepts larger values, and the arithmetic then wraps as in the model.

Top
===

Inputs and history
------------------

The symbol and reference inputs are captured in registers at the west edge.
From there a register tree fans them out to the 16 correlators and to the
history write packing. These registers delay all symbols by the same number of
cycles and are not visible in any rule below, all of which are stated in
symbol counts.

Symbol time n counts valid symbols, which are the clock edges at which
``sym_valid`` is high. Each antenna a keeps the last 512 symbol times, each
being the 24-bit symbol and the 8-bit reference {``ref``\ *a*\ ``_i``,
``ref``\ *a*\ ``_q``} of that cycle. ``ref_pilot`` is not stored. The
correlators take it, with the signs of the references, as each symbol arrives,
and no other unit uses it.

The two 128 x 64 SRAMs of an antenna hold two symbol times per 64-bit word, so
the history of one antenna is 256 words. Symbol position p (the symbol time
modulo 512) is in the antenna's first SRAM when p[4] is 0 and in its second
when p[4] is 1, at word address {p[8:5], p[3:1]}. The word layout is not
visible at the ports.

.. list-table:: History word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - 63:52
     - symbol i of the odd position
   * - 51:40
     - symbol q of the odd position
   * - 39:36
     - reference i of the odd position
   * - 35:32
     - reference q of the odd position
   * - 31:0
     - the even position, in the same order

A symbol is written as one half of its word under a bit mask, and the other
half keeps its value. The read port of each SRAM is shared by the dwells, the
regressor builder and the replay. The register file does not define the read
data of a word that is written in the same cycle, and the SRAM models return
unknown data for it. At small delays the builder can ask for the even half of
the word whose odd half is being written. That read is not made. The half is
taken instead from a copy of the last even symbol written, which the history
unit holds for each antenna, and that is the symbol asked for. Dwells read at
least 14 positions behind the last symbol written, and the replay reads the
frozen history, so neither meets a write to its word.

The valid-symbol count is the number of valid symbols since the core reset or
since the end of the last freeze, and it saturates at 65535. It decides what
may be read from the history.

.. list-table:: Conditions for reading the history
   :header-rows: 1
   :widths: 28 32 40

   * - Reader
     - Condition
     - Reason
   * - Live update for symbol n
     - count >= max(D\ :sub:`e`) + 4
     - its oldest tap is n - D\ :sub:`e` - 3
   * - Dwell
     - count >= 512
     - it reads lags up to 511
   * - Replay of a window move
     - every delay <= 445
     - it reads the frozen history, see `Window move`_

Entries and regressor
---------------------

The regressor has four channel entries e = 0 to 3. Entry e belongs to output
c(e) = e >> 1 and antenna a(e) = e & 1, and it reads its antenna at delay
D\ :sub:`e` (0 to 445, register DELAYe). Its delay is searched against
reference stream c(e). For symbol time n the vector is:

.. list-table:: Columns of the vector for symbol time n
   :header-rows: 1
   :widths: 25 75

   * - Column
     - Element
   * - 4e + m (m = 0 to 3)
     - regressor element of x\ :sub:`a(e)`\ (n - D\ :sub:`e` - m)
   * - 16
     - desired value d from ``ref0`` at n
   * - 17
     - desired value d from ``ref1`` at n
   * - 18
     - g = (32768, 0)

All elements carry the forgetting code of their vector, which is the value of
LAMBDA_K in the cycle before the vector's first element is registered onto the
chain towards ``u_tile_0``. For a live update that cycle comes about 9 cycles
after the edge that takes the slot's symbol at the pins, or one cycle later
when the builder waits for the chain parity. A write of LAMBDA_K that lands in
the register up to about 8 cycles after symbol n therefore still applies to the
update of symbol n. Because each vector carries its code, a write cannot take
effect in the middle of an update, and all tiles apply the same k to one
vector.

**Duplicate taps.** Entries 0 and 2 both read antenna 0, and entries 1 and 3
both read antenna 1. Tap m of entry e (e = 2 or 3) is a duplicate when the same
symbol is also in entry e - 2's window, which is when
D\ :sub:`e-2` <= D\ :sub:`e` + m <= D\ :sub:`e-2` + 3. A duplicate column is
sent as (0, 0) with k = 0 in updates, replays and flushes alike, and both of
its weights are output as 0. Without this rule the column would be a copy of
another column, its diagonal would fade to zero under forgetting, g would
collapse in a flush and the weights would be noise, while a bit-exact model
would follow the same arithmetic and agree. With it, the column's row is
frozen: a row whose boundary element carries k = 0 writes none of its entries
back for that vector, so its diagonal stays at the initial value and its other
entries stay 0. The row still rotates the elements that pass it, by an angle
that the CORDIC leaves within about 2^-(M-1) of zero. A row that only skipped
forgetting would not do, because the engine's gain error of about 7.5e-6 per
update (the truncated K and the rounded 1/K^2) would then collect in its
entries until they overflowed.

Update slots
------------

An update slot is every (2M + 8)-th valid symbol since the core reset or since
the end of a freeze, which is the symbol whose valid-symbol count is a multiple
of 2M + 8. Slots go on in the same rhythm after the count saturates and while
CONTROL.ADAPT is 0. At a slot, a live update for that symbol time n is sent
when all of these hold:

* CONTROL.ADAPT is set,
* the history is not frozen,
* no weight set is in progress,
* no INIT is waiting to go out,
* the valid-symbol count is at least max(D\ :sub:`e`) + 4.

Otherwise the slot is skipped.

When CONTROL.ADAPT goes from 0 to 1, the sequencer sends INIT with
delta = INIT_DIAG before any update. The INIT waits for an empty chain, which
is TILES x (4M + 8) = 640 cycles after the last element left for
``u_tile_0``, for the end of any weight set in progress and for the end of
any window move. Every slot before the INIT goes out is skipped, and no weight
set starts before it.

Correlators and search
----------------------

The correlator bank has 16 complex lag correlators. A sweep starts on the
first valid symbol at which CONTROL.SEARCH is set, the history is not frozen
and the valid-symbol count, with that symbol, is at least 512. The sweep
latches DWELL_LEN at that symbol and keeps it to its end, so a write of
DWELL_LEN applies from the next sweep. Dwells of DWELL_LEN valid symbols follow
back to back from the first symbol of the sweep. Dwell i (0 to 127) serves entry
e = i >> 5 and lag block b = i & 31, which are the lags L = 16b to 16b + 15.
Over the dwell's symbol times n at which ``ref_pilot`` is 1, each correlator
accumulates

.. math::

   C_L \leftarrow C_L + x_{a(e)}(n - L) \cdot \overline{p(n)}

where x is the raw 12-bit symbol (not shifted) and p is the sign pattern of
reference stream c(e), p\ :sub:`re` = 1 when the code ``ref_i`` >= 0 and -1
otherwise, and likewise for the imaginary part. The metric of lag L is
\|C\ :sub:`L,re`\| + \|C\ :sub:`L,im`\|. The best lag of an entry is the lag
with the largest metric over 0 to 511, and a tie goes to the smaller lag.

After dwell 127 a sweep is complete. For each entry, a best lag above 445 sets
STATUS.LAG_RANGE and that entry's bit in STATUS[11:8] and is not applied.
Otherwise the entry moves when \|best - D\ :sub:`e`\| exceeds HYSTERESIS.
BEST_LAG0 to BEST_LAG3 show the last completed sweep. The next sweep starts
with the next valid symbol. A sweep takes 128 x DWELL_LEN valid symbols (65,536
at the default).

Clearing CONTROL.SEARCH abandons the sweep in progress at the next valid
symbol. An abandoned sweep changes neither the best lags nor the flags. Once
SEARCH is set again, a new sweep starts at dwell 0 on the first valid symbol
at which the start conditions above hold. SEARCH is sampled only at valid
symbols, so a clear followed by a new set with no valid symbol between them
leaves the sweep running.

Window move
-----------

A window move starts at the end of a sweep in which at least one entry moves,
when CONTROL.ADAPT is set, at least 32 live updates have run since the last
INIT or move, and no weight set is in progress. A set is in progress from its
first flush slot through its 16th, so a sweep that ends after the 16th slot
can start a move. A sweep that ends during a
weight set, including the slot at which a set begins, takes no move, and
neither does one that ends with fewer than 32 live updates, because
S\ :sub:`live` needs them. The move is then taken at the next sweep end that
still asks for it. When the sweep ends on an update slot, the live update of
that slot is sent first. The move runs in this order:

#. No further live update is sent. The history freezes. The symbol that
   completed the sweep, n\ :sub:`f`, is the last one written, and the symbols
   n\ :sub:`f` + 1 to n\ :sub:`f` + 8192 are counted but not written.
#. The sequencer waits until the chain is empty, as for the INIT of an ADAPT
   rise, and until the energies of all live updates have returned. It reads
   the last 32 live energies from the checkpoint SRAM and then sends DRAIN.
   The 168 entries return west and are written into the checkpoint SRAM.
#. INIT is sent with delta = INIT_DIAG.
#. The 64 regressors of symbol times n\ :sub:`f` - 63 to n\ :sub:`f` are
   replayed from the frozen history as UPDATE vectors, with the forgetting
   code from LAMBDA_K and the delays captured at the move decision, which are
   the best lag of each moving entry and the delay in use of every other entry.
   The sequencer starts no vector sooner than 2M + 8 cycles after the one
   before, so the replays keep the update interval like every other vector.
#. S\ :sub:`replay`, the sum of \|α\ :sub:`0`\|² + \|α\ :sub:`1`\|² over the
   last 32 replayed updates, is compared with S\ :sub:`live`, the same sum over
   the last 32 live updates before the drain.
#. When S\ :sub:`replay` < S\ :sub:`live` the rebuild is accepted and each
   moving entry takes its new delay. Otherwise INIT is sent, the 168
   checkpoint entries are sent back as LOAD items and the delays stay as they
   are.
#. The freeze ends with symbol n\ :sub:`f` + 8192. The first symbol written
   after it is n\ :sub:`f` + 8193, and the valid-symbol count restarts at 1
   with it.

Here α\ :sub:`0` and α\ :sub:`1` are the outputs of columns 16 and 17 at the
east end, before any product with g. Their energy has nearly the same mean for
a fresh and a converged factor, whereas the a posteriori error of a fresh
16-unknown fit is biased low (about 0.66 of the noise power over updates 33 to
64), which would favour accepting a worse window.

STATUS.REBUILDING is 1 from the move decision until the freeze ends. No sweep
runs during a freeze, so a move never starts during another move, a replay or
a restore. Clearing CONTROL.ADAPT stops live updates but lets a move in
progress complete, and DELAYe can then be written during the rebuild. Such a
write takes effect at once but does not change the replay. An accepted rebuild
sets only the moving entries, so the write survives for every other entry.

The replay reads taps down to n\ :sub:`f` - 63 - D\ :sub:`e` - 3, which must
lie within the last 512 symbols, so each delay is at most
511 - 3 - 63 = 445 symbols.

.. list-table:: Checkpoint SRAM
   :header-rows: 1
   :widths: 22 78

   * - Words
     - Content
   * - 0 to 167
     - drained entries in drain order, each as {tag, entry} in bits 44:0
       (tag in bits 44:36)
   * - 224 to 255
     - ring of the last 32 live energies, 37 bits each, written as each live
       update's energy returns
   * - 168 to 223
     - unused

The comparison is one signed balance. It starts from -S\ :sub:`live`, read
from the ring before the drain, and adds each of the last 32 replay energies
as it returns. The rebuild is accepted when the balance ends negative.

.. list-table:: Rebuild time at M = 18, against a freeze of at least 8,192 cycles
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Cycles
   * - Chain empties after the last live update (column 18 enters 36 cycles
       after column 0, and the sequencer waits 8 x 80 cycles)
     - at most 36 + 640 = 676
   * - Live energies read from the checkpoint SRAM
     - about 36
   * - DRAIN token through the chain behind 168 entries
     - 352
   * - Return bus and checkpoint write
     - about 10
   * - INIT ahead of the first replay
     - 2
   * - 64 replays at the update interval
     - 63 x 44 = 2,772
   * - Last replay through the chain and the wait for an empty chain
     - 676
   * - Restore when rejected (INIT and 168 LOAD items)
     - about 350
   * - Total
     - about 4,900

Each element takes 4M + 4 = 76 cycles from one tile's ``chain_in`` to the
next, and each non-engine item 2 cycles. The total stays well inside the
freeze, which lasts 8,192 valid symbols and so at least 8,192 cycles, even when
a symbol arrives in each cycle.

Weight sets
-----------

A weight set is requested by writing 1 to CONTROL.FLUSH. It starts at the
first update slot after the request at which the output buffer is empty, and
then takes that slot and the next 15 slots. Slot j carries the flush vector of
column j, and live updates resume at the slot after the last. A request made
during a rebuild waits until the freeze ends. A request while CONTROL.ADAPT is
0 is ignored (interface specification, section Requests that meet).

The flush vector of column j has the unit element (1024, 0) in column j, (0, 0)
in the other regressor columns and in both desired columns, and g = (32768, 0)
in column 18. When column j is a duplicate, its element is (0, 0) with k = 0.
The flush passes the chain without writing any entry, so the set is taken from
one frozen factor.

At the first slot of a set, ``rls_west`` gives the weight unit the set's
duplicate columns and delays, and holds them until the next set, which can
start only after ``wt_last`` of this one. The east end registers them where
they arrive, and the weight unit uses the registered values directly: it writes
the weights of all 16 columns into the buffer, offers the set on the weight
link only once all 16 are in it, and drives ``wt_delay`` from the registered
delays.

.. list-table:: Weight-set signals from rls_west to rls_east
   :header-rows: 1
   :widths: 22 10 68

   * - Signal
     - Width
     - Meaning
   * - ``ws_start``
     - 1
     - one-cycle pulse at the first flush slot of a set
   * - ``ws_duplicates``
     - 16
     - bit j is 1 when column j is a duplicate. Bits 7:0 are always 0,
       because only entries 2 and 3 can hold duplicates. Valid with
       ``ws_start`` and held until the next set starts.
   * - ``ws_delays``
     - 36
     - {D\ :sub:`3`, D\ :sub:`2`, D\ :sub:`1`, D\ :sub:`0`} in force at the
       first flush slot, held like ``ws_duplicates``, and put out on
       ``wt_delay``

Weight-set status
-----------------

Release 1.2 adds two fields to the register file so that firmware can see that
a set has ended without polling faster than a set lasts: the sticky flag
STATUS.WT_DONE and the 16-bit count WT_SETS (interface specification, sections
Register map and Requests that meet). Both take the core reset, like MOVES and
UPDATES, and an AXI reset alone leaves them.

The register file already holds the registered empty flag of the output
buffer, whose inverse is STATUS.WT_PENDING. The flag rises in the cycle after
``wt_last`` is transferred, so the register file needs no signal from the east
zone. A rise of the flag marks the end of a
set. The flag also rises when a core reset clears the buffer, at ``clk`` edge 5
(6) after the fall of ``rst_n``, several cycles before the register file takes
its own reset at edge 10 to 12 (see `Resets`_). A rise is therefore counted only
if the east zone was out of reset when the flag's value was made. The register
file keeps a copy of ``core_rst_n`` through three registers, the first in step
with the east zone's own reset register and the last in step with the flag,
and counts a rise only while the last one is high. The first register and the
east zone's reset register take ``core_rst_n`` over timed paths from the
synchronizer, so they take its fall at the same edge. The register that holds the
flag's previous value resets to empty, so that the first cycle after a reset
sees no rise.

WT_DONE and WT_SETS take a rise at the end of its cycle, two ``clk`` cycles
after the ``wt_last`` transfer. The read mux returns them with the rise of the
present cycle included, so that a read served in the cycle in which WT_PENDING
first reads 0 already returns WT_DONE = 1 and the new count. A write of 1 to
STATUS bit 5 in the cycle of a rise leaves WT_DONE set.

Rejected-move status
--------------------

Release 1.4 adds the sticky flag STATUS.MOVE_REJECTED (interface
specification, sections Register map and Requests that meet). LAST_ACCEPTED
gives only the outcome of the last move, and MOVES counts the moves started and
accepted, so neither shows that some earlier move restored the checkpoint. The
flag takes the core reset, and an AXI reset alone leaves it, as for WT_DONE.

A rejected move ends in the ``clk`` cycle in which REBUILDING falls while
LAST_ACCEPTED is 0 (`Window move`_). The register file keeps REBUILDING of the
previous cycle in a register and sets the flag when that register is 1,
REBUILDING is 0 and LAST_ACCEPTED is 0. A core reset during a move also drops
REBUILDING with LAST_ACCEPTED at 0, at ``clk`` edge 3 (4), while the register
file takes its own reset only at edge 10 to 12 and answers reads until then (see
`Resets`_). The set is therefore masked by ``east_reset_n[0]``, the copy of
``core_rst_n`` registered once. The sequencer and this register take
``core_rst_n`` over timed paths from the synchronizer, so the register falls at
the edge at which REBUILDING falls, and the mask is low in the cycle that
follows. WT_DONE's mask, ``east_reset_n[2]``, is aligned to the buffer's empty
flag and would still be high in that cycle.

The read mux returns the flag with the set of the present cycle included, so
that a read served in the first cycle in which REBUILDING reads 0 already
returns MOVE_REJECTED = 1. A write of 1 to STATUS bit 6 with the strobe of
byte 0 high clears the flag, and a set in the same cycle outweighs it.

Both registers are spare flip-flops: ``u_spare_7.u_flop_0`` holds the
previous REBUILDING and ``u_spare_3.u_flop_0`` the flag (`Spare cells in
use`_). Synthesis maps the gates around them like any other logic. A spare
flip-flop has no reset pin and only the output QN, so each holds the
complement of its register, and the logic at its D gives the reset
synchronously from the register file's reset. In the RTL the two clusters are instances of
``rls_spare_cluster_flop_0``, which brings out the D and QN of its
``u_flop_0``, so that each register keeps the flip-flop's instance name. The
register file drives D (``rebuilding_before_d``, ``move_rejected_d``) and
reads QN (``rebuilding_before_qn``, ``move_rejected_qn``).

Weight extraction
-----------------

A frozen array scales each flush output α by g, so the weight unit divides by
g. For flush column j, with the outputs α\ :sub:`0` (column 16),
α\ :sub:`1` (column 17) and g (column 18):

.. math::

   m &= g_{re}^2 + g_{im}^2 \\
   q &= 2^{32} - 1 \ \text{if } m = 0,
        \ \text{else } \min(2^{32} - 1, \lfloor 2^{46} / m \rfloor) \\
   p_{re} &= \alpha_{re} g_{re} + \alpha_{im} g_{im}, \quad
   p_{im} = \alpha_{im} g_{re} - \alpha_{re} g_{im} \\
   w &= sat_{18}(\lfloor -p \cdot q / 2^{27} \rfloor) \ \text{per part}

where sat\ :sub:`18` limits a value to -131072 to 131071. The weight has 14
fraction bits. The weight of a duplicate column j is 0. The weight index is
i = 16c + j, with c = 0 for α\ :sub:`0` and c = 1 for α\ :sub:`1`.

Dividing by g is needed because α·conj(g) alone gives -\|g\|² w, and \|g\|
differs from column to column. One tap with r = 2.0, z = 1.0 and a true weight
of 0.5 would read -0.400 instead of -0.5. The reciprocal q is computed once per
flush by a sequential divider, which has the 2M + 8 cycles of one slot, and the
conjugate product also removes the common phase that the outputs carry.

The weight unit holds one full set of 32 weights in its output buffer, so a
set starts only when the buffer is empty. The set leaves on the weight link in
index order with the four delays that it was taken with (interface
specification, section Weight link).

Return bus
----------

The energies of UPDATE vectors and the drained entries travel from
``rls_east`` back to ``rls_west`` on a pipelined return bus, with one
``rls_return_stage`` register in each of the seven tile channels. It is routed
on M6 and M7 above the tiles.

.. list-table:: Return bus
   :header-rows: 1
   :widths: 20 15 65

   * - Signal
     - Width
     - Meaning
   * - ``ret_valid``
     - 1
     - an item is present
   * - ``ret_kind``
     - 1
     - 0 for the energy of one UPDATE vector, 1 for a drained entry
   * - ``ret_tag``
     - 9
     - row and column of a drained entry
   * - ``ret_data``
     - 37
     - energy \|α\ :sub:`0`\|² + \|α\ :sub:`1`\|² (unsigned), or an entry in
       bits 35:0

Clocks
======

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 30 12 44

   * - Clock
     - Source
     - Period
     - Root-to-flop insertion delay
   * - ``core_clk``
     - port ``clk``
     - 1.0 ns
     - at most 600 ps, of which at most 200 ps from a tile's clock pin
   * - ``axi_clk``
     - port ``axi_clk``
     - 2.0 ns
     - at most 715 ps
   * - ``scan_clk``
     - port ``clk`` in ``shift`` mode
     - 10 ns
     - not budgeted

The chip's clock controller divides ``axi_clk`` by two from the source of
``clk``, and the rising edges of ``axi_clk`` coincide at the block's pins with
every other rising edge of ``clk``. The block contains no divider, so both
sides agree on which core edge is an AXI edge.

The AXI4-Lite slave runs on ``axi_clk`` and the register file on
``core_clk``. A request crosses between them by a four-phase level handshake.
The slave raises its request level with the address, data and strobes, which
stay unchanged until the register file raises its acknowledge level with the
response and read data, and the two levels then fall in the same order. Every
path of the handshake and of its data is timed as a single-cycle synchronous
path, so no data passes through a synchronizer.

Three reset bits cross besides the handshake. The synchronized core reset
(``core_rst_n``) and the register file's alive flag reach ``axi_clk`` through
two-flop ``rls_sync_bit`` synchronizers. Both now change only at ``clk``
edges, so these synchronizers are not needed for metastability, and they are
kept so that the edges of the tables in `Resets`_ stay as given. They have no
reset, so they go on sampling through an AXI reset. The register file's reset
(``register_file_rst_n``) goes from ``axi_clk`` to ``clk`` as a timed
single-cycle path, like the request.

Timing is closed at SS, 0.63 V and 100 C with on-chip variation, and hold also
at FF, with a clock uncertainty of 30 ps for setup and 8 ps for hold. Skew is
at most 80 ps within a tile and 100 ps across the block. The tile's 200 ps
leaves 400 ps for the trunk from the ``clk`` pin to the tiles' clock pins. The
chain paths cross between neighbouring tiles, so their setup and hold depend
on the clock latency of both tiles, and the trunk is balanced at the tile
clock pins.

Resets
======

``rst_n`` is the core reset and ``axi_rst_n`` the AXI reset. Both are active
low and asynchronous at the pins. Each enters a two-flop synchronizer in its
own domain, the wrapper ``rls_reset_sync``, which the assertion and the release
both pass. Every other flip-flop has a synchronous reset from the synchronized
reset, since scan flip-flops have no asynchronous reset, and takes it over a
timed path from the synchronizer's second flip-flop. Every flip-flop that
takes the synchronized reset therefore takes an assertion at the same clock
edge, wherever it lies. The tiles receive the synchronized core reset on their
``rst_n`` pin and register it again before use, and so does the east zone, so
they all take it one edge later, again at one edge. Both clocks keep running
through either reset.

An AXI reset closes the slave in two steps. ``s_axi_bvalid`` and
``s_axi_rvalid`` are ``axi_clk`` flip-flops ANDed with ``axi_rst_n`` itself,
so they fall as soon as it is asserted, as AXI requires, because the master
shares that reset. No flip-flop reads these ANDs. The READYs
(``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready``) are flip-flops
ANDed with the synchronized AXI reset, so they close at the edge from which
every register of the slave takes the reset. The slave and the master thus
agree on every handshake. A master in reset drops its VALIDs, and the slave
completes a handshake only when the VALIDs are high at that edge. A request
outstanding at the assertion gets no response. A write whose handshake is
complete, or that has already reached the register file, takes effect, because
the register file is not reset.

.. list-table:: AXI reset at the slave
   :header-rows: 1
   :widths: 28 72

   * - Edge
     - Event
   * - Assertion
     - ``s_axi_bvalid`` and ``s_axi_rvalid`` go low.
   * - ``axi_clk`` edge 2 (3)
     - The synchronizer passes the reset. This is the last edge at which a
       READY can be sampled high and a handshake can be completed. Every READY
       is low after it.
   * - ``axi_clk`` edge 3 (4)
     - Every register of the slave takes reset.

Edges are counted from the assertion, edge 1 being the first rising edge of
the clock after it, and a figure in parentheses applies when the first
flip-flop of the synchronizer misses edge 1.

A core reset must not make a READY fall asynchronously, because the master is
not in reset, and no request may be taken while the register file is in reset.
The register file therefore has a reset of its own, ``register_file_rst_n``,
which the slave asserts only after its READYs have closed. The synchronized
core reset reaches the slave through a two-flop synchronizer on ``axi_clk``, and
``register_file_rst_n`` follows through two further ``axi_clk`` flip-flops,
which ``axi_rst_n`` does not reset.

In the table below, edges are counted from the fall of ``rst_n``. A figure in
parentheses applies when the first flip-flop of the core reset's synchronizer
misses ``clk`` edge 1. On the ``axi_clk`` side this costs an edge only when
``clk`` edge 1 is also an ``axi_clk`` edge.

.. list-table:: Core reset at the AXI side
   :header-rows: 1
   :widths: 28 72

   * - Edge
     - Event
   * - ``clk`` edge 2 (3)
     - The synchronizer passes the core reset.
   * - ``clk`` edge 3 (4)
     - The west zone takes reset. The tiles and the east zone take it one edge
       later, because they register it again where it arrives.
   * - ``axi_clk`` edge 3 (4)
     - The slave's synchronizer passes the core reset. A READY can still rise
       at this edge, and none rises after it.
   * - ``axi_clk`` edge 4 (5)
     - Last edge at which the master can sample a READY high. Every READY is
       low after it.
   * - ``axi_clk`` edge 5 (6)
     - ``register_file_rst_n`` falls.
   * - ``axi_clk`` edge 6 (7)
     - A request that is still unanswered gets its response, SLVERR with
       RDATA 0.
   * - ``clk`` edge 10 or 11 (12)
     - The register file's flip-flops take reset.

A request answered before ``axi_clk`` edge 6 (7) gets OKAY. A write answered
OKAY has been carried out and is then cleared by the reset. A read answered
OKAY returns the register file's own fields (CONTROL.ADAPT and SEARCH,
LAMBDA_K, REF_SCALE, INIT_DIAG, HYSTERESIS, DWELL_LEN, the LAG_RANGE flags,
MOVES and UPDATES, WT_DONE and WT_SETS, and MOVE_REJECTED) as they were before
the reset, with any set whose ``wt_last`` was transferred before the east
zone's reset edge, ``clk`` edge 4 (5), and no later than the read's handshake. The fields held in the rest of the core
(CONTROL.FLUSH, the other STATUS bits, DELAY0 to DELAY3 and BEST_LAG0 to
BEST_LAG3) can already show their reset values, because the rest of the core
takes reset at ``clk`` edge 3 (4). A VALID that is already high stays high
until its handshake.

After ``rst_n`` rises, ``core_rst_n`` rises at the second ``clk`` edge (the
third when the synchronizer's first flip-flop misses the first), the slave's
synchronizer passes it, ``register_file_rst_n`` rises two ``axi_clk`` edges
later, the register file raises its alive flag, and the flag reaches the
slave through its own synchronizer. The master can sample a READY high again
from ``axi_clk`` edge 9 (10) after the rise of ``rst_n``, and from edge 4 (5)
after the rise of ``axi_rst_n``. After both resets, the later of the two
applies.

.. list-table:: Effect of the resets
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The register file, the sequencer, the valid-symbol count, the search,
       the weight unit and the tiles' control return to their reset values.
       CONTROL.ADAPT resets to 0, so INIT sets the factor before the first
       update after the reset. The AXI slave stays up, closes its READYs by
       ``axi_clk`` edge 4 (5) and answers every request that it has taken,
       with SLVERR for those still unanswered when the register file's reset
       asserts.
   * - ``axi_rst_n`` alone
     - Only the AXI slave is cleared. Its VALID outputs are low from the
       assertion and its READYs from ``axi_clk`` edge 2 (3) until the slave
       has left reset. The register file and the adaptation go on.
   * - Both
     - The whole block is reset. The AXI outputs close as for the AXI reset
       alone, and the READYs reopen once both resets have ended and the
       register file is out of reset.

``rst_n`` must stay low for at least 16 ``clk`` cycles. The register file
takes reset at ``clk`` edge 10 or 11 after the fall of ``rst_n`` (12), and the
rest of the core must still be in reset then, so that the core never runs on
register values from before the reset. Nine cycles are enough for that in
simulation, ten when the synchronizer's first flip-flop misses its edge, and 16
leave a margin. ``axi_rst_n`` must stay low for at least 4 ``axi_clk`` cycles.
The slave needs three, four when its synchronizer's first flip-flop misses its
edge, so that its registers take the reset before the VALIDs' AND gates open
again, and 4 are required because the master shares the reset.

Test
====

Full scan uses muxed-D scan flip-flops with 8 chains in each tile. Top chain i
runs from ``scan_in[i]`` through the top's own flip-flops, then through chain i
of ``u_tile_0`` to ``u_tile_7``, to ``scan_out[i]``. The RTL connects the
tiles' chains in that order and ties the tiles' ``scan_out`` low, and the
layout flow inserts the scan flip-flops and stitches the chains.

In ``shift`` mode, ``test_mode`` = 1 selects ``clk`` for the AXI domain and
bypasses the reset synchronizers, and ``scan_en`` = 1 shifts at 100 MHz.

Clock gates are instances of the wrapper ``rls_clock_gate``, an integrated
clock gate whose test enable is ``scan_en``. In the tile they gate the write of
each stored entry, the valid of each pipeline group and the rows of the two
rings (`Power`_). In the top
they gate the history packing, the correlator accumulators, the weight buffer
and the SRAMs' clock pins, each on its port's enable.

Floorplan
=========

Tile floorplan
--------------

The tile is near-square. The plan's estimate of 24,000 cells at M = 16 takes
about 3,100 um² at a mean cell area of about 0.13 um², which is a core of
about 5,340 um² (73 um on a side) at 58% utilization. Each added
micro-rotation adds about 175 to 220 um² of core, so the estimate at M = 18 is
a side of 75.4 to 76.0 um. Trial synthesis at M = 18 gave 15,693 cells and
2,589 um² of cell area, about 35% under the estimate. Release 1.0 sized the
core from the synthesized netlist at 58% utilization, which gave 275 rows
(74.25 um square, a 76.41 um die), smaller than the estimate. Releases 1.1 and
1.2 kept those 275 rows, so that the outline and the pins stayed where the
top's floorplan expected them.

The 16 spare clusters of release 1.3 add 27.5 um² of cells (`Spare cells and
revision field`_), which would put the 275-row core at 59.2%, above the
floorplan check's bound of 59%. The core therefore has 276 rows and is
74.52 um square, and the die is 76.68 um square (5,879.8 um²). That is inside
the die-area goal of 5,780 to 5,900 um², which a 277-row die (5,921 um²) would
leave. The pins keep their edges, order and layers, and their offsets along
each edge scale with the side.

The data path is folded into a U so that the start and the end of the pipeline
meet at the storage. The 35 entries and the read mux sit in the middle of the
south half. The phase section rises along the west half from ``chain_in``,
and the angle section comes down the east half to the correction stage,
``chain_out`` and the write-back.

.. list-table:: Tile pins by edge
   :header-rows: 1
   :widths: 15 60 25

   * - Edge
     - Pins
     - Count
   * - West
     - ``chain_in_valid``, ``chain_in_op[2:0]``, ``chain_in_tag[8:0]``,
       ``chain_in_data[35:0]``
     - 49
   * - East
     - ``chain_out_*``, at the same offsets and on the same layers as the west
       pins
     - 49
   * - South
     - ``clk``, ``rst_n``, ``cfg_tile_index[2:0]``, ``scan_en``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
     - 22

Matched offsets let the chain wires run straight across the channel between
two tiles. Signals use M1 to M5, and the tile's power grid ends on M5.

Top floorplan
-------------

The top is a long rectangle one tile row deep. Its height is the side of the
tile at M = 18 plus a fixed margin.

The west zone holds the input registers, the correlators, the four history
SRAMs in two columns of two and the checkpoint SRAM, with the regressor builder
between the SRAMs and ``u_tile_0``. A history SRAM is 8.36 by 33.6 um, so a
column of two is 67.2 um high, and the checkpoint SRAM is 16.72 by 42.0 um. The
SRAM pins lie on one edge, and that edge faces the logic that uses them. The
eight tiles follow in one row with channels of at most 10 um, their chain pins
facing straight across each channel. The east zone holds ``rls_east`` with the
weight unit.

The channels and the strips beside the tiles are covered by placement
blockages, except reserved sites for the clock trunk buffers and the return bus
registers. Utilization at each level is that level's own standard-cell area
over its placeable core area, which is the core less macros, halos and
blockages. Without the blockages, seven channels of 10 um by the core height
(about 76 um) would add about
5,300 um² of placeable area, more than the 3,400 to 3,900 um² that the top's
own 12,000 cells need at 53%, so the top could not reach 53% whatever its
zones held. With them, the 53% is set by the west and east zones, and the top's
length follows from those zones. At the estimated tile side for M = 18 the
tiles and channels take about 680 um, and the two zones with their SRAMs are
estimated at about 100 um, which makes the top about 780 um long.

Each channel keeps one open window at its south end, 12.96 um high: the sites
of the clock trunk's buffers, and above them those of the return stage that
sits west of the next tile. Only these cells stand in a window: taps, the tie
cells of the next tile's ``cfg_tile_index``, clock buffers, the return stage's
registers and gates with the buffers that repair adds between them, the
window's small spare cluster, and repeaters of nets that run across a tile,
which have no other sites on the row. The registers at which a signal arrives
after crossing the row (the ``u_east`` set registers, ``u_east.reset_n``, ``buffer_empty_status`` and
``u_west.buffer_empty_input``) sit beside the end tile where the signal
arrives, east of ``u_tile_7`` or west of ``u_tile_0``. The scan outputs leave
straight under the scan-out pins of ``u_tile_7``, across the blocked strip,
and their port buffers sit in the east zone beside ``u_tile_7``. The floorplan check counts each window's cells by kind and fails
on any other kind (run record Top channel windows).

The core is the tile's height with a south strip of 4.32 um and a north strip
of 2.16 um, rounded up to whole rows, and the die adds a margin of 2.16 um on
each side. With the release 1.3 tile that is 308 rows (83.16 um) and a die
87.48 um high, 0.27 um more than in release 1.2. The tile pitch is the tile's
width plus 6.912 um, rounded up to 0.432 um, which gives 83.808 um instead of
83.376 um and channels 7.128 um wide. The seven pitches and the wider tile,
with the rounding of the east edge, make the row 3.456 um longer. The zones follow from the
synthesized area, in which the top's spare and revision cells (46.5 um²) and
the weight-set logic now stand, and they widen by about 1.4 um. The die is
about 786.8 by 87.48 um by this estimate, or about 68,830 um², against the
die-area goal of at most 69,000 um². That leaves about 170 um², or about
1.9 um of length, so the top's margins, halos and zone widths must not grow
beyond what these changes need. The release 1.3 layout (commit 8e2b52d) came
out at 787.104 by 87.48 um, or 68,856 um², and the release 1.5 layout (commit
9c9e523), whose east zone is one grid step narrower, at 786.672 by 87.48 um,
or 68,818 um².

``clk`` enters at the middle of the south edge, and a trunk on M7 runs along
the row, with its buffers in the channels. Top signals to the tiles' south pins
and the return bus run on M6 and M7 above the tiles, which leave those layers
free. M8 and M9 carry power only.

.. list-table:: Top pins by edge
   :header-rows: 1

   * - Edge
     - Pins
   * - West
     - symbols and references
   * - East
     - weight link
   * - South
     - AXI4-Lite, clocks, resets and test

Spare cells and revision field
==============================

Both levels hold spare cells, and the top holds a revision field that the metal
layers set. A later fix can then be made in the metal layers alone, on the base
layers of the layout that it changes, with no new cell.

Spare clusters
--------------

Spare cells are kit cells instantiated in the RTL, so that simulation,
synthesis, equivalence checking and the layout all hold the same cells. They
are grouped in clusters, each an instance of ``rls_spare_cluster`` or of the
smaller ``rls_spare_cluster_small``. Both wrappers contain cell instances and
nets only, and every cell is regular threshold (suffix ``_ASAP7_75t_R``).

.. list-table:: Content of a spare cluster
   :header-rows: 1
   :widths: 22 34 22 22

   * - Cell
     - Instances
     - ``rls_spare_cluster``
     - ``rls_spare_cluster_small``
   * - ``SDFHx1``
     - ``u_flop_0``, ``u_flop_1``
     - 2
     - 1
   * - ``INVx1``
     - ``u_inv_0``, ``u_inv_1``
     - 2
     - 1
   * - ``NAND2x1``
     - ``u_nand2_0``, ``u_nand2_1``
     - 2
     - 1
   * - ``NOR2x1``
     - ``u_nor2_0``, ``u_nor2_1``
     - 2
     - 0
   * - ``AO21x1``
     - ``u_ao21``
     - 1
     - 0
   * - ``AOI22x1``
     - ``u_aoi22``
     - 1
     - 0
   * - ``XOR2x1``
     - ``u_xor2``
     - 1
     - 0
   * - ``BUFx4``
     - ``u_buf``
     - 1
     - 1
   * - ``TIELOx1``
     - ``u_tie_lo``
     - 1
     - 1
   * - Cell area
     -
     - 1.72 um²
     - 0.64 um²

The small cluster holds the first instance of each of its kinds.

.. list-table:: Spare clusters by level
   :header-rows: 1
   :widths: 11 24 22 25 18

   * - Level
     - Instances
     - Wrapper
     - Place
     - Pitch (x, y)
   * - ``rls_tile``
     - ``u_spare_0`` to ``u_spare_15``
     - ``rls_spare_cluster``
     - 4 by 4 grid over the core
     - 18.63 um, 18.63 um
   * - ``rls_top``
     - ``u_spare_0`` to ``u_spare_15``
     - ``rls_spare_cluster``
     - 4 by 4 grid over the west zone
     - 21.90 um, 20.79 um
   * - ``rls_top``
     - ``u_spare_16`` to ``u_spare_23``
     - ``rls_spare_cluster``
     - 2 by 4 grid over the east zone
     - 15.39 um, 20.79 um
   * - ``rls_top``
     - ``u_spare_window_0`` to ``u_spare_window_6``
     - ``rls_spare_cluster_small``
     - ``u_spare_window_k`` in the open window of the channel between
       ``u_tile_k`` and ``u_tile_k+1``, after the cells of that window's
       return stage
     -

.. list-table:: Spare and revision cells by level
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level
     - Spare cells
     - Spare flip-flops
     - Revision cells
     - Cell area of both
   * - ``rls_tile``
     - 208
     - 32
     - 0
     - 27.5 um²
   * - ``rls_top``
     - 347
     - 55
     - 16
     - 46.5 um²

The clusters of a grid are numbered from its south-west corner, west to east
along a row and then row by row northward. Each grid point is the middle of
its own cell of the grid, so in the tile every row site has a cluster within
about 18.63 um, measured as wires run (x plus y). The floorplan packs a cluster's
cells onto the free row sites nearest its point, widest first, with a gap of
four sites (0.216 um) between cells so that the router can reach the many
pins on the tie net. The cells are fixed before global placement, which
places the rest around them. At the top a zone's grid is as many columns and
rows as a pitch of at most 25 um needs, and a point that falls on an SRAM's
keep-out takes the nearest free sites.

The floorplan check holds each level to this plan. It checks the count and
content of the clusters, each cluster within 2 um (x plus y) of its grid
point, the pitch (at most 25 um, and 18.63 ± 2 um in the tile), and the
largest distance, x plus y, from any row site to the nearest cluster, which
must be at most 19 um in the tile and 25 um at the top, windows included. It
also checks that every spare flip-flop is on a scan chain and is clocked
from ``clk``.

Each cluster has the ports ``clk`` and ``scan_en``, joined to the level's own
``clk`` and ``scan_en``. Every gate input and each flip-flop's D and SI are
tied to the cluster's ``u_tie_lo``, and the gate outputs and QN are open in
the RTL. The flip-flops are clocked by the level's core clock tree, and their
SE is ``scan_en``. The scan stitching moves SI onto the chain and takes QN to
the next SI, as for every other flip-flop, so the base keeps full scan and
has no unclocked endpoint. QN is the kit flip-flop's only output, so a change
that needs the true value uses a spare inverter as well.

The spare cells are kept from synthesis to the end of the flow. Synthesis
keeps them by query, and from global placement no step may remove, size or
buffer a spare cell or buffer a net inside a cluster. The flip-flops are held
in the same way once the clock tree is built, because the tree builder must
still connect them. The tie-fanout repair leaves the spare tie cells alone.
Spare and revision cells count in each level's cell area and utilization.

Revision field
--------------

ID[7:0] is the revision (interface specification, section Register
map). It comes from ``rls_revision``, instance ``u_revision`` in ``rls_top``,
which holds two tie cells for each bit b: ``u_rev_hi_b``
(``TIEHIx1_ASAP7_75t_R``, output H) and ``u_rev_lo_b``
(``TIELOx1_ASAP7_75t_R``, output L). The bit's net ``revision[b]`` is joined
to one of them, and the other cell's output is open. The eight nets reach the
register file on its port ``revision[7:0]``, so that the register file and
its proof hold no kit cell.

.. list-table:: Revision bits
   :header-rows: 1
   :widths: 16 16 34 34

   * - Bit
     - Value
     - Cell driving the bit
     - Cell with its output open
   * - 0 and 1
     - 1
     - ``u_rev_hi_b``
     - ``u_rev_lo_b``
   * - 2 to 7
     - 0
     - ``u_rev_lo_b``
     - ``u_rev_hi_b``

The field therefore reads 0x03, and ID reads 0x524C5303. A change in the metal
layers alone raises the revision by moving bit nets to the other cell of their
pair, so no revision needs a new cell, and a new layout raises it as well.
Global placement draws each bit's driving cell to its load in the
register file's read mux, and the other cell of the pair is put beside it, on
the same row or the next (bits 5 and 6 of the release 1.5 layout), so that the
move takes only a short wire. The revision cells and
their nets are kept from synthesis to the end like the spare cells, and the
tie-fanout repair leaves them alone. The floorplan check reads the revision
from the cells' connections and fails unless it is the target value and every
bit reaches the register file.

Spare cells in use
------------------

Two spare flip-flops of the west zone hold registers of the register file
(`Rejected-move status`_): ``u_spare_7.u_flop_0`` holds REBUILDING of the
previous cycle and ``u_spare_3.u_flop_0`` holds MOVE_REJECTED, each on QN as
its complement. Their D comes from the register file's logic, and each keeps
its place on its scan chain and its clock leaf. Every other spare cell is free.
A spare cell is free while every input of it is on its cluster's tie net. The
counts below leave out the tie-low cells, which stay in use.

.. list-table:: Free spare cells of the top
   :header-rows: 1
   :widths: 40 14 46

   * - Clusters
     - Free
     - Cells in use
   * - ``u_spare_3`` and ``u_spare_7``
     - 22
     - ``u_flop_0`` of each
   * - the other 22 of ``u_spare_0`` to ``u_spare_23``
     - 264
     -
   * - ``u_spare_window_0`` to ``u_spare_window_6``
     - 28
     -
   * - Total, 24 clusters and 7 small window clusters
     - 314
     - 2 of the 55 spare flip-flops

The tile's 16 clusters are all free, 192 cells with 32
flip-flops. The floorplan check counts the clusters by name and master, so its
counts stay at 24 and 7 at the top, since the used cells keep both.

Budgets
=======

.. list-table:: Budgets
   :header-rows: 1
   :widths: 30 20 20 30

   * - Item
     - Tile
     - Top
     - Derivation
   * - Planned cells
     - about 17,000 each (24,000 in the first estimate)
     - about 24,000 own (12,000 in the first estimate)
     - 8 x 17,000 + 24,000 = 160,000 in all at M = 18, against the first
       estimate of 8 x 24,000 + 12,000 = 204,000 at M = 16. Synthesis gave
       17,027 cells for the signed-off tile (run record, Tile sign-off) and
       23,540 own cells for the top's frozen RTL, 46.6% of them in the
       correlator bank and 25.5% in the weight unit (run record, The top's
       own cells by unit). Layout adds buffers and the clock tree, about 12%
       at the tile and 20% at the top. The cell limits of the sign-off
       configurations are twice the planned figures, 34,000 and 48,000.
   * - Utilization
     - 58%
     - 53%
     - own cell area over placeable core area
   * - Static IR drop, share of 2% per rail
     - 0.5%
     - 1.5%
     - the drops of the two levels add
   * - SRAM power assumed for IR drop
     -
     - 1.5 mW each
     - five SRAMs, 7.5 mW
   * - SLVT share of cells
     - at most 25%
     - at most 25%
     - requirement at each level
   * - Clock skew
     - 80 ps
     - 100 ps across the block
     - requirement
   * - Clock insertion delay
     - 200 ps from the clock pin
     - 600 ps (``core_clk``), 715 ps (``axi_clk``)
     - 400 ps left for the trunk to the tile pins
   * - Signal layers
     - M1 to M5
     - M1 to M7
     - M8 and M9 carry power only
   * - Latency per tile
     - 80 cycles
     -
     - 4M + 8 against 4M + 9 = 81 at M = 18. The requirements' 73 cycles is
       the bound at M = 16, and it moves by four cycles per added
       micro-rotation (requirements, Size).
   * - Update interval
     -
     - 44 cycles
     - 2M + 8, with M + 4 = 22 slots for 19 operations. The requirements' 40
       cycles is the interval at M = 16, and it moves by two cycles per added
       micro-rotation (requirements, Function and Size).
   * - Port timing of the tile's Liberty models
     - within 10 ps of extracted timing
     -
     - requirement, at SS, TT and FF
   * - Top timing against flat timing
     -
     - within 10 ps
     - requirement

Power
=====

Power is judged on the locked workloads at TT by the sign-off power check. The
goals of release 1.1 are 11.67 mW for the tile and 133.8 mW for the top, 10%
below release 1.0. Clock energy dominates both levels: in release 1.0 the
tile's registers and clock network took 69% of its power, and the SRAMs' clock
pins, which have an edge in every cycle whatever the enables, took 24.2 of the
top's own 44.9 mW. The measures below clock a register or an SRAM port only on a
cycle whose data is used, and hold wide buses still between uses. Each names
the row of the power table of release 1.0 (run record Power of release 1.0)
that calls for it.

.. list-table:: Power measures
   :header-rows: 1
   :widths: 30 12 58

   * - Measure
     - Rows
     - Design
   * - SRAM port clocks
     - S1 to S5
     - A clock gate in front of each clock pin passes the edge only when the
       port's enable is high (``wen_in``, ``ren_in``, ``ce_in``). The gates
       sit on the register tree beside the SRAM and are sized with their
       buffer so that the pins are clocked with the nearest registers.
   * - Storage write bus
     - TR10
     - The bus to every storage slot is zero unless a write, an INIT or a LOAD
       is taken in the cycle.
   * - Scaled entry ring
     - TR6, T3
     - The scaled entry waits from stage 4 to stage M in a ring of M - 4 rows
       instead of a delay line. One pointer, advanced on every edge, both
       writes the row of the element that enters stage 4 and reads the row of
       the element that enters stage M, which is the same row, so each valid
       cycle clocks one row.
   * - Tag ring
     - TR5
     - The tag, flush and forget flags, which only the last stage reads, wait
       in a ring of 2M - 1 rows written at issue and read as the element enters
       stage 2M. The stage control keeps only the row and boundary bits that
       every stage reads.

   * - Chain input registers
     - TR11, T9
     - ``chain_in_op``, ``chain_in_tag`` and ``chain_in_data`` are taken only
       with ``chain_in_valid`` and held between items, since every use of them
       is qualified by the registered valid. The logic behind them then
       switches only with items.

The rings are exact replacements of the delay lines, because the pipeline
advances one stage on every edge whether a stage is valid or not, so an
element enters stage M exactly M - 4 edges after it enters stage 4. The
pointers are reset with the core, although any start value gives the same
results.

RTL freeze
==========

The RTL of both levels is frozen at commit 536d74f. The last changes before the
freeze came from the first whole sign-off runs: the reset synchronizer's
test-mode bypass is built from kit cells, because the crossing check found the
raw resets reaching registers through a consensus term of the merged mux, and
the tile's issue-slot assertion is also disabled under its reset pin, because
the top's netlist simulation from a random start found it firing at the first
clock edge. A later change to the frozen design is made as an ECO: the RTL and
the scripts stay as they are, so that make rebuilds the frozen database, and
the ECO is a script on that database, with any RTL or test change as a patch in
``eco/`` that make applies to a copy, under a sign-off configuration of its own
with the same limits and a ``[frozen]`` table.

One change was made to the top's RTL after the freeze, for review finding R13,
before any of the top's layout was signed off. The history unit no longer reads
a word in the cycle of a write to it (see `Inputs and history`_), and the top
was rebuilt from synthesis.

Release 1.1 changes the RTL of both levels to lower the power, without
changing function, ports, latency or update interval, and both levels are
rebuilt from synthesis. Each change answers a row of the power table of release
1.0 (run record Power of release 1.0) and is described in `Power`_.

Release 1.2 added the weight-set status (`Weight-set status`_) to the
register file and the top, and did not change the tile. Release 1.2 is built
from commit bfccb18.

Release 1.3 is a new base of both levels, laid out again from RTL. The
weight-set status is part of the RTL of the register file and the top, and
synthesis builds it like any other logic. Both levels hold spare cells, and
the top holds a metal revision field (`Spare cells and revision field`_).
Function, ports, latency, update interval and register map are those of
release 1.2, except that ID[7:0] now gives the metal revision. A later change
to this base is made in the metal layers alone, with the spare cells, and it
raises the revision.

Release 1.4 was the first such change. It added STATUS.MOVE_REJECTED
(`Rejected-move status`_) and raised the revision to 0x02, in M1 to M4 and V1
to V3 alone on the routed and filled release 1.3 top, with 13 spare cells. Its
patches and scripts are in ``eco/move_rejected/``, and it is built from commit
0f286e4.

Release 1.5 lays the top out again. The regressor takes 7/16 of the symbol,
so that a full-scale input keeps its headroom with the arithmetic's bias
counted (`Bit formats and headroom`_), and both reset synchronizers pass the
assertion as well as the release, so that every flip-flop of a domain takes a
reset at one edge (`Resets`_). The revision reads 0x03. The release 1.3 RTL,
bench and cases stay as they are. Make applies the RTL, model, case, bench and
proof patches of release 1.4 (``eco/move_rejected/``) and then those of
release 1.5 (``eco/release_1_5/``) to a copy under ``build/``, and the top is
synthesized and laid out from that copy. The tile is built from the sources as
they are and is the release 1.3 tile. The metal-only change of release 1.4 is
not needed for this layout, and its scripts stay in ``eco/move_rejected/``
unused.
