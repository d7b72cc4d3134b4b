Metal-only change of release 1.4: STATUS.MOVE_REJECTED and revision 0x02
=========================================================================

Release 1.4 adds the sticky flag STATUS[6] MOVE_REJECTED and raises the metal
revision in ID[7:0] to 0x02 (interface specification, registers STATUS and
ID). The change is made in M1 to M4 and V1 to V3 alone, on spare cells of the
routed and filled release 1.3 top, which ``make`` rebuilds byte for byte. The
tile is not touched. The release 1.3 sources stay in place. The RTL, model,
case, bench and proof changes are patches in ``eco/move_rejected/``, which
``make eco-source LEVEL=rls_top`` applies to a copy under
``build/eco/move_rejected/src``. The change itself is one script a step in the
same folder (``start``, ``logic``, ``route``, ``final``), run by ``make eco-gds
LEVEL=rls_top`` in about 40 s at 8 threads.

Spares used
-----------

The spares were chosen on the release 1.3 database before the RTL patch was
written. The start step lists every cluster with its free cells and, for each
chosen cluster, the sum of distances (x plus y) from the cluster's centre to
the drivers of the release 1.3 nets that it taps and to the clusters chosen
before it (``eco/move_rejected/spares.txt``). u_spare_3 lies in the register
file, 57.2 um from the 11 points that the flag and its read join. One cluster
has too few NAND2 and NOR2 gates for the whole change, so the fall of
REBUILDING goes to u_spare_7, beside the sequencer's REBUILDING and
LAST_ACCEPTED registers (86.9 um against 151.1 um for the next free cluster,
u_spare_2).

=================  =====================================================  ==============================
Cluster            Cells used                                             Function
=================  =====================================================  ==============================
u_spare_7          u_flop_0, u_ao21, u_nand2_0, u_nor2_0, u_nand2_1        REBUILDING of the cycle before
                                                                          (reset with the register file)
                                                                          and the fall with
                                                                          LAST_ACCEPTED at 0, masked by
                                                                          ``east_reset_n[0]``
u_spare_3          u_flop_0, u_inv_0, u_aoi22, u_nand2_0, u_nand2_1,       the flag with its W1C clear
                   u_nor2_0, u_nor2_1, u_ao21                             and reset, and its read into
                                                                          ``acknowledge_data[6]``
u_revision         u_rev_lo_0 for bit 0, u_rev_hi_1 for bit 1              revision 0x02
=================  =====================================================  ==============================

Each flop holds the complement of its register, since a spare flop has only
QN and no reset pin. The patched RTL brings out the used flops' D and QN
(``rls_spare_cluster_flop_0``), so that the equivalence checks pair them by
name (design review R25). The flops keep their places on their scan chains
and clock leaves.

.. image:: pictures/rls_top_move_rejected.png
   :width: 60%
   :alt: the register file's corner of the changed top: the used spare cells of
         u_spare_7 (top) and u_spare_3 (bottom) in red, free spares in orange,
         the revision cells in green, and the wiring of the touched nets in blue

The picture (``make eco-picture LEVEL=rls_top``, from the final DEF) shows x
60 to 92 um and y 2 to 38 um: the used spares in red, the free ones in orange,
the revision cells in green, and the touched nets' wiring in blue, darker for
higher layers. The long vertical runs between the two clusters are the reset
and mask taps going up to u_spare_7 and the fall going down to u_spare_3.

Touched nets
------------

The change taps ten nets of release 1.3 and uses eleven spare output nets,
and it changes the two revision nets and the two open nets of their other tie
cells, the read value's net
(``u_register_file._0315_``, which now enters the spare AO21) and the two tie
nets that the used inputs leave. All 29 were wired within M1 to M4 in release
1.3 (``spares.txt``), so each is routed again whole within M1 to M4, and no
net with wiring above M4 is touched (design review R23).

=================================  ================================================  ==================
Net (driver)                       Carries                                           1.3 wiring
=================================  ================================================  ==================
net4013 (hold4012)                 register file reset, inverted                     M1 to M3
net541 (rebuffer541)               register file reset                               M1 to M4
_0793_ (st_rebuilding QN)          REBUILDING, inverted                              M1 to M3
u_west.u_sequencer._0860_          LAST_ACCEPTED                                     M1 to M3
u_register_file._0821_             ``east_reset_n[0]``                               M1 to M4
u_register_file._0680_             write of STATUS with byte 0's strobe, inverted    M1 to M4
u_register_file._0010_             write data bit 6, inverted                        M1 to M3
u_register_file._0134_             address bits 1 and 0 other than 2                 M1 to M4
u_register_file._0158_             address 0x001, 0x002, 0x010 or 0x011              M1 to M3
u_register_file._0315_             read value bit 6 of release 1.3                   M1 to M4
revision[0], revision[1]           ID bits 0 and 1                                   M1 to M3
u_revision._01_, u_revision._06_   the other tie cells' open outputs                 none
u_spare_3._01_, u_spare_7._01_     the used flops' QN (also their scan links)        M1 to M4, M1 to M3
u_spare_3._03_, u_spare_7._03_     the clusters' tie nets                            M1 to M3
eleven spare outputs               the new logic                                     none
=================================  ================================================  ==================

After the change every touched net lies within M1 to M4
(``build/eco/move_rejected/final/touched.txt``), and the sign-off's
``[frozen]`` check passed its 16 items, the layers from V4 up among them. The
hand-off's layer-by-layer XOR of the release 1.3 and 1.4 GDS files lists M1,
V1, M2, V2, M3, V3 and M4 as changed and nothing below M1 or from V4 up
(``flow/handoff/masks.py``):

