Drop maps of the tiles and the top
==================================

Sign-off judges the drop of each level alone, the tile fed at its pins and
the top with the tile as an abstract. This run drew static drop maps of
every tile instance and of the top, each rail on its own, at 1.25 times the
workload's power, with the tiles' own grids in place at the top. The method
and the way to read the maps are in the drop maps guide.

What was run
------------

``make ir-maps`` (``flow/checks.mk``) took the tile's power from its sign-off
run (27.087 mW, the workload window of 2,124 to 4,794 ns) and spread it over
the cells by sign-off's instance table. It analysed the tile alone, fed along
its M6 pins, and then the top with the cells and supply wiring of the routed
tile written into its DEF at each of the eight places, fed at the 696 bump
feed points of ``signoff/ppe_top_bumps.toml``. The SRAMs drew 8 mW each and
the top's own cells the timer's power at default activity (17.6 mW routed,
12.0 mW placed). The whole check takes about two minutes and 2.4 GB.

Results
-------

At 1.25 times the workload's power, in percent of 0.7 V (the placed top with
the routed tiles, then the routed top):

=====================================  ====  =======  =======  ======
Row                                    Rail  Placed   Routed   Limit
=====================================  ====  =======  =======  ======
tile alone                             VDD   0.572    0.572    0.5
tile alone                             VSS   0.575    0.575    0.5
top's cells and SRAMs                  VDD   0.843    0.872    2.5
top's cells and SRAMs                  VSS   0.855    0.715    2.5
top's share at the worst tile          VDD   0.521    0.531    2.5
top's share at the worst tile          VSS   1.294    1.294    2.5
tile and top, worst tile               VDD   0.906    0.916    3.0
tile and top, worst tile               VSS   1.637    1.637    3.0
=====================================  ====  =======  =======  ======

Each instance of the routed top, in mV at the workload's power and at 1.25
times (the full table is ``build/ir/routed/summary.txt``):

======  ===============  ===============  ===============  ===============
Tile    VDD, top share   VDD, total       VSS, top share   VSS, total
======  ===============  ===============  ===============  ===============
0       2.66 / 3.33      4.77 / 5.96      6.43 / 8.03      8.70 / 10.87
1       2.96 / 3.70      5.11 / 6.39      7.16 / 8.95      9.08 / 11.35
2       2.96 / 3.70      5.12 / 6.41      7.15 / 8.94      9.07 / 11.34
3       2.98 / 3.72      5.13 / 6.41      7.19 / 8.99      9.11 / 11.39
4       2.96 / 3.70      5.12 / 6.40      7.25 / 9.06      9.17 / 11.46
5       2.96 / 3.70      5.12 / 6.40      7.17 / 8.96      9.09 / 11.37
6       2.96 / 3.70      5.12 / 6.40      7.15 / 8.94      9.07 / 11.34
7       2.96 / 3.70      5.12 / 6.40      7.17 / 8.96      9.08 / 11.36
======  ===============  ===============  ===============  ===============

A first run on the placed top spread the tile's power as the timer's
default activity gives it. That put more of it on the exit edge, and the
tile alone read 0.632% (VDD) and 0.663% (VSS), the top's VSS share 1.237%.

Every tile instance reads within 0.02 points of the others on the routed top,
except tile 0, whose top share is 0.05 (VDD) and 0.13 (VSS) points lower,
because the bumps at the west end carry only the lightly loaded ingress
beside it. The VSS share is
about twice the VDD share: the VSS bumps are at y = 75 um and most of the
tile's current is drawn in its lower strip, up to 75 um away, while the VDD
bumps lie over the lower strip.

The top passes with a wide margin. The tile alone does not: 3.20 mV (0.458%)
at the workload's power is 0.572% at 1.25 times, against 0.5%. The worst
cells are the output buffers and exit registers in the last 4.5 um of the
lower strip, east of the last M5 strap pair (x = 135.3 and 135.5 um), which
reach the grid only along their follow-pins::

   output1225,VSS,M1,138.6450,12.9600,0.003217
   output1228,VSS,M1,138.9150,12.9600,0.003215

Sign-off's own drop of the same tile reads 2.77 mV (0.396%) at the same
power, which is 0.495% at 1.25 times. It feeds the tile over the whole of
its pins where this check puts a source every 2 um along them (denser
sources, every 0.2 um, lowered the drop by 1%), so part of the gap between
the two is in the models. Either way the tile has no margin at 1.25 times,
and one more M5 strap pair near the exit edge would take the hot edge out.

The tile as an abstract
-----------------------

A first top analysis drew each tile as its abstract with 27.1 mW set on the
instance. The drop analysis then reported the tile's pin at 24.7 mV (3.5%)
on VDD, against 2.96 mV for the same place with the tile's grid in place,
and warned that 9.1% of the pin's metal is joined to no wire or via::

   [WARNING PSM-9101] Net VDD: 8 pin(s) of blocks have metal that no wire or via joins to a
   source, most of all g_column\[0\].u_tile/VDD (9.1 % of its area).

The whole instance current enters the grid at a few nodes of the abstract's
pins, so that figure says nothing of the grid. With the abstract's M1 and M2
edge pieces in it, the reported node fell on one of them and read -0.86 V.
A sign-off drop check of the top that prices the tiles as abstracts may
meet the same, which is why the maps put the tiles' grids in place.

Checks seen to fail
-------------------

Besides the tile alone above, the check failed on two bad inputs:

.. list-table::
   :header-rows: 1

   * - Bad input
     - What the check said
   * - no sign-off report of the tile
     - ``ir: no sign-off report of the tile at ...``: FAIL
   * - instance table with half its names changed (another netlist)
     - ``the tile cells draw 13.52 mW, not 1 times 27.09 mW``: FAIL

Not checked
-----------

Every tile instance draws tile 0's power, which sign-off's run measures, and
the top's own cells are at default activity. Dynamic drop and current density
were not analysed.
