Power of release 1.0
====================

The tables below divide the power of the release 1.0 sign-off runs by unit, by
register group and by SRAM. They read the whole sign-off runs of both levels
that ``make signoff RELEASE=1`` made on the fresh clone of commit 9d3c5c5, which
the run record Release 1.0 describes, in ``build/signoff/rls_tile`` and
``build/signoff/rls_top`` of that clone. Sign-off's power check gave 12.971 mW
for the tile and 148.720 mW for the top, at TT with the activity of the benches'
``workload`` runs (6,759 ns of the tile bench and 12,626 ns of the top bench,
at 1.0 GHz).

The tables are written by ``flow/checks/power_table.py`` and are not edited. It
ran from the main checkout on the clone's run folders, 14 s for the tile and
28 s for the top, which reads the tile's run again:

.. code-block:: text

   python3 flow/checks/power_table.py build/signoff/rls_tile
   python3 flow/checks/power_table.py build/signoff/rls_top

Each run folder gives the power of every leaf instance (``power/instances.tsv``),
the toggle rate and static probability of every pin (``activity/activity.tcl``),
the routed netlist (``layout/final.v``), the Liberty files and clocks of the
power analysis (``power/power.tcl``, ``power/mode.sdc``) and the check's
figures (``report.json``). The level's sign-off configuration in the clone
gives the SRAMs' 1.5 mW each (``power.macro_mw``) and the tile run that the top
counts. Row names are fixed by the script's rules, not by size, so that later
runs keep them.

How the power is divided
------------------------

Every instance falls into one kind. The clock network is every cell on a net
that a clock port (``clk``, ``axi_clk``) reaches through buffers, inverters,
clock gates and the AXI clock mux. It holds 338 cells and 2.231 mW in the tile
and 374 cells and 3.167 mW in the top, the same as the ``clock_power_mw``
figures of sign-off.
Registers are Liberty's flip-flops and latches, and SRAM is the five SRAM
macros with the configuration's 1.5 mW each. All other cells are
combinational. The kind columns hold internal and switching power, and the
leakage of every kind has a column of its own.

A clock cell is charged to the units of the clock pins below it (registers,
SRAM clock pins and tile ``clk`` pins), in proportion to their count. A
module's own cells (``u_engine._4759_``, ``u_west._0310_``) and the layout's
buffers and ties take the unit of the named cells that they drive, through
further such cells, by the most loads. A cell that drives only output ports
takes the unit of its driver. These were 4,012 cells (1.198 mW) in the tile
and 5,402 (1.102 mW) in the top.

Each of the eight tiles counts with the tile run's table (its total row), as
sign-off counts each tile with the 12.97 mW of that run. The tiles row also
holds the top's clock buffers that drive the tile ``clk`` pins (0.073 mW) and
the buffers and ties whose loads are tile pins (0.008 mW).
The script checks that the rows add up to the instances' power and to
sign-off's figure within 0.005 mW, that the register groups add up to the
registers' power, and that every instance of the netlist has a power row. It
exits with 1 where one of these fails, or where a file, a pin's activity or a
named valid register is missing.

The script was seen to fail on two bad copies of the tile's run folder and to
pass on an unchanged copy, which gave the same tables:

.. code-block:: text

   instances.tsv without its last 1,000 rows:
   power_table: 1000 instances of the netlist have no power and 0 rows of the power table are not in the netlist (for example u_storage.g_row_a[17].g_entry.value[1]$_DFF_P_)
   clkbuf_leaf_1_clk with twice its power:
   power_table: the units add up to 12.996 mW, but sign-off's power check gives 12.971 mW

Tile
----

By kind, the tile's 12.971 mW are 2.220 mW in the clock network (17.1%), 6.682
mW in registers (51.5%), 4.039 mW in combinational cells (31.1%) and 0.029 mW
of leakage.

