Tile trial synthesis
====================

The first RTL of the tile was synthesized at the slow corner (SS, 0.63 V,
100 C) with the LVT and SLVT libraries, flops in LVT only, at 889 ps, once
with the package as committed (``STAGES_PER_TILE`` = 2) and once with a
run-time copy of the package set to 1. Registers are kept under their own
names and polarity, so the counts include about 5% that a free register
policy would have merged.

=====================  ===========  ===========
Figure                 S = 2        S = 1
=====================  ===========  ===========
Cells                  21,458       11,585
Flops                  8,170        4,476
Clock gates            28           15
Cell area (um2)        3,451.0      1,869.7
With scan flops (um2)  4,046.6      2,196.0
Estimated slack (ps)   +16          +23
=====================  ===========  ===========

Two stages per tile come nearest the planned 22,000 cells, so
``STAGES_PER_TILE`` stays at 2. With one stage the tile would fill 26% of the
same outline, because the step cannot shrink below three bump pitches.

Outline
-------

The scan swap replaces every ``DFFHQNx1`` (0.2916 um2) with ``SDFHx1``
(0.3645 um2), which adds 596 um2. At 52% starting utilization the L needs
4,046.6 / 0.52 = 7,782 um2. With the 105 x 40 um notch for the SRAM at R90
(84 x 16.72 um), its halo and the engine band, the bounding box needs 11,982
um2, which is 133.1 um wide at the strip's 90 um. A tile of that width and a
10 um channel make a step of 143.1 um, which rounds up to three bump pitches
(150 um). Two pitches would leave a 90 um tile with 3,900 um2 of L, too small
for either stage count.

The tile is therefore 140 x 90 um with a 105 x 40 um notch. Snapped to sites
and rows, the notch starts at x = 34.992 um and y = 49.95 um, and the L holds
8,390 um2 of rows. The starting utilization with scan flops is 48.2%, under
the 52% target because of the rounding to the bump step, and the bounding
box is 1.56:1.

Power
-----

The placed tile (see the placement record) was timed with placement wires
and its inputs toggling 0.5 times a cycle, with ``hdr_in_valid`` and
``res_valid`` held high so that every header clock gate opens, as under the
sustained workload.

=========  ==========  ==========  =========  ==========
Corner     Sequential  Logic       Leakage    Total
=========  ==========  ==========  =========  ==========
TT         10.6 mW     6.3 mW      0.034 mW   17.5 mW
SS         7.2 mW      4.4 mW      0.33 mW    12.0 mW
=========  ==========  ==========  =========  ==========

The clock tree is not built yet. Its buffers and wires on about 8,200 clock
pins add an estimated 3 to 5 mW, so the tile's peak is about 21 to 23 mW at
TT, in line with the 22 mW that the grid plan assumes. Before placement the
netlist alone gave 3.1 mW, because it has no wire load. The figure is an
estimate from propagated activity, not from the testbench's sustained run,
which was not available.

Not run
-------

The sustained workload's activity file was not used. The SLVT-heavy
alternative (a build for speed) was not tried, since the clock was met.
