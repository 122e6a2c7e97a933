Release 1.0: make signoff from a clean clone, and the release runs
==================================================================

``make signoff THREADS=9`` ran on a fresh clone of commit ``1270f63``, with
no build folder, placed beside the lock so that the sign-off command
compared it. It rebuilt both levels from synthesis to GDS, ran the sign-off
command on each, then every one of the project's own checks, and ended with
exit 0 after 118 minutes 45 seconds. The tile's ``signoff run --release``
ran in the working checkout at the same time, and the top's once the
clone's top run had its own DRC under way.

Steps
-----

=================================  ===========  =========  ==========================================
Step                               Started      Minutes    Result
=================================  ===========  =========  ==========================================
Tile, synthesis to GDS and views   02:16        3          final DEF equal to the working checkout's
Tile sign-off                      02:19        44         SIGNOFF PASS, 28 passed (lock and record
                                                           compared)
Top, synthesis to GDS              03:03        7          final DEF equal to the working checkout's
Top sign-off                       03:10        60         SIGNOFF OPEN, 29 passed; open only
                                                           placement and macros, the two ``tool:``
                                                           rows (lock and record compared)
Project's own checks               04:10        5          all pass
=================================  ===========  =========  ==========================================

::

   SIGNOFF PASS ppe_tile: 28 passed; not applicable: frozen, macros,
     antenna, rebuilt, levels, faults
   SIGNOFF OPEN ppe_top (not signed off): 29 passed; open: placement,
     macros; not applicable: frozen, antenna, faults
   OPEN  placement    fail legal: check_placement: padding (8):
         g_column[0].u_tile, g_column[1].u_tile and 6 more
   OPEN  macros       fail overlap: 78826 overlaps:
         g_column[0].u_lookup.u_ram.u_macro and g_column[0].u_tile at
         (50.016, 0), ...
   make signoff exit 0

The final DEF of each level has the same MD5 as the working checkout's
(``af5ce557...`` for the tile, ``4aebf8f2...`` for the top), so the clone
rebuilt the layouts of records 2026-12-21-tile-hold-eco and
2026-12-21-eco-layouts-signoff at 9 threads. Both runs compared their
figures with ``runs/signoff.csv`` (``record`` passed, 18 of 18 items at the
tile). The own checks were the four-state check on the RTL and on both
routed netlists, the latency check, the tile's floorplan and scan check,
scan shift of both routed netlists, the outline check, flat timing and the
drop maps, each with the same figures as in the working checkout.

Against the README
------------------

Each figure of the README's table that the clone's run measures, as the
clone gave it:

======================================  ======================  ======================
Figure                                  README                  Clean clone
======================================  ======================  ======================
Tile setup func / shift at SS (ps)      +63.7 / +14.4           +63.7 / +14.4
Tile hold at FF / SS (ps)               +5.8 / +26.5            +5.8 / +26.5
Tile power, clock (mW)                  26.73, 4.53             26.73, 4.53
Tile drop VDD / VSS (%)                 0.189 / 0.190           0.189 / 0.19
Tile routed cells, cell area (um2)      26,183, 4,522.2         26,183, 4,522.2
Top setup func / shift at SS (ps)       +129.6 / +884.7         +129.6 / +884.7
Top hold at FF / SS (ps)                +9.6 / +22.9            +9.6 / +22.9
Top mean arrival at SS (ps)             551                     550.8
Top power, clock (mW)                   324.0, 7.45             324.0, 7.45
Top drop VDD / VSS (%)                  1.70 / 1.00             1.7026 / 1.0027
Top routed cells, cell area (um2)       22,758, 3,756.9         22,758, 3,756.9
Flat setup SS / hold FF (ps)            +55.7 / +7.6            +55.7 / +7.6
Drop maps, worst instance at 1.25 x     0.795 / 1.331%          0.795 / 1.331%
Bumps per rail, worst VDD / VSS (mA)    528.3, 23.1 / 22.8      528.3, 23.15 / 22.83
Mutants, top all / control              29 of 30, 19 of 20      29 of 30, 19 of 20
======================================  ======================  ======================

Every figure agrees, as the layouts are the same.

Figures of the top's whole run
------------------------------

================================  ==========================================
Figure                            ppe_top
================================  ==========================================
Setup, func SS / TT / FF (ps)     +129.6 / +202.3 / +240.9
Setup, shift SS (ps)              +884.7
Hold, SS / TT / FF (ps)           +22.9 / +17.2 / +9.6
Mean clock arrival, all           550.8 / 423.4 / 349.5
registers, SS / TT / FF (ps)
Port registers off the mean (ps)  33.6 / 24.7 / 19.8 at SS / TT / FF in
                                  func (bar 44.45)
Clock skew, slew at SS (ps)       69.1, 28.7
Drop VDD / VSS (%)                1.703 (11.9 mV at the SRAM of column 3,
                                  estimate) / 1.003
Power at the workload (mW)        324.0 (clock 7.45)
Routed cells, cell area           22,758, 3,756.9 um2
Router markers, judged DRC        0, 0
Mutants, all / control            29 of 30, 19 of 20
Cells at all levels               185,688
================================  ==========================================

Release runs
------------

``signoff run --release`` ran in the working checkout at commit
``1270f63``, whose build folder holds the same layouts, each level with an
``--out`` of its own:

::

   ppe_tile, 42 minutes 46 seconds at 6 jobs:
   PASS  record       18 of 18 items passed
   SIGNOFF PASS ppe_tile: 28 passed; not applicable: frozen, macros,
     antenna, rebuilt, levels, faults

   ppe_top, 46 minutes 31 seconds at 12 jobs:
   FAIL  placement    3 of 4 items passed
         fail legal: check_placement: padding (8): g_column[0].u_tile, ...
   FAIL  macros       10 of 11 items passed
         fail overlap: 78826 overlaps: g_column[0].u_lookup.u_ram.u_macro
         and g_column[0].u_tile at (50.016, 0), ...
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF FAIL ppe_top (not signed off): 29 passed; failed: placement,
     macros; not applicable: frozen, antenna, faults

Under the release bars the tile passes, with its record compared. The top
fails on exactly the two items that its whole run leaves open, as it must
while the two ``tool:`` rows are open: under ``--release`` an open item
fails. Every other check passes, the record among them (19 of 19 figures
within 2%).

A first ``--release`` run of the top was started at 03:07 with 6 jobs,
beside the clone's own top run with 9. At 03:27, after 15 checks had
passed and before its DRC, the kernel killed it for memory (19.3 GB
resident, with the clone's run holding about as much). It reached no
verdict. The run above was started at 04:18, once the clone had ended, and
ran alone. Two top runs do not fit in this machine's 47 GB side by side.

Not run
-------

The clone ran without an empty HOME; CI runs ``.ci/run`` that way on every
landing. The SRAM figures (paths into and out of it, its terminals' drop,
its power) are estimates.
