Top hold repairs
================

The release top signs off with +9.6 ps of hold at FF, below the +11.3 ps of
the layouts before the closure work. The tile had gained setup and lost hold
cells when its repairs padded only the endpoints under the margin (record
2026-12-21-tile-hold-eco), so the same option was tried at the top, with
several margins, before the margin alone was raised.

Trials
------

Each build ran from the top's clock tree stage to GDS in a folder of its own,
on the release tile (``make top-gds``, 4 to 7 minutes), and sign-off's slack
group judged it (``signoff run signoff/ppe_top.toml --only slack``, with an
``--out`` of its own). The margin is the one after the tree and on the
global routes; the ECO on the extracted routes pads to twice it unless
stated.

======================================  ========  =======  ==========  =========================================
Build                                   Setup SS  Hold FF  Hold cells  Worst hold path at FF
======================================  ========  =======  ==========  =========================================
margin 5 (release)                      +129.6    +9.6     5,360       ``u_egress`` scan hop
only misses padded, margin 6            +117.4    +8.8     3,006       engine 7 result into egress output
only misses padded, margin 7            +107.1    +10.8    3,965       engine 7 result into egress output
only misses padded, margin 8            +116.0    +10.3    5,383       engine 7 result into egress output
only misses, margin 7, ECO at 18        +106.6    +12.9    8,007       \-
only misses, margin 7, egress at +6 ps  +106.8    +11.0    4,559       engine 0 scan hop
margin 7                                +125.8    +12.3    6,377       \-
======================================  ========  =======  ==========  =========================================

Slack in ps. Hold cells are the cells that the repairs named, counted in the
final DEF. The margin-7 row is from record 2026-12-21-top-hold-margin-trial.

Cause
-----

With only the misses padded, the repairs leave hundreds of paths just above
the router's margin, and sign-off times those short paths faster. The worst
of them, ``g_column[7].u_lookup.res_data[13]`` into
``u_egress.out_data[461]`` through one ``OAI22x1``, reads +15.8 ps in the
router's final timing and +10.3 ps in sign-off's. Of the 5.5 ps, 3.5 ps are
in the cells and the wire of the data path and 2.4 ps in the later arrival of
the egress's clock, at the end of its 60 ps branch from the east tap. Sign-off
found one path under +11.3 ps in the margin-8 build and three in the margin-7
build, all of this kind.

Raising the egress's output registers alone to 14 ps of hold uncertainty in
the ECO cleared that class for 594 more cells, and the next class, scan hops
inside the engines, then read +11.0 ps. Raising the ECO's margin for every
endpoint cleared them too, but took 8,007 cells.

Padding every endpoint near the margin, as the release flow does, spreads the
short paths above it, and at 7 ps sign-off reads +12.3 ps with 6,377 hold
cells, a third fewer than the 9,643 of the first tree. That is the change
taken into the flow (``TOP_HOLD_MARGIN`` in ``flow/ppe_top.mk``). The trials
with only the misses padded changed no committed file.

Result
------

The committed flow rebuilt the top to the same hold cell count as the trial
at 7 ps (``make top-gds THREADS=12`` on the release tile, whose DEF is
unchanged). The whole sign-off run of the top, with the lock compared and
``--record`` (build/signoff/ppe_top, 51 minutes at 10 jobs)::

    PASS  slack        42 of 42 items passed, 267 s
    OPEN  placement    3 of 4 items passed, 92 s
    OPEN  macros       10 of 11 items passed, 848 s
    PASS  ir           2 of 2 items passed, 1701 s
    PASS  mutants      2 of 2 items passed, 2400 s
    PASS  drc          3 of 3 items passed, 3053 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN ppe_top (not signed off): 28 passed; open: placement, macros; not applicable: frozen, antenna, faults, record

The two open items are the ``tool:`` rows of ``signoff/pending``, tried
again on this layout: ``placement:legal`` still reports each tile as
padding and ``macros:overlap`` still compares the tile's bounding box
(78,829 overlaps, all in the notches). The worst hold path at FF is now a
scan hop inside engine 1, ``data_q[87]`` into ``data_q[92]`` (+12.3 ps).

=================================  =================  =================
Figure (top)                       Release 1.0        Hold margin 7 ps
=================================  =================  =================
Setup, func, SS (sign-off)         +129.6 ps          +125.8 ps
Hold, FF / SS (sign-off)           +9.6 / +22.9 ps    +12.3 / +22.5 ps
Placed cells, taps and fill aside  22,758             23,775
Hold cells                         5,360              6,377
Cell area (sign-off)               3,756.9 um2        3,821.4 um2
Wire length                        414,031 um         435,246 um
Power at the workload, TT          324.0 mW           324.2 mW
Clock power at the workload        7.45 mW            7.48 mW
Mean clock arrival SS / TT / FF    551 / 423 / 350    551 / 424 / 350
Port registers off the mean, SS    33.6 ps            36.2 ps (bar 44.5)
Drop VDD / VSS (sign-off)          1.703 / 1.003%     1.703 / 1.003%
Flat setup SS / hold FF            +55.7 / +7.6 ps    +55.7 / +7.6 ps
=================================  =================  =================

The clock network is the same: 1,085 clock buffers and inverters, 8 to 15
levels from ``clk`` to the registers and 36,788 um of clock wire
(``scripts/clock_structure.tcl``). The flat worst paths lie inside the
tiles, which did not change.

Hold cells by endpoint class (``scripts/top_hold_cells.tcl``):

==========================  ===========  ================
Class                       Release 1.0  Hold margin 7 ps
==========================  ===========  ================
Scan hops                   1,131        1,483
Ingress registers           1,488        1,404
Egress registers            634          1,277
Tile outputs into engines   576          576
Tile outputs into egress    575          574
Engine registers            421          524
SRAM inputs                 362          515
Egress ports                152          0
Other                       21           24
Total                       5,360        6,377
==========================  ===========  ================

Own checks on this layout, each passing: ``make xprop-netlist``,
``make scan-top``, ``make top-outline-final`` (none of 170,718 cells inside
a tile's L), ``make flat-timing`` (+55.7 ps setup at SS, +7.6 ps hold at
FF), ``make views-check`` (45 checks), and ``make ir-maps`` (worst instance
0.795% VDD and 1.331% VSS at 1.25 times, the top's own cells and SRAMs
0.876% and 0.796%, 528.4 mA a rail over 26 bumps, worst bump 23.2 mA VDD
and 22.8 mA VSS). The tile's sign-off run of record 2026-12-21-tile-hold-eco
stands, since its layout is unchanged.

What the change does not meet
-----------------------------

The stand-alone SDC reads the output hold at FF at +3.5 ps (+5.6 ps on the
release layout), and the flat run under the sign-off constraints -6.6 ps
(-5.1 ps). Sign-off, whose reference is a register of the top, reads the
output hold at FF at +45.7 ps. The integration notes explain the three
readings.
