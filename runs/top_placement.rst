Top placement on the tile's placed views
========================================

The top was floorplanned and placed (``make place LEVEL=rls_top``, 8 threads)
on the tile's abstract LEF and its slow, typical and fast timing views, each
written from the placed tile in a session of its own. The views carry ideal
clocks, so they are estimates.

The first run read -587.9 ps of setup at the slow corner (TNS -79,497 ps). Its
worst paths ran from the ``scan_en`` port, which the layout leaves free so
that it gets a buffer tree, into the tiles' ``scan_en`` pins, timed in one
core-clock cycle. ``scan_en`` changes only between shift and capture on the
10 ns scan clock, so layout gives it ten cycles of the capturing clock; sign-off
holds it by case analysis in each mode. The next worst paths ran from
``scan_in`` into the east zone, because the chains were cut column by column
and a chain could start across the row from its scan input; each chain now
takes its share of the west zone's flops first. The remaining paths were the
synchronized core reset into the east zone's synchronous resets and the weight
buffer's empty flag into the sequencer, both across the 600 um row. Setup
repair without pin swaps or cloning closed them.

=================================  =========  ==========  =================================
change                             WNS (ps)   TNS (ps)    worst path
=================================  =========  ==========  =================================
tile views only                    -587.9     -79,497     scan_en into the tiles
scan_en given ten cycles           -294.9     -4,254      core reset into the east zone
chains start in the west zone      -231.3     -15,608     core reset into the east zone
setup repair                       +57.8      0
=================================  =========  ==========  =================================

The placed top has 25,514 cells at 53.1% utilization by the plan's definition,
9.2% SLVT and 8 chains of 753 to 755 of its own flops, and passes the
floorplan check (20 of 20) and the early sign-off checks. Hold reads -5.1 ps at
the fast corner before any hold repair.

Setup repair closed the row-crossing paths by placing about 106 flops and 165
other cells in the channel windows, which are reserved for the clock trunk's
buffers and the return-bus registers. Those paths need registers at the
crossing in the RTL before the clock tree is built. The tile's views also
carry a minimum period of 1060.6 ps and pulse widths from the unbuffered clock
pin; they must be written again from the tile after its clock tree and routing.

Row-crossing signals registered
-------------------------------

The synchronized core reset, the weight-set signals (``ws_start``,
``ws_duplicates``, ``ws_delays``) and the weight buffer's empty flag are now
registered where they arrive at the far side of the row (commits 277cbaa,
3548d59, a928db0 and 278e5b8), and the weight unit uses the held set values
instead of copies of its own. Setup now meets before repair.

=============================  ==================  ==================
                               before (5ffcb29)    after (19ecb27)
=============================  ==================  ==================
WNS before setup repair        -320.8 ps           +19.1 ps (trial)
placed WNS / TNS               +57.8 / 0 ps        +49.7 / 0 ps
fast-corner hold WNS           -5.1 ps             -5.0 ps
cells                          25,514              25,621
=============================  ==================  ==================

The figure before repair comes from a trial build in its own folder on the
tile views of the time; the placed figures come from ``make place
LEVEL=rls_top`` on the named commits. About 100 of the top's own flops and 90
other cells still sit in the channel windows: registers whose two ends lie at
opposite ends of the row have the same wire length anywhere along it, and
global placement moves them into the only free sites along the row. Placing
the crossing registers by script at the zone edges, as the return-bus stages
are placed, is the next step.
