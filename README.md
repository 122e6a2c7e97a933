# Glandon-PPE

Glandon-PPE is the header-processing pipeline of a router network processor,
one of four on the chip, each serving an 800 Gb/s port group. It takes one
576-bit header per cycle (1.125 Gpps) from the parser, runs it in order
through 16 microcoded stages and eight table lookups, and hands it to the
traffic manager. It is built in ASAP7 at 1.125 GHz as eight identical
hardened tiles (`ppe_tile`, two stages each) in one row, plus a top level
(`ppe_top`) that holds the ingress, the egress, eight lookup engines and their
256 x 128 SRAMs.

![Routed tile: the L with its notch cut away for the top's SRAM](doc/images/ppe_tile_routed.png)

*The routed tile (140 x 89.91 um, notch 105 x 45.63 um), one signal or
clock net in 16 drawn, from `make pictures` on the layouts of commit
`5cf4a18`.*

**Release 1.2 is commit `c310ae0`. The hierarchy is not signed off.**
Release 1.2 adds the codes 13 to 15 (NADD, NSUB, NLT), which add, subtract
and compare header fields in network order, as an ECO on release 1.1's
routed tile. A program that used those codes as PASS changes behaviour
(`doc/release_notes.rst`). The ECO tile is signed off: its whole sign-off
run (`signoff/ppe_tile_eco.toml`) gives SIGNOFF PASS with 29 checks passing
and its 15 goals met, the frozen check holding its ports, pins, outline,
clock tree and placement to release 1.1's. The top of release 1.2 is
release 1.1's database with the ECO tile. Its whole run
(`signoff/ppe_top_eco.toml`) gives SIGNOFF OPEN with 28 checks passing,
among them DRC, LVS, drop, timing at every corner, gate simulation and
mutants. Open are the two items that the sign-off command cannot judge on a
block placed with an L-shaped tile, as in release 1.1, and the frozen check
with its two cell goals, which the command will not run on a layout equal
to its start. Each is a `tool:` row in `signoff/pending` with a check of
the project's own standing in, and they fail under `--release`.

On a clean clone of `9fbc3f2` with the lock beside it, `make signoff` ran
as one command to its end with exit 0 in 150 minutes. It rebuilt every level
and the ECO to the DEFs of both releases, gave SIGNOFF PASS on the tile and
the ECO tile and SIGNOFF OPEN on the two tops on their `tool:` rows alone,
with every record compared, and every own check of both releases passed
(record `2026-12-23-make-signoff`; the same on `33edbea` in record
`2026-12-22-make-signoff`). The release runs of all four configurations are
in record `2026-12-22-release-runs`. Commits after `c310ae0` change
documents, records, comments, the testbench, the four-state check's watcher
and one make prerequisite, and rebuild the same layouts.

Release 1.1 (`5cf4a18`) stays buildable as it was: `make tile-gds top-gds`
rebuilds its databases to the same DEFs, its tile is signed off
(`signoff/ppe_tile.toml`, SIGNOFF PASS, also under `--release`) and its top
gives SIGNOFF OPEN on the same two items (record `2026-12-21-release-1.1`).
The release notes list what is signed off and every known limit.

## Targets and results

The network-order ECO of release 1.2 has targets of its own, set in its
sign-off configurations. Its figures come from the whole sign-off runs of
`signoff/ppe_tile_eco.toml` and `signoff/ppe_top_eco.toml` and from
`make eco-checks` on the layouts of commit `c310ae0` (record
`2026-12-21-network-order-eco`).

| ECO target | Requirement | Release 1.1 | Release 1.2 |
|---|---|---|---|
| Cells added to the tile | within twice the estimate of 260 (520) | \- | 274 added, 0 removed, 0 resized, 0 moved; 661 nets rerouted |
| Start cells moved | none | \- | none in the tile (frozen check); the top's DEF is release 1.1's byte for byte (`make eco-top-frozen`) |
| Kept in the tile | ports, pins, pin order, outline, clock tree, placement | \- | all six (frozen check) |
| Tile setup, func SS / TT / FF | no margin more than 10 ps below release 1.1's | +53.4 / +140.7 / +180.8 ps | +53.3 / +140.6 / +180.7 ps |
| Tile setup, shift SS / TT / FF | as above | +22.4 / +98.2 / +134.3 ps | +22.9 / +98.1 / +134.3 ps |
| Tile hold, SS / TT / FF (both modes) | as above | +25.4 / +13.8 / +7.2 ps | +24.8 / +13.4 / +7.1 ps |
| Top setup, func SS / TT / FF | as above | +118.3 / +198.5 / +240.5 ps | the same to 0.1 ps |
| Top hold, SS / TT / FF (both modes) | as above | +34.6 / +20.5 / +12.6 ps | the same to 0.1 ps |
| Flat timing | as above | setup +53.2 ps at SS, hold +8.1 ps at FF | setup +49.4 ps at SS, hold +7.9 ps at FF |
| Power at the workload | (no limit) | tile 26.73 mW, top 324.0 mW | tile 26.83 mW, top 324.8 mW |
| Drop, sign-off | tile 0.4%, top 2.0% per rail | tile 0.182% / 0.181%, top 1.70% / 1.00% | tile 0.182% / 0.182%, top 1.703% / 1.002% |
| Drop maps, worst instance at 1.25 x | 3% per rail | 0.745% VDD, 1.340% VSS; 533.4 mA a rail | 0.748% VDD, 1.342% VSS (maps in `doc/images/ir_eco/`); 534.9 mA a rail, worst bump 23.1 mA VDD and 22.9 mA VSS |
| Equivalence | ECO netlist equal to the patched RTL | \- | EQUIVALENT (`make eco-tile-equiv`, scan_en low); sign-off's `equiv` and `rtl` pass at both levels |
| Bench, coverage, mutants | every run passes; sign-off's bars | 10 runs; tile 30 of 30, top 29 of 30 | 12 runs on RTL and both netlists; 100% lines and branches; tile 30 of 30 and 20 of 20, top 29 of 30 and 19 of 20 |
| Verdicts | SIGNOFF PASS | tile PASS, top OPEN (two `tool:` rows) | tile SIGNOFF PASS, top SIGNOFF OPEN on `tool:` rows alone |

The table below gives the design's own targets. Figures marked *estimate*
rest on the SRAM's typical-only timing view or on the project's own abstract
of the SRAM. They are release 1.1's, from the layouts that commit
`5cf4a18`'s flow builds, with the tile's drawn `scan_en` tree (`20f0802`)
and the top's columns aligned (`4d14741`). Release 1.2 changes none of them
by more than the ECO table shows.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock, tile | 889 ps at SS, 0.63 V, 100 C, 5% OCV, 27 ps setup uncertainty | setup +53.4 ps func, +22.4 ps shift at SS (sign-off, extracted) | `2026-12-21-tile-scan-enable-tree` |
| Hold, tile | SS and FF, 8 ps uncertainty | +7.2 ps at FF, +25.4 ps at SS | `2026-12-21-tile-scan-enable-tree` |
| Clock, top | as above | setup +118.3 ps func, +884.7 ps shift at SS (the bound on `rst_n`; +2,999 ps on `clk`) (sign-off, extracted; SRAM paths estimates) | `2026-12-21-top-column-alignment` |
| Hold, top | as above | +12.6 ps at FF, +34.6 ps at SS | `2026-12-21-top-column-alignment` |
| Flat timing | both netlists, each copy's SPEF, both modes | setup +53.2 ps at SS, hold +8.1 ps at FF | `make flat-timing`, `2026-12-21-top-column-alignment` |
| Clock arrival and skew | (no limit; the port budgets count from the mean) | tile: 204 ps into its registers at SS, 16.5 ps skew; top: mean of all registers 553 / 425 / 350 ps at SS / TT / FF from the `clk` pin (823 / 627 / 512 with the first tree), port registers within 38.3 ps at SS of it (bar 44.5 ps), tiles' registers within 5 ps of each other | `2026-12-21-tile-scan-enable-tree`, `2026-12-21-top-column-alignment`, integration notes |
| Clock structure, top | designed from the floorplan | `clk` at the middle of the north edge, spine of 5 buffers to each tap, 9 to 15 levels to the registers (15 to 21 with the first tree), 1,073 clock buffers | `2026-12-20-top-clock-spine`, `2026-12-21-top-column-alignment` |
| Hold cells | (no limit) | tile 1,546 (4,969 in the first routed tile), top 6,582 (9,643 with the first tree, 5,360 in release 1.0) | `2026-12-21-tile-scan-enable-tree`, `2026-12-21-top-column-alignment` |
| Power at the workload | (no limit; input to the drop budget) | tile 26.73 mW (clock 4.54 mW); whole top 324.0 mW at TT (clock 7.30 mW) with eight tiles and 8 mW per SRAM (estimate) | sign-off runs |
| Throughput | 1 header per cycle | 1.0 (`FIGURE headers_per_cycle`) | bench `workload` |
| Stage occupancy | at most 6 cycles | 5 per stage, 6 in a tile's last stage | latency check |
| Key to result | at most 7 cycles | 6 for every lookup | latency check |
| Tile cells | about 22,000 | 21,385 synthesized; 25,765 routed with scan, clock, hold and port buffers, taps and fill aside (4,498.0 um2) | `2026-12-21-tile-scan-enable-tree` |
| Top cells | about 16,000 | 14,674 synthesized; 23,987 routed with clock, hold and port buffers, taps and fill aside | `2026-12-21-top-column-alignment` |
| Outline | frozen: tile 12,588 um2, top 130,000 um2 (specification's goals) | tile 12,587 um2 (140 x 89.91 um, notch 105 x 45.63 um), top 130,000 um2 (1,300 x 100 um) | sign-off runs |
| Tile starting utilization | 52% | 51.9% | `2026-12-20-tile-outline` |
| SLVT share | at most 32% of cells | tile 2.5% (655 of 25,765 cells in `build/ppe_tile/final.def`), top 0.6% (144 of 24,003 instances in `build/ppe_top/final.def`, the eight tiles and eight SRAMs counted) | `make slvt-final`, part of `make signoff` |
| Tile routing layers | M1 to M6 | M1 to M6, 0 router markers, DRC deck passes | `2026-12-21-tile-scan-enable-tree` |
| Top routing layers | signals to M7, M8 and M9 power only | signals M2 to M7, 0 router markers, DRC deck passes | `2026-12-21-top-column-alignment` |
| Channels | at most 12 um | 10 um (150 um step, 140 um tile) | specification |
| Static drop, tile (sign-off) | 0.4% at 1.0 x (0.5% of the 3% at 1.25 x) | VDD 0.182%, VSS 0.181% | `2026-12-21-tile-scan-enable-tree` |
| Static drop, top (sign-off) | 2.0% at 1.0 x (2.5% at 1.25 x) | VDD 1.70% (11.9 mV at an SRAM, estimate), VSS 1.00% | `2026-12-21-top-column-alignment` |
| Drop maps, every instance | 3% per rail at 1.25 x peak | worst instance 0.745% VDD, 1.340% VSS; tile alone 0.264% and 0.271% against its 0.5% share; top's cells and SRAMs 0.871% and 1.049% (estimate at the SRAMs), the cells of both levels at their power in sign-off's workload runs | `make ir-maps THREADS=4`, maps in `doc/images/ir/` |
| Bumps | (no limit) | 26 per rail, 533.4 mA per rail at 1.25 x; worst bump 23.1 mA (VDD) and 22.8 mA (VSS) | `make ir-maps THREADS=4` and `make bump-map`, `doc/power_grid.rst` |
| Scan | full scan, eight chains, 200 MHz shift | eight chains of the routed tile and of the routed top shifted in simulation; shift timing met at both levels | scan checks, sign-off |
| Coverage, mutants | 90% lines and branches; sign-off's mutant bars | 100% lines and branches; tile 100% and 100%, top 29 of 30 and 19 of 20 | sign-off runs |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all of both levels in `build/views`; each read back, port timing of views, model and flat within 2 ps | `make views-check` |
| Sign-off | SIGNOFF PASS at every level | tile SIGNOFF PASS (also under `--release`); top SIGNOFF OPEN on the two `tool:` items alone, which fail under `--release` | `2026-12-21-tile-scan-enable-tree`, `2026-12-21-top-column-alignment`, `2026-12-21-release-1.1` |

## What is closed and what is open

Closed, each with its run or check:
- Release 1.2's network byte order (codes 13 to 15), written into the
  specification and the interface guide with its reason, reviewed by a
  reviewer who had the requirements, the specification and the change (rows
  F6 and N1 to N4 of `doc/design_review.rst`), and made as a scripted ECO on
  release 1.1's final tile database (`make eco-tile`): 274 cells, no
  register, no start cell moved, 494 nets routed again with 0 router
  markers. The ECO tile's whole sign-off run gives SIGNOFF PASS with every
  goal met; the patched RTL is proved equal to its netlist (record
  `2026-12-21-network-order-eco`).
- The ECO's own checks (`make eco-checks`): the top's DEF equals release
  1.1's, the four-state check on both ECO netlists, scan shift of the ECO
  tile and top, latency of the patched RTL, SLVT share, flat timing at SS
  and FF in both modes, the read-back of every hand-off view of release 1.2,
  and the drop maps at the patched workload's power.
- Specification with the frozen outlines and the top's clock plan,
  interface guide, integration notes, power grid guide with the bump map,
  drop map guide, review table and release notes (`doc/`).
- Reference model and self-checking testbench: ten runs pass under the
  sign-off command on the RTL and, in sign-off's gate simulation, on both
  routed netlists; coverage 100%. The bench and model take their encodings
  from the interface guide, not from the RTL's package, and look up keys of
  all 44 bits. Of 148 one-line value faults of the package, the bench now
  fails 118 (52 before), among them the reported `ALU_XOR` at 5 and every
  hash with a term left out (record `2026-12-23-bench-own-encodings`).
- The project's own checks, each seen to fail once on a bad input: the
  four-state reset check (the top's `out_valid` and both bits of each
  tile's `key_op`, record `2026-12-22-xprop-key-op-width`) on the RTL and on
  both routed netlists, the latency check, scan shift simulation of the
  routed tile and top, floorplan and scan check, SLVT share, outline check
  at the top, flat timing, the drop maps of every instance with the current
  of each bump, and the read-back of every hand-off view. All pass on these
  layouts.
- Top clock designed from the floorplan: `clk` at the middle of the north
  edge, a binary spine in the north margin with a tap per column and one
  each for the ingress and the egress, local trees below the taps and delay
  chains set on the global routes against the tiles' own insertion (record
  `2026-12-20-top-clock-spine`).
- Tile hold cells counted by endpoint class and fixed at their causes: the
  scan stitch keeps each clock gate's flip-flops together, and the hold
  repair pads only endpoints that miss its margin, after the tree and then in
  an ECO on the extracted routes, with the port buffers kept. 1,605 hold
  cells (4,969 in the first routed tile) on the layouts of that record
  (records `2026-12-20-tile-hold-classes`, `2026-12-21-tile-hold-eco`).
- The tile's `scan_en` is split at the port into a branch for the clock
  gates and one for the registers, and the gates' branch is drawn after the
  clock tree with a repeater for the far gates and one for the near ones,
  kept from the repairs. Shift setup rose from +14.4 to +22.4 ps and hold at
  FF from +5.8 to +7.2 ps; the tile has 1,546 hold cells (record
  `2026-12-21-tile-scan-enable-tree`).
- Tile from RTL to GDS, signed off with the lock compared.
- Top from RTL to GDS with the spine, an ECO stage on the routed database,
  and every check of sign-off passing but the two below. Its hold repairs
  pad every endpoint near a 7 ps margin. Padding only the misses, as the
  tile does, left sign-off's hold at FF between +8.8 and +11.0 ps, under
  the top's earlier +11.3 ps, unless the ECO took 8,007 hold cells, because
  sign-off times the short paths 3 to 6 ps faster than the router (record
  `2026-12-21-top-hold-repairs`).
- The top's delay chains set every column against one base, so the tiles'
  registers lie within 5 ps of each other at SS (27 ps apart before) and
  the reference of the port budgets no longer moves with one engine's
  local tree (record `2026-12-21-top-column-alignment`).
- Hand-off views of both levels in one target, each read back
  (`make views`, `make views-check`; integration notes, Hand-off views).
- Release 1.1: `make signoff` on a clean clone of commit `5cf4a18` with the
  lock beside it ended with exit 0 in 75 minutes, and
  `signoff run --release` ran on each level (record
  `2026-12-21-release-1.1`). Release 1.0 (`1270f63`) is record
  `2026-12-21-release-1.0`.
- Release 1.2: `make signoff` on a clean clone of commit `9fbc3f2` with
  the lock beside it, as one command, ended with exit 0 in 150 minutes
  (record `2026-12-23-make-signoff`), as it did on `33edbea` in 77 minutes
  (record `2026-12-22-make-signoff`).
- `.ci/run` passed on a fresh clone of commit `9fbc3f2`, with the ECO's
  lock, design, bench, coverage and mutants, and an empty HOME, in 20.5
  minutes while `make signoff` shared the machine; CI runs it on every
  landing.

Open (the first two items are in `signoff/pending`):
- The tile's bounding box covers the notch, so the sign-off command's
  placement and macro overlap checks report the notch contents; the
  project's outline check (`make top-outline-final`, part of
  `make signoff`) stands in and finds no cell inside any L (`tool:` rows,
  tried again with sign-off 1.6d on the layouts of both releases, record
  `2026-12-22-tool-rows-retry`). The hierarchy is therefore not signed off.
- The top of release 1.2 keeps release 1.1's database, and the sign-off
  command refuses a frozen check whose start equals the final layout, so
  `ppe_top_eco`'s frozen check and its two cell goals stay open as `tool:`
  rows. `make eco-top-frozen` stands in and finds the two DEFs equal byte
  for byte (tried again in record `2026-12-22-tool-rows-retry`).
- The bench sees only bits 31:21 of a metadata write-back's result at the
  ports, since the egress merge overwrites M 52:32. In extra draws of the
  tile's mutants, three survivors lay in logic that the ECO did not touch
  (record `2026-12-21-network-order-eco`).
- Of the package's one-line value faults, 30 pass the bench. 18 change a
  value that no RTL module reads, and 8 widen a signal inside the top by a
  bit that is cut off or never read; this rests on reading the RTL and was
  not proved. The other 4 change the width of a top port (`in_data` and
  `out_data` of 577 bits, 7 or 9 scan chains), which a simulation connects
  with a warning only, and the sign-off command refuses a bench that reads a
  port's width inside `dut`. No other check was tried on them (record
  `2026-12-23-bench-own-encodings`).
