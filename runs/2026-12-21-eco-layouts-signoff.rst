Sign-off of both levels with the tile's hold ECO
================================================

Both levels were rebuilt in the working checkout from commit ``0fd966f``'s
flow: the tile with its hold padding moved to an ECO on the extracted routes
(record 2026-12-21-tile-hold-eco), its views one corner a session, and the
top on those views with the clock spine unchanged. The tile's whole sign-off
run with ``--record`` ended with SIGNOFF PASS before the top's run started.
The top was then run with ``--record`` on the groups whose figures the
record holds (``--only size,placement,routing,power,slack,constrained,exceptions
-j 14``), and its whole run was left to the clean clone of the release
commit (record 2026-12-21-release-1.0), since a whole top run takes over an
hour and the figures of the others do not depend on the layout.

Verdicts
--------

::

   SIGNOFF PASS ppe_tile: 27 passed; not applicable: frozen, macros, antenna,
     rebuilt, levels, faults, record
   SIGNOFF PARTIAL ppe_top (not signed off): 6 passed; open: placement;
     not applicable: record; not run: lock, design, bench, ...
   OPEN  placement    fail legal: check_placement: padding (8):
         g_column[0].u_tile, g_column[1].u_tile and 6 more

The open item is the ``tool:`` row of ``signoff/pending`` for
``placement:legal``, tried again on these layouts: sign-off 1.6d still takes
the tile's bounding box.

Figures
-------

================================  =======================  ==========================
Figure                            ppe_tile                 ppe_top
================================  =======================  ==========================
Setup, func SS / TT / FF (ps)     +63.7 / +149.7 / +189.8  +129.6 / +202.3 / +240.9
Setup, shift SS (ps)              +14.4                    +884.7
Hold, SS / TT / FF (ps)           +26.5 / +13.2 / +5.8     +22.9 / +17.2 / +9.6
Clock latency at SS, mean (ps)    203.3                    see record 2026-12-21-release-1.0
Clock skew at SS (ps)             19.5                     see record 2026-12-21-release-1.0
Cells, synthesized / routed       21,385 / 26,183          14,674 / 22,758
Cell area (um2)                   4,522.2                  3,756.9
Die area (um2), goal              12,587 (at most 12,588)  130,000 (at most 130,000)
Wire length (um)                  184,080                  414,031
Power at the workload, TT (mW)    26.73                    324.0 (tiles and SRAMs in)
Clock power at the workload (mW)  4.53                     7.45
Drop VDD / VSS (%)                0.189 / 0.190            see record 2026-12-21-release-1.0
================================  =======================  ==========================

Against the layouts of commit ``86d62ae`` (record 2026-12-20-spine-signoff),
the tile gained 38.2 ps of functional and 5.0 ps of shift setup at SS and
lost 0.4 ps of hold at FF. The top gained 19.7 ps of setup at SS and lost
1.8 ps of hold at FF. Its worst hold paths at FF are scan hops between the
top's own registers, such as ``u_egress.g_align[2].step_data[106]`` into
``step_data[109]`` (+9.6 ps) and ``g_column[5].u_lookup.data_q[60]`` into
``data_q[59]``, which the top's ECO pads to its 10 ps margin on the router's
extraction.

Hold cells by level
-------------------

=================================  ============  ============
Class                              Before        After
=================================  ============  ============
Tile: inputs                       1,946         1,350
Tile: scan hops                    47            4
Tile: flop to flop across gates    577           251
Tile: total                        2,570         1,605
Top: ingress registers             1,381         1,488
Top: scan hops                     1,313         1,131
Top: egress registers              838           634
Top: tile outputs into egress      699           575
Top: engine registers              501           421
Top: SRAM inputs                   464           362
Top: tile outputs into engines     326           576
Top: egress ports                  0             152
Top: other                         18            21
Top: total                         5,540         5,360
=================================  ============  ============

Counted by ``scripts/hold_cells.tcl`` on the final tile with its SPEF and
``scripts/top_hold_cells.tcl`` on the final top. ``scripts/clock_structure.tcl``
on the final top gives 8 to 15 levels from ``clk`` to the registers (8 or 9
to the tiles' pins, 12 to 15 to the engines), 1,085 clock buffers and
inverters (1,098 before) and 36,731 um of clock wire.

Own checks
----------

=====================================  ========  =====================================================
Check                                  Result    Figure
=====================================  ========  =====================================================
``make xprop-netlist``                 pass      no control output unknown after reset, both netlists
``make scan-tile``, ``make scan-top``  pass      eight chains of each level shifted
``make tile-checks``                   pass      floorplan, scan and SLVT (0.4%) of the placed tile
``make ci-tile``                       pass      tile checks, equivalence of the placed netlist,
                                                 early sign-off
``make top-outline-final``             pass      none of 169,524 cells inside a tile's L
``make flat-timing``                   pass      setup +55.7 ps at SS, hold +7.6 ps at FF
``make ir-maps``                       pass      worst instance 0.795% VDD, 1.331% VSS at 1.25 x
``make views-check``                   pass      45 checks; port timing in the integration notes
=====================================  ========  =====================================================

Flat timing, worst slack (ps)::

   mode   corner     setup      hold
   func   SS          55.7      21.6
   func   FF         420.4       7.6
   shift  SS         884.5      21.6
   shift  FF         887.0       7.6

Flat setup is 18.6 ps above the +37.1 ps of the layouts of ``b562670`` and
flat hold 0.7 ps above their +6.9 ps. The worst setup path is the ALU's
``r3_field_a[2]`` into ``r4_result[31]`` inside tile 1, and the worst hold
path ``r0_header[182]`` into ``r1_header[182]`` inside tile 5.

The flat check also prints, without judging it, the worst path on ``in_*``
and ``out_*`` under the sign-off constraints read flat. Its output hold now
reads -9.1 ps at SS and -5.1 ps at FF (+11.0 and +18.2 ps before). Read flat,
the constraints count from the register nearest the mean of all 72,214
registers, which lies in a tile and shares little clock path with the egress
(4.8 ps given back). The port budgets count from the top's own registers,
where the sign-off command's slack group passes and the stand-alone SDC of
the views gives +23.5 ps at SS and +5.6 ps at FF.

Drop maps at 1.25 times (``make ir-maps``): ``ppe_tile`` alone 0.280% VDD
and 0.276% VSS, the top's cells and SRAMs 0.875% and 0.793%, every tile
instance from bump to rail 0.729 to 0.795% VDD and 1.281 to 1.331% VSS.
Each rail's 26 bumps carry 528.3 mA, the worst 23.1 mA (VDD, at 475, 25 um)
and 22.8 mA (VSS, at 975, 75 um).

What falls short
----------------

Against the margins of the layouts before the closure work (tile +43.4 ps
functional, +22.7 ps shift, +6.2 ps hold; top +36.0 ps setup, +11.3 ps
hold; flat +37.1 ps setup, +6.9 ps hold), every setup margin and the flat
hold are better, but three are lower: the tile's shift setup (+14.4 ps),
the tile's hold at FF (+5.8 ps) and the top's hold at FF (+9.6 ps). Each
meets its limit. Record 2026-12-21-tile-hold-eco gives the causes at the
tile. At the top the worst hold paths are the scan hops above, which the
ECO stage pads to 10 ps on the router's extraction. None of the three was
pursued further in this run.

Not run
-------

The four-state check on the RTL and the latency check were not rerun here,
as the RTL did not change; CI runs both. The top's groups other than those
named above ran only in the clean clone. The SRAM figures (paths into and
out of it, its terminals' drop, its power) are estimates.
