Tile routing, GDS and hand-off views
====================================

The tile went from its clock tree through global route, fill, detailed
route, extraction, the GDS merge and its views (``make tile-final tile-gds
tile-views``). Signals route on M2 to M6 and the clock on M4 to M6; M1 holds
only the cells' pins and rails. The figures are those of the build that the
second sign-off run read, with the ``scan_en`` repair of
``2026-12-20-tile-signoff`` in.

Global route
------------

Each layer keeps a quarter of its tracks for the detailed router. The
congestion sits in a column of gcells just east of the inner corner of the
L (x 37.6 to 38.2 um, y 40.5 to 44.5 um), under the first M5 strap pair
east of the entry column, where the traffic from the entry column turns into
the lower strip. After the repair on the routes, five gcell edges there
use one track each of the quarter that is kept back (eleven before the
repair), and the tightest area, at the west-edge pins just below the notch,
is filled to 102% of what the detailed router can fill. The router's
messages are in ``tools/logs/ppe_tile_route.txt``.

No gcell edge is short of physical tracks, so the detailed route was
started. Widening that quarter locally (a region adjustment of 0.1 around the
corner) made it worse (322 tracks over), and 100 congestion rounds changed
nothing.

A first global route read the constraints after routing, so the clock nets
were routed as signals (none was found as a clock net) and the register latencies
spread to 68 ps at SS. The stage now reads them first.

Detailed route
--------------

The first detailed route left 223 markers, all end-of-line keep-outs on M4
at x = 0.40 um, 11 or fewer in each of 40 places along the west edge
between y = 0.8 and 77 um, all between a header or result pin and VDD.

The west-edge pins were 0.4 um deep and ended on the M4 via pads of the
first M5 strap pair (x 0.30 to 0.44 um). The pins are now 0.2 um deep and
the route ends with no marker. A check of the final wires with the router's
rules, fixed wires included, then found one more, at the notch corner on the
die's north edge:

::

   violation type: Lef58EolKeepOut
     srcs: net:VDD obstruction:
     bbox = (34.9740, 89.9100) - (34.9920, 89.9100) on Layer M2

The top row's rail ends at the entry column's edge, where the notch
obstruction began. On M1 and M2 the obstruction now begins 0.1 um east of
that edge, and the check finds nothing.

The fill (decap and filler cells of both thresholds) is placed before
detailed routing, because fill added after it can break the spacing to
wires. The taps stay. ASAP7's technology LEF has no antenna rules, so the
antenna check finds nothing by construction (0 net and 0 pin violations).

Results
-------

==============================  ======================================
Figure                          Value
==============================  ======================================
Setup WNS / TNS at SS           +33.3 / 0 ps (extracted, ``func``)
``scan_en`` setup at SS         +18.5 ps (shift budget)
Hold at FF / SS                 +5.1 / +17.7 ps
Router markers                  0 (router), 0 (check of final wires)
Wire length                     174,992 um, 264,029 vias
Cells                           28,847 (8,170 flops, 4,794 hold cells,
                                395 clock buffers), 1,166 taps, 30,035 fill
Cell area                       4,683 um2 (60.1% of the L)
SLVT share                      2.1% (617 cells)
==============================  ======================================

The tile was timed at SS and FF in one session on the extracted wires, as a
check. Sign-off's own figures are in ``2026-12-20-tile-signoff``.

Hand-off views
--------------

The final stage writes ``final.odb`` and ``final.def`` before extraction,
which drops the router's patches, and then the netlist without physical
cells (``ppe_tile.v``), the SPEF (``ppe_tile.spef``) and the abstract
(``ppe_tile.lef``). The abstract's obstruction on M1 to M6 is the L with
the 0.1 um strips along the notch edge where the tile may route, and its
supply pins are the M6 straps. Its signal pins lie under that obstruction at
the edge, as in OpenROAD's own abstracts.

Each timing view is written in a session of its own, with one corner loaded,
from the functional constraints less ``set_driving_cell`` (which the writer
counts into every arc) and less the case analysis on ``scan_en`` (so that the
shift paths keep their arcs). The clock-to-output of ``hdr_out_data[0]`` at
the smallest load reads 262 ps in the SS view, 193 ps in TT and 153 ps in
FF, so no view carries another corner's delays.

==========  =============================  ================================
Corner      Mean arrival at the registers  Clock tree path, early to late
==========  =============================  ================================
SS          178.8 ps                       171.4 to 199.1 ps
TT          134.6 ps                       129.9 to 153.2 ps
FF          109.1 ps                       105.1 to 126.1 ps
==========  =============================  ================================

The clock tree paths are read from the views at 20 ps input transition
(``make tile-insertion``); early and late include the 5% derates. The mean
arrival is that of the views' sessions, with no driving cell at ``clk``.

The GDS is merged by KLayout from the final DEF and the kit's L and SL cell
layouts, with the flow's ASAP7 layer map. Pin shapes are on datatype 251,
and the port labels are moved there too, as the kit's cells have them.

Runtimes
--------

On 8 threads the whole tile flow, from synthesis to the views, takes about
two minutes: clock tree and repair 10 s, global route and repair 8 s,
detailed route 6 s, final stage 18 s, each view 10 s, GDS merge 5 s.

Not run
-------

Flat timing with the top was not run, and the top's use of the abstract
and views is untried.
