Top grid and static drop
========================

The top's drop share is 2.0% (14 mV of 0.7 V) at the workload's power, from
the bumps to the tile and SRAM pins. This trial sized the top's M7, M8 and M9
straps on one tile step with the bumps as the only feed points.

What was run
------------

One tile step of 150 x 100 um held the planned tile abstract at x = 4.992 um
and the project's SRAM abstract in its notch. The grid was:

- M7 vertical straps of 0.544 um (the widest in the layer's width table),
- M8 horizontal and M9 vertical straps, VDD and VSS in pairs,
- the tile's M6 supply pins joined to M7 by a macro grid (cut pitch 0.34 x
  0.08 um), the SRAM's M4 stripes joined by M5 straps in its pin-free
  channels and stacked vias to M7, M8 to M9 at a cut pitch of 0.114 um.

The tile drew 22 mW and the SRAM 8 mW, set per instance. The feed points were
the three bumps of the step, 20 um square, VDD at y = 25 um and VSS at y = 75
um, at x = 25, 75 and 125 um. The drop analysis ran at the typical corner
(0.7 V) on each net. The variant technology LEF gave M8 and M9 0.401 ohms a
square, as sign-off takes them.

Results
-------

=======  ===============  =================  ==========  ==========
Case     M7 width/pitch   M8, M9 width/gap   VDD drop    VSS drop
=======  ===============  =================  ==========  ==========
a        0.544 / 1.28     2.0 / 1.0          7.46 mV     5.12 mV
                                             (1.07%)     (0.73%)
b        0.544 / 1.60     2.0 / 1.0          7.13 mV     4.35 mV
                                             (1.02%)     (0.62%)
c        0.544 / 1.28     1.0 / 1.0          8.31 mV     5.25 mV
                                             (1.19%)     (0.75%)
=======  ===============  =================  ==========  ==========

The worst pin in every case is the SRAM's, which lies at the north edge of
the notch, 50 to 65 um from the VDD bump row, and draws 8 mW from a 84 x 17
um area. The tile's own pins read 2.6 mV on VDD and 3.9 mV on VSS in case a.
Removing one signal track's worth of M7 (case b) changed little, while
halving M8 and M9 (case c) added about 1 mV.

Decision
--------

Case b is the plan: M7 straps of 0.544 um in VDD and VSS pairs on a 1.6 um
pitch, which leaves one M7 signal track in each gap, and M8 and M9 straps of
2.0 um with 1.0 um gaps, a VDD and VSS pair every 6.0 um. The die height of
100 um stands: the drop is about half of the share at the estimated power,
so the tiles may draw up to about 1.9 times the estimate before the top's
share is used up. The derivation is in the power grid guide.

Not checked
-----------

The trial carried no standard cells. With the engine's cells in the notch
the grid failed its connectivity check: the notch's follow-pins were cut
where the tile's bounding box covers the notch (the tile as a block), and
some rail pieces had no via stack to M7 with the tile as a cover macro. The
notch's cell grid is therefore open, and the engines' and the top's own
power (a few mW a column) are not in these figures. The figures rest on the
tile's estimated power and on the SRAM's fixed 8 mW, so they are estimates.
Sign-off's own drop check was not run, because the top's configuration did
not exist yet.
