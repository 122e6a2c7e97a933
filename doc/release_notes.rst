Release notes
=============

Release 1.2 of Glandon-PPE is commit ``c310ae0``. It adds the codes
13 to 15 (NADD, NSUB and NLT), which read and write header fields in network
order, made as an ECO on release 1.1's signed-off databases (record
2026-12-21-network-order-eco). Release 1.1 (commit ``5cf4a18``) stays
buildable exactly as it was: its RTL, scripts and ``make`` targets are
unchanged and rebuild its databases to the same DEFs. ``make views`` writes
release 1.1's hand-off views into ``build/views`` and ``make eco-views``
writes release 1.2's into ``build/eco/views`` (integration notes, Hand-off
views).

Changes in release 1.2
----------------------

* Codes 13, 14 and 15 gave PASS in release 1.1. They are now NADD, NSUB and
  NLT: field A, and field B when it is the second operand, are read with
  byte ``o`` as the most significant byte, and a field write-back stores R
  with byte ``D`` as the most significant byte. The immediate, the lookup
  result and a metadata write-back are numbers, as before (interface guide,
  section Instruction word). **A program that used codes 13 to 15 as PASS
  changes behaviour and must use code 8.**
* The interface guide now states that the header's first byte is window
  byte 0, and that the lookup key takes its fields with byte ``o`` least
  significant whatever the code.
* The change is a patch of the RTL, the reference model and the testbench
  in ``eco/``, which ``make eco-source`` applies to a copy in
  ``build/eco/source``, and a scripted ECO stage on release 1.1's final tile
  database (``flow/tile/eco_network_order.tcl``). It adds 274 cells and no
  register, moves no cell and keeps the tile's ports, pins, outline and clock
  tree. The top's own database is release 1.1's.
* Timing is within 1 ps of release 1.1 in every mode and corner at both
  levels (tables in the record).

