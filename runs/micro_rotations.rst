Choice of the micro-rotation count
==================================

The requirements estimate about 24,000 cells for each tile and accept 14 to 18
micro-rotations after trial synthesis. Issue slots exclude 14 (see the
specification, section "Issue slots and the range of M"). The tile was
synthesized at M = 16, 17 and 18 from the same RTL (commit 406b248) with the
project's synthesis script (``make synth LEVEL=rls_tile``, 3 threads, SS
libraries with RVT, LVT and SLVT).

=====  ======  =========  =========  ===========================
M      cells   registers  area um2   worst slack (ideal clocks)
=====  ======  =========  =========  ===========================
16     14,578  4,257      2,409      -73 ps
17     15,004  4,433      2,487      -70 ps
18     15,693  4,609      2,589      -71 ps
=====  ======  =========  =========  ===========================

Each micro-rotation adds two phase-section and two angle-section registers of
18 to 72 bits and six 18-bit adders, about 560 cells. Even at M = 18 the tile
stays about 35% under the estimate, so the count that comes nearest to 24,000
cells is M = 18. The estimate is high because the synthesized adders are
ripple-carry chains of full-adder cells, and because the 35 stored entries and
their one-hot read mux take about 5,600 cells, where the estimate seems to
have assumed wider structures. No logic is added to reach a size.

M = 18 moves the latency to 4M + 8 = 80 cycles (bound 4M + 9 = 81) and the
update interval to 2M + 8 = 44 cycles, both as the requirements allow ("The
tile latency bound moves by four cycles per micro-rotation" and "two more per
added one"). The locked goals of the sign-off configurations (latency at most
73 cycles, update interval at most 40 cycles) are the M = 16 figures, so they
stand in signoff/pending with that reason.
