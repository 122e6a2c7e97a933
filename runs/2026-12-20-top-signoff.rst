Top sign-off on the routed layout
=================================

The routed top (``make top-gds``, final pass of record
2026-12-20-top-route) went through the sign-off command, first with
``--only slack,electrical,placement,routing,grid,macros,clocks,ir,power``
on each layout, then in full with ``-j 8`` into
``build/signoff/ppe_top_full``. The configuration now names the final DEF
and GDS, and the tile's L abstract, GDS and Liberty views by role (slow SS,
typical TT, fast FF).

Quick runs
----------

The first quick run (second routing pass) failed on three counts that the
flow then fixed:

::

   error run: the workload test=workload fails on the final netlist: BENCH FAIL
   test=workload edge=2387 time=2124430: header 2176 accepted at edge 2295 differs at egress
   fail slew/func/TT: 177.66 ps (at most 60), u_ingress.hdr_out_data[52]$_DFF_P_/CLK;
   2032 of 6846 pins over
   fail port_buffers: 9 ports meet logic with no buffer or pad between: in_valid,
   rst_n, scan_in[1], scan_in[2], scan_in[3] and 4 more

The SRAMs had been clocked from an engine's read gate, the clock tree's
leaves were kept out of the placement fences, and repair took out port
buffers. Record 2026-12-20-top-clock-tree has the first two, and the global
route stage now keeps a buffer at every input port from repair. The second
quick run (on the layout before the SRAM clock buffers) passed slack, power
and grid, and left 48 clock pins at 76 ps of slew at TT, on the engine
leaves that also drove an SRAM clock pin; each SRAM now has a clock buffer
of its own.

Its drop check read 2.10% on VDD (14.7 mV, limit 2.0%), at the SRAM supply
pins, every SRAM alike (0.68529 to 0.68554 V). The worst standard cell read
0.8% (5.7 mV). The grid plan estimated 1.02% at the SRAM for a 22 mW tile;
the tile's own run gives 27.1 mW, and the top's cells come on top. VSS was
not finished when the run was stopped for the next layout.

Full run
--------

The full run had the tile's GDS and views of 08:20; the tile's own full run
on that GDS was still going, so ``levels`` could not pass yet. Results as
far as the run had come when this record was written (drc had checked 77
of its 286 windows):

=============  ======  =====================================================
Check          Result  Figure or failing item
=============  ======  =====================================================
lock, rebuilt  PASS
size           PASS    cells inside ppe_tile are not counted
structure      PASS
design         PASS
crossings      PASS
parasitics     PASS
electrical     PASS    13 of 13
corners        PASS
slack          PASS    42 of 42; func setup +34.6 ps (SS), hold +23.4 (SS),
                       +12.2 (TT), +3.2 ps (FF); shift setup +2,977 ps
bench          PASS    13 of 13
coverage       PASS
grid           PASS    7 of 7
gatesim        PASS    20 of 20
power          PASS    estimate: the SRAMs and tiles are counted by Liberty
                       and their own runs
clocks         PASS    10 of 10
sdc            PASS    20 of 20
exceptions     PASS
constrained    PASS    19 of 19
lvs            PASS    7 of 7; the SRAM is a black box, the tile traced to
                       its pins
placement      FAIL    ``legal``: check_placement padding on the eight
                       tiles, the bounding-box limit of the outline trial
macros         FAIL    ``overlap``: 79,221 overlaps of each tile's bounding
                       box with its notch's SRAM, engine and fill, the same
                       tool limit; ``scripts/check_outline.tcl`` passes
                       (none of 170,083 cells inside a tile's L)
equiv, rtl     FAIL    tile 0's ``scan_in[0]`` to ``[3]`` (below); both
                       pass with the configuration as now committed
ir             FAIL    ``drop/VDD`` 2.1036% (limit 2.0%), 14.7 mV at the
                       SRAM of column 7; VSS passes
drc            open    in the first 77 windows 89,864 markers of
                       V6.S.1-2-3 (not a stock rule) and a few of
                       GCUT.AUX.1 near (589.3, 66.5) um and of an unnamed
                       rule at quarter-nanometre points near (24.09, 31.50)
                       um, beside the stock rules' markers
mutants,       not     still running
routing,       done
levels,
goals,
faults,
record
=============  ======  =====================================================

The V6.S.1-2-3 markers lie in the top grid's M2-to-M7 via stacks, whose V6
arrays under the 0.544 um M7 straps were drawn at the default 66 nm pitch
(1 x 8 cuts), against the deck's 45 nm cut spacing. ``flow/top/grid.tcl``
now gives that connection ``-cut_pitch 0.078`` and the M7-to-M8 one
``-cut_pitch 0.114``. A trial of the grid stage drew 1 x 7 cuts at 78 nm and
``check_power_grid`` passed on both rails, but the layout was not rebuilt
and signed off again with it.

Equivalence
-----------

``equiv`` and ``rtl`` failed on tile 0's scan inputs::

   fail macros: 4 of 6344 macro inputs differ from the synthesised netlist:
   g_column[0].u_tile/scan_in[0], g_column[0].u_tile/scan_in[1], ...

Chains 0 to 3 now reach tile 0 through the top's own flops (record
2026-12-20-top-clock-tree), so in functional mode those pins see a flop's
output instead of the port. A tile's scan inputs feed only the SI pins of
its scan flops, which the tile's own equivalence proves unused at
``scan_en`` = 0, so the configuration's ``[[inserted]]`` entry now holds
``ppe_tile/scan_in*`` at 0 with ``scan_en``. ``--only equiv`` then passed
(6 of 6 items).

Not run
-------

Flat timing with the tile's SPEF was not run here. The shift mode's chains
were not simulated.
