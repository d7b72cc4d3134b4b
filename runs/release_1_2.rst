Release 1.2
===========

Release 1.2 adds STATUS.WT_DONE and WT_SETS to the register file as an ECO on
the routed release 1.1 top (run record ECO of release 1.2). The tile is that
of release 1.1, and release 1.1 stays buildable from its commit, 55ad7c2.

Record run
----------

The sign-off run of the ECO'd top with ``--record`` at commit 7096484 wrote the
rows of ``rls_top_weight_status`` to ``runs/signoff.csv``. The tile's rows are
those of its record run at 7630012, since the tile did not change.

.. code-block:: text

   SIGNOFF PASS rls_top_weight_status: 30 passed; not applicable: antenna, rebuilt, faults, record

Bench and mutants
-----------------

The patched bench passes its twelve runs on the patched RTL, on its
synthesis and on the ECO'd netlist (sign-off checks ``bench`` and
``gatesim``). Coverage of the patched RTL is 99.85% of lines (1,329 of 1,331)
and 99.35% of branches (607 of 611). The runs took 42 to 48 s together, over
the 40 s that the command asks of a bench, which it gives as a note.

Sign-off's draw of mutants over the patched top caught 29 of 30 and 19 of 20
in control logic, with the survivors of release 1.1 (``negate_sum[0]``
inverted in the correlator bank, ``!replay_mode`` stuck at 1 in the
checkpoint unit). None of the 50 fell in the new logic. Eight hand mutants of
the new logic in a copy of the patched register file were therefore run
against the patched bench's runs ``weights``, ``reset_traffic`` and
``reset_axi``, built in Verilator with the sign-off command's own command
lines, by a script outside the repository. The unchanged copy passed all
three runs, and every mutant failed at least one:

=============================================  ===========================================
Mutant                                         Runs that failed, first error
=============================================  ===========================================
reset copy one register short                  ``reset_traffic``: a read in the reset
(``east_reset_n[1]``)                          window finds WT_DONE clear after a set
                                               transferred at ``clk`` edge 1
previous value reset to 0                      all three: WT_SETS counts a set after
                                               each reset
a clear outweighs a set                        ``weights``: a clear at offset 0 leaves
                                               WT_DONE clear
WT_DONE read without this cycle's rise         ``weights``: WT_PENDING = 0 and WT_DONE = 0
                                               after a completed set (review finding R16)
WT_SETS read without this cycle's rise         ``weights``: WT_SETS one short at offset 0
no reset mask                                  ``reset_traffic``: a lost set is counted
                                               (review finding R14)
clear without the strobe of byte 0             ``weights``: the strobe-low write clears
                                               WT_DONE
mask also on the first two copies and          ``reset_traffic``: the set transferred at
``core_rst_n``                                 edge 1 is not counted
=============================================  ===========================================

The proof ``weight_status`` (``make eco-formal``) holds both reads to a
reference from the ports, the wrap of the count included, and fails as it
must when the reference lets a clear outweigh a set.