=====  ==============================================  =====  =========  =============  =======  ======  =======
row    unit                                            clock  registers  combinational  leakage   total  share %
=====  ==============================================  =====  =========  =============  =======  ======  =======
T1     phase stages (u_engine.u_phase_0, g_phase)      0.399      1.330          0.888    0.005   2.621     20.2
T2     angle stages (u_engine.u_angle_0, g_angle)      0.771      2.696          1.531    0.011   5.008     38.6
T3     entry scale delay line (u_scale.g_delay)        0.283      0.875          0.028    0.001   1.187      9.2
T4     entry scale parts (u_scale, other)              0.115      0.348          0.387    0.001   0.851      6.6
T5     stage control (g_control, g_gate, stage_valid)  0.281      0.709          0.061    0.001   1.052      8.1
T6     gain correction and result registers            0.055      0.173          0.447    0.001   0.676      5.2
T7     u_storage                                       0.236      0.338          0.170    0.007   0.750      5.8
T8     u_drain                                         0.008      0.011          0.000    0.000   0.020      0.2
T9     chain registers and decode (rls_tile)           0.072      0.203          0.527    0.003   0.806      6.2
T10    fill, tap and edge cells                        0.000      0.000          0.000    0.000   0.000      0.0
total                                                  2.220      6.682          4.039    0.029  12.971    100.0
=====  ==============================================  =====  =========  =============  =======  ======  =======

In the register groups, ``clocked`` is the mean toggle rate of the registers'
clock pins over 2e9 (the share of cycles in which they are clocked), and
``valid`` the mean static probability of the signal named for each register:
a register's output, or a clock gate's enable pin. D/cycle and Q/cycle are the
mean toggle rates of the data input and output per 1 ns cycle.

=====  =====================================================================================  =========  =====  =======  =====  =====================================  =======  =======
row    group                                                                                  registers     mW  clocked  valid  valid signal                           D/cycle  Q/cycle
=====  =====================================================================================  =========  =====  =======  =====  =====================================  =======  =======
TR1    phase stage words (x_out, y_out)                                                             648  1.196    0.821  0.821  u_engine.stage_valid[k]                  0.405    0.400
TR2    angle stage words (a_re_out, a_im_out, b_re_out, b_im_out)                                 1,296  2.461    0.821  0.821  u_engine.stage_valid[k]                  0.408    0.408
TR3    stage directions (own_direction, stored_negative)                                            212  0.304    0.821  0.821  u_engine.stage_valid[k-1]                0.192    0.192
TR4    row directions and codes (negative_a/b, fold_a/b, code_a/b)                                   82  0.077    0.821   none  held for the row between its elements    0.009    0.008
TR5    stage control (g_control[k].control)                                                         468  0.643    0.821  0.821  u_engine.stage_valid[k]                  0.209    0.206
TR6    entry scale delay line (g_delay[k].value)                                                    540  0.875    0.821  0.821  u_engine.stage_valid[k]                  0.393    0.393
TR7    entry scale stages 1 to 3 (read_entry, code_hot, forgotten_entry, sum_row, carry_row)        210  0.348    0.821  0.821  u_engine.stage_valid[1 to 3]             0.295    0.283
TR8    result registers (result_entry, result_element, tag, flags)                                   90  0.171    0.821  0.821  u_engine.result_valid                    0.374    0.374
TR9    valid bits (stage_valid, result_valid, in_valid, chain_out_valid)                             39  0.066    1.000   none  these are the valid signals              0.303    0.303
TR10   storage slots (g_row_a, g_row_b)                                                           1,224  0.338    0.020  0.020  enable_a, enable_b (slot write)          0.492    0.005
TR11   chain input registers (in_data, in_op, in_tag)                                                48  0.118    1.000  0.422  in_valid                                 0.498    0.498
TR12   chain output registers (chain_out_data, op, tag)                                              48  0.068    0.537  0.383  chain_out_valid                          0.458    0.222
TR13   drained entry (drain_entry)                                                                   36  0.009    0.005  0.005  drain_reading                            0.456    0.002
TR14   drain sequence (u_drain)                                                                       9  0.011    1.000   none  control state                            0.002    0.002
TR15   reset and tile index pin registers                                                             4  0.005    1.000   none  reset and configuration                  0.000    0.000
total                                                                                             4,954  6.690
=====  =====================================================================================  =========  =====  =======  =====  =====================================  =======  =======

