Flat timing across the tiles
============================

Sign-off times the top with the tile's Liberty view, so the paths inside the
tiles, and the tiles' real clock trees against the top's, are never timed
together. This run linked the top's netlist with the tile's netlist in all
eight instances, read the top's SPEF and the tile's SPEF once per instance
(``read_spef -path``), and timed both modes at SS and at FF, one corner a
session, with the top's own constraints.

What was run
------------

``make flat-timing`` (``flow/checks.mk``) starts ``tests/flat/run.sh``,
which runs ``scripts/flat_timing.tcl`` in the router, two sessions at a time
on two threads each, about 35 seconds a session. A session fails on a missing
or empty input, a cell without a timing model other than taps and fill, a
driver without parasitics (nets without loads and tie cells aside), a name in
a SPEF that the netlist lacks, or a negative slack inside. It prints the
worst setup and hold, the clock arrival at each unit's registers, and the
worst path through each boundary of each tile.

Two runs were made: on the placed top (``CHECK_STAGE=placed``, parasitics
estimated from the placement, clocks ideal, the top's tree not yet built)
and on the routed top (``ppe_top.v`` and ``ppe_top.spef`` of its final stage).
Both used the routed tile.

The top's port budgets count from the mean clock arrival at the registers,
which the constraints' helper takes over every register of the session. In
the flat session that includes the tiles' 65,360 registers, so the reference
moves away from the one that the top alone uses (its own registers). Paths
from and to the budgeted ports are therefore reported but not judged here.
Sign-off judges them at the top. ``rst_n``, whose bound ignores the clock
latency, is judged.

Results
-------

Worst slack inside (register, SRAM or ``rst_n`` to register or SRAM), in ps.
The routed top is the one written at 07:40. A first run on the route before
it failed only on a hold miss of -2.1 ps inside the ingress, which that
route mended.

======  ======  ===============  ===============  ===============  ===============
Mode    Corner  Setup, placed    Hold, placed     Setup, routed    Hold, routed
======  ======  ===============  ===============  ===============  ===============
func    SS      +8.6             +32.8            +33.3            +16.6
func    FF      +265.9           -9.3             +405.0           +1.8
shift   SS      +898.2           +32.8            +907.2           +16.6
shift   FF      +897.3           -9.3             +899.1           +1.8
======  ======  ===============  ===============  ===============  ===============

The routed top passes. Its worst setup at SS is inside tile 0
(``r3_use_lookup`` to ``r4_result[31]``), the tile's own worst path, and its
worst hold at FF is a scan hop inside the ingress (``hdr_out_data[78]`` to
``hdr_out_data[50]``, +1.8 ps). On the placed top the hold misses at FF were
the SRAM write data of engine 0, which the top's tree and hold repair
mended. In shift the worst setup is the one-cycle bound on ``rst_n``.

Worst path through each tile boundary on the routed top (setup at SS, hold at
FF, func mode):

==============================  =======  ======  ================================================
Boundary                        Setup    Hold    Worst setup path
==============================  =======  ======  ================================================
ingress into tile 0             +393.9   +107.2  ``u_ingress.hdr_out_data[532]`` to ``r0_header``
tile k to tile k+1 (header)     +417.7   +59.2   tile 4 to 5 (setup), tile 3 to 4 (hold)
tile 7 into egress              +479.6   +33.6   ``hdr_out_valid`` to the egress clock gate
engine k results into tile k+1  +377.1   +60.3   ``g_column[6].u_lookup.res_data[1]``
tile keys into engine k         +428.5   +29.4   ``g_column[3]`` ``key_data[111]``
scan chains out of tiles        +150.9   +32.6   tile 7 to column 2's engine
scan chains into tiles          +94.1    +19.5   ``scan_in[5]`` (port) to tile 0
reset into tiles                +306.3   +94.2   ``g_column[6].u_reset_d3``
==============================  =======  ======  ================================================

In shift the same boundaries have 4.2 ns or more of setup and the same hold.
``scan_en`` into the tiles has +2,988 ps of setup at SS and +348 ps of hold
at FF.

Clock arrival at the registers of each unit, midway between early and late
(ps):

============  ==========  ==========
Unit          Mean at FF  Mean at SS
============  ==========  ==========
tile 0        567.5       911.7
tile 4        583.8       944.3
tile 7        568.5       913.1
engines       592.0       \-
ingress       615.2       964.2
egress        614.3       965.8
all           575.9       926.1
============  ==========  ==========

The tiles' registers arrive within 17 ps (FF) and 33 ps (SS) of each other,
but the ingress and egress registers 30 to 50 ps (FF) and 20 to 55 ps (SS)
after them on average. That spread takes tile 7's hold into the egress down to
+33.6 ps, and it moves the port reference of the flat session to 576 ps at
FF, against about 600 ps for the top's own registers. With that reference
the ingress inputs read -29.0 ps of hold at FF (``in_data[55]``) and -7.3 ps
at SS (``in_valid``) in the flat session. They are not judged here, but the
top's own final report, with its own reference, has ``in_data[55]`` at -6.1
ps of hold at FF as well, so these inputs need hold padding at the top.

Checks seen to fail
-------------------

=====================================================  ==============================================
Bad input                                              What the check said
=====================================================  ==============================================
tile SPEF of the placed tile (another netlist)         43,360 drivers without parasitics, 3,998 partly
                                                       annotated, 960 SPEF names not in the netlist,
                                                       hold -113.4 ps: FAIL
SDC with a 700 ps clock                                setup -155.7 ps inside tile 0: FAIL
routed top not yet written                             ``FLAT_TOP_NETLIST: missing or empty file``: FAIL
placed top re-placed during a trial                    the estimated SPEF named ``net2325`` and others
                                                       that the new netlist lacks: caught as a stray name
=====================================================  ==============================================

The last case led to ``scripts/flat_estimate.tcl`` writing the placed
netlist and its estimated SPEF from one database, so that they always match.

Not checked
-----------

Crosstalk and the SRAM's own timing beyond its typical view are not in these
figures. The flat session keeps one set of RC rules for both corners, as
sign-off does. The placed figures rest on ideal clocks and are no sign-off
figure.
