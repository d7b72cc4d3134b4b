First synthesis of both levels
==============================

Both levels were synthesized at full size from the first complete RTL with the
project's synthesis script (``make synth``, SS libraries with RVT, LVT and
SLVT, scan flops and clock gates kept, registers kept by name). The figures
are in tools/logs/first_synthesis.txt.

=======  ======  =========  ========  =====  ============================
level    cells   registers  area um2  SLVT   plan
=======  ======  =========  ========  =====  ============================
tile     14,578  4,257      2,409     11.5%  about 24,000
top      27,756  6,107      5,736     11.9%  about 12,000 own cells
=======  ======  =========  ========  =====  ============================

The top's count holds its own logic and the eight tiles and five SRAMs as one
cell each. Its own logic is about 27,700 cells, more than twice the plan. In
trial syntheses of the units the west zone took about 18,800 cells (the 16 lag
correlators being the largest part) and the east end about 10,500. Later commits share one multiplier in the east end and
restructure the correlators (commits ce0b904, 9ea4814 and f6d9b1d), which a
trial synthesis of the units put at about 15,900 cells for the west zone and
8,500 for the east end. The top still stands at about twice the plan's
estimate, and the count is not yet taken again with the flow's script.

The tile's count is about 40% under the estimate, which set the choice of the
micro-rotation count (see the record on that choice).