.. code-block:: text

   PASS 19/0 M1: changed, 89 shapes and vias, 0.0000 um2 of shapes
   PASS 20/0 M2: changed, 460 shapes and vias, 0.7092 um2 of shapes
   PASS 21/0 V1: changed, 89 shapes and vias, 0.0000 um2 of shapes
   PASS 25/0 V2: changed, 211 shapes and vias, 0.0000 um2 of shapes
   PASS 30/0 M3: changed, 570 shapes and vias, 2.7642 um2 of shapes
   PASS 35/0 V3: changed, 185 shapes and vias, 0.0000 um2 of shapes
   PASS 40/0 M4: changed, 257 shapes and vias, 2.6091 um2 of shapes
   changed: M1 M2 V1 V2 M3 V3 M4
   masks: 43 passed, 0 failed

Routing within M1 to M4
-----------------------

The route step gives the touched nets guides on M2 to M4 only, but the
router took its own way where M2 to M4 are crowded: on the first route 12 of
the 27 nets climbed to M5, and some to M6 and M7, for the vertical runs
between the two clusters and for short hops in the register file. The
register file's routing is dense on M2 to M4, and release 1.3 routed its own
longer nets on M5 and M6 there. Four ways failed before one served:

* Capping the router's top layer at M4 reroutes every net with wiring above
  it, and stopped on the tiles' pins, which lie on M5 (69,850 violations, then
  DRT-0073).
* Routing the touched nets first, with every other net held dont_touch, kept
  the other nets but not the layers: 12 nets still climbed.
* Blocking each V4 cut that a touched net took and routing those nets again
  did not converge: after 12 rounds and 857 blocked cuts, 9 nets still found a
  new way up.
* A V4 blockage over the register file's corner kept the touched nets within
  M1 to M4, but the router then moved the wires of 1,186 other nets to make
  way, dont_touch or not, and changed their M5 and V4 shapes.

The route step now fixes the wiring of every other net (wire type FIXED, with
dont_touch) for the route and blocks V4 over the touched nets' pins and 10 um
around them, leaving out each shape of release 1.3 on M4 and M5 and 0.05 um
round each V4 cut, so that no existing wire meets the blockage and no new cut
fits beside one. The router then routed the touched nets within M1 to M4 with 0
violations in 1.7 s, and a comparison of the DEF before and after found
exactly the touched nets changed. The blockage and the fixed marks are
removed before the database is written.

Timing
------

The sign-off figures before (release 1.3 top, record run at ec18719) and
after the change:

=========================  ====================  ====================
Figure (sign-off)          Release 1.3           Release 1.4
=========================  ====================  ====================
setup, func, SS            +72.1 ps              +72.1 ps
setup, func, FF            +319.3 ps             +319.3 ps
setup, shift, SS           +1,775.4 ps           +1,775.4 ps
setup, shift, FF           +1,891.5 ps           +1,891.5 ps
hold, func, SS             +37.3 ps              +37.3 ps
hold, func, FF             +7.0 ps               +7.0 ps
hold, shift, SS            +37.3 ps              +37.3 ps
hold, shift, FF            +4.2 ps               +4.2 ps
power (TT, workload)       118.121 mW            118.121 mW
static drop, VDD           1.00%                 1.00%
wire length                239,333 um            239,481 um
synthesized cells          24,118                24,089 (patched RTL)
=========================  ====================  ====================

Release 1.3's column is its record run at ec18719, and release 1.4's the
whole sign-off run of ``signoff/rls_top_move_rejected.toml`` with ``--record``
at commit ba7c1b8, which ended in SIGNOFF PASS with 30 checks passed, the
``[frozen]`` items and the goals of no cell added, removed, moved or resized
among them, and wrote its figures to ``runs/signoff.csv``. The worst paths are
those of release 1.3, so the new logic's paths lie inside the margins. The
top's hold at FF in shift mode stays at +4.2 ps, on the same input path
(``s_axi_wdata[11]``). Flat timing with the tile's views on the changed top
(``make eco-flat-timing``) passed 1,922 of 1,922
pins and paths, with a largest difference of 1.6 ps, as in release 1.3.

The sign-off's ``[frozen]`` figures read 0 cells added, removed, moved or
resized and 27 nets rerouted: the 29 touched nets less the two open revision
nets, which have no wiring.

.. code-block:: text

   PASS  frozen       16 of 16 items passed, 140 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS rls_top_move_rejected: 30 passed; not applicable: antenna, rebuilt, faults, record

What failed on the way
----------------------

* The first choice rule, the nearest cluster to the centre of a cluster's
  taps, put u_spare_3 first for both halves, because the reset and mask taps
  of the fall lie in the register file. The rule is now the sum of distances
  to each tapped driver and to the clusters chosen before, which puts
  u_spare_7 second.
* The sign-off command could not read the release 1.3 database for its
  ``[frozen]`` start (a newer database schema than its own), so the start is
  the release 1.3 top's final DEF, written from that database.
* The first layout of the change left the two tie cells that the revision
  bits leave without a net on their outputs. Sign-off's ``[frozen]`` check
  passed, but its figures counted them as 2 removed cells, and the goal of
  none removed failed. The logic step now swaps each moved bit's net with the
  open net of its other tie cell, as release 1.3 had them.
* The first mask list flattened both tops and took 26 minutes. It now
  compares cell by cell, with the routing vias as placed cells, in under a
  minute.
* The routing attempts above.

Not checked
-----------

* The change's timing is checked by sign-off and flat timing, not repaired:
  no spare buffer or inverter was needed, and none was used for timing.
* The mask list compares the two GDS files that ``make`` writes. A mask
  shop's own fracturing is not modelled.