- Two of the top's mutants survive, both in lookup engine 2
  (`address_lookup_q` stuck at 1, and its reset value stuck at 1). Either
  holds the engine's result valid high from the third edge after its own
  reset register releases. Tile 3 reads that signal only for a data packet,
  which always sends a lookup, and for a read of table 2, which always sends
  a read, so no stimulus that the interface allows shows them at a port. A
  differential simulation of the mutated and the original top found no
  difference at any port. The bars are met; this is listed as a weakness of
  the testbench.
- The tile's shift setup is +22.4 ps at SS, 0.3 ps below the +22.7 ps of
  the tile before the closure work, though it meets its limit. Its limit is
  now the registers' `scan_en` branch, whose hold cells serve the 40 ps
  input hold budget at FF (records `2026-12-21-tile-margin-trials`,
  `2026-12-21-tile-scan-enable-tree`). Every other margin is at or above
  the layouts before the closure work: the tile's functional setup (+53.4
  against +43.4) and hold at FF (+7.2 against +6.2), the top's setup
  (+118.3 against +36.0) and hold at FF (+12.6 against +11.3), and flat
  setup (+53.2 against +37.1) and hold (+8.1 against +6.9).
- The top has 6,582 hold cells, 31.7% fewer than the 9,643 of the first
  tree, short of the third that the closure work aimed at (6,429). The
  repairs pad every endpoint near the 7 ps margin that hold at FF needs;
  with a 5 ps margin the top had 5,360 but +9.6 ps of hold (records
  `2026-12-21-top-hold-repairs`, `2026-12-21-top-column-alignment`).
