Glandon-PPE drop maps
=====================

The drop maps show the static supply drop of every tile instance and of the
top, each rail on its own, at 1.25 times the workload's power. Sign-off judges
each level alone against its share at the workload's own power. The maps add
the view across the levels: what a cell inside tile 3 sees, from the bump to
its rail, with the tile's own grid and the top's grid in series.

Running the check
-----------------

``make ir-maps`` analyses the routed top (``final.def``) with the routed tile,
and ``make ir-maps CHECK_STAGE=placed`` the placed top (``9_placed.def``) as a
trial. The check prints its progress and ends with ``IR MAPS: PASS`` or
``IR MAPS: FAIL``. It fails when an input is missing, when a grid is not
connected, or when any row of the summary is over its limit.

The check needs the tile's sign-off report (``build/signoff/ppe_tile/report.json``
by default, ``TILE_SIGNOFF_REPORT`` to name another) and the power run's
instance table beside it (``power/instances.tsv``), because the tile's power
and its spread over the cells are taken from them. Everything it writes is
under ``build/ir/routed/`` or ``build/ir/placed/``, and the whole check takes
about two minutes.

How the drops are computed
--------------------------

Two analyses are run at the typical corner (0.7 V), one rail at a time.

============================  ==========================  ================================
Analysis                      Fed at                      Loads
============================  ==========================  ================================
tile alone                    its M6 supply pins, a       the tile's cells
                              source every 2 um
top with the tiles in place   the bump feed points on     the top's cells, the SRAMs and
                              M9 (bump map below)         every tile's cells
============================  ==========================  ================================

For the second analysis each tile's abstract is replaced by the tile's own
cells and supply wiring from its routed DEF, shifted to the instance's place,
so that the current of every tile cell flows through the tile's rails and
straps into the top's M7, M8 and M9 straps and out at the bumps. A tile drawn
as an abstract puts its whole current into the grid at very few points, and
the drop at its pins then depends on where the tool puts them rather than on
the grid.

The powers are set as follows.

================  ===================================================================
Load              Power
================  ===================================================================
tile cells        each cell's power in the tile's sign-off power run (its instance
                  table), scaled to the run's ``power_mw``, the testbench's sustained
                  run between ``workload_start_ns`` and ``workload_end_ns``, the same
                  for every instance
SRAM              8 mW each
the top's cells   the timer's power at the functional clock with default activity
================  ===================================================================

Static drop is linear in the load current, so the figures at 1.25 times are
those at the workload's power times 1.25. M8 and M9 get 0.401 ohms a square
(``set_layer_rc`` at their 0.04 um minimum width) and V9 the resistance of
V8, as the power grid guide gives them.

Bump map
--------

The feed points come from ``signoff/ppe_top_bumps.toml``, which the top's
grid stage writes. Each 20 um bump feeds the M9 straps under it at every strap
point, so a bump is a cluster of 12 to 16 feed points.

=====  ===========  ================================  ========================
Rail   Bump row     Bump centres                      Feed points a bump
=====  ===========  ================================  ========================
VDD    y = 25 um    x = 25 um + 50 um k, k = 0 .. 25  on M9, 6 um apart
VSS    y = 75 um    x = 25 um + 50 um k, k = 0 .. 25  on M9, 6 um apart
=====  ===========  ================================  ========================

Reading the maps
----------------

Each map is a PNG file in ``maps/``. North is up, and one pixel is 0.1 um in a
tile map and 0.5 um in the top map. A pixel takes the worst drop of the cell
supply pins under it, and empty pixels close to pins take their neighbours'
value. Light grey means that no pin lies there (the notch of a tile, a
channel, an SRAM). The bar below the map runs from 0 at the left to the full
scale at the right, which is written in mV.

