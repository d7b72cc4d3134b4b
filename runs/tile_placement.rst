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

==========  ================================================  ========  ========  ======  =====
commit      change                                            WNS (ps)  TNS (ps)  cells   SLVT
==========  ================================================  ========  ========  ======  =====
4fd8b71     first placement                                   -30.1     -53.1     15,209  10.6%
2e2ee87     drained entries read into a register in the gap   -21.5     -159.8    15,321  9.1%
4b4e903     direction selected as the element enters          -13.3     -32.3     15,427  8.7%
91d78d4     product by K split over two scaling stages        -5.0      -5.2      15,506  8.3%
2ddd786     forgetting code decoded to one-hot shift selects  +7.1      0         15,388  7.5%
==========  ================================================  ========  ========  ======  =====

Hold at this stage reads -48 ps at the fast corner, all on input ports whose
minimum input delay is -46 ps (the neighbour tile's budget). No hold repair has
run yet; it belongs to the stage after the clock tree.

The remaining paths lie between +7 and +16 ps. Synthesis meets its own
estimate of the clock with about 3 ps to spare and does not see the 5% derate,
so it trades any speed that the RTL gains for area. A synthesis target with
the derate and a lower aim gave +18 ps in a trial that was not committed. The
scaling pipeline and the gain correction are also outside the placement
fences. Both are open for the next placement.

Synthesis margin at M = 18
--------------------------

At M = 18 (commit 89a6f77) the placed tile read -60.6 ps of setup at the slow
corner (TNS -537.6 ps, 13 endpoints). Every failing path ran from the last
angle stage through the gain correction into the register that is row B's
issue register::

   Startpoint: u_engine.g_angle[36].u_stage.b_re_out[2]$_DFF_P_
   Endpoint: u_engine.result_element[34]$_DFF_P_
   987.22   data arrival time
   -60.58   slack (VIOLATED)

Synthesis met its own estimate of the clock with 3 ps to spare. That estimate
has no derate, times the plain flops that synthesis maps rather than the scan
flops that replace them (20 to 30 ps more setup at the slow corner), and leaves
out the buffers that placement adds on the correction's wide fan-outs. The fix
gives synthesis the 5% late derate of the constraints and an aim of 88% of the
period (``flow/rls_tile/config.mk``), so 120 ps are held back. Placement then
adds 1.5% to the netlist's area instead of 2.3%, and the core is sized for
that, which keeps the utilization at 58%.

Each run below is ``make place LEVEL=rls_tile THREADS=8``:

==========  ======================================  ========  ========  ======  =====  ===========
commit      change                                  WNS (ps)  TNS (ps)  cells   SLVT   utilization
==========  ======================================  ========  ========  ======  =====  ===========
89a6f77     M = 18, no synthesis margin             -60.6     -537.6    16,784  10.4%  58.2%
fe23c06     derate 5%, aim 88%, core for 1.5%       +37.5     0         17,645  13.5%  57.9%
==========  ======================================  ========  ========  ======  =====  ===========

The worst paths are now the 18-bit ripple-carry adders of angle stages 34 and
35, which synthesis still builds as chains where its estimate finds time
(+37.5 ps), and the correction into ``result_entry`` (+45.9 ps). The placed
netlist is equivalent to the RTL (``make equiv``), the floorplan check passes
11 of 11, and the constraint checks of both modes pass. The RTL did not change,
so the tile testbench was not run again.

Placement boxes for the correction and the scaling pipeline were tried and
not kept. Small changes of the netlist or of the boxes moved the worst path by
20 to 40 ps, so a box had to gain more than that. None did:

- A box for the correction (its registers and the logic that feeds them) read
  -106.9 ps at an aim of 92%. Global placement keeps cells that belong to no
  group out of every box, and the buffers that its timing repair put on the
  correction's inputs landed outside, one of them over 30 um away in the north
  half.
- A box for the scaling pipeline's arithmetic above a narrower storage box,
  with the correction's registers and chain_out in a strip at the south-east,
  read +30.8 ps at 88% but lengthened the wires of global placement (HPWL)
  from 68,039 um to 90,372 um, because the storage's glue logic had no room
  left beside it.
- The strip for the correction's registers and chain_out alone read as
  follows against the committed boxes, with 10% more wire:

  ===========  ==============  ===================
  aim          committed (ps)  with the strip (ps)
  ===========  ==============  ===================
  92%          -5.2            +12.0
  90%          +23.5           -4.2
  88%          +37.5           +29.5
  ===========  ==============  ===================

The share of SLVT cells is set by placement as much as by synthesis. Global
placement's timing repair changes cells to other threshold flavours, and in
these trials the placed share ranged from 5.8% to 13.5% for netlists of 11.9%
to 15.4%. Hold, routing and congestion were not looked at in this step. Hold
still reads -48.1 ps at the fast corner on input ports whose minimum input
delay is -46 ps, as before.
