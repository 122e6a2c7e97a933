Tile strap change and top rebuild
=================================

The project's drop maps put the tile alone over its share at 1.25 times the
workload's power (run ``2026-12-20-flat-ir``), and the top's first sign-off
run found V6 via spacing faults from the grid's default cut pitch (run
``2026-12-20-top-signoff``). This run changed the tile's grid, rebuilt the
tile and then the top with its new views and the 78 nm cut pitch, and ran the
sign-off command's layout and timing groups on both.

Tile grid
---------

The first change started the M5 pairs half a pitch in (2.7 um). Sign-off's
drop check then failed at the notch's west edge, which had moved 4.8 um from
the nearest pair::

   fail drop/VDD: 0.45314 % (at most 0.4), 3.17 mV at _22061_ (34.533, 70.47)
   fail drop/VSS: 0.51514 % (at most 0.4), 3.61 mV at ...r2_header[542] (34.209, 69.66)

The pairs went back to 0.3 um, where that edge is 2 um from one, and one more
pair was added 1.7 um from the exit edge. The key pins keep clear of both.

=========================  ===========  ===========  ===========
Tile                       Before       Pairs at     Extra exit
                           (0.3 um)     2.7 um       pair
=========================  ===========  ===========  ===========
Sign-off drop, 1.0 x       0.396%       0.515%       0.355%
Own map, tile alone,       0.572% VDD   not run      0.547% VDD
1.25 x (limit 0.5%)        0.575% VSS                0.522% VSS
Router markers             0            8 (key pins  0
                                        on M5)
Setup at SS, flow's own    +33.3 ps     +27.3 ps     +32.9 ps
=========================  ===========  ===========  ===========

Sign-off reads the tile's drop at 0.355% (2.48 mV) against 0.4%, from
``--only power,ir`` on the rebuilt tile (power 27.0 mW at TT). The project's
own map still reads 0.547% at 1.25 times, over the 0.5% share: it feeds the
M6 pins at points 2 um apart, where sign-off feeds the whole pin, so it is
the stricter of the two. That miss stays open.

Top
---

``make top-gds`` rebuilt the top from the clock tree on (5.5 minutes at four
threads) with the new tile views and the 78 nm cut pitch on the grid's via
stacks. Detailed routing ended with no marker. Sign-off's ``--only
slack,electrical,clocks,placement,macros,grid,routing,power,ir`` gave:

::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 4 pins over; worst g_column[7].u_tile/hdr_in_data[110] 0.3641 ns (at most 0.3199)
   FAIL  slack        40 of 42 items passed
         fail hold/func/FF: -0.003687 ns, g_column[3].u_lookup.index_q[3] to u_ram.u_macro/addr_in[3]; 3 of 19980 endpoints
   PASS  clocks, grid, power, routing
   open  ir           fail drop/VDD: 2.1219 % (at most 2), 14.9 mV at g_column[7].u_lookup.u_ram.u_macro

Setup is +43.9 ps at SS, hold +3.4 ps at SS; the mean clock arrival at the
port registers is 884 ps at SS, 696 ps at TT and 584 ps at FF, with 51 ps of
skew between them.

The VDD drop sits at the SRAMs alone. The cells around each SRAM read at most
2 mV of drop, while the SRAM's terminal reads 14.9 mV, so the loss is in the
path from the macro grid into the abstract's M4 supply stripes, not in the
M7 to M9 mesh. The next step is more joins between the macro grid and those
stripes.

Not run
-------

The DRC deck was not run on the rebuilt top, so the V6 fix is not yet
confirmed. The slew and hold misses need an ECO round on the routed top. The
whole sign-off run of either level was not repeated on these layouts.

DRC of the rebuilt top, partial
-------------------------------

``signoff run --only drc`` ran on the rebuilt top and was stopped after 108
of its 286 windows, before the session ended. Outside the rules that stock
blocks break too, those windows held:

================  =======  ==============================================
Rule              Markers  Note
================  =======  ==============================================
V6.S.1-2-3        18       89,864 in the first 85 windows before the
                           78 nm cut pitch
GCUT.AUX.1        127      not diagnosed
M4.W.5            74       not diagnosed
M5.W.5            12       not diagnosed
ACTIVE.AUX.1      6        not diagnosed
V1.M2.EN.2        5        not diagnosed
M2.A.1            4        not diagnosed
(unnamed)         6,460    not diagnosed
================  =======  ==============================================

The tile's own deck run found none of these, so they come from the top's
own cells, grid or the merge of the tiles' GDS. The counts are of a partial
run and are not the sign-off figure.
