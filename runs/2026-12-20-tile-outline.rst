Tile outline at the starting utilization
========================================

The first placement kept the planned 140 x 90 um bounding box with a 105 x
40 um notch and started at 48.2% utilization, short of the 52% target. This
run set the outline from the synthesized area instead.

Derivation
----------

The synthesized tile with scan flops covers 4,046.6 um2 of cells (run
``2026-12-20-tile-trial-synthesis``), so 52% needs an L of 7,782 um2. The
width is fixed at 140 um by the 150 um step (three bump pitches) and the 10 um
channel, and the height by the 100 um strip less the north margin. Rows are
0.27 um, so the tile is 333 rows tall (89.91 um). The notch then takes what
the L does not need:

======================  =============  ===================
Figure                  Before         After
======================  =============  ===================
Bounding box            140 x 90       140 x 89.91
Notch (x from, y from)  34.992, 49.95  34.992, 44.28
Notch size              105 x 40       105 x 45.63
Lower strip             49.95 um       44.28 um (164 rows)
L area                  8,390 um2      7,796 um2
Starting utilization    48.2%          51.9%
Placed utilization      51.0%          54.9%
WNS at SS, placed       +103.9 ps      +90.5 ps
======================  =============  ===================

The taller notch gives the top 5.7 um more height for the SRAM, its halo and
the engine band. The exit edge keeps 44 um for the 577 header outputs.

Checks
------

``make tile-ci`` passed (placement legal, every endpoint constrained, no
unmatched constraint, supplies connected, eight chains, pin sides, layers),
and ``make tile-early`` gave SIGNOFF PARTIAL with lock, placement, exceptions,
constrained and sdc passing (42,380 timed endpoints).

::

   bounding box aspect 1.56:1, starting utilization 51.9%, placed 54.9%
   PASS starting utilization with scan flops 51.9% (at most 52%)
   PASS SLVT share 0.5% (at most 32%)

Not run: the clock tree, hold repair and routing at the new outline.
