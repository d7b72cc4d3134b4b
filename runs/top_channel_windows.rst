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

A trial flow placed the return-stage gates with their registers, put the 48
row-crossing registers by script beside the tile where their signal arrives,
covered every free site of the windows with hard blockages through global
placement, and moved cells that placement left over the tile row back to their
zone before detailed placement. The floorplan check gained a count of each
window's cells by kind that fails on row-crossing registers and other logic,
and a case that it fails on. Soft blockages were tried first and did not hold:
the legalizer moved 118 cells into the windows.

The trial reached global route but missed two limits, so it is not in the flow:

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
zone, which met at placement and missed once the tree was built. The core
reset from ``u_core_reset_sync`` missed u_tile_6 and u_tile_7 by 25 and 50 ps,
since the synchronizer no longer sits mid-row and its net now crosses the row
in one cycle. The tile clock pins arrived 16 to 29 ps later, and the cause was
not found. The windows therefore still hold other logic, and the item stays
open with three next steps: move back the buffers and inverters whose nets
cross no tile, give the core reset a designed site or repeater plan across the
row, and find why the trunk arrived later before skew is judged again. IR drop
and the route stage were not run on the trial.
