Tile equivalence and utilization of release 1.1
===============================================

``make ci`` on the first release 1.1 commits (fe195a1, and 2dbfb22 in the
project's CI, 1,485 s) passed 14 of its 16 steps. Two steps failed on the
release 1.1 tile, and this record is their diagnosis and fix.

.. code-block:: text

   FAIL equiv (721 s), log in build/ci/equiv.log
       Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 715 s; no-proof no relation between the registers was found
   FAIL tile-floorplan (2 s), log in build/ci/tile-floorplan.log
       FAIL utilization: 59.1% (cells 3259.0 um2 over 5513.1 um2 placeable), target 58% (-2/+1 points)

Equivalence of the placed tile
------------------------------

The check proves the placed tile's netlist equal to a reference written from
the RTL (``make equiv``; the job is in ``tools/tools.mk``). Release 1.0's tile
took 20 s; the 1.1 tile ran out of the 900 s budget, and the checker's report
named 30,079 compare points that it had not decided.

Synthesis of the 1.1 RTL warns twice (SV-276) that a read can pass the end of
its array: ``ring[slot]`` in the entry scaling (14 rows, a 4-bit pointer) and
``tail_ring[tail_slot]`` in the engine (35 rows, a 6-bit pointer). Both rings
came with release 1.1 (power table rows TR5 and TR6). Simulation gives x for
such a read and the netlist any value, and the reference's findings list them
as ``x Index``, beside the ``x Const`` of release 1.0 (a default of a mux that
the reference builds for the drain's if-else chain, whose default no input
selects). The
job read the reference's x as free (``golden_x: free``): the netlist has to
agree whatever value the x takes. The pointers never reach those codes once
reset, but a proof of that needs an invariant over the pointer registers,
which the checker's search did not find.

Trials on the netlist of commit 2dbfb22, in copies of the job's folder, each
at 3 threads:

===========================================  ===============================================
Job                                          Verdict
===========================================  ===============================================
mode settled                                 no verdict after 8 min (stopped)
registers: paired                            INCONCLUSIVE: registers that no name pairs
the synthesized netlist, before scan         refused: scan_out is no port of the reference
golden_x: dont_care                          EQUIVALENT in about 2 min
reset {rst_n: 0}, 4 cycles, golden_x: free   no verdict after 3 min (stopped)
===========================================  ===============================================

The fix has two parts:

- ``make formal`` proves on the RTL that the reset sets each ring pointer to
  row 0 and that a pointer on a row moves only to a row
  (``tests/formal/ring_slots.sby``, by k-induction from any state, 2 s). So no
  read past either ring's end takes place after the first reset, and the x
  that the reference gives there is a value that no run after reset sees. The
  proof's self-test narrows the range by one row and fails, as it must.
- The tile's job reads the reference's x as don't-care (``golden_x:
  dont_care``), which the pass line names; the top keeps ``golden_x: free``.

On the netlist of commit b9d50bf (the synthesis below), ``make equiv`` passed
in 17 s at 3 threads, and the same job on a copy with one gate of the
scaled-entry ring's read changed (``u_engine.u_scale._2388_``, AND5 to OR5)
ended NOT-EQUIVALENT at ``chain_out_data[0]`` (``tools/logs/equivalence.txt``).

The RTL was not changed: a ring of 16 and 64 rows, or a read with a defined
value past the last row, would remove the x, but it changes the netlist, and
the release keeps the RTL of its power recovery.

Placed utilization of the tile
------------------------------

The floorplan check holds the placed tile's own cell area over its placeable
core to the plan's 58%, with a band of -2 and +1 points. Release 1.1 keeps the
275 rows of release 1.0 so that the outline and the pins stay, and its placed
cells covered 3,259.0 um2 (59.1%) against release 1.0's 3,189.9 um2 (57.9%).
By cell family, the growth is in OA332 cells (+48.3 um2; 292 more of them in
the entry scaling and the engine, which hold the rings' read muxes), clock
gates (ICG, +12.9 um2) and AND and AND-OR cells (+25.4 um2 in AO32, AO21 and
AND2 to AND5), with 27.8 um2 fewer inverters.

Synthesis aimed at 88% of the period (``SYNTH_PERIOD_SHARE``), and met that
aim with 1 ps to spare: the aim bound the netlist. At 90% it met its estimate
with 104 ps to spare, and the same netlist came at 93%, so 90% is where the aim
stops binding. The cost of the last 2% of the aim was 20 um2 of cells.

=============  ==============  ===========  ==============  =================
Aim            Synthesis area  Cells        Placed area     Placement WNS
=============  ==============  ===========  ==============  =================
88% (2dbfb22)  2,848.3 um2     17,011       3,259.0 um2,    +22.3 ps
                                            59.1%
90% (4c8707f)  2,828.5 um2     16,851       3,238.0 um2,    +31.4 ps
                                            58.7%
=============  ==============  ===========  ==============  =================

With the aim at 90% (commit 4c8707f), the floorplan check passes 11 of 11, and
the placed tile's worst setup slack is 9 ps better. The routed tile and the top built on it are in the
record of release 1.1.
