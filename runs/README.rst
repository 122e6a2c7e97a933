Runs
====

Each run that decided something has a record in this folder, named by date,
level and subject. The table gives the figures of each. A dash means that the
stage was not reached or the figure does not apply.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - 2026-12-20-top-sram-access
     - scratch trial
     - detailed route of one notch
     - \-
     - \-
     - \-
     - 0
     - 602 kit view R90, 0 own abstract
     - \-
   * - 2026-12-20-top-tile-outline
     - scratch trial
     - detailed placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 2026-12-20-top-grid
     - scratch trial
     - grid and static drop
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 2026-12-20-tile-trial-synthesis
     - 9ebb677
     - synthesis
     - +16 (estimate)
     - \-
     - \-
     - \-
     - \-
     - 3,451
   * - 2026-12-20-tile-placement
     - 9ebb677
     - global placement, legalized
     - +103.9
     - 0
     - not run
     - 0.0998 (placer)
     - \-
     - 4,280 (51.0%)
   * - 2026-12-20-tile-checks
     - 9ebb677
     - checks on bad inputs
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 2026-12-20-tile-outline
     - see record
     - global placement, legalized
     - +90.5
     - 0
     - not run
     - \-
     - \-
     - 4,280 (54.9%)
   * - 2026-12-20-top-placement
     - 88060f6
     - global placement
     - -361 (ideal clocks)
     - -36,100
     - not run
     - 0.087 (placer)
     - \-
     - 2,785 top cells (7.6%)
   * - 2026-12-20-top-placement-timing
     - see record
     - global placement, legalized, timing repair
     - +200.5
     - 0
     - not run
     - 0.088 (placer)
     - \-
     - 3,365 top cells (8.1%)
   * - 2026-12-20-top-scan
     - see record
     - scan swap and stitch, early sign-off
     - +200.5 func, +2,577 shift
     - 0
     - not run
     - 0.088 (placer)
     - \-
     - 3,365 top cells (8.1%)
   * - 2026-12-20-tile-clock-tree
     - see record
     - clock tree and repair
     - +31.3 (SS, placement wires)
     - 0
     - +8.0 (FF)
     - \-
     - \-
     - 4,676 (60.0%)
   * - 2026-12-20-tile-route
     - see record
     - detailed route, GDS, views
     - +33.3 (SS, extracted)
     - 0
     - +5.1 (FF)
     - 5 edges by 1 track over the 25% reserve
     - 0 router markers
     - 4,683 (60.1%)
   * - 2026-12-20-tile-signoff
     - see record
     - full sign-off
     - +39.5 func, +7.1 shift (SS)
     - 0
     - +5.7 (FF)
     - \-
     - 0 (18,772 stock markers not judged)
     - 4,683
   * - 2026-12-20-flat-timing
     - see record
     - flat timing of the routed top with the tiles' netlists
     - +33.3 func SS
     - 0
     - +1.8 func FF
     - \-
     - \-
     - \-
   * - 2026-12-20-flat-ir
     - see record
     - drop maps of the routed top with the tiles' grids
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 2026-12-20-top-clock-tree
     - see record
     - clock tree and repair
     - +17.9
     - 0
     - +23.7 SS, +3.8 FF
     - \-
     - \-
     - \-
   * - 2026-12-20-top-route
     - see record
     - detailed route, extraction, GDS
     - +31.8
     - 0
     - +22.9 SS, +5.6 FF
     - 220 (284 after repair), all with free tracks
     - 0 router markers
     - 4,015 top cells
   * - 2026-12-20-top-signoff
     - see record
     - sign-off, partial
     - +34.6
     - 0
     - +3.2 FF
     - \-
     - V6.S open (first 85 of 286 windows)
     - \-
   * - 2026-12-20-top-rebuild
     - see record
     - tile and top rebuilt, layout and timing sign-off groups
     - +43.9 (SS)
     - 0
     - -3.7 FF (3 endpoints)
     - \-
     - 0 router markers; deck not run
     - 3,948 top cells
   * - 2026-12-20-tile-grid-signoff
     - f52d6b5
     - whole sign-off, SIGNOFF PASS
     - +22.7 (shift, SS)
     - 0
     - +6.2 FF
     - 16 tracks, none short
     - 0 router markers; deck passes
     - 4,690.6 cell um2
   * - 2026-12-20-top-sram-clock
     - b562670
     - whole sign-off, SIGNOFF OPEN (two tool items)
     - +36.0 (func, SS)
     - 0
     - +11.3 FF
     - 1,375 tracks, 440 edges short (before repair)
     - 0 router markers; deck passes
     - 4,116.2 cell um2 (top's own)
   * - 2026-12-20-make-signoff
     - e7392c4
     - make signoff from a clean checkout, both levels to GDS and sign-off
     - +22.7 tile (shift, SS), +36.0 top (func, SS)
     - 0
     - +6.2 tile, +11.3 top (FF)
     - \-
     - 0 router markers; deck passes at both levels
     - 4,690.6 tile, 4,116.2 top cell um2
   * - 2026-12-20-tile-hold-classes
     - e96ee27
     - tile rebuilt with the stitch by clock gate; sign-off timing
     - +9.4 (shift, SS)
     - 0
     - +6.3 FF
     - \-
     - 0 router markers
     - 4,533.5 cell um2
   * - 2026-12-20-top-clock-spine
     - scratch trials, then 0a2e8dc
     - global route trials; the last one to GDS
     - +117.9 (flow, SS)
     - 0
     - +10.3 FF (flow)
     - \-
     - 0 router markers
     - \-
   * - 2026-12-20-spine-signoff
     - 86d62ae
     - whole sign-off of both levels with the lock compared; tile SIGNOFF
       PASS, top SIGNOFF OPEN (two tool items)
     - +9.4 tile (shift, SS), +109.9 top (func, SS)
     - 0
     - +6.3 tile, +11.4 top (FF)
     - \-
     - 0 router markers; deck passes at both levels
     - 4,533.5 tile, 3,795.0 top cell um2
   * - 2026-12-20-clean-clone-signoff
     - 931ed2d
     - make signoff from a clean clone (tile SIGNOFF PASS, stopped in the
       top's sign-off); --release: tile SIGNOFF PASS, top fails on its two
       tool items, stopped
     - +9.4 tile (shift, SS)
     - 0
     - +6.3 tile (FF)
     - \-
     - 0 router markers; tile deck passes
     - same DEF as 2026-12-20-spine-signoff
   * - 2026-12-21-tile-hold-eco
     - 0fd966f
     - tile to GDS, whole sign-off with --record: SIGNOFF PASS, 27 passed
     - +14.4 (shift), +63.7 (func), SS
     - 0
     - +5.8 (FF)
     - 0
     - 0 router markers; deck passes
     - 4,522.2 cell um2
   * - 2026-12-21-eco-layouts-signoff
     - 0fd966f
     - both levels to GDS; tile SIGNOFF PASS, top's recorded groups (top
       open on placement:legal, a tool item); own checks pass
     - +129.6 top, +55.7 flat (SS)
     - 0
     - +9.6 top, +7.6 flat (FF)
     - \-
     - 0 router markers at both levels
     - 4,522.2 tile, 3,756.9 top cell um2
   * - 2026-12-21-release-1.0
     - 1270f63
     - make signoff from a clean clone beside the lock, exit 0 in 119 min
       (tile SIGNOFF PASS; top SIGNOFF OPEN on its two tool items; own
       checks pass); --release: tile SIGNOFF PASS, top FAIL on the two tool
       items alone
     - +14.4 tile (shift), +129.6 top (SS)
     - 0
     - +5.8 tile, +9.6 top (FF)
     - \-
     - 0 router markers; both decks pass
     - same DEFs as 2026-12-21-eco-layouts-signoff
   * - 2026-12-21-top-hold-margin-trial
     - scratch trial on 546fabe
     - top from its tree to GDS at hold margins of 6 and 7 ps, sign-off's
       slack group; not taken into the flow
     - +125.8 (margin 7, SS)
     - 0
     - +12.3 (margin 7, FF)
     - \-
     - \-
     - \-
   * - 2026-12-21-tile-margin-trials
     - scratch trials on 890df32
     - six tile builds to GDS, the flow's own final reports; none kept
     - shift -78.9 to +11.1 in the flow's reports (release flow +23.0)
     - \-
     - +8.0 to +10.1 in the flow's reports (release flow +7.6)
     - \-
     - \-
     - \-
   * - 2026-12-21-top-hold-repairs
     - bc06459
     - top to GDS at hold margin 7, whole sign-off with --record: SIGNOFF
       OPEN on the two tool items, 28 passed; own checks pass. Five trials
       with only misses padded, sign-off's slack group, not kept
     - +125.8 top, +55.7 flat (SS)
     - 0
     - +12.3 top, +7.6 flat (FF)
     - \-
     - 0 router markers; deck passes
     - 3,821.4 top cell um2
   * - 2026-12-21-tile-scan-enable-tree
     - 20f0802
     - tile to GDS with a drawn scan_en tree, whole sign-off with --record:
       SIGNOFF PASS, 27 passed; three trial builds before it
     - +22.4 (shift, SS), +53.4 func
     - 0
     - +7.2 (FF)
     - \-
     - 0 router markers; deck passes
     - 4,498.0 tile cell um2
   * - 2026-12-21-top-column-alignment
     - 4d14741
     - top to GDS on the new tile, columns' chains set against one base,
       whole sign-off with --record: SIGNOFF OPEN on the two tool items,
       28 passed; own checks pass
     - +118.3 top, +53.2 flat (SS)
     - 0
     - +12.6 top, +8.1 flat (FF)
     - \-
     - 0 router markers; deck passes
     - 3,827.1 top cell um2
   * - 2026-12-21-release-1.1
     - 5cf4a18
     - make signoff from a clean clone beside the lock: tile SIGNOFF PASS,
       top SIGNOFF OPEN on the two tool items (29 passed, record compared),
       own checks pass; --release: tile SIGNOFF PASS, top FAIL on the two
       tool items alone
     - +22.4 tile (shift), +118.3 top (SS)
     - 0
     - +7.2 tile, +12.6 top (FF)
     - \-
     - 0 router markers; both decks pass
     - same DEFs as the working checkout
   * - 2026-12-21-network-order-eco
     - c310ae0
     - network-order ECO on release 1.1's final tile, 274 cells, 494 nets
       routed; ECO tile whole sign-off with --record: SIGNOFF PASS, 28
       passed, goals met; ECO top on release 1.1's database, 26 passed,
       frozen check refused on an unchanged layout; own checks pass
     - +22.9 tile (shift), +53.3 tile func, +118.3 top, +49.4 flat (SS)
     - 0
     - +7.1 tile, +12.6 top, +7.9 flat (FF)
     - \-
     - 0 router markers; deck passes
     - 4,529.7 tile cell um2
   * - 2026-12-21-release-1.2
     - c310ae0
     - make signoff on a clean clone beside the lock, its remaining steps
       run by hand: release 1.1 tile PASS and top OPEN (records compared),
       ECO tile PASS (record compared), own checks pass but the ECO drop
       maps, not run in the clone; ECO tile --release PASS
     - +22.9 ECO tile (shift), +118.3 top (SS)
     - 0
     - +7.1 ECO tile, +12.6 top (FF)
     - \-
     - 0 router markers; decks pass
     - same DEFs as the working checkout
   * - 2026-12-22-xprop-key-op-width
     - a5021a1 and scratch copies
     - four-state simulation of the RTL, both routed netlists and the ECO
       netlists; seeded faults in scratch copies
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 2026-12-22-tool-rows-retry
     - 926309a
     - sign-off placement, macros and frozen checks alone: the same
       ``tool:`` failures as before
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 2026-12-22-release-runs
     - 926309a, 33edbea
     - ``signoff run --release`` on each configuration: tile and ECO tile
       PASS, top and ECO top FAIL on their ``tool:`` rows alone (ECO top
       in the clone of 33edbea)
     - \-
     - \-
     - \-
     - \-
     - \-
     - same DEFs as releases 1.1 and 1.2
   * - 2026-12-22-make-signoff
     - 33edbea
     - make signoff on a clean clone beside the lock, one command, exit 0:
       tile and ECO tile PASS, top and ECO top OPEN on ``tool:`` rows
       alone, every own check passes
     - +22.9 ECO tile (shift), +118.3 top (SS)
     - 0
     - +7.1 ECO tile, +12.6 top (FF)
     - \-
     - 0 router markers; decks pass
     - same DEFs as releases 1.1 and 1.2
   * - 2026-12-23-bench-own-encodings
     - 9fbc3f2 and scratch copies
     - RTL simulation of 148 one-line faults of the package (118 fail the
       bench, 52 before); lock, design, bench, coverage and mutants of both
       tops
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 2026-12-23-make-signoff
     - 9fbc3f2
     - make signoff on a clean clone beside the lock, one command, exit 0:
       tile and ECO tile PASS, top and ECO top OPEN on ``tool:`` rows
       alone, every own check passes
     - +22.9 ECO tile (shift), +118.3 top (SS)
     - 0
     - +7.1 ECO tile, +12.6 top (FF)
     - \-
     - 0 router markers; decks pass
     - same DEFs as releases 1.1 and 1.2
