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
`0fd966f`.*

**The hierarchy is not signed off.** The tile is signed off: its whole
sign-off run gives SIGNOFF PASS with the lock and the record compared. The
top's whole run gives SIGNOFF OPEN: 28 checks pass, among them DRC, LVS,
drop, timing at SS, TT and FF in both modes, clocks, mutants and the tile's
level. Only the two items that the sign-off command cannot judge on a block
placed with an L-shaped tile stay open (`tool:` rows in `signoff/pending`,
with the project's outline check standing in). Release 1.0 is commit
`1270f63` (record `2026-12-21-release-1.0`); the layouts below differ from
it only in the top's hold margin, 7 ps against 5 ps. The release notes
(`doc/release_notes.rst`) list what is signed off and every known limit.

## Targets and results

Figures marked *estimate* rest on the SRAM's typical-only timing view or on
the project's own abstract of the SRAM. The tile's layout is the one that
commit `0fd966f`'s flow builds, and the top's the one that commit
`bc06459`'s flow builds on that tile (its hold margin raised to 7 ps);
later commits change records and documents only.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock, tile | 889 ps at SS, 0.63 V, 100 C, 5% OCV, 27 ps setup uncertainty | setup +63.7 ps func, +14.4 ps shift at SS (sign-off, extracted) | `2026-12-21-tile-hold-eco` |
| Hold, tile | SS and FF, 8 ps uncertainty | +5.8 ps at FF, +26.5 ps at SS | `2026-12-21-tile-hold-eco` |
| Clock, top | as above | setup +125.8 ps func, +884.7 ps shift at SS (sign-off, extracted; SRAM paths estimates) | `2026-12-21-top-hold-repairs` |
| Hold, top | as above | +12.3 ps at FF, +22.5 ps at SS | `2026-12-21-top-hold-repairs` |
| Flat timing | both netlists, each copy's SPEF, both modes | setup +55.7 ps at SS, hold +7.6 ps at FF | `make flat-timing`, `2026-12-21-top-hold-repairs` |
| Clock arrival and skew | (no limit; the port budgets count from the mean) | tile: 203 ps into its registers at SS, 19.5 ps skew; top: mean of all registers 551 / 424 / 350 ps at SS / TT / FF from the `clk` pin (823 / 627 / 512 with the first tree), port registers within 36.2 ps at SS of it (bar 44.5 ps) | `2026-12-21-tile-hold-eco`, `2026-12-21-top-hold-repairs`, integration notes |
| Clock structure, top | designed from the floorplan | `clk` at the middle of the north edge, spine of 5 buffers to each tap, 8 to 15 levels to the registers (15 to 21 with the first tree), 1,085 clock buffers | `2026-12-20-top-clock-spine`, `2026-12-21-top-hold-repairs` |
| Hold cells | (no limit) | tile 1,605 (4,969 in the first routed tile), top 6,377 (9,643 with the first tree, 5,360 in release 1.0) | `2026-12-21-tile-hold-eco`, `2026-12-21-top-hold-repairs` |
| Power at the workload | (no limit; input to the drop budget) | tile 26.73 mW (clock 4.53 mW); whole top 324.2 mW at TT (clock 7.48 mW) with eight tiles and 8 mW per SRAM (estimate) | sign-off runs |
| Throughput | 1 header per cycle | 1.0 (`FIGURE headers_per_cycle`) | bench `workload` |
| Stage occupancy | at most 6 cycles | 5 per stage, 6 in a tile's last stage | latency check |
| Key to result | at most 7 cycles | 6 for every lookup | latency check |
| Tile cells | about 22,000 | 21,385 synthesized; 26,183 routed with scan, clock, hold and port buffers, taps and fill aside (4,522.2 um2) | `2026-12-21-tile-hold-eco` |
| Top cells | about 16,000 | 14,674 synthesized; 23,775 routed with clock, hold and port buffers, taps and fill aside | `2026-12-21-top-hold-repairs` |
| Outline | frozen: tile 12,588 um2, top 130,000 um2 (specification's goals) | tile 12,587 um2 (140 x 89.91 um, notch 105 x 45.63 um), top 130,000 um2 (1,300 x 100 um) | sign-off runs |
| Tile starting utilization | 52% | 51.9% | `2026-12-20-tile-outline` |
| SLVT share | at most 32% of cells | tile 3.6% of 26,183 routed cells, top 0.6% of 23,791 | tile and top SLVT checks |
| Tile routing layers | M1 to M6 | M1 to M6, 0 router markers, DRC deck passes | `2026-12-21-tile-hold-eco` |
| Top routing layers | signals to M7, M8 and M9 power only | signals M2 to M7, 0 router markers, DRC deck passes | `2026-12-21-top-hold-repairs` |
| Channels | at most 12 um | 10 um (150 um step, 140 um tile) | specification |
| Static drop, tile (sign-off) | 0.4% at 1.0 x (0.5% of the 3% at 1.25 x) | VDD 0.189%, VSS 0.190% | `2026-12-21-tile-hold-eco` |
| Static drop, top (sign-off) | 2.0% at 1.0 x (2.5% at 1.25 x) | VDD 1.70% (11.9 mV at an SRAM, estimate), VSS 1.00% | `2026-12-21-top-hold-repairs` |
| Drop maps, every instance | 3% per rail at 1.25 x peak | worst instance 0.795% VDD, 1.331% VSS; tile alone 0.280% and 0.276% against its 0.5% share; top's cells and SRAMs 0.876% and 0.796% (estimate at the SRAMs) | `make ir-maps`, maps in `doc/images/ir/` |
| Bumps | (no limit) | 26 per rail, 528.4 mA per rail at 1.25 x; worst bump 23.2 mA (VDD) and 22.8 mA (VSS) | `make ir-maps`, `doc/power_grid.rst` |
| Scan | full scan, eight chains, 200 MHz shift | eight chains of the routed tile and of the routed top shifted in simulation; shift timing met at both levels | scan checks, sign-off |
| Coverage, mutants | 90% lines and branches; sign-off's mutant bars | 100% lines and branches; tile 100% and 100%, top 29 of 30 and 19 of 20 | sign-off runs |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all of both levels in `build/views`; each read back, port timing of views, model and flat within 2 ps | `make views-check` |
| Sign-off | SIGNOFF PASS at every level | tile SIGNOFF PASS (also under `--release` in release 1.0); top SIGNOFF OPEN on the two `tool:` items alone, which fail under `--release` | `2026-12-21-tile-hold-eco`, `2026-12-21-top-hold-repairs`, `2026-12-21-release-1.0` |

## What is closed and what is open

Closed, each with its run or check:
- Specification with the frozen outlines and the top's clock plan,
  interface guide, integration notes, power grid guide with the bump map,
  drop map guide, review table and release notes (`doc/`).
- Reference model and self-checking testbench: ten runs pass under the
  sign-off command on the RTL and, in sign-off's gate simulation, on both
  routed netlists; coverage 100%.
- The project's own checks, each seen to fail once on a bad input: the
  four-state reset check on the RTL and on both routed netlists, the latency
  check, scan shift simulation of the routed tile and top, floorplan and
  scan check, SLVT share, outline check at the top, flat timing, the drop
  maps of every instance with the current of each bump, and the read-back of
  every hand-off view. All pass on these layouts.
- Top clock designed from the floorplan: `clk` at the middle of the north
  edge, a binary spine in the north margin with a tap per column and one
  each for the ingress and the egress, local trees below the taps and delay
  chains set on the global routes against the tiles' own insertion (record
  `2026-12-20-top-clock-spine`).
- Tile hold cells counted by endpoint class and fixed at their causes: the
  scan stitch keeps each clock gate's flip-flops together, and the hold
  repair pads only endpoints that miss its margin, after the tree and then in
  an ECO on the extracted routes, with the port buffers kept. 1,605 hold
  cells (4,969 in the first routed tile), and the tile's functional setup
  margin rose to +63.7 ps (records `2026-12-20-tile-hold-classes`,
  `2026-12-21-tile-hold-eco`).
- The tile's clock gates take `scan_en` on a branch of their own.
- Tile from RTL to GDS, signed off with the lock compared.
- Top from RTL to GDS with the spine, an ECO stage on the routed database,
  and every check of sign-off passing but the two below. Its hold repairs
  pad every endpoint near a 7 ps margin. Padding only the misses, as the
  tile does, left sign-off's hold at FF between +8.8 and +11.0 ps, under
  the top's earlier +11.3 ps, unless the ECO took 8,007 hold cells, because
  sign-off times the short paths 3 to 6 ps faster than the router (record
  `2026-12-21-top-hold-repairs`).
- Hand-off views of both levels in one target, each read back
  (`make views`, `make views-check`; integration notes, Hand-off views).
- Release 1.0: `make signoff` on a clean clone of commit `1270f63` with the
  lock beside it ended with exit 0 in 119 minutes, and
  `signoff run --release` ran on each level (record
  `2026-12-21-release-1.0`).
- `.ci/run` passed on a fresh clone of commit `c85ab85` with an empty HOME
  in 14 minutes; CI runs it on every landing.

Open (the first item is in `signoff/pending`):
- The tile's bounding box covers the notch, so the sign-off command's
  placement and macro overlap checks report the notch contents; the
  project's outline check (`make top-outline-final`, part of
  `make signoff`) stands in and finds no cell inside any L (`tool:` rows,
  tried again with sign-off 1.6d on these layouts). The hierarchy is
  therefore not signed off.