The tile run's bench drives ``chain_in_data`` at 0.49 to 0.51 toggles a bit and
cycle, with ``chain_in_valid`` high in 0.422 of the cycles. In the top run the
sequencer drives the first tile's ``chain_in_data`` at 0.15 to 0.18, with
``chain_in_valid`` high in 0.364 of the cycles. Rows TR11 and T9, and the tiles
row P1, carry the tile bench's activity.

Top
---

By kind, the block's 148.720 mW are 20.916 mW in the clock network (14.1%),
59.667 mW in registers (40.1%), 35.454 mW in combinational cells (23.8%),
31.757 mW in the SRAMs (21.4%) and 0.926 mW of leakage. The rows other than
P1 hold 44.874 mW, of which 3.085 mW are clock network (6.9%), 6.208 mW
registers, 3.133 mW combinational cells, 31.757 mW SRAM (70.8%) and 0.691 mW
leakage.

=====  =============================================  ======  =========  =============  ======  =======  =======  =======
row    unit                                            clock  registers  combinational    SRAM  leakage    total  share %
=====  =============================================  ======  =========  =============  ======  =======  =======  =======
P1     tiles (u_tile_0 to u_tile_7)                   17.831     53.459         32.321   0.000    0.235  103.846     69.8
P2     u_west.u_input_stage                            0.099      0.367          0.158   0.000    0.000    0.625      0.4
P3     u_west.u_correlator_bank                        1.041      2.376          2.026   0.000    0.019    5.462      3.7
P4     u_west.u_search                                 0.113      0.220          0.026   0.000    0.003    0.361      0.2
P5     u_west.u_history                                0.337      0.540          0.739  27.566    0.517   29.700     20.0
P6     u_west.u_checkpoint                             0.108      0.142          0.005   4.191    0.130    4.575      3.1
P7     u_west.u_sequencer                              0.137      0.316          0.072   0.000    0.007    0.532      0.4
P8     u_west.u_regressor                              0.026      0.061          0.009   0.000    0.000    0.096      0.1
P9     u_west, own registers                           0.001      0.002          0.000   0.000    0.000    0.004      0.0
P10    u_east                                          0.686      1.435          0.079   0.000    0.011    2.211      1.5
P11    return stages (u_return_stage_0 to 7)           0.372      0.455          0.011   0.000    0.001    0.840      0.6
P12    u_register_file                                 0.114      0.238          0.001   0.000    0.001    0.354      0.2
P13    u_axi_slave                                     0.048      0.051          0.001   0.000    0.000    0.100      0.1
P14    resets, AXI clock mux and rls_top's own logic   0.003      0.005          0.006   0.000    0.001    0.015      0.0
P15    fill, tap and edge cells                        0.000      0.000          0.000   0.000    0.000    0.000      0.0
total                                                 20.916     59.667         35.454  31.757    0.926  148.720    100.0
=====  =============================================  ======  =========  =============  ======  =======  =======  =======

The AXI registers run on a clock of 500 MHz, so their ``clocked`` share is at
most 0.5 of the core cycles. The valid signal of the ``other`` rows was not
looked up, because their registers take several enables.

