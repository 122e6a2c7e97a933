Release notes
=============

Release 1.0 of Glandon-PPE is commit ``1270f63``. On a clean clone of that
commit, placed beside the lock, ``make signoff`` rebuilt both levels from
synthesis to GDS, ran the sign-off command on each with the lock and the
record compared, and ran every one of the project's own checks, with exit 0
in 119 minutes. ``signoff run --release`` then ran on each level (record
2026-12-21-release-1.0). ``make views`` writes the hand-off views into
``build/views`` (integration notes, Hand-off views).

Changes since release 1.0
-------------------------

Release 1.0 was commit ``1270f63``. The tile is the same layout. The top's
hold repairs now aim at 7 ps, and at 14 ps in the ECO, where they aimed at
5 and 10 ps. Sign-off reads the top's hold at FF at +12.3 ps (+9.6 ps in
1.0) and its setup at SS at +125.8 ps (+129.6 ps), with 6,377 hold cells
(5,360) and 324.2 mW at the workload (324.0 mW). Every port budget is met
as before, and the integration notes give the new clock arrival and port
timing (record 2026-12-21-top-hold-repairs).

What is signed off
------------------

``ppe_tile`` is signed off: its whole sign-off run gives SIGNOFF PASS with
the lock and the record compared, 28 checks passing, and so does its run
under the release bars. Among the checks are timing at SS, TT and FF in
both modes with extracted parasitics, equivalence, gate simulation of the
testbench on the routed netlist, coverage, mutants, drop, DRC and LVS.

``ppe_top`` is not signed off, and so neither is the hierarchy. Its whole
run gives SIGNOFF OPEN, 29 checks passing: every check passes but the two
that the sign-off command cannot judge on a block placed with an L-shaped
tile (see below), which fail under the release bars. The project's outline
check stands in for both and passes.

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
Two tile margins below the tile        The tile's shift setup (+14.4 ps at SS) and hold at FF
before the closure work                (+5.8 ps) meet their limits but are below the +22.7 and
                                       +6.2 ps of the tile before the new stitch. ``scan_en``
                                       reaches the far clock gates, clocked 114 ps ahead of
                                       the registers, and the microcode stores' SE pins,
                                       whose branch carries the hold cells of the 40 ps input
                                       hold budget. Six trials each took more from one margin
                                       than they gave the other (records
                                       2026-12-21-tile-hold-eco,
                                       2026-12-21-tile-margin-trials).
Chip-level boundary hold               Between the block and its neighbours the whole of
                                       both clock trees is uncommon path; time the boundary
                                       flat at chip level (integration notes, Clocking of
                                       the neighbours).
Flat output hold                       Read flat with the sign-off constraints, whose
                                       reference is then a tile register, the output hold
                                       reads -13.2 ps at SS. The block's budgets count from
                                       the top's own registers and are met (integration
                                       notes, Hand-off views).
=====================================  ======================================================
