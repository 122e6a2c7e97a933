Tile outline at the top
=======================

The tile is an L: a 140 x 90 um bounding box less a 105 x 40 um notch at its
north-east corner, where the top places the lookup SRAM and its engine. This
trial chose how the top's tools are told the L, with one tile abstract, one
SRAM and one engine taken through detailed placement.

What was run
------------

- ``flow/platform/tech_lef.py`` wrote the technology LEF with the kit's
  commented OVERLAP layer enabled (``build/platform/asap7_tech_overlap.lef``).
- ``flow/platform/tile_abstract.py`` wrote a tile abstract from the planned
  outline and pins: OVERLAP obstructions for the two rectangles of the L, M1
  to M6 obstructed over the L only, key pins on M5 on the notch's south edge
  inside the bounding box, M6 supply straps.
- A die of 200 x 100 um held the tile at (20.016, 0), the SRAM (the project's
  own abstract at R0) in the notch at (65.52, 73.17) and the synthesized
  ``ppe_lookup`` (1,085 cells) as the engine. Global placement, detailed
  placement and ``check_placement`` followed, then ``scripts/check_outline.tcl``.

Results
-------

The OVERLAP layer reads cleanly, but the row cutter, the global placer and the
detailed placer in this release all take a block's bounding box:

=====================================  ===============  ================  ==================
Case                                   Rows in notch    Free area (um2)   Engine cells
=====================================  ===============  ================  ==================
Tile placed, taps cut rows             0                5,936             north margin
Rows cut by the L, tile placed         228              5,936             north margin
Rows cut by the L, tile as COVER       228              8,031             in the notch
during placement, L as blockages
=====================================  ===============  ================  ==================

In the third case ``check_placement`` is clean while the tile is a cover
macro. Once its master is a block again it reports one item, the tile itself,
because cells lie inside its bounding box::

   [WARNING DPL-0011] Padding check failed (1).
    u_tile

Removing every standard cell clears it. Removing only those in the notch does
not, because the top row from 89.91 to 90.18 um still crosses the tile's
north edge. The item is the bounding-box limit, not a real overlap. The outline check passed on the placement and
failed when one engine flop was moved to (60, 20), inside the lower strip::

   check_outline: PASS, none of 3398 cells lies inside a tile's L
   u_lookup.address_key_q\[0\]$_DFF_P_ (DFFHQNx1_ASAP7_75t_L) at 60.000 20.000 lies inside u_tile
   check_outline: FAIL, 1 of 3398 cells lie inside a tile's L

Decision
--------

The top uses the variant technology LEF and a tile abstract whose OVERLAP
shapes and routing obstructions describe the L. Placement does not rely on
OVERLAP. The floorplan cuts the rows by the tile's OVERLAP shapes itself,
covers the L with hard placement blockages, and has the tile master typed as
a cover macro from tap insertion to detailed placement, so that taps, the
placer and the legalizer use the notch. The master is a block again before
anything is written. The remaining ``check_placement`` item on each tile and
sign-off's bounding-box macro overlap are tool limits, and
``scripts/check_outline.tcl`` stands in for them.

The variant LEF states every layer's resistance, because sign-off takes a
project platform's resistances from its LEF. The values are those of the
platform's RC settings times each layer's minimum width, which equal the
kit's values that sign-off uses otherwise (M1 1.268, M4 0.487, M7 0.401 ohms
a square, V1 17.2 ohms). M8, M9 and Pad take M7's value and V9 takes V8's,
as sign-off does for the kit. The drop analysis therefore does not change
with the mechanism. Routing rules are unchanged, because only the OVERLAP
layer and the resistances were added.

Consequences for the tile
-------------------------

Row height is 0.27 um, so 50 and 90 um are not row boundaries: a row of the
top straddles the tile's north edge and the notch's south edge. The tile's
heights should be whole rows (49.95 or 50.22 um for the lower strip, 89.91 or
90.18 um in all). A tile step of 150 um is a whole number of M5 tracks (0.048
um) but not of M3 tracks or placement sites, so tile pins on vertical layers
must be on M5, and the top places each tile at a multiple of 0.048 um.

Not run
-------

``signoff run --early`` was not run, because the top's sign-off
configuration did not exist yet. Routing across the notch with the OVERLAP
LEF was not tried in this trial.
