Tile placement at the slow corner
=================================

The first placement of the tile (``make place LEVEL=rls_tile``, 8 threads, RTL
of commit 4fd8b71) missed setup at the slow corner with 5% derates and 30 ps
of uncertainty, with ideal clocks.

The worst paths ran from a rotation stage's control register through the
selection of row A's or row B's stored micro-rotation direction (about
230 ps with its fan-out) into the stage's 18-bit ripple-carry adder (about
700 ps)::

   Startpoint: u_engine.g_control[15].control[12]$_DFF_P_
   Endpoint: u_engine.g_phase[16].u_stage.x_out[17]$_DFF_P_
   947.24   data arrival time
   -9.24    slack (VIOLATED)

The next were the stored-entry scaling (a shift by k and a subtraction, then
the product by 107922) and the path from the read mux's select to
``chain_out_data`` during a drain. Four RTL changes followed, each checked by
the tile testbench (11 of 11 runs passing, latency 72 cycles) and by a new
placement:

==========  ===============================================  ========  ========  ======  =====
commit      change                                           WNS (ps)  TNS (ps)  cells   SLVT
==========  ===============================================  ========  ========  ======  =====
4fd8b71     first placement                                  -30.1     -53.1     15,209  10.6%
2e2ee87     drained entries read into a register in the gap  -21.5     -159.8    15,321  9.1%
4b4e903     direction selected as the element enters         -13.3     -32.3     15,427  8.7%
91d78d4     product by K split over two scaling stages       -5.0      -5.2      15,506  8.3%
2ddd786     forgetting code decoded to one-hot shift selects  +7.1      0         15,388  7.5%
==========  ===============================================  ========  ========  ======  =====

Hold at this stage reads -48 ps at the fast corner, all on input ports whose
minimum input delay is -46 ps (the neighbour tile's budget). No hold repair has
run yet; it belongs to the stage after the clock tree.

The remaining paths lie between +7 and +16 ps. Synthesis meets its own
estimate of the clock with about 3 ps to spare and does not see the 5% derate,
so it trades any speed that the RTL gains for area. A synthesis target with
the derate and a lower aim gave +18 ps in a trial that was not committed. The
scaling pipeline and the gain correction are also outside the placement
fences. Both are open for the next placement.
