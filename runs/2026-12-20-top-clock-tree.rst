Top clock tree against the tiles' registers
===========================================

The top's tree must clock the registers inside the tiles, not the tiles'
clock pins, together with the engines, SRAMs, ingress and egress. This run
took the placed top through the new clock tree stage (``make top-cts``) with
the tile's own abstract and timing views, compared the tree with one
balanced to the tile pins, and found why the first trees had up to 178 ps
of clock slew.

Views and placement
-------------------

The top now reads the tile's Liberty view of each corner
(``build/ppe_tile/ppe_tile_SS.lib``, ``_TT`` and ``_FF``, each written in a
session of its own) beside the kit's libraries, from the floorplan on. The
tile's clock insertion delay, read from the views' clock tree paths at a
20 ps input transition by ``scripts/clock_insertion.py``, is:

======  =======  =======  =======
Corner  Early    Late     Mean
======  =======  =======  =======
SS      171.4    199.1    185.3
TT      129.9    153.2    141.5
FF      105.1    126.1    115.6
======  =======  =======  =======

With the tiles timed, the scan hops from tile 7 to the west end failed:
1,190 um to the reset register d1 missed by 48 ps with ideal clocks, and
once the tree was built the 1,000 um hop to engine 0 missed by 71 ps, most
of it 5% variation on two far branches of a 900 ps tree. The tile's scan
output is also slow (322 to 329 ps from its clock pin, 72 to 107 ps of
slew). The stitch now runs chains 0 to 3 from their ports through their
own columns (and, on chain 0, the ingress and the west reset registers)
into tile 0, and chains 4 to 7 behind tile 7 through their columns east to
west. No chain hops from tile 7 to the west end, and the longest top part
of a chain is 2,290 um (was 4,302).

Tree
----

The tree is built from ``clk`` with the tile clock pins as sinks. The tree
builder counts each tile pin with the insertion delay of its timing model,
so the tile pins are clocked about one tile insertion ahead of the top's
registers. The SRAM clock pins are taken off the clock while the tree is
built and then put on the leaf net of the nearest engine register on the
free-running clock, because a macro tree of their own would clock them
apart from the engine registers that they exchange data with.

The first version took the nearest register whatever its clock, and hung
every SRAM on its engine's read gate (``u_read_gate``, clock net
``_13670_``). Sign-off's workload then failed on the netlist::

   BENCH FAIL test=workload edge=2387 time=2124430: header 2176 accepted at
   edge 2295 differs at egress

The stage now skips leaves behind a clock gate.

Fences and clock slew
---------------------

The first trees were 20 to 24 levels deep with 0.8 to 1.1 ns of insertion
at SS and up to 197 ps of slew at registers, and sign-off's clock check
failed::

   fail slew/func/TT: 177.66 ps (at most 60), u_ingress.hdr_out_data[52]$_DFF_P_/CLK;
   2032 of 6846 pins over

The placement fences of the engines, ingress and egress kept the tree's
buffers out, so the leaves stood in the north margin and the channels, up
to 90 um from their registers. No option of the tree builder narrowed it
(``-no_timing``, ``-useful_skew 0 -may_skew 0``, smaller clusters, a
sharper slew target, a longer buffer distance, ``repair_clock_tree``: 91 to
141 ps of spread in every trial). The clock tree stage now drops the fences,
which have served placement, before the tree is built.

===========================================  ==================  ==================
Tree, placement wires                        Fences kept         Fences dropped
===========================================  ==================  ==================
Levels                                       17 to 24            15 to 23
Clock buffers                                685                 647
Tree wire                                    33,685 um           15,130 um
Largest slew at a register                   197.1 ps            32.7 ps
Top registers at SS, 5th to 95th percentile  1,000.7 to 1,057.5  958.9 to 970.7 ps
Spread at SS / FF, all sinks                 106.9 / 95.4 ps     49.5 / 22.8 ps
Hold cells, tree stage                       11,518              5,633
===========================================  ==================  ==================

The depth does not change much, because the clock enters at the west edge
of a 1,300 um strip, but the leaves now stand among their registers.

Arrival after the tree with the fences dropped (ps, mean of early and late,
placement wires; tiles are the clock pin plus the insertion above, from the
tile's views of 08:20, which give 187.5 ps at SS and 116.1 ps at FF)::

   corner group       count    early       p5     mean      p95     late
   SS     engines      3952    953.9    958.3    966.1    971.3    996.7
   SS     egress       2309    963.1    963.4    964.6    966.6    970.9
   SS     ingress       578    964.0    966.4    966.7    967.1    969.0
   SS     tiles           8    947.2    947.2    956.9    960.8    961.3
   SS     srams           8    972.0    972.0    985.9    996.3    996.7
   FF     engines      3952    596.6    599.2    603.9    608.4    619.3
   FF     tiles           8    599.9    599.9    605.9    607.7    610.7
   FF     srams           8    607.1    607.1    614.6    618.4    619.3

The SRAMs first hung on an engine leaf net, whose edges that made 76 ps at
TT (sign-off's limit is 60 ps). Each SRAM now has a clock buffer of its own
at its pin, fed in parallel with that leaf.

Tile pins against tile registers
--------------------------------

Balanced to the tile pins instead (``-no_insertion_delay``, same placement,
fences kept), the tiles' registers come 30 to 60 ps after the engines at FF,
and the paths from the top into the tiles lose hold:

===============================  ===================  ===================
Worst hold at FF, before repair  Tile registers       Tile pins
===============================  ===================  ===================
``res_*`` of tiles 1 to 7        +75.1 ps             -34.2 ps
ingress into tile 0              +125.1 ps            +27.6 ps
scan inputs of the tiles         +48.4 ps             -12.5 ps
===============================  ===================  ===================

The tile's own 40 ps hold budget at its inputs absorbs part of the loss on
the ingress paths. The hold cells of the pin-balanced tree were not counted,
because its repair was not run.

Repair
------

After the tree the constraints are read again with ``::clock_tree_built``
set, so the port budgets count from the register nearest the mean arrival.
Setup is repaired at both corners with a 10 ps margin, then hold with a 5 ps
margin, ``scan_en`` free and the kit's hold buffers allowed, up to 60% of
the cells. Before repair 2,892 endpoints missed hold: the ingress inputs
most, because their budget counts from the reference register's early
arrival while the capture register takes the late one, with no common path
credited, then the SRAM inputs (50 ps of hold time) and the tiles' keys into
the engines.

==============================  ==============  ==============
Figure, placement wires         After the tree  After repair
==============================  ==============  ==============
Setup WNS at SS                 +13.3 ps        +17.9 ps
Hold at SS                      -125.6 ps       +23.7 ps
Hold at FF                      -84.1 ps        +3.8 ps
Hold TNS                        -71,130 ps      0
Hold cells added                \-              5,633
``res_*`` hold at FF            +89.4 ps        \-
Ingress to tile 0 hold at FF    +104.3 ps       \-
Headers between tiles, at FF    +74.1 ps        \-
Scan inputs of the tiles, FF    +23.1 ps        \-
==============================  ==============  ==============

The rest of hold closed at global route (record 2026-12-20-top-route).

Not run
-------

The hold cells of a pin-balanced tree were not counted. A fifteen ps hold
margin at global route gave 5,579 more hold cells around the tile channels
and a global route that did not close (GRT-0232), so the margin stays 5 ps.
The SRAM figures rest on the kit's typical-only model with 10% derates, so
they are estimates.
