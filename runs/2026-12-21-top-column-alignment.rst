Top column alignment
====================

The top was rebuilt on the tile with its new ``scan_en`` tree (record
2026-12-21-tile-scan-enable-tree). The tile's clock insertion hardly moved
(180.5 ps at SS in its view, against 181.3 ps), but the routed top came out
with 6,934 hold cells, 557 more than on the earlier tile, and the tiles'
registers 27 ps apart at SS.

Cause
-----

The delay chains set each member of a column (the tile's clock pin, the
engine's local tree, the ingress or the egress) against a base of its own
column: the latest member without a chain, less its designed offset. The
base therefore followed the slowest local tree in each column, and with
chain steps of about 28 ps at SS a few picoseconds in one engine's tree
decided whether its column took two chain buffers or three. On the new
tile, columns 4 to 6 took one fewer and were clocked about 25 ps early::

    arrival tile_3     SS 611.5, FF 384.8
    arrival tile_4     SS 596.9, FF 378.9
    arrival engine_4   SS 562.2, FF 359.7

The port budgets count from the register nearest the mean arrival of all
the top's registers, which moved 6 ps earlier with those columns, while the
ingress stayed on its own tap. The hold left on the 577 input bits shrank
by that much, and the ingress class grew by 369 cells. Columns out of line
also broke the property that review row C2 relies on, that the chains set
every column's tiles within about 15 ps.

Fix
---

``flow/top/cts.tcl`` now aims every column at the latest column's base,
so each member meets one common base plus its designed offset. The chains
are still set in the same passes on the global routes.

Builds
------

Each top was built to GDS with ``make top-gds`` and judged by sign-off's
slack group (``--only slack``, an ``--out`` of its own); the counts are
from ``scripts/top_hold_cells.tcl`` and ``scripts/clock_structure.tcl`` on
the final layout.

==============================  ===============  ===============  ===============
Figure (top)                    Earlier tile     New tile         New tile,
                                                                  columns aligned
==============================  ===============  ===============  ===============
Setup, func, SS (sign-off)      +125.8 ps        +124.6 ps        +118.3 ps
Hold, FF (sign-off)             +12.3 ps         +12.5 ps         +12.6 ps
Tiles' registers, SS            not measured     566 to 593 ps    584 to 589 ps
Hold cells                      6,377            6,934            6,582
Ingress registers               1,404            1,773            1,469
Scan hops                       1,483            1,494            1,561
Egress registers                1,277            1,249            1,391
SRAM inputs                     515              690              696
Engine registers                524              453              530
Tile outputs into egress        574              518              508
Tile outputs into engines       576              378              402
Egress ports                    0                352              0
Other                           24               27               25
Clock buffers and inverters     1,085            1,067            1,073
Clock wire                      36,788 um        35,663 um        35,666 um
Levels, tiles / engines         8 to 9 / 12 to   8 to 9 / 12 to   9 / 12 to 15
                                15               15
==============================  ===============  ===============  ===============

The earlier tile's column is record 2026-12-21-top-hold-repairs, whose top
was rebuilt here to the same DEF (MD5 ``581758d9...``). The tiles' spread
is the flat run's (``make flat-timing``) for the new tile and the clock
report's for the aligned top.

Sign-off
--------

The change was taken into the flow (``4d14741``), and the working checkout
rebuilt the top to the same final DEF as the trial (MD5 ``6ff2a2fe...``).
Its whole sign-off run, with the lock compared and ``--record``
(build/signoff/ppe_top, 44 minutes at 10 jobs)::

    PASS  slack        42 of 42 items passed, 169 s
    OPEN  placement    3 of 4 items passed, 99 s
    OPEN  macros       10 of 11 items passed, 606 s
    PASS  ir           2 of 2 items passed, 1266 s
    PASS  mutants      2 of 2 items passed, 2020 s
    PASS  drc          3 of 3 items passed, 2630 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN ppe_top (not signed off): 28 passed; open: placement, macros; not applicable: frozen, antenna, faults, record

The two open items are the ``tool:`` rows, tried again on this layout:
``placement:legal`` reports the eight tiles as padding and
``macros:overlap`` 78,830 overlaps, all of the notch contents with the
tile's bounding box. ``make top-outline-final`` finds none of 170,949 cells
inside a tile's L.

======================================  ==================  ==================
Figure (top, sign-off)                  Earlier tile        New tile, aligned
                                        (margin 7 ps)
======================================  ==================  ==================
Setup, func, SS                         +125.8 ps           +118.3 ps
Hold, FF / SS                           +12.3 / +22.5 ps    +12.6 / +34.6 ps
Output hold at FF                       +45.7 ps            +46.1 ps
Worst hold path at FF                   engine 1 scan hop   egress scan hop
Mean clock arrival SS / TT / FF         551 / 424 / 350 ps  553 / 425 / 350 ps
Port registers off the mean, SS         36.2 ps             38.3 ps (bar 44.5)
Power at the workload, TT (clock)       324.2 mW (7.48)     324.0 mW (7.30)
Drop VDD / VSS                          1.703 / 1.003%      1.702 / 1.002%
Cell area                               3,821.4 um2         3,827.1 um2
Routed cells, taps and fill aside       23,775              23,987
Wire length                             435,246 um          430,069 um
Flat setup SS / hold FF                 +55.7 / +7.6 ps     +53.2 / +8.1 ps
Stand-alone SDC, output hold at FF      +3.5 ps             +1.1 ps
======================================  ==================  ==================

Setup and hold of both levels by mode and corner, in ps, from the two whole
runs (the tile's of record 2026-12-21-tile-scan-enable-tree). The top's
shift setup on ``clk`` is shown; the bound on ``rst_n`` reads +884.7 ps.

=====  =====  ===========  ==========  ==========  ==========
Level  Mode   Check        SS          TT          FF
=====  =====  ===========  ==========  ==========  ==========
tile   func   setup        +53.4       +140.7      +180.8
tile   func   hold         +25.4       +13.8       +7.2
tile   shift  setup        +22.4       +98.2       +134.3
tile   shift  hold         +25.4       +13.8       +7.2
top    func   setup        +118.3      +198.4      +240.5
top    func   hold         +34.6       +20.5       +12.6
top    shift  setup        +2,999.0    +3,438.2    +3,662.6
top    shift  hold         +34.6       +20.5       +12.6
=====  =====  ===========  ==========  ==========  ==========

Own checks on this layout, each passing: ``make xprop-netlist``,
``make scan-top``, ``make top-outline-final``, ``make flat-timing``,
``make views-check`` (45 checks) and ``make ir-maps`` (worst instance
0.747% VDD and 1.342% VSS at 1.25 times, tile alone 0.264% and 0.271%, the
top's own cells and SRAMs 0.875% and 0.798%; 528.3 mA a rail, worst bump
23.2 mA VDD and 22.8 mA VSS).

What the change does not meet
-----------------------------

The closure work aimed at a third fewer hold cells than the 9,643 of the
first tree, at most 6,429. The aligned top has 6,582, 31.7% fewer. The
remaining growth over the earlier tile is in the scan hops, the egress
registers and the SRAM inputs, each within its column, where the repairs
pad every endpoint near the 7 ps margin that sign-off's hold at FF needs
(record 2026-12-21-top-hold-repairs).

Under the stand-alone SDC the output hold at FF is +1.1 ps, against +3.5 ps
on the earlier tile and +8.8 ps on the new tile before the alignment. The
egress lands on its natural arrival, with no chain, and the aligned columns
raised the mean of the top's registers, which the budget counts from, by
3 ps at SS. A chain buffer on the egress would add about 16 ps at FF to
that margin and take it from the hold of the paths into the egress; it was
not tried. The sign-off command, whose reference is a register of the top,
reads the output hold at +46.1 ps, and every budget is met.
