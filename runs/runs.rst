Runs
====

One row for each run that decided something. Setup and hold slacks carry 5%
derates and the specification's uncertainty (setup at the slow corner, hold at
the fast corner), at the stage that the row names: with ideal clocks at
placement, on estimated wires at global route, on the route stage's own
extraction after detailed route, and on sign-off's extraction in a sign-off
run. Overflow counts tracks over the share of each layer held back at global
route; DRC counts the router's markers after detailed route, or sign-off's
verdict.

.. list-table::
   :header-rows: 1
   :widths: 16 8 10 14 9 10 9 8 6 14

   * - Run (record)
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells, cell area
   * - first synthesis (first_synthesis.rst)
     - tile
     - e14d156
     - synthesis
     - -73 (estimate)
     - -3,056
     - not run
     - n/a
     - n/a
     - 14,578, 2,409 um2
   * - first synthesis (first_synthesis.rst)
     - top
     - e14d156
     - synthesis
     - 0 (estimate)
     - 0
     - not run
     - n/a
     - n/a
     - 27,756 with 13 macros, 5,736 um2
   * - first placement (tile_placement.rst)
     - tile
     - 4fd8b71
     - detailed placement
     - -30.1
     - -53.1
     - -47.9
     - n/a
     - n/a
     - 15,209, 2,780 um2
   * - RTL timing fixes (tile_placement.rst)
     - tile
     - 2ddd786
     - detailed placement
     - +7.1
     - 0
     - -48.4
     - n/a
     - n/a
     - 15,388, 2,883 um2
   * - micro-rotation trial (micro_rotations.rst)
     - tile
     - 406b248
     - synthesis at M = 16, 17, 18
     - -73, -70, -71 (estimate)
     - not read
     - not run
     - n/a
     - n/a
     - 14,578, 15,004, 15,693
   * - M = 18, core sized for 58% placed
     - tile
     - 89a6f77
     - detailed placement
     - -60.6
     - -537.6
     - -48.3
     - n/a
     - n/a
     - 16,784, 3,114 um2
   * - top on the tile's placed views (top_placement.rst)
     - top
     - 5ffcb29
     - detailed placement
     - +57.8
     - 0
     - -5.1
     - n/a
     - n/a
     - 25,514, 4,154 um2
   * - synthesis margin (tile_placement.rst)
     - tile
     - fe23c06
     - detailed placement
     - +37.5
     - 0
     - -48.1
     - n/a
     - n/a
     - 17,645, 3,190 um2
   * - row-crossing signals registered (top_placement.rst)
     - top
     - 19ecb27
     - detailed placement
     - +49.7
     - 0
     - -5.0
     - n/a
     - n/a
     - 25,621, 4,180 um2
   * - clock tree and global route (tile_clock_tree.rst)
     - tile
     - aa9051c
     - global route
     - +23.0
     - 0
     - +10.1
     - 602 tracks on 419 edges, over the 25% held back
     - n/a
     - 18,870
   * - clock tree and global route (top_clock_tree.rst)
     - top
     - e9a75c7
     - global route
     - +31.1
     - 0
     - +10.2
     - 2 tracks on 2 edges, over the held-back share
     - n/a
     - 27,364
   * - tile detailed route (tile_route.rst)
     - tile
     - f4164c2
     - GDS
     - +28.3
     - 0
     - +11.0
     - 602 tracks at global route
     - 0
     - 19,139
   * - tile sign-off (tile_signoff.rst)
     - tile
     - 536d74f
     - whole sign-off run, SIGNOFF OPEN
     - +43.0
     - 0
     - +10.6
     - n/a
     - pass
     - 17,027 synthesized, 3,358 um2
   * - top on the routed tile's views (top_route.rst)
     - top
     - f4164c2
     - GDS
     - +42.3
     - 0
     - +10.9
     - 4 tracks at global route
     - 0
     - 27,878
   * - reset bypass from kit cells (top_route.rst)
     - top
     - 04085ce
     - GDS
     - +57.5
     - 0
     - +13.3
     - 18 tracks at global route
     - 0
     - 28,210
   * - top supply grid for 1.5% drop (top_signoff.rst)
     - top
     - 86b9bcf
     - GDS
     - +50.8
     - 0
     - +13.3
     - 19 tracks at global route
     - 0
     - 28,336
   * - own cells by unit (top_cells.rst)
     - top
     - 82256f6
     - synthesis
     - -70.5 (estimate)
     - -1,657
     - not run
     - n/a
     - n/a
     - 23,553 with 13 macros, 3,540 um2 own
   * - closed channel windows, trial (top_channel_windows.rst)
     - top
     - not committed (on 56772c2)
     - global route
     - -53.6
     - -545.9
     - +10.5
     - 10 tracks at global route
     - not run
     - 27,776
   * - top rebuilt for R13, whole sign-off (top_signoff.rst)
     - top
     - f348927
     - GDS, SIGNOFF PASS
     - +21.6
     - 0
     - +12.8
     - not read
     - 0
     - 29,152
   * - tile on the corrected limits, whole sign-off (tile_signoff.rst)
     - tile
     - 748eff1
     - GDS, SIGNOFF PASS
     - +43.0
     - 0
     - +10.6
     - not read
     - 0
     - 19,139
   * - closed channel windows, runs A to E (top_channel_windows.rst)
     - top
     - f2c83ae (run E)
     - global route
     - +53.8
     - 0
     - +10.4
     - 9 tracks at global route
     - not run
     - 28,202
   * - closed channel windows, whole sign-off (top_signoff.rst)
     - top
     - f2c83ae
     - GDS, SIGNOFF PASS
     - +61.2
     - 0
     - +13.0
     - 9 tracks at global route
     - 0
     - 28,934
   * - make signoff from a clean checkout (make_signoff.rst)
     - both
     - 700644e
     - GDS, SIGNOFF PASS at both levels
     - tile +43.0, top +21.6
     - 0
     - tile +10.6, top +12.8
     - not read
     - 0
     - 19,139 and 29,152
   * - release 1.0, make signoff RELEASE=1 on a fresh clone (release_1_0.rst)
     - both
     - 9d3c5c5
     - GDS, SIGNOFF PASS at both levels under the release bars
     - tile +43.0, top +61.2
     - 0
     - tile +10.6, top +13.0
     - not read
     - 0
     - 19,139 and 28,934
   * - make ci in three lanes (ci_time.rst)
     - both
     - 3729e4d
     - make ci, 16 of 16 passed in 966 s
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - SRAM port clocks gated (power_recovery.rst)
     - top
     - c98d501
     - GDS, sign-off power check 130.75 mW
     - +37.1
     - 0
     - +14.0
     - not read
     - 0
     - 28,835
   * - tile rings (power_recovery.rst)
     - tile
     - 8a1edd4
     - GDS, sign-off power check 11.66 mW
     - +32.1
     - 0
     - +10.3
     - not read
     - 0
     - 18,703
   * - chain input gates, two trials (power_recovery.rst)
     - tile
     - not committed
     - detailed route, stopped unconverged
     - not read
     - not read
     - not read
     - not read
     - 7 to 13
     - not read
   * - first whole runs of the 1.1 layouts (power_recovery.rst)
     - both
     - d3ab594
     - tile SIGNOFF FAIL (rtl, clocks); top setup failed, run stopped
     - tile +39.9, top -434.7
     - tile 0, top not read
     - tile +9.5, top not read
     - not read
     - tile 0, top not run
     - 18,703 and 29,385
   * - weight-set delay registers held west (power_recovery.rst)
     - top
     - 97f50dd
     - GDS
     - +81.8
     - 0
     - +13.1
     - not read
     - 0
     - 28,242
   * - release 1.1 tile, whole sign-off with --record (release_1_1.rst)
     - tile
     - 5eb5f18
     - GDS, SIGNOFF PASS, 11.39 mW
     - +32.3
     - 0
     - +7.2
     - not read
     - 0
     - 18,697, 3,391 um2
   * - release 1.1 top, whole sign-off with --record (release_1_1.rst)
     - top
     - ca0361c
     - GDS, SIGNOFF PASS, 118.49 mW
     - +93.6
     - 0
     - +12.9
     - not read
     - 0
     - 28,667, 4,526 um2
   * - release 1.1, make signoff RELEASE=1 on a fresh clone of the first release commit (release_1_1.rst)
     - both
     - fe195a1
     - SIGNOFF PASS at both levels under the release bars; flat timing stopped on a missing view figure
     - tile +32.3, top +93.6
     - 0
     - tile +7.2, top +12.9
     - not read
     - 0
     - 18,697 and 28,667
   * - make ci beside the release run (ci_time.rst)
     - both
     - fe195a1
     - make ci, 14 of 16 passed in 1,380 s (tile floorplan utilization, equivalence inconclusive)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - release 1.1, make signoff RELEASE=1 on a fresh clone (release_1_1.rst)
     - both
     - 90260bd
     - GDS, SIGNOFF PASS at both levels under the release bars, 10 of 10 steps
     - tile +32.3, top +93.6
     - 0
     - tile +7.2, top +12.9
     - not read
     - 0
     - 18,697 and 28,667
   * - tile equivalence under golden_x: dont_care, five job trials (tile_equiv_utilization.rst)
     - tile
     - 2dbfb22
     - equivalence: EQUIVALENT in about 2 min with dont_care; inconclusive or stopped otherwise
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - tile synthesis aim 90% (tile_equiv_utilization.rst)
     - tile
     - 4c8707f
     - placement, utilization 58.7%
     - +31.4
     - 0
     - not read
     - not read
     - not read
     - 16,851 synthesized, 3,238 um2 placed
   * - release 1.1 tile, whole sign-off with --record on the aim-90% layout (release_1_1.rst)
     - tile
     - 7630012
     - GDS, SIGNOFF PASS, 11.35 mW
     - +31.7
     - 0
     - +6.3
     - not read
     - 0
     - 18,514, 3,392 um2
   * - release 1.1 top, whole sign-off with --record on that tile (release_1_1.rst)
     - top
     - 7630012
     - GDS, SIGNOFF PASS, 118.10 mW
     - +49.2
     - 0
     - +13.9
     - not read
     - 0
     - 28,456, 4,482 um2
   * - make ci on a fresh clone of the release commit (ci_time.rst)
     - both
     - 55ad7c2
     - make ci, 17 of 17 passed in 861 s
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - release 1.1, make signoff RELEASE=1 on a fresh clone (release_1_1.rst)
     - both
     - 55ad7c2
     - GDS, SIGNOFF PASS at both levels under the release bars, 10 of 10 steps in 64 minutes
     - tile +31.7, top +49.2
     - 0
     - tile +6.3, top +13.9
     - not read
     - 0
     - 18,514 and 28,456
   * - ECO of release 1.2 on the routed release 1.1 top (eco_weight_status.rst)
     - top
     - 7096484
     - GDS, the ECO's route stage with 0 router markers
     - +42.3 (route stage), +49.2 (sign-off)
     - 0
     - +14.0 (route stage), +13.7 (sign-off)
     - not read
     - 0
     - 107 cells added, 16.6 um2; 28,563 routed
   * - sign-off of the ECO'd top with --record (eco_weight_status.rst)
     - top
     - 7096484
     - GDS, SIGNOFF PASS (30 passed), figures written to runs/signoff.csv
     - +49.2
     - 0
     - +13.7
     - not read
     - 0
     - 23,690 synthesized, 28,590 placed, 4,498 um2
   * - make ci on a fresh clone, release 1.2 (ci_time.rst)
     - both
     - b455681
     - make ci, 21 of 21 passed in 1,090 s
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - release 1.2, make signoff RELEASE=1 on a fresh clone (release_1_2.rst)
     - both
     - bfccb18
     - GDS, SIGNOFF PASS for the tile and the ECO'd top under the release bars, 13 of 13 steps in 81 minutes; make handoff 11 checks
     - tile +31.7, top +49.2
     - 0
     - tile +6.3, top +13.7
     - not read
     - 0
     - 18,514 and 28,563
   * - make ci on a fresh clone after the release 1.2 record (ci_time.rst)
     - both
     - bd74bcb
     - make ci, 21 of 21 passed in 920 s
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - first tile layout of release 1.3, spare clusters packed without gaps (spare_cells.rst)
     - tile
     - flow of 8e2b52d without the gaps
     - detailed route stopped after 16 minutes, 4 to 15 markers left
     - +11.9 (global route)
     - 0
     - +7.4 (global route)
     - not read
     - 4 to 15
     - 18,931 at global route
   * - tile layout of release 1.3, four sites between spare cells (spare_cells.rst)
     - tile
     - 8e2b52d
     - GDS, 0 router markers
     - +28.2 (route stage)
     - 0
     - +5.9 (route stage)
     - not read
     - 0
     - 18,977 routed, 192 spare
   * - tile sign-off with --record, release 1.3 (spare_cells.rst)
     - tile
     - 8e2b52d
     - GDS, SIGNOFF PASS (27 passed), figures written to runs/signoff.csv
     - +32.6
     - 0
     - +8.6
     - not read
     - 0
     - 17,037 synthesized, 3,443 um2
   * - first top layout of release 1.3 (spare_cells.rst)
     - top
     - 8e2b52d
     - GDS, 0 router markers; the window check failed on four slew buffers of scan_out in a channel window
     - +91.6 (route stage)
     - 0
     - +11.0 (route stage)
     - 6 (M6)
     - 0
     - 31,181 routed
   * - top layout with the scan_out pins under u_tile_7 (spare_cells.rst)
     - top
     - 5dff136
     - GDS, 0 router markers, floorplan check 27 of 27
     - +58.4 (route stage)
     - 0
     - +13.0 (route stage)
     - not read
     - 0
     - 28,947 routed, 316 spare
   * - top sign-off with --record, release 1.3 (spare_cells.rst)
     - top
     - 5dff136
     - GDS, SIGNOFF PASS (29 passed), figures written to runs/signoff.csv
     - +72.1
     - 0
     - +4.2
     - not read
     - 0
     - 24,118 synthesized, 4,586 um2
   * - release 1.3, first make signoff RELEASE=1 on a fresh clone (release_1_3.rst)
     - both
     - a995b8f
     - GDS, 12 of 13 steps; the top's sign-off failed only its record check on release 1.2's rows
     - tile +32.6, top +72.1
     - 0
     - tile +8.6, top +4.2
     - not read
     - 0
     - 18,977 and 28,947
   * - release 1.3, make signoff RELEASE=1 on a fresh clone (release_1_3.rst)
     - both
     - ec18719
     - GDS, SIGNOFF PASS at both levels under the release bars, 13 of 13 steps in 67 minutes; make handoff 10 checks
     - tile +32.6, top +72.1
     - 0
     - tile +8.6, top +4.2
     - not read
     - 0
     - 18,977 and 28,947
   * - make ci on a fresh clone, release 1.3 (ci_time.rst)
     - both
     - ec18719
     - make ci, 17 of 17 passed in 737 s
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - first layout of the change of release 1.4, route with every other net fixed and V4 blocked (move_rejected.rst)
     - top
     - 2cdb5a6
     - GDS, 0 router markers, only the 27 touched nets changed; sign-off failed the goal cells_removed (2, the open revision tie cells)
     - +72.1
     - 0
     - +4.2
     - not read
     - 0
     - 28,947 routed, 0 added
   * - top sign-off with --record, release 1.4 change (move_rejected.rst)
     - top
     - ba7c1b8
     - GDS, SIGNOFF PASS (30 passed), frozen 16 of 16, figures written to runs/signoff.csv
     - +72.1
     - 0
     - +4.2
     - not read
     - 0
     - 24,089 synthesized, 28,947 routed, 0 added, removed, moved or resized
   * - release 1.4, make signoff RELEASE=1 on a fresh clone (release_1_4.rst)
     - both
     - 0f286e4
     - GDS, SIGNOFF PASS for the tile and the changed top under the release bars, 14 of 14 steps in 73 minutes; make handoff 11 checks, masks M1 to V3
     - tile +32.6, top +72.1
     - 0
     - tile +8.6, top +4.2
     - not read
     - 0
     - 18,977 and 28,947
   * - make ci on a fresh clone, release 1.4 (ci_time.rst)
     - both
     - 0f286e4
     - make ci, 21 of 21 passed in 707 s
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - first layout of release 1.5, top from the patched copy (release_1_5.rst)
     - top
     - working tree before 99f68fe
     - GDS; floorplan check 26 of 27, three register-file gates named inside two spare clusters
     - +44.8 (route stage)
     - 0
     - +11.5 (route stage)
     - not read
     - 0 router markers
     - 28,907 routed
   * - top sign-off, release 1.5, every check but the bench, power and decks (release_1_5.rst)
     - top
     - working tree before 99f68fe
     - GDS; crossings and exceptions failed (reset crossings on stage 2, one reset exception without a reason)
     - +53.9
     - 0
     - +6.7
     - not read
     - not run
     - 23,960 synthesized, 28,978 placed
   * - second layout of release 1.5, spare clusters kept whole in synthesis (release_1_5.rst)
     - top
     - 99f68fe
     - GDS; floorplan check 27 of 27
     - +60.8 (route stage)
     - 0
     - +12.3 (route stage)
     - not read
     - 0 router markers
     - 28,952 routed
   * - top sign-off with --record, release 1.5 (release_1_5.rst)
     - top
     - 4bb7ffe
     - SIGNOFF FAIL, 28 passed, gatesim 12 of 24 (the tiles' assertion at power-up from random start 3)
     - +66.2
     - 0
     - +11.3
     - not read
     - pass
     - 23,841 synthesized, 29,023 placed
   * - top sign-off with --record, release 1.5 (release_1_5.rst)
     - top
     - 9c9e523
     - SIGNOFF PASS, 29 passed, figures written to runs/signoff.csv
     - +66.2
     - 0
     - +11.3
     - not read
     - pass
     - 23,841 synthesized, 29,023 placed
   * - release 1.5 candidate, make signoff RELEASE=1 on a fresh clone (release_1_5.rst)
     - both
     - 0f2ef4b
     - GDS, SIGNOFF PASS for the tile (28) and the top (30) under the release bars, 13 of 13 steps; make handoff 10 checks; make ci failed its self-tests step (floorplan cases given revision 0x03)
     - tile +32.6, top +66.2
     - 0
     - tile +8.6, top +11.3
     - not read
     - pass
     - 18,977 and 29,023
   * - release 1.5, make signoff RELEASE=1 on a fresh clone (release_1_5.rst)
     - both
     - fe5c89c
     - GDS, SIGNOFF PASS for the tile (28) and the top (30) under the release bars, 13 of 13 steps in 39 minutes, layouts byte for byte the record runs'; make handoff 10 checks
     - tile +32.6, top +66.2
     - 0
     - tile +8.6, top +11.3
     - not read
     - pass
     - 18,977 and 29,023
   * - make ci on a fresh clone, release 1.5 (ci_time.rst)
     - both
     - fe5c89c
     - make ci, 19 of 19 passed in 574 s
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
