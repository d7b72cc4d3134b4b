make signoff from a clean checkout
==================================

``make signoff`` builds both levels from committed files alone and signs them
off: the tile is routed, streamed and written as views, signed off by the
sign-off command and checked by the project's own final-layout checks, then the
top with the tile as a hardened block. Each run below was made on a fresh
clone, with an empty build folder and an empty HOME, at 8 threads.

Commit 700644e
--------------

``env -i HOME=$(mktemp -d) PATH=$PATH make signoff THREADS=8`` on a fresh clone
of commit 700644e, followed by ``make handoff THREADS=8`` in the same clone.
Other layout runs shared the machine for most of the time.

====================  ======  =========================================================
step                  time    result
====================  ======  =========================================================
tile-layout           183 s   tile synthesized, placed, routed, streamed, views written
tile-signoff          722 s   ``SIGNOFF PASS rls_tile: 28 passed; not applicable:
                              frozen, macros, antenna, rebuilt, levels, faults``
tile-measure          10 s    measure: 7 passed, 0 failed
tile-views            12 s    views: 720 passed, 0 failed
tile-scan-final       3 s     scan shift: 5030 passed, 0 failed (0 unknown)
top-layout            170 s   top synthesized, placed, routed and streamed
top-signoff           2073 s  ``SIGNOFF PASS rls_top: 30 passed; not applicable:
                              frozen, antenna, rebuilt, faults``
top-measure           16 s    measure: 14 passed, 0 failed
top-flat-timing       2104 s  flat-timing: 1922 passed, 0 failed
top-scan-final        7 s     scan shift: 45884 passed, 0 failed (0 unknown)
all                   5301 s  ``signoff: 10 passed, 0 failed``
make handoff          61 s    both levels' views and checks passed; manifest 8 checks
                              passed, 0 failed
====================  ======  =========================================================

The rebuilt tile's GDS is byte for byte the one of the working build (compared
with ``cmp``). Both sign-off runs' ``record`` items passed, so every figure
equals the committed record: the tile's setup +43.0 ps, hold +10.6 ps and
12.971 mW, and the top's setup +21.6 ps, hold +12.8 ps and 148.19 mW.

This run signs off the layouts of commit 700644e. The top was built again
after it, with closed channel windows (run record Top channel windows), so
the run does not sign off the later top.

Commit 9d3c5c5, release 1.0
---------------------------

``make signoff RELEASE=1`` on a fresh clone of commit 9d3c5c5, which carries
the top with closed channel windows, passed all 10 steps in 5,279 s at 8
threads, both sign-off runs under the release bars (run record Release 1.0).
