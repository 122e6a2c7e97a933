Release 1.1: make signoff from a clean clone, and the release runs
==================================================================

``make signoff THREADS=14`` ran on a fresh clone of commit ``5cf4a18``, with
no build folder, placed beside the lock so that the sign-off command
compared it. That commit holds the flow of records
2026-12-21-tile-scan-enable-tree and 2026-12-21-top-column-alignment and the
sign-off figures that their whole runs recorded. It rebuilt both levels
from synthesis to GDS, ran the sign-off command on each with the lock and
the record compared, then every one of the project's own checks.
``signoff run --release`` then ran on each level in the clone, each with an
``--out`` of its own. Release 1.1 is ``5cf4a18``; later commits change
documents and records only.

The machine was new to this session: its build cache was empty, and the
working checkout had rebuilt the layouts of release 1.0's successor from
committed files to the DEFs that the records name before any change was
made (tile ``af5ce557...``, top ``581758d9...``).

Steps
-----

=================================  ===========  =========  ==========================================
Step                               Started      Minutes    Result
=================================  ===========  =========  ==========================================
Tile, synthesis to GDS and views   13:45        2          final DEF equal to the working checkout's
Tile sign-off                      13:47        21         SIGNOFF PASS, 28 passed; lock and record
                                                           (18 of 18) compared
Top, synthesis to GDS              14:08        4          final DEF equal to the working checkout's
Top sign-off                       14:12        49         SIGNOFF OPEN, 29 passed; lock and record
                                                           (19 of 19) compared; open only the two
                                                           ``tool:`` rows
Project's own checks               15:01        2          all pass
Tile ``signoff run --release``     14:14        47         SIGNOFF PASS, 28 passed
Top ``signoff run --release``      15:04        36         SIGNOFF FAIL, 29 passed; failed only
                                                           placement and macros, the two ``tool:``
                                                           rows; record 19 of 19
=================================  ===========  =========  ==========================================

``make signoff`` ended with exit 0 after 75 minutes. The tile's release run
started beside the clone's top sign-off, and the top's release run after
``make signoff`` had ended, so that two runs of the top never shared the
machine's memory.

::

   SIGNOFF PASS ppe_tile: 28 passed; not applicable: frozen, macros,
     antenna, rebuilt, levels, faults
   SIGNOFF OPEN ppe_top (not signed off): 29 passed; open: placement,
     macros; not applicable: frozen, antenna, faults

The final DEF of each level has the same MD5 as the working checkout's
(``f0e1edc3...`` for the tile, ``6ff2a2fe...`` for the top). The own checks
were the four-state check on the RTL and on both routed netlists, the
latency check, the tile's floorplan and scan check, scan shift of both
routed netlists, the outline check (none of 170,949 cells inside a tile's
L), flat timing (+53.2 ps setup at SS, +8.1 ps hold at FF) and the drop maps
(worst instance 0.747% VDD and 1.342% VSS at 1.25 times, worst bump 23.19
mA VDD and 22.81 mA VSS), each with the same figures as in the working
checkout.

Against the README
------------------

======================================  ======================  ======================
Figure                                  README                  Clean clone
======================================  ======================  ======================
Tile setup func / shift at SS (ps)      +53.4 / +22.4           +53.4 / +22.4
Tile hold at FF / SS (ps)               +7.2 / +25.4            +7.2 / +25.4
Tile power, clock (mW)                  26.73, 4.54             26.73, 4.54
Tile drop VDD / VSS (%)                 0.182 / 0.181           0.182 / 0.181
Tile cell area (um2)                    4,498.0                 4,498.0
Top setup func at SS (ps)               +118.3                  +118.3
Top hold at FF / SS (ps)                +12.6 / +34.6           +12.6 / +34.6
Top mean arrival at SS (ps)             553                     552.9
Top power, clock (mW)                   324.0, 7.30             324.0, 7.30
Top drop VDD / VSS (%)                  1.70 / 1.00             1.70 / 1.00
Top cell area (um2)                     3,827.1                 3,827.1
Flat setup SS / hold FF (ps)            +53.2 / +8.1            +53.2 / +8.1
======================================  ======================  ======================

Every figure agrees, as the layouts are the same.

Release runs
------------

Both ran in the clone at ``5cf4a18``::

   SIGNOFF PASS ppe_tile: 28 passed; not applicable: frozen, macros,
     antenna, rebuilt, levels, faults
   SIGNOFF FAIL ppe_top (not signed off): 29 passed; failed: placement,
     macros; not applicable: frozen, antenna, faults

The top fails the release bars on exactly its two ``tool:`` items, as it
must while they are open, and passes every other check with the lock and
the record compared.
