Top channel windows
===================

The plan keeps every channel between two tiles under placement blockages,
except one window at its south end with sites for the clock trunk's buffers
and the return-bus stage. The routed top of commit 86b9bcf was read by a
scratch script that sorts each window's cells by kind. Its counts, over the
seven windows:

=====================================  =====  ==========================================
kind                                   cells  where
=====================================  =====  ==========================================
tap                                    672    96 a window, at both ends of every row
tie of ``cfg_tile_index``              21     3 a window, as designed
clock buffer                           58     41 on trunk sites, 17 on return-stage sites
return-stage register                  336    48 a window, each in its own window
return-stage gate                      380    343 one window east of their stage
row-crossing register                  47     45 arrival registers of ``u_east``, 2 others
repeater of a net that crosses a tile  1,117  171 on nets that cross all eight tiles
other logic                            129    50 flops (41 of the sequencer), 79 gates
=====================================  =====  ==========================================

First trial
-----------

A trial flow placed the return-stage gates with their registers, put the 48
row-crossing registers by script beside the tile where their signal arrives,
covered every free site of the windows with hard blockages through global
placement, and moved cells that placement left over the tile row back to their
zone before detailed placement. The floorplan check gained a count of each
window's cells by kind that fails on row-crossing registers and other logic,
and a case that it fails on. Soft blockages were tried first and did not hold:
the legalizer moved 118 cells into the windows.

The trial reached global route but missed two limits, so it did not enter
the flow:

=======================================  ==============  ==============
figure at global route                   flow (86b9bcf)  trial
=======================================  ==============  ==============
setup WNS at SS                          +41.1 ps        -53.6 ps
setup TNS at SS                          0               -545.9 ps
hold WNS at FF                           +10.1 ps        +10.5 ps
core clock skew, SS / FF                 71.1 / 52.3 ps  108.7 / 85.8 ps
latest core register insertion, SS       383.7 ps        418.6 ps
overflow                                 19 tracks       10 tracks
other logic left in the windows          129 cells       41 buffers and
                                                         inverters
=======================================  ==============  ==============

The worst setup paths were the correlators' threshold compares in the west
zone, which met at placement and missed once the tree was built, and the core
reset from ``u_core_reset_sync``, which missed u_tile_6 and u_tile_7 by 25 and
50 ps.

Causes
------

The trial's global-route database was read again with the worst paths
expanded, beside the flow's database of commit e007751 (setup +22.6 ps at
global route):

* The move-back step skipped every buffer and inverter. Synthesis's own
  inverters in the reset synchronizer were among them: ``u_core_reset_sync._06_``
  stayed at x = 333 um, mid-row, while the synchronizer's flops sat at the west
  zone's edge at x = 83 um, as they do in the flow. The reset ran to mid-row
  and back before it crossed the row, and reached ``u_tile_0``'s ``rst_n`` at
  862.6 ps against 601.6 ps in the flow; ``u_tile_7`` missed by 40.7 ps at
  global route. The 41 cells left in the windows were such cells as well. All
  that global placement leaves over the tile row is synthesis's cells (none
  were added by the placer), so the step now moves every one of them back.
* The trial also kept the global placer from resizing and buffering
  (``-keep_resize_below_overflow 0``). The correlator paths' launch and
  capture registers then sat 20 to 47 um further east, and the correlator
  threshold compare of lag 1 missed by 53.7 ps with 57 ps of skew between its
  two registers, where the flow met it with +60.6 ps.

Runs to the flow
----------------

Each run starts from the trial and went to global route on the top's netlist
of commit e007751 at 4 to 8 threads. The window counts come from the floorplan
check on each run's global-route DEF.

====  ==========================================  ========  =============  ======  ======  ==========================
run   change                                      setup at  core skew SS   hold    cells   other cells in windows
                                                  SS        / FF           at FF
====  ==========================================  ========  =============  ======  ======  ==========================
A     every cell over the row moved back          +23.5 ps  71.5 / 63.7    +10.4   28,215  not counted
B     A, and the placer free to resize again      +49.5 ps  67.7 / 61.4    +10.1   27,926  4: the scan outputs' port
                                                                                           buffers
C     B, those buffers put east of ``u_tile_7``   +22.6 ps  56.7 / 52.4    +10.4   30,206  8: 6 slew buffers beside
                                                                                           ``u_tile_7``'s scan-out
                                                                                           pins, 2 hold buffers inside
                                                                                           return stage 5
D     B, those buffers removed; buffers between   +45.6 ps  57.4 / 52.5    +10.1   28,055  0
      a return stage's cells counted with it