=========  ============================================================================  =========  =====  =======  =====  =======================================  =======  =======
row        group                                                                         registers     mW  clocked  valid  valid signal                             D/cycle  Q/cycle
=========  ============================================================================  =========  =====  =======  =====  =======================================  =======  =======
PR1        correlator delay line (tap, spare, hold, reference selects)                         792  1.371    0.847  0.847  line_shift                                 0.421    0.418
PR2        correlator accumulators (g_lag[j].sum, difference)                                  704  0.971    0.806  0.806  accumulate (active_2)                      0.211    0.191
PR3        correlator metrics (g_lag[j].metric, exceeds)                                       352  0.036    0.013  0.013  capture                                    0.163    0.004
PR4        input stage edge registers (edge_symbol, edge_reference, edge_pilot)                 65  0.126    1.000  0.847  edge_valid                                 0.460    0.460
PR5        input stage copies (history_word, search_symbol, search_signs, search_pilot)        117  0.240    1.000  0.847  line_shift (edge_valid one cycle later)    0.460    0.460
PR6        history delay words (delayed_word0, delayed_word1)                                  128  0.243    1.000  0.847  pipe_write[1], pipe_write[2]               0.460    0.460
PR7        history packing register (packed_word, commit_position)                              75  0.124    0.847  0.847  commit_valid                               0.416    0.385
PR8        checkpoint write data (ram_write_data)                                               64  0.076    1.000  0.018  ram_write                                  0.002    0.002
PR9        sequencer chain registers (chain_data, chain_op, chain_tag)                          48  0.067    1.000  0.364  chain_valid                                0.138    0.138
PR10       return stage payload (out_data, out_tag, out_kind)                                  376  0.445    1.000  0.018  u_return_stage_k.out_valid                 0.003    0.003
PR11       east input registers (in_data, in_op, in_tag)                                        48  0.058    1.000  0.058  in_valid                                   0.028    0.028
PR12       east return registers (ret_data, ret_tag, ret_kind)                                  47  0.055    1.000  0.018  ret_valid                                  0.003    0.003
PR13       weight scaler operands (operand, operand_triple, digits, partial)                   258  0.312    1.000  0.041  busy                                       0.005    0.005
other P2   other registers of u_west.u_input_stage                                               1  0.001    1.000         not looked up                              0.000    0.000
other P4   other registers of u_west.u_search                                                  180  0.220    1.000         not looked up                              0.020    0.020
other P5   other registers of u_west.u_history                                                 154  0.173    0.643         not looked up                              0.267    0.167
other P6   other registers of u_west.u_checkpoint                                              142  0.066    0.380         not looked up                              0.003    0.002
other P7   other registers of u_west.u_sequencer                                               200  0.249    1.000         not looked up                              0.024    0.024
other P8   other registers of u_west.u_regressor                                                48  0.061    1.000         not looked up                              0.048    0.048
other P9   other registers of u_west, own registers                                              2  0.002    1.000         not looked up                              0.000    0.000
other P10  other registers of u_east                                                         1,992  1.011    0.424         not looked up                              0.005    0.005
other P11  other registers of return stages (u_return_stage_0 to 7)                              8  0.010    1.000         not looked up                              0.036    0.036
other P12  other registers of u_register_file                                                  198  0.238    1.000         not looked up                              0.000    0.000
other P13  other registers of u_axi_slave                                                       84  0.051    0.500         not looked up                              0.001    0.001
other P14  other registers of resets, AXI clock mux and rls_top's own logic                      5  0.005    0.800         not looked up                              0.000    0.000
total                                                                                        6,088  6.211
=========  ============================================================================  =========  =====  =======  =====  =======================================  =======  =======

In the SRAM table, ``clocked`` is the clock pin's share of cycles with an edge,
``access`` the share of cycles with the port's enable high and ``idle clock``
the difference. ``clock pins`` is the pins' toggle rate times the Liberty
energy of a clock edge (1.345 pJ for each rising and each falling edge,
whatever the enables are). ``config`` is the 1.5 mW that the configuration adds
to each SRAM. The enables are active high in the project's SRAM models
(``ce_in`` with ``we_in`` high writes, with ``we_in`` low reads), and the
Liberty power conditions on the write data agree for ``we_in`` and ``wen_in``. The kit's
SRAM views have typical timing only and no layout, so the SRAM power is an
estimate.