- Two of the top's mutants survive, both in lookup engine 2
  (`address_lookup_q` stuck at 1, and its reset value stuck at 1). Either
  holds the engine's result valid high from the third edge after its own
  reset register releases. Tile 3 reads that signal only for a data packet,
  which always sends a lookup, and for a read of table 2, which always sends
  a read, so no stimulus that the interface allows shows them at a port. A
  differential simulation of the mutated and the original top found no
  difference at any port. The bars are met; this is listed as a weakness of
  the testbench.
- Two tile margins are below those of the tile before the closure work,
  though each meets its limit: shift setup +14.4 ps at SS (+22.7 before) and
  hold +5.8 ps at FF (+6.2 before). The shift margin is set by `scan_en`
  into the far clock gates, which are clocked 114 ps ahead of the registers,
  and by the microcode stores' SE pins, whose branch carries the hold cells
  of the 40 ps input hold budget. Six trials (the repairs seeing the port's
  driving cell, a tighter skew bound, higher hold margins, a branch for each
  gate's group) each took more from one margin than they gave the other,
  so the release tile stands (record `2026-12-21-tile-margin-trials`). A
  `scan_en` tree drawn whole by the script is the step left untried. Every
  other margin is better than before: the tile's functional setup (+63.7
  against +43.4), the top's setup (+125.8 against +36.0) and hold (+12.3
  against +11.3), and flat setup (+55.7 against +37.1) and hold (+7.6
  against +6.9).
