Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
the faults they could show. A second set of cases (S1 to S4) came from a later
reading of the plan. A reading of the block as first handed over (H1 to H5)
asked for a designed top clock, hold cells fixed at their cause and complete
hand-off views, and the top's clock plan that answered it was reviewed in the
same way as the first plan, by a reviewer who had only the requirements and
that plan (C1 to C6). The network byte order of release 1.2 (interface
guide, section Instruction word) was reviewed in the same way, by a reviewer
who had the requirements, the specification and the change (N1 to N4, with
F6, the fault that asked for the change). Each row gives the failing case, its severity, the fix,
and the test or run that covers it. The status column says whether that test
has been run on the design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 18 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - Header registers gated by the incoming valid, valid bit included: after
       a header and an idle cycle the egress repeats it, and reset never acts
       behind a closed gate.
     - high
     - Valid bits, ``key_op``, ``res_valid`` and the reset registers on the
       free-running clock with a reset; only data bits gated.
     - Bench run ``gaps`` (traffic 1,0,0,0,1, two headers out); ``reset_traffic``
       (reset with ``in_valid`` 0 after traffic); the four-state run.
     - passes (bench, four-state run on the RTL and on both routed netlists,
       sign-off's gate simulation of both routed netlists from all ones and
       three random starts)
   * - R2
     - Microcode executes on configuration packets: unwritten microcode turns
       the kind and ``key_op`` to X, and a program can rewrite a packet's kind.
     - high
     - Microcode runs on data packets only. Write-back and the egress merge
       cannot reach the kind or configuration fields. ``key_op`` depends on
       valid, kind, target and table count alone.
     - Four-state run from X writing and reading stage 0 word 0, the last
       stage's word 7 and a bucket of table 7; configuration writes among the
       workload's traffic.
     - passes (four-state run on the RTL and on both routed netlists, workload)
   * - R3
     - The SRAM turned to R90 has its M4 pins under its own M4 obstruction, on
       a horizontal edge.
     - high
     - A route trial of one notch decides; the fallback is the project's own
       abstract of the same memory at R0 with pins on M5.
     - Notch route trial in runs/.
     - done: kit view 602 markers, own abstract 0 (runs)
   * - R4
     - Eight tiles from one netlist cannot decode an absolute stage or table
       number.
     - medium
     - Relative addressing: stage and table counts decremented in flight.
     - Bench run ``config_all``: every word of every stage and one bucket per
       table written with distinct values and read back; lookups hit only in
       their own table.
     - passes (bench)
   * - R5
     - A 128-bit bucket read does not fit ``res_data``, and a table 7 read
       could only land in the metadata.
     - medium
     - A table read returns one named entry. Every read response goes by
       fixed logic into the 64-bit response field of the window.
     - Bench run ``readback``: entries differing in every bit from tables 0, 6
       and 7, and microcode words with every pattern in the kind and profile
       positions.
     - passes (bench)
   * - R6
     - The kit's technology LEF cannot state the tile's L outline, so the top
       cannot place the engine in the notch.
     - medium
     - Top floorplan trial chooses the mechanism. Signoff's bounding-box macro
       overlap is a tool limit, with the project's outline check standing in.
     - Top trial through detailed placement, check_placement and the early
       sign-off run; the outline check seen to fail once.
     - done: trial and outline check (runs)
   * - R7
     - The top tree balanced to the tile clock pins misses hold on every
       top-to-tile path at the fast corner by the tile's insertion delay.
     - medium
     - Balance to the tiles' internal registers, adding each tile's insertion
       delay at its clock pin.
     - Flat timing at SS and FF with the tile parasitics, before and after.
     - passes: res_* hold at FF +75.1 ps balanced to the registers, -34.2 ps to the pins;
       flat on the routed layouts setup +37.1 ps at SS, hold +6.9 ps at FF, result inputs +83.4 ps (runs)
   * - R8
     - With two bump rows the top's drop exceeds a 1.6% share.
     - medium
     - Share 0.5% tile and 2.5% top at 1.25 times peak; M7 to M9 nearly solid
       over the tiles; bumps fed over their pads.
     - Top grid trial with the tile's trial-synthesis power and 8 mW per SRAM,
       then the sign-off drop check.
     - tile passes (sign-off 0.211% VDD, 0.232% VSS; own map 0.312% and 0.357% at
       1.25 times); top passes (sign-off 1.71% VDD at an SRAM, 1.00% VSS); worst instance in
       the maps 0.78% VDD and 1.36% VSS at 1.25 times (runs)
   * - R9
     - The plan said the engine could never take another step; with two
       stages per tile one step is spare.
     - low
     - Stated as a reserve in the specification.
     - Bench checks the exact end-to-end latency; the latency check measures
       each stage and each lookup.
     - passes (bench)
   * - R10
     - The header accepted in the first cycle after reset reaches tile 0 while
       its valid is still held clear, and is lost.
     - low
     - Equal reset depth to every unit and a stated first accepted edge.
     - Bench runs ``reset_idle`` and ``reset_traffic``: a header at the first
       accepted edge and one edge earlier.
     - passes (bench, and sign-off's gate simulation of both routed netlists)
   * - R11
     - The tile is 1.56:1, not about 2:1.
     - low
     - The specification derives the outline from the bump pitch.
     - The floorplan check prints the aspect ratio beside utilization.
     - passes: 1.56:1 at 51.9% (runs)
   * - S1
     - Tile-to-tile hold has no budget, and the channels allow no repair at
       the top.
     - high
     - A fast-corner hold budget on every tile header, result and scan input,
       met by delay cells inside the tile.
     - Tile constraints; flat timing at FF.
     - passes: flat hold at FF +1.8 ps, tile to tile +59.2 ps (runs)
   * - S2
     - The top's I/O delays have no stated clock reference, while the egress
       is over a millimetre from the clock pin.
     - medium
     - Port delays count from the mean clock arrival of all the top's
       registers, which the register nearest it stands for, and the
       integration notes publish that arrival for the neighbours.
     - Sign-off timing of the top's ports with a built tree.
     - budgets count from the mean arrival; figure published in the integration notes
   * - S3
     - An entry has no valid bit, so a table cleared with zeros returns a hit
       for key 0.
     - medium
     - An empty tag that hashes to another bucket, stated per bucket; entry 0
       wins a double match.
     - Bench run ``hazards``: key 0 against the empty tag and against zeros;
       a double match.
     - passes (bench)
   * - S4
     - A microcode write with table count 0 also overwrites a bucket of table
       0, since packets had no target type.
     - medium
     - A target bit selects microcode or table, and the other count is
       ignored.
     - Bench run ``hazards``: each type with the unused count at zero.
     - passes (bench)
   * - H1
     - The top's clock was the tree builder's from a pin at the west corner:
       15 to 21 levels, 821 ps at the port registers at SS and 514 ps at FF,
       and 9,643 hold cells in the routed top.
     - high
     - A designed spine from the middle of the north edge, taps per column,
       local trees below them and delay chains set against the tiles'
       insertion (specification, Clocking).
     - Before-and-after at the global route and on the routed top.
     - done: port registers at 532 ps at SS and 338 ps at FF, 6,582 hold
       cells (31.7% fewer, short of the third aimed at) at a hold margin
       that leaves +12.6 ps at FF (records 2026-12-20-top-clock-spine,
       2026-12-21-top-hold-repairs, 2026-12-21-top-column-alignment)
   * - H2
     - The tile's hold class was closed by buffering: 4,794 hold cells in
       28,847 cells, without a count by cause.
     - medium
     - Hold cells counted by endpoint class, and the largest class fixed at
       its cause where it has one.
     - ``scripts/hold_cells.tcl`` on the routed tile, before and after.
     - done: the scan hops were the largest class, from the stitch; 4,969
       to 2,570 hold cells (record 2026-12-20-tile-hold-classes). The input
       class was then found padded beyond its need by the repair itself,
       which now pads only misses and waits for the extracted routes: 1,605
       hold cells (record 2026-12-21-tile-hold-eco); 1,546 with the drawn
       ``scan_en`` tree (record 2026-12-21-tile-scan-enable-tree)
   * - H3
     - The top had no abstract, timing view or stand-alone constraints, and
       its SDC sources the sign-off command's Tcl by its install path.
     - high
     - ``make views`` builds every view, with stand-alone SDC of each mode.
     - ``make views-check`` reads each view back in a fresh session.
     - passes: 45 checks (integration notes, Hand-off views)
   * - H4
     - Figures that rest on the SRAM's typical-only view or on the project's
       own abstract of it are not marked as estimates.
     - medium
     - Marked in the README and the notes.
     - Reading of the README and the notes.
     - done
   * - H5
     - Only the placed tile and the drop maps are shown as pictures.
     - low
     - Pictures of the routed tile, the routed strip and one notch.
     - ``make pictures``.
     - done (doc/images)
   * - C1
     - At chip level the whole insertion of both neighbouring blocks is
       uncommon path: with the port budgets' minimum of 0 ps, hold across the
       ingress and the egress boundary misses by 7 to 24 ps at FF when the
       neighbour matches the published arrival at SS only.
     - high
     - The ingress is clocked ahead by design (74 ps at SS and 40 ps at FF
       ahead of the tiles' registers, 38 and 23 ps ahead of the mean of all
       registers, within sign-off's port skew bar of 44.5 ps), which
       leaves the parser that margin, and the integration notes publish the
       arrival at each corner with the hold left at the block's pins.
     - Sign-off's port timing; the integration notes' table.
     - done: see the integration notes, Clocking
   * - C2
     - Columns 3 and 4 share only the root, so their tile-to-tile paths carry
       5% variation on two 208 ps branches at SS, close to the tile's 40 ps
       input budget.
     - medium
     - None to the structure; the chains set every column against one
       base, so the tiles' registers lie within 5 ps, and the paths are
       timed flat.
     - Flat timing at SS and FF, boundary groups.
     - passes: headers between tiles +50.9 ps hold at FF (record
       2026-12-21-top-column-alignment)
   * - C3
     - The spine's layers and widths are left to the router, so its two
       halves can differ by up to 38 ps.
     - medium
     - The chains are set on the global routes, and the arrival of every
       group is reported on the routed top.
     - Clock balance report of the final stage.
     - done: tiles within 4.9 ps at SS and 4.4 ps at FF on the routed top
       (record 2026-12-21-top-column-alignment)
   * - C4
     - One reference register serves the ingress and the egress budgets, so
       the far interface carries false variation.
     - low
     - None: the reference is the register nearest the mean of all
       registers, as the sign-off command's constraint helper chooses it.
       The ingress and egress offsets are set against it.
     - Sign-off's port timing.
     - passes
   * - C5
     - The SRAM's 10% derate is narrower than the logic's own corner spread.
     - low
     - The specification's derate is kept; SRAM paths are marked as
       estimates.
     - Sign-off notes on the SRAM's paths.
     - estimates marked
   * - C6
     - The plan said no sink is more than 650 um of wire from the pin; the
       egress corner is about 755 um.
     - low
     - The sentence was removed.
     - Reading of the specification.
     - done
   * - F6
     - The stage reads a field with byte ``o`` least significant, while the
       header holds it most significant first: LT of a TCP destination port
       against a bound, or ADD to a sequence number, gives a wrong result on
       every field of more than one byte.
     - high
     - Codes 13 to 15 become NADD, NSUB and NLT in network order, made as an
       ECO on the routed tile of release 1.1 (specification, section Network
       byte order).
     - Patched bench and model, ECO sign-off of both levels, equivalence of
       the ECO netlist with the patched RTL.
     - see README
   * - N1
     - The interface guide took the lookup key from "the fields that the
       instruction extracts", so with code 14 and A at offset 62 over bytes
       34 56 78 9A a reader expects ``K[31:0]`` = 0x3456789A, while the stage
       sends 0x9A785634.
     - medium
     - The guide says that the key takes A and B with byte ``o`` least
       significant whatever the code. The RTL is unchanged.
     - Reading of the interface guide. The bench's key checks use the same
       rule.
     - done
   * - N2
     - The range test for a 16-bit field left ``hi`` = 65,535 unsaid, where
       ``(hi + 1) << 16`` wraps to 0 and NLT then rejects every field.
     - low
     - The guide says to leave the upper test out for that bound.
     - Reading of the interface guide.
     - done
   * - N3
     - The documents said that no program of one instruction a stage can
       compare a network-order field with codes 0 to 12. Three stages can,
       with two ANDs that swap the bytes into scratch bytes.
     - low
     - The documents now say "in one instruction", which is what the change
       is for.
     - Reading of the specification and the interface guide.
     - done
   * - N4
     - The specification cited a run record for its slack figures before
       that record existed.
     - low
     - The record of the ECO gives the slack of release 1.1 and of the ECO.
     - Run record 2026-12-21-network-order-eco.
     - done
