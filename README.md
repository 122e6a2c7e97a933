# Glandon-PPE

Glandon-PPE is the header-processing pipeline of a router network processor,
one of four on the chip, each serving an 800 Gb/s port group. It takes one
576-bit header per cycle (1.125 Gpps) from the parser, runs it in order
through 16 microcoded stages and eight table lookups, and hands it to the
traffic manager. It is built in ASAP7 at 1.125 GHz as eight identical
hardened tiles (`ppe_tile`, two stages each) in one row, plus a top level
(`ppe_top`) that holds the ingress, the egress, eight lookup engines and their
256 x 128 SRAMs.

![Placed tile: the L with its notch cut away for the top's SRAM](doc/images/ppe_tile_placed.png)

*The tile after global placement and scan stitching (140 x 89.91 um, notch
105 x 45.63 um), run `2026-12-20-tile-outline`.*

**Status: not signed off.** Both levels are routed to GDS. The tile's full
sign-off run passed every check but `record` (run `2026-12-20-tile-signoff`);
its grid has since gained one M5 pair at the exit edge, and sign-off's power
and drop checks pass on that layout (0.355% against 0.4%, run
`2026-12-20-top-rebuild`). The rebuilt top meets setup and misses hold by
3.7 ps at three SRAM address pins, slew on four nets and the VDD drop at the
SRAMs (2.12% against 2.0%). The RTL is not frozen yet. Every open item is in
`signoff/pending` and in the list below. The figures come from the runs named
in the table, each recorded in `runs/`; the latest layouts are those of
commit `6316d26`, and later commits change documents, records and the
Makefile's default paths only.

## Targets and results

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock, tile | 889 ps at SS, 0.63 V, 100 C, 5% OCV, 27 ps setup uncertainty | setup +39.5 ps func, +7.1 ps shift at SS (sign-off, extracted) | `2026-12-20-tile-signoff` |
| Hold, tile | SS and FF, 8 ps uncertainty | +5.7 ps at FF, +20.1 ps at SS | `2026-12-20-tile-signoff` |
| Clock, top | as above | setup +43.9 ps at SS (sign-off, extracted, rebuilt top) | `2026-12-20-top-rebuild` |
| Hold, top | as above | -3.7 ps at FF on three SRAM address pins (open), +3.4 ps at SS | `2026-12-20-top-rebuild` |
| Flat timing | both netlists, each copy's SPEF | +33.3 ps setup at SS, +1.8 ps hold at FF | `2026-12-20-flat-timing` |
| Throughput | 1 header per cycle | 1.0 (`FIGURE headers_per_cycle`) | bench `workload` |
| Stage occupancy | at most 6 cycles | 5 per stage, 6 in a tile's last stage | latency check |
| Key to result | at most 7 cycles | 6 for every lookup | latency check |
| Tile cells | about 22,000 | 21,385 synthesized; 28,847 placed with hold, clock and port buffers | `2026-12-20-tile-signoff` |
| Top cells | about 16,000 | 14,690 synthesized; 24,492 placed with hold, clock and port buffers | `2026-12-20-top-rebuild` |
| Tile starting utilization | 52% | 51.9% (60.1% routed) | `2026-12-20-tile-outline` |
| SLVT share | at most 32% of cells | tile 2.1%, top 1.3% | `2026-12-20-tile-signoff`, `2026-12-20-top-route` |
| Tile routing layers | M1 to M6 | M1 to M6, 0 router markers | `2026-12-20-tile-signoff` |
| Top routing layers | signals to M7, M8 and M9 power only | signals M2 to M7, 0 router markers | `2026-12-20-top-route` |
| Channels | at most 12 um | 10 um (150 um step, 140 um tile) | specification |
| Static IR drop, tile | 0.5% at 1.25 x peak (0.4% at 1.0 x) | sign-off 0.355% at 1.0 x (passes); the project's stricter map 0.547% at 1.25 x (open) | `2026-12-20-top-rebuild` |
| Static IR drop, top | 2.5% at 1.25 x peak (2.0% at 1.0 x) | VDD 2.12% at the SRAM terminals (open); top share at the tiles 1.33% at 1.25 x | `2026-12-20-top-rebuild`, `2026-12-20-flat-ir` |
| Scan | full scan, eight chains, 200 MHz shift | tile 8 chains of 1,021 or 1,022 flops, shifted in simulation; top chains stitched | `2026-12-20-tile-route`, scan check |
| Coverage, mutants | 90% lines and branches; sign-off's mutant bars | 100% lines and branches; 29 of 30 and 19 of 20 caught | bench runs |
| Sign-off | SIGNOFF PASS at every level | not yet | |

## What is closed and what is open

Closed, each with its run or check:
- Specification, interface guide, integration notes, power grid guide and
  review table (`doc/`).
- Reference model and self-checking testbench: ten runs pass under the
  sign-off command; coverage 100%; 29 of 30 mutants caught (the one survivor,
  an engine's reset value, cannot reach a port).
- The project's own checks: four-state reset check, latency check, scan shift
  simulation of the routed tile, floorplan and scan check, SLVT share,
  outline check at the top, flat timing and per-instance drop maps. Each was
  seen to fail once on a bad input (recorded in `runs/` and `tests/`).
- Tile from RTL to GDS and its hand-off views (abstract, netlist, SPEF, a
  timing view per corner).
- Top from RTL to GDS with a clock tree balanced to the tiles' registers.

Open (each in `signoff/pending` with its figure):
- Top: VDD drop 2.12% at the SRAM terminals against 2.0%; the cells around
  each SRAM read at most 2 mV, so the loss is between the macro grid and the
  abstract's M4 stripes.
- Top: hold -3.7 ps at FF into three SRAM address pins and slew on four
  hold-buffer nets after the rebuild; an ECO round on the routed top is the
  next step.
- Top: the DRC deck has not run on the rebuilt layout, whose grid vias now
  use the 78 nm cut pitch that the first run's V6 spacing faults called for.
- Tile: the project's own drop map reads 0.547% at 1.25 times against 0.5%
  (sign-off reads 0.355% at 1.0 times against 0.4%); the tile's recorded
  sign-off figures predate the last grid change.
- The tiles' bounding box covers the notch, so the sign-off command's
  placement and macro overlap checks report the notch contents; the
  project's outline check stands in (`tool:` rows).
- A whole sign-off run of the top has not finished once, and RTL freeze has
  not been declared.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | What CI runs: the four-state and latency checks; lock, design, bench and mutants; the tile through global placement with its checks, equivalence and early sign-off; the top's early sign-off on its synthesized netlist |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command on each, then every one of the project's own checks |
| `make tile-place`, `make tile-gds`, `make tile-views` | Tile to placement, to GDS, and its hand-off views, in `build/ppe_tile` |
| `make top-place`, `make top-gds` | Top to placement and to GDS, in `build/ppe_top` |
| `make flat-timing`, `make ir-maps` | Flat timing across the hierarchy; drop maps of every instance |
| `make xprop`, `make latency`, `make scan-tile`, `make scan-top` | The project's own simulations |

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
| `tests/` | the project's own simulations (four-state, latency, scan, flat timing) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | make fragments and layout stages by level; generators of run-time views |
| `scripts/` | the project's own checks and picture script |
| `tools/` | tool command lines, synthesis script, versions, log excerpts |
| `signoff/` | sign-off configurations, the locked limits, the bump feed points and the pending list |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface guide, integration notes, power grid, drop maps, review table |
| `runs/` | run table, sign-off record and a record of each run that decided something |