- Read flat with the sign-off constraints, the output hold reads -13.2 ps at
  SS; this figure is not a budget of the block (integration notes,
  Hand-off views).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | What CI runs: the four-state and latency checks; lock, design, bench, coverage and mutants; the tile through global placement with its checks, equivalence and early sign-off; the top's early sign-off on its synthesized netlist |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command on each, then every one of the project's own checks |
| `make tile-place`, `make tile-gds`, `make tile-views` | Tile to placement, to GDS, and its timing views, in `build/ppe_tile` |
| `make top-place`, `make top-gds` | Top to placement and to GDS, in `build/ppe_top`, once the tile's views exist |
| `make views`, `make views-check` | Every hand-off view of both levels in `build/views`, and each read back in a session of its own |
| `make flat-timing`, `make ir-maps` | Flat timing across the hierarchy; drop maps of every instance and the current of each bump |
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
| `tb/` | reference model, self-checking testbench, clock-gate model |
| `tests/` | the project's own simulations and checks (four-state, latency, scan, flat timing, views) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | make fragments and layout stages by level; generators of run-time and hand-off views |
| `scripts/` | the project's own checks, reports and picture scripts |
| `tools/` | tool command lines, synthesis script, versions, log excerpts |
| `signoff/` | sign-off configurations, the locked limits, the bump feed points and the pending list |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface guide, integration notes, power grid, drop maps, review table, release notes |
| `runs/` | run table, sign-off record and a record of each run that decided something |
