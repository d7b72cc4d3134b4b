ECO of release 1.2: weight-set status
=====================================

Release 1.2 adds STATUS.WT_DONE and the count WT_SETS to the register file
(specification, section Weight-set status). The change is made as an ECO on
the routed release 1.1 top, so that the tile and the top's floorplan, pins and
clock tree stay as they were signed off. The release 1.1 sources and scripts
stay in place and ``make`` rebuilds the release 1.1 databases from them. The
RTL, model, bench and proof changes are patches in ``eco/weight_status/``,
which ``make eco-source`` applies to a copy under
``build/eco/weight_status/src``. The ECO itself is one script a step in the
same folder, run by ``make eco-gds LEVEL=rls_top``.

Start
-----

The start is the routed release 1.1 top after its repair on the extracted
routes and before fill (``build/rls_top/final/repaired.odb``, written as
``build/eco/weight_status/start/rls_top.def``). Sign-off's ``[frozen]`` check
counts a removed start cell, and fill has to make room for the new cells, so a
start after fill would have counted every removed filler. A trial of the
``[frozen]`` check, with a configuration outside the repository, of the
release 1.1 final DEF against this start read
``cells_added=0`` with 116,975 fillers added, so fillers are not counted as
added cells either.

Estimate
--------

``make eco-estimate`` synthesizes the register file alone under the top's
constraints, before and after the patch:

=========  ===========  =======  =====
Figure     Release 1.1  Patched  Added
=========  ===========  =======  =====
cells      855          963      108
registers  198          219      21
area       115.124      128.800  13.676 um²
=========  ===========  =======  =====

The sign-off configuration (``signoff/rls_top_weight_status.toml``) bounds
``cells_added`` at twice the estimate, 216, and ``cells_moved`` and
``cells_removed`` at 0.

Steps
-----

``logic``
   Builds the change by hand from kit cells, with the inputs taken at the
   outputs of their release 1.1 registers, which hold them inverted. The 21 new
   registers are SDFHx1 scan flip-flops named as synthesis names them
   (``u_register_file.wt_sets[0]$_DFF_P_`` and so on): three for the copy of
   ``core_rst_n``, one for the empty flag's previous value, WT_DONE and the 16
   bits of WT_SETS. The count has a ripple carry of 15 OR gates. The read mux
   change is an AO21 at the D pin of each of ``acknowledge_data[15:0]`` (an
   AO221 for bit 5), whose OR input takes the release 1.1 net, because word
   0x012 and STATUS bit 5 read 0 in release 1.1. 105 cells, 16.42 um², 139 nets
   touched, and no cell removed or resized.
``place``
   Locks every release 1.1 cell, starts each new gate at the mean of the cells
   it connects to and each new register among the register file's event
   counters, legalizes the new cells into free sites and gives the old cells
   their status back. The largest move from the start point was 6.7 um.
``clock``
   Joins each new register to the nearest of the seven clock leaves of the
   register file's event counters that holds fewer than the tree's cluster
   size of 30 sinks. Six leaves end at 30 sinks and one at 31.
``scan``
   Gives each new register the scan enable of its nearest scan flip-flop and
   stitches all 21 into chain 5, ahead of
   ``u_register_file.updates_sent[12]``, in the order of a nearest-neighbour
   walk.
``route``
   Destroys the wires of the 152 touched nets, routes them again in a session
   of edits of the global router, and routes in detail, which ended with 0
   violations after four passes. It then holds every other cell and net with
   dont_touch and repairs on the extracted routes (hook
   ``tools/hooks/eco_route.tcl``) with a setup margin of 30 ps, which swapped
   the threshold of ten new cells and added 2 hold buffers.
``final``
   Places fillers again, checks placement, DRC and antennas, and writes the
   DEF, the netlists, the SPEF and the figures. ``eco-gds`` streams the GDS.

The whole ECO, from the start database to GDS, runs in about a minute at 8
threads.

.. code-block:: text

   logic: 105 cells added (21 registers), 16.417 um2, 139 nets touched
   [WARNING DPL-9537] On the routed layout 13 cell(s) moved over 12 rows,
     u_register_file.wt_done$_DFF_P_ by 6.7 um, since no place was free nearer.
   clock: 21 registers joined 7 leaves
   scan: 21 flops ahead of u_register_file.updates_sent\[12\]$_DFFE_PP_
   route: 152 nets touched
   [INFO RCX-0910] Routed: setup slack -91.175, total -271.611, hold slack 14.005
   [INFO RCX-0911] Round 1 kept: setup slack 29.821, total 0.000, hold slack 14.005
   [INFO RCX-0911] Round 2 kept: setup slack 42.300, total 0.000, hold slack 14.005
   final: 107 cells added (21 registers), 16.563 um2, 154 nets touched

The worst path of the first route ran from ``buffer_empty_status`` through the
carry to ``u_register_file.wt_sets[15]``. The repair swapped ten cells of that
path, in the rise detector and the carry, nine to LVT and one to SLVT.

Result
------

.. image:: pictures/rls_top_eco_cells.png
   :width: 100%
   :alt: the cells of the register file's corner of the top, the ECO's 107 in
         red among the release 1.1 cells in grey

The picture shows the cells within 8 um of the ECO's cells, drawn from the
final DEF by ``make eco-picture LEVEL=rls_top``: the 107 added cells in red,
the rest in grey, fillers and taps left out. The new registers sit among the
event counters in the west of the register file, the read mux's AO21 cells
beside ``acknowledge_data`` in its middle.


