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

**Status: not signed off.** The tile is signed off: its whole sign-off run
gives SIGNOFF PASS (run `2026-12-20-tile-grid-signoff`). The top's whole
run gives SIGNOFF OPEN (run `2026-12-20-top-sram-clock`): 28 checks pass,
including DRC, LVS, drop, timing at SS and FF in both modes and the tile's
level, and only the two items that the sign-off command cannot judge on an
L-shaped block stay open. The hierarchy is therefore not signed off. The
RTL is frozen (specification, RTL freeze). Every open item is in
`signoff/pending` and in the list below. The figures come from the
runs named in the table, each recorded in `runs/`, on the layouts that
commit `b562670` builds. A whole `make signoff` from a clean checkout of
commit `e7392c4` rebuilt both levels and gave every recorded figure again
(run `2026-12-20-make-signoff`). Later commits change documents, records
and the list of own checks that `make signoff` runs, not the layouts.

## Targets and results

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock, tile | 889 ps at SS, 0.63 V, 100 C, 5% OCV, 27 ps setup uncertainty | setup +43.4 ps func, +22.7 ps shift at SS (sign-off, extracted) | `2026-12-20-tile-grid-signoff` |
| Hold, tile | SS and FF, 8 ps uncertainty | +6.2 ps at FF, +23.3 ps at SS | `2026-12-20-tile-grid-signoff` |
| Clock, top | as above | setup +36.0 ps func, +2.9 ns shift at SS (sign-off, extracted) | `2026-12-20-top-sram-clock` |
| Hold, top | as above | +11.3 ps at FF, +31.3 ps at SS | `2026-12-20-top-sram-clock` |
| Flat timing | both netlists, each copy's SPEF, both modes | setup +37.1 ps at SS, hold +6.9 ps at FF; tile to tile hold +77.8 ps, engine to tile +71.8 ps at FF | `make flat-timing` on these layouts |
| Power at the workload | (no limit; input to the drop budget) | tile 27.08 mW, whole top 327.9 mW at TT with eight tiles and 8 mW per SRAM | sign-off runs |
| Throughput | 1 header per cycle | 1.0 (`FIGURE headers_per_cycle`) | bench `workload` |
| Stage occupancy | at most 6 cycles | 5 per stage, 6 in a tile's last stage | latency check |
| Key to result | at most 7 cycles | 6 for every lookup | latency check |
| Tile cells | about 22,000 | 21,385 synthesized; 28,998 routed with scan, clock, hold and port buffers, taps and fill aside (4,690.6 um2) | `2026-12-20-tile-grid-signoff` |
| Top cells | about 16,000 | 14,674 synthesized; 26,790 routed with clock, hold and port buffers, taps and fill aside | `2026-12-20-top-sram-clock` |
| Tile starting utilization | 52% | 51.9% (outline frozen at 140 x 89.91 um, notch 105 x 45.63 um) | `2026-12-20-tile-outline` |
| SLVT share | at most 32% of cells | tile 2.8% (28,998 cells), top 1.3% (26,790 cells) | tile and top SLVT checks |
| Tile routing layers | M1 to M6 | M1 to M6, 0 router markers, DRC deck passes | `2026-12-20-tile-grid-signoff` |
| Top routing layers | signals to M7, M8 and M9 power only | signals M2 to M7, 0 router markers | `2026-12-20-top-sram-clock` |
| Channels | at most 12 um | 10 um (150 um step, 140 um tile) | specification |
| Static drop, tile (sign-off) | 0.4% at 1.0 x (0.5% of the 3% at 1.25 x) | VDD 0.211%, VSS 0.232% | `2026-12-20-tile-grid-signoff` |
| Static drop, top (sign-off) | 2.0% at 1.0 x (2.5% at 1.25 x) | VDD 1.71% (12.0 mV at an SRAM), VSS 1.00% | `2026-12-20-top-sram-clock` |
| Drop maps, every instance | 3% per rail at 1.25 x peak | worst tile instance 0.781% VDD, 1.356% VSS; tile alone 0.312% and 0.357% against its 0.5% share | `make ir-maps`, maps in `doc/images/ir/` |
| Scan | full scan, eight chains, 200 MHz shift | eight chains of the routed tile and of the routed top shifted in simulation; shift timing met at both levels | scan checks, sign-off |
| Coverage, mutants | 90% lines and branches; sign-off's mutant bars | 100% lines and branches; tile 30 of 30 and 20 of 20, top 29 of 30 and 19 of 20 | sign-off runs |
| Sign-off | SIGNOFF PASS at every level | tile SIGNOFF PASS; top SIGNOFF OPEN on the two `tool:` items alone | sign-off runs |

