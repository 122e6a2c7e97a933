Top floorplan, grid and global placement
========================================

The real top (``ppe_top`` from synthesis, with the eight tiles as planned
abstracts) was taken through the floorplan, pins, taps, grid and global
placement stages in ``flow/top``, with ``make top-place``. The tile's own
abstract did not exist yet, so the planned one from
``flow/platform/tile_abstract.py`` stood in, with its notch corner snapped to
a site and a row as the tile's floorplan does (34.992, 49.95 um).

Synthesis ran with a copy of the committed synthesis script in the build
folder, with the pattern that bars the reset synchronizer's flop (asynchronous
set and reset) taken out. The copy is made by ``flow/ppe_top.mk`` and becomes
the committed script once that pattern is gone.

What was run
------------

======================  ================================================
Die                     1300 x 100 um, rows of 0.27 um
Tiles                   8, at x = 50.016 + 150 k um, R0
SRAMs                   8, R0, 45.456 um into the tile, y = 73.17 um
SRAM halo               5 um west, south and east, 1 um north
Keep-outs               each L grown by 0.6 um and one row, the 10 um
                        channels, each SRAM with its halo
Fences                  an engine per notch band (18.2 x 105 um),
                        ingress west of tile 0, egress east of tile 7
Pins                    at the heights of tile 0's and tile 7's header
                        and scan pins; clk, rst_n, scan_en at 94 to 96 um
Taps                    2,555 taps and 2,394 end caps
Placement               density 0.6, seed 1, then repair_design and
                        detailed placement
======================  ================================================

Synthesis names only registers and clock gates by hierarchy, so the floorplan
lets each unnamed cell join the fence of the cells that it shares nets with.
After five passes 14,577 of the 14,674 standard cells were in a fence.

Results
-------

=========  =============  ================  ===========
Fence      Cells (um2)    Rows (um2)        Utilization
=========  =============  ================  ===========
engine k   196 to 200     1,859 to 1,861    10.6 to 10.8%
ingress    194            4,942             3.9%
egress     773            5,960             13.0%
all        2,785          36,770            7.6%
=========  =============  ================  ===========

The cells outside every fence (reset pipeline, ties, taps and end caps) take
230 um2, most of it taps, in the north margin and the ends.

- Global placement ended at an overflow of 0.087 (target 0.1), HPWL 222,156 um.
  The placer's routing estimate put its worst 1% of bins at 10.8 times the
  target, which the header pins at both ends are the likely cause of.
- Detailed placement moved cells 0.3 um on average and 73 um at most.
- ``check_placement`` is clean while the tile is a cover macro. As a block it
  reports the eight tiles (``DPL-0011 Padding check failed (8)``), which is
  the bounding-box limit recorded in the outline trial.
- ``scripts/check_outline.tcl`` on the DEF: ``PASS, none of 20407 cells lies
  inside a tile's L``.
- ``check_power_grid`` passes on VDD and VSS after the grid stage and again
  with every cell placed.
- With ideal clocks the slow corner misses by 361 ps (TNS -36.1 ns). The
  worst paths run from ``g_column[4].u_lookup.data_read_q`` to
  ``payload_q``: the select drives 128 multiplexers, and the design repair
  buffered it as a chain of 27 buffers for slew. Timing repair was not run.

Grid
----

The notch rails did not reach M7 in the first runs, with the tile as a block
and as a cover alike::

   [WARNING PSM-9098] Cut off from the main part of net VDD: 1428 part(s)
   with 1904 cell and 0 block pins. The largest: (85.050, 50.220) -
   (85.158, 50.760) um, 2 cell and 0 block pins

No M1 or M2 rail was drawn on any row that lies wholly inside a block's
bounding box, which every notch row does. The only notch rails were those of
tile 7, whose rows run on into the east end. Removing the fences and the
placement blockages changed nothing. The grid stage now draws the core grid
and the SRAM grids with the tiles lifted 200 um off the die, puts them back,
and joins their M6 pins to the drawn M7 straps in a second pass over the
existing wiring.

That pass then reported shorts between via stacks on the notch's bottom rail
and the tile's key pins, and between SRAM M5 straps and the same pins. The
SRAM's M5 straps in the 6 um channels do not line up with the 1.6 um M7
pairs, and 56 of them a rail could not reach M7, so the router ran them the
whole height of the die. Two changes cleared both:

- each L keep-out grows by 0.6 um (one M7 strap) and by one row, so no rail
  runs along the tile's edge,
- M6 straps of 0.288 um every 2.7 um across each SRAM join its M5 straps to
  M7.

==================================  ==============  =====================
Grid                                Shorts          check_power_grid
==================================  ==============  =====================
tile as block                       2               1,428 parts cut off
tile as cover                       0               1,441 parts cut off
tiles lifted, second pass           640             pass
and L grown, M6 over the SRAM       0               pass
==================================  ==============  =====================

The second pass still prints 692 ``PDN-0110`` warnings for M6 to M7 vias that
it cannot add at the notch rails, where the first pass's via stacks already
stand. They join nothing new.

The bump feed points for the drop check (348 per rail, every M8 and M9
crossing under each 20 um pad) are written to
``build/ppe_top/power_sources.toml``.

Early sign-off
--------------

``signoff run --early`` ran on ``6_placed.def`` with a copy of the top's
configuration under the build folder, which adds the variant technology LEF
as the platform's, the SRAM abstract and the tile abstract. Placement (taps on
all 15,495 cells), exceptions and constrained passed. The SDC check failed,
because the locked limits give budgets for ``in_*`` and ``out_*`` in the
functional mode only::

   fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no
   [[timing.port]] gives input_ns (the SDC has [0, 0.4] ns as written at SS)
   fail driver/func: clk, rst_n, scan_in[0] and 7 more: driven by
   BUFx4_ASAP7_75t_L, and no [[timing.port]] gives its driver

With port entries for the scan ports, the shift mode and the drivers of
``clk``, ``rst_n`` and ``scan_en`` added to the copy (the SDC's own figures),
every check that an early run holds passed::

   PASS  sdc          20 of 20 items passed, 67 s
   SIGNOFF PARTIAL signoff_early (not signed off): 5 passed

The committed configuration needs those entries, the platform LEF and the two
abstracts before its own early run can pass.

Not run
-------

Timing repair, the top's scan swap and stitching, clock tree and routing were
not run. The tile is the planned abstract without timing, so paths into and
out of the tiles are not timed. Sign-off's drop check was not run. The
utilization counts the planned netlist before hold buffers on the SRAM
inputs.