What release 1.2 signs off
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO tile is signed off: the whole run of ``signoff/ppe_tile_eco.toml``
gives SIGNOFF PASS with 29 checks passing and every goal of the ECO met (at
most 520 cells added, none moved, no slack more than 10 ps below release
1.1's). Its frozen check holds the tile's ports, pins, pin order, outline,
clock tree and placement to release 1.1's final layout.

The top of release 1.2, and so the hierarchy, is not signed off. The run of
``signoff/ppe_top_eco.toml`` leaves open the two ``tool:`` items of release
1.1 and the frozen check with its two cell goals, which the command does
not run on a layout equal to its start. ``make eco-top-frozen`` finds the
top's DEF equal to release 1.1's byte for byte.

Every own check passes on the ECO layouts (``make eco-checks``): the
top's DEF against release 1.1's, the four-state check on both ECO
netlists, scan shift of the ECO tile and top, the latency of the patched
RTL, the SLVT share, flat timing at SS and FF in both modes, the read-back
of release 1.2's hand-off views and the drop maps of every instance at
1.25 times the patched workload's power.

On a clean clone of commit ``33edbea``, placed beside the lock, ``make
signoff`` rebuilt both levels and the ECO to the DEFs of both releases, ran
the sign-off command on all four configurations with the lock and the
records compared and every own check of both releases, with exit 0 in 77
minutes (record 2026-12-22-make-signoff). The commits after ``c310ae0``
change documents, records, comments, the four-state check and one make
prerequisite.

Release 1.1
-----------

Release 1.1 is commit ``5cf4a18``. On a clean clone of that commit, placed
beside the lock, ``make signoff`` rebuilt both levels from synthesis to GDS,
ran the sign-off command on each with the lock and the record compared, and
ran every one of the project's own checks, with exit 0 in 75 minutes.
``signoff run --release`` then ran on each level (record
2026-12-21-release-1.1).

Changes from release 1.0 to 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 was commit ``1270f63``. Three flow changes followed, each with
its record:

* The tile's ``scan_en`` is split at the port into a branch for the clock
  gates and one for the registers, and the gates' branch is drawn after the
  clock tree and kept from the repairs. Sign-off reads the tile's shift
  setup at +22.4 ps (+14.4 ps in 1.0), its hold at FF at +7.2 ps (+5.8 ps)
  and its functional setup at +53.4 ps (+63.7 ps), with 1,546 hold cells
  (1,605) (record 2026-12-21-tile-scan-enable-tree).
* The top's delay chains set every column against one base, so the tiles'
  registers lie within 5 ps of each other at SS (record
  2026-12-21-top-column-alignment).
* The top's hold repairs aim at 7 ps, and at 14 ps in the ECO, where they
  aimed at 5 and 10 ps (record 2026-12-21-top-hold-repairs).

Sign-off reads the top's hold at FF at +12.6 ps (+9.6 ps in 1.0) and its
setup at SS at +118.3 ps (+129.6 ps), with 6,582 hold cells (5,360) and
324.0 mW at the workload (324.0 mW). Every port budget is met as before,
and the integration notes give the new clock arrival and port timing.

What is signed off
------------------

``ppe_tile`` is signed off: its whole sign-off run gives SIGNOFF PASS with
the lock and the record compared, 28 checks passing, and so does its run
under the release bars. Among the checks are timing at SS, TT and FF in
both modes with extracted parasitics, equivalence, gate simulation of the
testbench on the routed netlist, coverage, mutants, drop, DRC and LVS.

``ppe_top`` is not signed off, and so neither is the hierarchy. Its whole
run gives SIGNOFF OPEN, 29 checks passing with the lock and the record
compared: every check passes but the two that the sign-off command cannot
judge on a block placed with an L-shaped tile (see below), and those two
alone fail under the release bars. The project's outline check stands in
for both and passes.

The project's own checks pass on these layouts: the four-state check
on the RTL and on both routed netlists, the latency check, scan shift of
both routed netlists, the tile's floorplan and scan check, the SLVT share,
the outline check, flat timing across the hierarchy, the drop maps of every
instance at 1.25 times the workload's power, and the read-back of every
hand-off view.

Known limits
------------

=====================================  ======================================================
Limit                                  Cause
=====================================  ======================================================
``ppe_top:placement:legal`` and        ``tool:`` rows of ``signoff/pending``. The sign-off
``ppe_top:macros:overlap`` open        command takes the tile's bounding box and not the L
                                       that the tile's LEF states with OVERLAP shapes, so the
                                       SRAM, engine and fill in each notch read as overlaps.
                                       ``make top-outline-final`` finds no cell inside any L.
Two surviving top mutants              Engine 2's ``address_lookup_q`` and its reset value
                                       stuck at 1 hold the engine's result valid high, which
                                       tile 3 reads only where a result is due anyway; no
                                       stimulus that the interface allows shows them at a
                                       port. The mutant bars are met.
SRAM figures are estimates             The SRAM is the kit's ``fakeram_256x128`` with a
                                       typical-only timing view (10% derate each way) and the
                                       project's own abstract at R0; it has no layout, so the
                                       top's GDS holds it as a black box. Paths into and out
                                       of it, the drop at its terminals and its power (8 mW
                                       for the drop) are estimates, and the memory's provider
                                       must match the abstract (integration notes).
Tile aspect 1.56:1                     A 2:1 L of the same area needs a step that is not a
                                       whole number of bump pitches (specification,
                                       Floorplan).
Tile shift margin                      The tile's shift setup (+22.4 ps at SS) meets its limit
                                       but is 0.3 ps below the +22.7 ps of the tile before the
                                       new stitch. ``scan_en`` now has a tree of its own, and
                                       the limit is the registers' branch, whose hold cells
                                       serve the 40 ps input hold budget (record
                                       2026-12-21-tile-scan-enable-tree).
Top hold cells                         6,582, 31.7% fewer than the 9,643 of the first tree,
                                       against the third that the closure work aimed at. The
                                       repairs pad every endpoint near the 7 ps margin that
                                       hold at FF needs (record
                                       2026-12-21-top-column-alignment).
``ppe_top_eco:frozen`` and its two     ``tool:`` rows of ``signoff/pending``. The top of
cell goals open                        release 1.2 is release 1.1's layout, and the command
                                       refuses a frozen check whose start equals the final
                                       layout. ``make eco-top-frozen`` compares the DEFs.
Metadata results at the ports          The egress merge overwrites M 52:32, so the bench
                                       sees only R[31:21] of a metadata write-back, and a
                                       fault in the lower bits of such a result is not seen.
Chip-level boundary hold               Between the block and its neighbours the whole of
                                       both clock trees is uncommon path; time the boundary
                                       flat at chip level (integration notes, Clocking of
                                       the neighbours).
Flat output hold                       Read flat with the sign-off constraints, whose
                                       reference is then a tile register, the output hold
                                       reads -12.1 ps at FF. The block's budgets count from
                                       the top's own registers and are met (integration
                                       notes, Hand-off views).
=====================================  ======================================================
