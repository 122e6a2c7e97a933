Release 1.2: make signoff as one command on a clean clone
=========================================================

``make signoff THREADS=10`` ran to its end on a fresh clone of commit
``33edbea``, with an empty build folder, placed beside the lock so that the
sign-off command compared it. It rebuilt both levels and the ECO of release
1.2, ran the sign-off command on all four configurations and every one of
the project's own checks of both releases, and ended with exit 0 in 76.7
minutes (10:49 to 12:06). Nothing was run by hand. ``.ci/run`` ran beside it
in the first 18 minutes, on another fresh clone of the same commit.

Results
-------

=================  ========  ==========================================  =======
Step               Ended     Result                                      Record
=================  ========  ==========================================  =======
Tile to GDS        10:50     final DEF ``f0e1edc3...``                   \-
``ppe_tile``       11:03     SIGNOFF PASS, 28 passed                     18 of 18
Top to GDS         11:05     final DEF ``6ff2a2fe...``                   \-
``ppe_top``        11:25     SIGNOFF OPEN, 29 passed; open placement     19 of 19
                             and macros (``tool:`` rows)
Own checks, 1.1    11:28     all pass                                    \-
``ppe_tile_eco``   11:41     SIGNOFF PASS, 29 passed; goals 15 of 15,    18 of 18
                             frozen 6 of 6; final DEF ``614e7bfc...``
``ppe_top_eco``    12:02     SIGNOFF OPEN, 28 passed; open frozen,       19 of 19
                             placement, macros and goals (``tool:``
                             rows)
Own checks, 1.2    12:06     all pass                                    \-
=================  ========  ==========================================  =======

Every final DEF has the MD5 of the layouts of releases 1.1 and 1.2, and the
ECO top's DEF is the top's. The lines of the sign-off command:

::

   SIGNOFF PASS ppe_tile: 28 passed; not applicable: frozen, macros,
     antenna, rebuilt, levels, faults
   SIGNOFF OPEN ppe_top (not signed off): 29 passed; open: placement,
     macros; not applicable: frozen, antenna, faults
   SIGNOFF PASS ppe_tile_eco: 29 passed; not applicable: macros, antenna,
     rebuilt, levels, faults
   SIGNOFF OPEN ppe_top_eco (not signed off): 28 passed; open: frozen,
     placement, macros, goals; not applicable: antenna, faults

Each open item is a ``tool:`` row of ``signoff/pending``, and nothing else
is open. The ECO top's goals item misses only ``cells_added`` and
``cells_moved`` ("this run measured no figure cells_added"), which come from
the frozen check that the command refuses ("frozen.start is the final
layout itself").

The own checks gave the figures of the records before: the four-state
check on the RTL and both routed netlists, the latency check, the tile's
floorplan and scan check, the SLVT share, scan shift of both routed
netlists, the outline check ("no cell in the notch, 0 found"), flat timing
and the drop maps of release 1.1, and for release 1.2 the top's DEF against
release 1.1's (``TOP FROZEN: PASS``), the four-state check on both ECO
netlists, scan shift, latency, flat timing, the read-back of every view and
the drop maps.

===============================  ================  ================
Flat timing, worst slack (ps)    Release 1.1       Release 1.2
===============================  ================  ================
func setup SS                    53.2              49.4
func hold FF                     8.1               7.9
Worst bump at 1.25 x, VDD / VSS  23.07 / 22.80 mA  23.13 / 22.90 mA
===============================  ================  ================

Earlier attempts
----------------

A first run on a clean clone of ``926309a`` was killed in the ECO top's
sign-off ("Killed"; the kernel log showed the sign-off process at 21 GB)
because a release run of the top in the working checkout shared the
machine. Its ECO drop maps then failed for want of that run's report; every
other step had passed. One sign-off run of a top fits the machine at a
time.

A second run, on a clean clone of ``3058e37``, ended with exit 0 with the
same verdicts. It ran on the machine before this one, and its log was lost
with that machine, so this record rests on the run above.