## What is closed and what is open

Closed, each with its run or check:
- Specification with the frozen outlines, interface guide, integration
  notes, power grid guide, drop map guide and review table (`doc/`).
- Reference model and self-checking testbench: ten runs pass under the
  sign-off command on the RTL and, in sign-off's gate simulation, on both
  routed netlists from all ones and three random starts; coverage 100%.
- The project's own checks, each seen to fail once on a bad input: the
  four-state reset check on the RTL and on both routed netlists, the latency
  check, scan shift simulation of the routed tile and top, floorplan and
  scan check, SLVT share, outline check at the top, flat timing and the drop
  maps of every instance. All pass on these layouts.
- Tile from RTL to GDS with its hand-off views (abstract with the L,
  netlist, SPEF, a timing view per corner written one corner a session),
  signed off.
- Top from RTL to GDS with a clock tree built around the tiles and balanced
  to their registers, an ECO stage on the routed database, and every check
  of sign-off passing (timing, electrical, clocks, equivalence, gate
  simulation, power, drop, DRC, LVS, levels) but the two below.
- The whole flow from a clean checkout: `.ci/run` on a fresh clone with an
  empty HOME passed in 15 minutes, and `make signoff THREADS=14` on a fresh
  clone of `e7392c4` rebuilt the tile and the top to GDS, gave SIGNOFF PASS
  on the tile and SIGNOFF OPEN on the top (only the two items below), ran
  every own check with a pass, and ended with exit status 0 in 100 minutes
  (run `2026-12-20-make-signoff`).

Open (the first item is in `signoff/pending`):
- The tile's bounding box covers the notch, so the sign-off command's
  placement and macro overlap checks report the notch contents; the
  project's outline check (`make top-outline-final`, part of
  `make signoff`) stands in and finds no cell inside any L (`tool:` rows,
  tried again with sign-off 1.6d in run `2026-12-20-make-signoff`).
- Two of the top's mutants survive, one in each draw, both in lookup
  engine 2 (`address_lookup_q` stuck at 1, and its reset value stuck at 1).
  Either holds the engine's result valid high from the third edge after
  its own reset register releases. Tile 3 reads that signal only for a
  data packet, which always sends a lookup, and for a read of table 2,
  which always sends a read, so no stimulus that the interface allows
  shows them at a port. A
  differential simulation of the mutated and the original top, 100,000
  cycles with random resets for each of four seeds (a scratch bench, not
  committed), found no difference at any port. The bars are met; this is
  listed as a weakness of the testbench.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | What CI runs: the four-state and latency checks; lock, design, bench, coverage and mutants; the tile through global placement with its checks, equivalence and early sign-off; the top's early sign-off on its synthesized netlist |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command on each, then every one of the project's own checks |
| `make tile-place`, `make tile-gds`, `make tile-views` | Tile to placement, to GDS, and its hand-off views, in `build/ppe_tile` |
| `make top-place`, `make top-gds` | Top to placement and to GDS, in `build/ppe_top`, once the tile's views exist |
| `make flat-timing`, `make ir-maps` | Flat timing across the hierarchy; drop maps of every instance |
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
| `tests/` | the project's own simulations (four-state, latency, scan, flat timing) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | make fragments and layout stages by level; generators of run-time views |
| `scripts/` | the project's own checks and picture script |
| `tools/` | tool command lines, synthesis script, versions, log excerpts |
| `signoff/` | sign-off configurations, the locked limits, the bump feed points and the pending list |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface guide, integration notes, power grid, drop maps, review table |
| `runs/` | run table, sign-off record and a record of each run that decided something |