- Under the stand-alone SDC the output hold at FF is +1.1 ps (+3.5 ps on
  the earlier tile), the margin by which the traffic manager's clock may
  arrive late at FF. The egress lands on its natural arrival and the
  aligned columns raised the mean that the budget counts from; a chain
  buffer on the egress would add about 16 ps and was not tried. The
  sign-off command reads the output hold at +46.1 ps (integration notes).
- Read flat with the sign-off constraints, the output hold reads -12.1 ps at
  FF; this figure is not a budget of the block (integration notes,
  Hand-off views).

## Testbench runs

The self-checking testbench (`tb/ppe_tb.sv`) compares every egress header
with the reference model (`tb/ppe_model.sv`). Both take every encoding that
the ports show from their own package (`tb/ppe_interface_pkg.sv`), typed from
the interface guide, and never from the RTL's package, so that a wrong value
there shows at egress (record `2026-12-23-bench-own-encodings`). Release 1.1
has the first ten runs. Release 1.2's patch (`eco/network_order_bench.patch`)
teaches the model codes 13 to 15 and adds the last two. The sign-off command
allows twelve runs at most.

| Run | What it checks |
|---|---|
| `smoke` | Programs every stage and table and passes a few headers |
| `config_all` | Every microcode word and one bucket of every table, read back, then lookups local to each table, then 64 headers whose eight keys are drawn from all 44 bits, so that every term of the hash decides the bucket |
| `hazards` | Every case of requests that meet on one word, bucket or slot |
| `gaps` | Idle cycles between headers |
| `reset_idle` | Reset alone, then a header at the first edge that accepts one |
| `reset_traffic` | Reset with headers in flight |
| `random +seed=1`, `random +seed=2` | Random programs, tables and traffic |
| `readback` | Entries that differ in every bit, and words with every kind and profile pattern |
| `workload` | Sustained back-to-back traffic under a busy program; gives the throughput and the activity for power |
| `network` | Codes 13 to 15 in 256 directed headers, each also checked against bytes worked out by hand: every operand source, carries and borrows across every byte, offsets 61 to 63 read and written, field and metadata write-back, a 16-bit field at both ends of two ranges, the lookup key |
| `network_stream` | 2,000 back-to-back headers under a program in which three words in four use codes 13 to 15 |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | What CI runs: the four-state and latency checks; lock, design, bench, coverage and mutants of release 1.1 and of the ECO; the tile through global placement with its checks, equivalence and early sign-off; the top's early sign-off on its synthesized netlist |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command on each and every one of the project's own checks, then the same for the ECO of release 1.2 |
| `make eco-source`, `make eco-tile`, `make eco-top` | The patched RTL, model and bench in `build/eco/source`; the ECO on release 1.1's final tile; the top's synthesis, abstract and GDS with the ECO tile |
| `make eco-views`, `make eco-views-check`, `make eco-checks`, `make eco-picture` | Release 1.2's hand-off views in `build/eco/views` and their read-back; the project's own checks on the ECO layouts; the ECO tile's picture |
| `make tile-place`, `make tile-gds`, `make tile-views` | Tile to placement, to GDS, and its timing views, in `build/ppe_tile` |
| `make top-place`, `make top-gds` | Top to placement and to GDS, in `build/ppe_top`, once the tile's views exist |
| `make views`, `make views-check` | Every hand-off view of both levels in `build/views`, and each read back in a session of its own |
| `make flat-timing`, `make ir-maps`, `make slvt-final` | Flat timing across the hierarchy; drop maps of every instance and the current of each bump; SLVT share of both final layouts |
| `make pictures`, `make bump-map` | Pictures of the routed tile, strip and notch; the bump map with its currents |
| `make xprop`, `make xprop-netlist`, `make latency`, `make scan-tile`, `make scan-top` | The project's own simulations |

