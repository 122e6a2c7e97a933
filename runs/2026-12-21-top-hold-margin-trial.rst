Top hold margin trial
=====================

The release layouts leave the top's hold at FF at +9.6 ps, below the
+11.3 ps of the layouts before the closure work, and their worst hold paths
are scan hops between the top's own registers. The top's hold repairs aim at
``TOP_HOLD_MARGIN`` after the tree and on the global routes, and at twice
that in the ECO on the extracted routes. This trial raised the margin on
the release flow, rebuilt the top from its clock tree stage in a build
folder of its own (``make top-gds TOP_HOLD_MARGIN=N THREADS=12``, about 4
minutes) and ran the sign-off command's slack group on each build
(``signoff run signoff/ppe_top.toml --only slack -j 12``, with an ``--out``
of its own).

=======================  ==========  ==========  ==========  ==========  ===========
``TOP_HOLD_MARGIN``      Setup SS    Hold SS     Hold FF     ECO hold    Hold cells
                                                             cells       (named)
=======================  ==========  ==========  ==========  ==========  ===========
5 (release)              +129.6 ps   +22.9 ps    +9.6 ps     2,172       5,360
6                        +128.0 ps   +20.8 ps    +10.9 ps    \-          \-
7                        +125.8 ps   +22.5 ps    +12.3 ps    2,815       6,377
=======================  ==========  ==========  ==========  ==========  ===========

A margin of 7 ps meets the earlier +11.3 ps at FF and costs about 1,000 hold
cells and 4 ps of setup at SS. The hold cells are counted by name in the
final DEF (``holdNNN``); the ECO's count is its log's "Inserted" line.

The change was not taken into the flow: it would change the release layouts,
and with them the whole sign-off of the top and the release runs. The tile
showed that padding only the endpoints that miss the margin removes much of
the surplus (record 2026-12-21-tile-hold-eco); the same option at the top,
with the higher margin, has not been tried.