====================================  ===========================================  ====================
File                                  Shows                                        Full scale
====================================  ===========================================  ====================
``ppe_tile_VDD.png``, ``_VSS``        the tile alone, its own share                0.5% (3.5 mV)
``g_column_K_u_tile_VDD.png``, ...    tile instance K at the top, bump to rail     3.0% (21 mV)
``ppe_top_VDD.png``, ``_VSS``         the whole strip, bump to rail                3.0% (21 mV)
====================================  ===========================================  ====================

The full scale is the limit of what the map shows, so red is at the limit.
White squares are the bumps of the rail shown, over the instance or the
strip. The top map also shows the other rail's bumps as grey squares, the
feed points as black dots, and outlines the tiles and SRAMs with thin dark
lines.

In a tile map the drop rises away from the M5 and M6 straps, so the strap
pitch shows as vertical and horizontal bands, and a cell row that lies
beyond the last strap shows as a hot edge. In the top map the VDD drop rises
toward the north edge and the VSS drop toward the south edge, away from each
rail's bump row, and the SRAMs stand out as loads at the notch.

The maps of the routed layouts of record ``2026-12-21-top-column-alignment`` are
committed in ``doc/images/ir/``. They are generated files: ``make ir-maps``
writes them again with ``scripts/ir_maps.py`` into ``build/ir/routed/maps``.

Figures of the routed layouts
-----------------------------

``make ir-maps`` on the layouts of record ``2026-12-21-top-column-alignment``, at
1.25 times the workload's power (tile 26.73 mW from its sign-off run, the
top's own cells 18.01 mW at default activity, 8 mW per SRAM):

=======================  ============  ============  ============
Row                      VDD (%)       VSS (%)       Limit (%)
=======================  ============  ============  ============
``ppe_tile`` alone       0.264         0.271         0.5
top's cells and SRAMs    0.875         0.798         2.5
top's share at a tile    0.460 to      1.122 to      2.5
                         0.536         1.190
tile instance, bump to   0.679 to      1.273 to      3.0
rail                     0.747         1.342
=======================  ============  ============  ============

The worst instance is ``g_column[3].u_tile`` on VDD and
``g_column[4].u_tile`` on VSS; every instance lies within 0.07 points of the
others, since all see the same bumps. The SRAM terminals' figure rests on the
project's abstract of the SRAM and is an estimate.

Summary table
-------------

The check prints ``summary.txt`` and writes the same rows to
``summary.json``. Each row gives one share of one rail.

=======================  ============  ==============================================  ==============
Row                      Share         Drop                                            Limit at 1.25x
=======================  ============  ==============================================  ==============
``ppe_tile alone``       tile          worst cell of the tile alone                    0.5%
``ppe_top`` cells and    top           worst pin of the top's own cells and SRAMs      2.5%
SRAMs
``g_column[K].u_tile``   top           worst over the tile's cells of the drop at      2.5%
                                       the top less the same cell's drop alone
``g_column[K].u_tile``   tile and top  worst cell of the instance at the top           3.0%
=======================  ============  ==============================================  ==============

The drops are given in mV and in percent of the 0.7 V supply, at the
workload's power and at 1.25 times. The top's share at a tile is a
difference of two analyses: the tile's own drop, computed with ideal pins, is
taken off each cell's drop at the top.

Limits of the method
--------------------

Every tile instance draws the power of the instance that the tile's
sign-off run names, because the workload keeps every tile equally busy. The
top's own cells are priced at default activity until the top has a sign-off
power figure of its own. The tile alone is fed at points 2 um apart along
its M6 pins, not over the whole pins as sign-off feeds it, and reads about
15% more drop than sign-off's own figure. Dynamic drop and current density
are not judged.

Each SRAM's current is spread over its supply pins here, while sign-off's
drop check draws it at the SRAM's centre. The maps therefore read the SRAM
terminals far lower than sign-off does (0.87% at 1.25 times for the top's
cells and SRAMs, against sign-off's 2.12% at the workload's power), and they
do not stand in for sign-off's figure there.