The test command is `make ci` (`.ci/run` checks the tools and calls it).
`build/` may be a link to a scratch folder; every stage is redone only when
the content of its inputs changes.

Tools needed: the sign-off command `signoff` (the project's sign-off; only
SIGNOFF PASS is signed off), the team's synthesis, router, simulator and
equivalence tools, OpenROAD for pictures, KLayout's Python module for the GDS
merge, Verilator, Python 3 and the ASAP7 kit of OpenROAD-flow-scripts.
`tools/` names the tools, their versions and the steps each runs.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ppe_pkg.sv` holds every field position and `STAGES_PER_TILE` |
| `models/` | simulation model of the SRAM macro |
| `tb/` | reference model, self-checking testbench, the interface guide's encodings for both, clock-gate model |
| `eco/` | the RTL, model and testbench patches of release 1.2's network-order ECO |
| `tests/` | the project's own simulations and checks (four-state, latency, scan, flat timing, views) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | make fragments and layout stages by level; generators of run-time and hand-off views |
| `scripts/` | the project's own checks, reports and picture scripts |
| `tools/` | tool command lines, synthesis script, versions, log excerpts |
| `signoff/` | sign-off configurations, the locked limits, the bump feed points and the pending list |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface guide, integration notes, power grid, drop maps, review table, release notes |
| `runs/` | run table, sign-off record and a record of each run that decided something |