E     D, with the port buffers kept east of       +53.8 ps  56.7 / 53.0    +10.4   28,202  0
      ``u_tile_7`` and the nets from the tile's
      pins to them kept from repair
====  ==========================================  ========  =============  ======  ======  ==========================

The scan outputs leave at the south edge straight under ``u_tile_7``'s
scan-out pins, 6.5 um away across the blocked strip, so the nearest free sites
to those pins are in the last window. A whole sign-off run on run D's routed layout,
stopped after 19 minutes, had failed one item by then, ``electrical``: ``fail port_buffers: 8
ports meet logic with no buffer or pad between: scan_out[0], ...``, with setup
+57.9 ps and hold +11.3 ps. Run E keeps the port buffers, and is the flow of
commit f2c83ae. Run C ended with about 2,300 more cells than the
others, and its cause was not read.

The flow
--------

The flow of commit f2c83ae:

* The floorplan puts each return stage's registers and gates on its window's
  sites, and the 48 row-crossing registers beside the end tile where their
  signal arrives: 46 of ``u_east`` on a window-sized area east of ``u_tile_7``,
  and ``buffer_empty_status`` and ``u_west.buffer_empty_input`` on the trunk
  sites west of ``u_tile_0``. Every free site of each window is then covered by
  hard blockages through global placement.
* Before legalization every cell that global placement left over the tile row
  goes back to the edge of its own zone, and the windows' blockages are
  removed, so that the ties, the repeaters of nets that cross a tile, repair
  and the clock trunk can use them.
* The scan outputs' port buffers go to the east zone beside ``u_tile_7``, and
  the nets from the tile's scan-out pins to them are kept from repair.

The floorplan check counts every window's cells by kind. Taps, the ties,
clock buffers, the return stage's registers, gates and the buffers that
repair puts between them, and repeaters of nets that cross a tile may stand
there; a row-crossing register away from its end tile and any other cell fail
it. ``make floorplan-selftest`` runs the check on the bad cases of
``tests/cases/floorplan``: the windows case, with a gate of the west zone and a
row-crossing register in a window beside an allowed repeater, fails
``window_cells`` and ``crossing_registers`` as its list expects (3 cases
passed, 0 failed).

Counts on the routed top of commit f2c83ae, by channel (``u_tile_k`` to
``u_tile_k+1``), from the floorplan check on its routed DEF:

=======  ===  ===  =====  ======  ========  ========  =====
channel  tap  tie  clock  return  repeater  crossing  other
=======  ===  ===  =====  ======  ========  ========  =====
0        96   3    4      96      157       0         0
1        96   3    10     96      137       0         0
2        96   3    4      96      137       0         0
3        96   3    5      96      141       0         0
4        96   3    7      99      300       0         0
5        96   3    9      96      143       0         0
6        96   3    9      89      145       0         0
all      672  21   48     668     1160      0         0
=======  ===  ===  =====  ======  ========  ========  =====

The check of the placed DEF, which ``make ci`` runs, passed 22 of 22 items.

The routed top of commit f2c83ae against the one of commit e007751, which
kept its windows open (sign-off figures from each one's whole sign-off run,
run record Top sign-off; the window counts from the floorplan check of this
commit on each routed DEF; the others from the flow and ``make measure``):

=======================================  ==================  ==================
figure                                   e007751             f2c83ae
=======================================  ==================  ==================
setup WNS at SS, global route            +22.6 ps            +53.8 ps
core clock skew at global route, SS/FF   63.0 / 62.5 ps      56.7 / 53.0 ps
overflow at global route                 2 tracks            9 tracks
setup slack at SS, sign-off              +21.6 ps            +61.2 ps
hold slack at FF, sign-off               +12.8 ps            +13.0 ps
static IR drop, sign-off                 1.45%               1.46%
core insertion at SS (measure)           322.6 ps            350.0 ps
core skew at SS (measure)                36.1 ps             43.3 ps
AXI insertion at SS (measure)            336.7 ps            380.7 ps
SLVT share (measure)                     7.0%                10.3%
routed cells                             29,152              28,934
row-crossing registers in the windows    48                  0
other cells in the windows               501 (with return-   0
                                         stage gates one
                                         window east of
                                         their stage)
verdict                                  SIGNOFF PASS        SIGNOFF PASS
=======================================  ==================  ==================

Insertion grew by about 28 ps at SS because the tree builder put one more
buffer level between the root and the tiles' clock pins (five against four,
about 22 ps), and the registers are balanced to the tiles' registers. Every
figure stays inside its limit: insertion 600 ps, skew 100 ps, IR drop 1.5%.