===  ==========================================  =====  =======  ======  ======  ==========  ==========  ========  =========  =======  ======  =====
row  instance                                    clock  clocked  enable  access  idle clock  clock pins  internal  switching  leakage  config  total
===  ==========================================  =====  =======  ======  ======  ==========  ==========  ========  =========  =======  ======  =====
S1   u_west.u_checkpoint.u_checkpoint_ram.u_ram  clk      1.000  ce_in    0.018       0.982       2.690     2.691      0.000    0.129   1.500  4.320
S2w  u_west.u_history.u_history_ram_0.u_ram      wclk     1.000  wen_in   0.424       0.576       5.380     5.385      0.004    0.129   1.500  7.017
S2r                                              rclk     1.000  ren_in   0.197       0.803
S3w  u_west.u_history.u_history_ram_1.u_ram      wclk     1.000  wen_in   0.423       0.577       5.380     5.385      0.010    0.129   1.500  7.024
S3r                                              rclk     1.000  ren_in   0.197       0.803
S4w  u_west.u_history.u_history_ram_2.u_ram      wclk     1.000  wen_in   0.424       0.576       5.380     5.384      0.005    0.129   1.500  7.018
S4r                                              rclk     1.000  ren_in   0.159       0.841
S5w  u_west.u_history.u_history_ram_3.u_ram      wclk     1.000  wen_in   0.423       0.577       5.380     5.384      0.010    0.129   1.500  7.023
S5r                                              rclk     1.000  ren_in   0.159       0.841
===  ==========================================  =====  =======  ======  ======  ==========  ==========  ========  =========  =======  ======  =====

In the release RTL, ``rls_history_ram`` and ``rls_checkpoint_ram`` connect the
SRAM clock pins to ``clk``, and the routed top drives each SRAM's clock pins
from a buffer of its own on the core clock tree (``sram_clock*``), so every pin
has an edge in every cycle.

What was not read
-----------------

The script computes no power of its own. Every figure is the instance power
or pin activity of the sign-off runs. The activity comes from a run without
cell delays, so glitch power is left out, as the note of the power check says. The tiles count with the tile bench's activity, not
with what the top gives each tile. No valid signal was looked up for the
``other`` rows. The division of the clock network and of the module's own
cells follows the rules above and was not compared with another method.

Where the power can go
----------------------

These points are read from the tables only.

* Clock without valid data. The return stage payload (PR10) is clocked in
  every cycle and valid in 0.018 of them, and its D and Q pins toggle 0.003
  times a cycle, so its 0.445 mW and most of the 0.373 mW of clock network in
  row P11 serve no data. The weight scaler operands (PR13, 0.312 mW) are
  clocked in every cycle and busy in 0.041, the east input and return
  registers (PR11, PR12, 0.113 mW) valid in 0.058 and 0.018, the checkpoint
  write data (PR8, 0.076 mW) in 0.018 and the sequencer's chain registers (PR9)
  in 0.364. The input stage and history delay words (PR4 to PR6, 310
  registers, 0.609 mW) are clocked in every cycle and valid in 0.847. In the
  tile, the chain input registers (TR11) are clocked in every cycle and valid in
  0.422, eight times over. The rows ``other P10`` (u_east, 1,992 registers,
  1.011 mW), ``other P12``, ``other P7`` and ``other P4`` are clocked in 0.424
  to 1.000 of the cycles with D toggling at most 0.024 times a cycle. The
  rotation engine's stage registers (TR1 to TR3, TR5 to TR8) are clocked in
  0.821 of the cycles, as often as they are valid.
* D pins that toggle while the clock is off. The tile's storage slots (TR10,
  1,224 registers in each tile) see 0.492 toggles a cycle at D and are clocked
  in 0.020 of the cycles. The drained entry (TR13) sees 0.456 at D and is
  clocked in 0.005, the correlator metrics (PR3, 352 registers) 0.163 at D and
  0.013, and the chain output registers (TR12) 0.458 at D against 0.222 at Q.
* SRAM clock pins without an access. Each SRAM clock pin has an edge in every
  cycle. The checkpoint SRAM (S1) is accessed in 0.018 of the cycles, the
  history SRAMs' write ports (S2w to S5w) in 0.423 or 0.424 and their read
  ports (S2r to S5r) in 0.159 to 0.197. The clock pins take 24.21 mW, of which
  17.69 mW fall in cycles without an access at that port (11.9% of the block).
* Clock network. It takes 17.1% of the tile (2.220 mW), 6.9% of the top
  outside row P1 (3.085 mW) and 14.1% of the block (20.916 mW). The 24.21 mW
  of the SRAM clock pins are in the SRAM column, not in it.
