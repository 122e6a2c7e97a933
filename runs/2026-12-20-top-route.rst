Top routing to GDS
==================

The top went from the clock tree through global route, repair, fill,
detailed route and extraction to a merged GDS with the new stages
``make top-groute``, ``top-route``, ``top-final`` and ``top-gds``. Each saves
a database under ``build/ppe_top`` and is stamped by the content of its
scripts, settings, views and input.

Stages
------

- ``flow/top/groute.tcl`` routes signals on M2 to M7 and the clock on M4 to
  M7 (M8 and M9 stay power only), then repairs design rules, setup at both
  corners and hold with ``scan_en`` free, and routes the changed nets again.
- ``flow/top/route.tcl`` fills every row with the kit's decap and filler
  cells (the tiles are covers meanwhile, so the notch rows fill too) and
  routes in detail on M2 to M7.
- ``flow/top/final.tcl`` writes ``final.odb``, ``final.def`` and
  ``ppe_top.v``, runs the router's own checker, extracts once and reads the
  parasitics into each corner, and times both modes.
- ``scripts/merge_gds.py`` takes two new options, ``--block NAME=GDS`` (the
  tile's own layout replaces its abstract; its vias are renamed so that they
  can't merge with the top's) and ``--black-box NAME`` (the SRAM abstract,
  which has no layout).

First pass
----------

The first detailed route left 159 markers, every one an end-of-line
keep-out on M4 at x = 1299.555 um::

   violation type: Lef58EolKeepOut
       srcs: net:out_data[6] net:VSS
       bbox = (1299.5550, 1.0560) - (1299.6000, 1.0680) on Layer M4

The last VSS strap on M7 ran at 1299.028 to 1299.572 um, and the M4
landings of its via stacks ended 28 nm short of the egress pins, which start
at 1299.6 um. The grid stage now takes that strap and its via stacks off
(1,505 shapes). The rails reach the straps 1 um further west, and
``check_power_grid`` passes on both rails.

The first GDS lost its supply vias (``Invalid via name: VIA67``) because
KLayout takes relative LEF paths from the DEF's folder, and the top's
technology LEF is under ``build/platform``. The merge now makes every LEF path
absolute.

Results
-------

The second pass had the fixes above and a routing adjustment of 0.1. The
final pass also had the fences dropped before the clock tree, the SRAM clock
buffers, the new stitch (record 2026-12-20-top-clock-tree), the tile's views
of 08:20, and a buffer kept at each input port that met logic or a tile pin
directly (``in_valid``, ``rst_n``, ``scan_in[1]`` to ``[7]``), which
sign-off's electrical check asked for.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Second pass
     - Final pass
   * - Global route adjustment
     - 0.2
     - 0.1
     - 0.1
   * - Overflow over adjusted capacity, tracks (first route / after repair)
     - \- / 1,559
     - \- / 762
     - 220 / 284
   * - Setup WNS at SS, global route, after repair (ps)
     - -24.3
     - -38.8
     - +1.4
   * - Setup TNS at SS, same (ps)
     - -132.1
     - -779.1
     - 0
   * - Hold at FF, same (ps)
     - \-
     - \-
     - +5.8
   * - Detailed route markers
     - 159
     - 0
     - 0
   * - Router checker on the final wires
     - 154
     - 0
     - 0
   * - Setup WNS at SS, extracted (ps)
     - +52.8
     - +47.3
     - +31.8
   * - Hold at SS / FF, extracted (ps)
     - +15.8 / -2.1
     - +16.6 / -6.1
     - +22.9 / +5.6
   * - Hold TNS, extracted (ps)
     - -3.6
     - -114.2
     - 0
   * - Detailed route (8 threads)
     - 1 min 53 s
     - 3 min 58 s
     - 59 s

The overflow is counted against capacity less the 10% kept for the
detailed router, and every overflowing edge still had free tracks. Most of
it lies on M7 (78 of 220 edges), whose signal tracks are one in each gap of
the power straps, and on M3 (75). Detailed routing closed with no marker, so
the adjustment was left at 0.1. A 15 ps hold margin at global route put
5,579 hold cells around the tile channels and that route did not close
(GRT-0232, 1,621% near (1100.1, 87.8) um), so the margin there is 5 ps.

In the second pass the worst setup paths after global-route repair were the
scan inputs of tile 0 (``scan_in[3]`` to the tile, -38.8 ps), whose budget
counts from the reference register's late arrival (1,203 ps at SS) while
the tile's clock pin takes its early one (789 ps). The shorter tree of the
final pass leaves them with room.

Figures of the final layout
---------------------------

==================================  ===========================================
Cells (taps, fill and decap aside)  25,133, of which 8,198 HB hold cells and
                                    655 clock buffers (8 for the SRAMs)
Cell area                           4,015 um2
Taps, fill and decap                5,563 and 139,387
Hold cells inserted                 8,403 (5,633 at the tree, 2,770 at global
                                    route), some later taken out or resized
Signal wire (global route)          446,376 um
Clock insertion at SS (extracted)   top registers 857 to 906 ps, tiles'
                                    registers 856 to 875 ps, SRAMs 875 to 906 ps
Clock insertion at FF               top registers 527 to 560 ps, tiles' 535 to
                                    549 ps, SRAMs 537 to 560 ps
Spread at SS / FF, all sinks        50.1 / 32.4 ps (5th to 95th percentile
                                    23.4 / 20.5 ps)
Worst hold at FF into the tiles     ``res_*`` +88.9, ingress to tile 0 +110.2,
                                    headers +68.4, scan inputs +37.3 ps
Shift mode, extracted               setup +2,920.6 ps at SS, hold +22.9 (SS) and
                                    +5.6 ps (FF)
==================================  ===========================================

Not run
-------

Flat timing with the tile's SPEF was not run; the tiles are timed by their
views. The GDS was not checked by KLayout here; sign-off's drc and lvs judge
it. Antenna rules do not exist in the kit's LEF.