The sign-off run of the ECO'd top with ``--record`` at commit 7096484 ended in
SIGNOFF PASS, with 30 checks passed, and wrote its figures to
``runs/signoff.csv``. A run on the same layout just before it, without
``--record``, had passed every check but ``record``, which had no row yet. The
``[frozen]`` figures:

.. code-block:: text

   SIGNOFF PASS rls_top_weight_status: 30 passed; not applicable: antenna, rebuilt, faults, record



=================  =====
Figure             Value
=================  =====
cells_added        107
cells_removed      0
cells_resized      0
cells_moved        0
nets_rerouted      179
=================  =====

179 nets were rerouted against the 154 that the ECO touched, because the
detailed router moves neighbouring wires to make way. No release 1.1 cell
changed its master, as a comparison of the start and final DEFs also showed.

.. list-table:: Release 1.1 top against the ECO'd top, sign-off
   :header-rows: 1

   * - Figure
     - Release 1.1 (record run at 7630012)
     - Release 1.2
   * - setup, func, SS
     - +49.2 ps
     - +49.2 ps
   * - hold, func, SS
     - +33.8 ps
     - +33.8 ps
   * - setup, func, FF
     - +292.2 ps
     - +291.5 ps
   * - hold, func, FF
     - +13.9 ps
     - +13.7 ps
   * - setup, shift, SS
     - +1,778.5 ps
     - +1,778.5 ps
   * - hold, shift, SS
     - +33.8 ps
     - +33.8 ps
   * - setup, shift, FF
     - +1,892.2 ps
     - +1,892.2 ps
   * - hold, shift, FF
     - +13.9 ps
     - +13.7 ps
   * - worst setup of the new paths, SS
     - none
     - +53.9 ps (``wt_sets[15]``), +57.3 ps (``acknowledge_data[15]``)
   * - power (TT, workload)
     - 118.10 mW
     - 118.13 mW
   * - static drop, VDD and VSS
     - 0.97%, 0.93%
     - 0.97%, 0.93%, at the same node in ``u_tile_6``
   * - cell area
     - 4,481.9 um²
     - 4,498.5 um²
   * - placed cells
     - 28,483
     - 28,590
   * - wire length
     - 254,651 um
     - 255,532 um
   * - scan chain 5
     - 5,728 flip-flops, not inverting
     - 5,749 flip-flops, inverting
   * - synthesized cells (sign-off's ``files.synth``)
     - 23,614
     - 23,690

The worst hold path at FF moved from a scan link in the east zone (+13.9 ps)
to one in the west zone, ``u_west.u_search.dwell_2[1]`` to ``dwell_1[1]``
(+13.7 ps). Neither is a net of the ECO. The tile is not changed, and its hold
slack stays +6.3 ps (its record run at 7630012).

The own checks on the ECO'd top, on the same layout, at commit 7096484 or its
parent:

- flat timing (``make eco-flat-timing``): 1,922 of 1,922 figures within 10 ps,
  largest difference 2.6 ps, as on release 1.1;
- scan shift (``make eco-scan-sim``): 46,231 bits through the 8 chains, none
  wrong, chain 5 inverting;
- four-state simulation (``make eco-xprop``) of the routed netlist with the
  routed tile: 51,805 checks passed and none failed, with the scan outputs left
  out; of the patched RTL: 55,790 passed and none failed;
- clock measurement (``make eco-measure``): 14 of 14, with the figures of
  release 1.1 (core clock insertion 330.5 ps at SS, skew 56.1 ps, AXI clock
  355.8 ps, SLVT share 10.0%), but the AXI clock's skew at SS of 1.4 ps (1.3);
- floorplan check (``make eco-floorplan-check``): 22 of 22, utilization 53.7%
  from the release 1.1 placed area of 4,211.7 um² and the 16.6 um² that the ECO
  adds, over 7,875.2 um² of rows;
- ``make handoff``: 11 checks passed, among them ``release``, whose LEF of the
  ECO'd top equals the one written from the release 1.1 top.

Failed on the way
-----------------

- The first clock step stopped with every counter leaf at 30 sinks. Placed
  beside its logic, the new registers lay 20 to 50 um from those leaves, and
  the leaves had room for 20 of the 21 within the cluster size. The registers
  now start among the counters, and the leaf with the fewest sinks takes a
  register once all are full.
- Sign-off's ``[frozen]`` check stopped reading the ECO'd netlist: a cell and
  a net were both named ``u_register_file.eco_address_lower``, which the
  netlist reader refuses. The nets now end in ``_net``.
- The four-state simulation of the routed netlist failed 707 checks on
  ``scan_out``, which shows the last register of each chain, and that register
  has no reset. The release 1.1 routed netlist failed the same 707, so the
  netlist run now leaves the scan outputs out (``+scan_free``). The RTL run
  still checks them.
- The GDS rule read only the final DEF, whose date make did not see change
  after a rerun of the final step, and the GDS stayed older than the DEF. It
  now also depends on the final database.
- At the release 1.1 repair margin of 5 ps the first route's repair left the
  new carry path at +12 ps by the layout tool's timer. The ECO's margin is 30
  ps (``eco/weight_status/settings.mk``), after which it read +42.3 ps and
  sign-off +53.9 ps.

Not checked
-----------

- No mutant of the sign-off draw fell in the new logic, so its mutant figures
  say nothing about the new checks. Hand mutants of the new logic against the
  patched bench are listed in the release 1.2 record.
- The scan enable of the new registers is timed only by the flow's own setup
  and hold repair, as for every scan flip-flop.
