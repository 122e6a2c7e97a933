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

**Status: not signed off.** The design is at the trial-netlist stage: RTL,
testbench, model, constraints and the flow through global placement exist for
the tile; the top is synthesized and its floorplan is being built. Clock trees,
routing, GDS and the full sign-off run have not been done. Figures below come
from commit `HEAD` of this branch unless a run record names another.

## Targets and results

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock | 889 ps at SS, 0.63 V, 100 C, 5% OCV, 27 ps setup uncertainty | tile placed WNS +90.5 ps, TNS 0 (ideal clock, no routing) | `2026-12-20-tile-outline` |
| Hold | SS and FF, 8 ps uncertainty | not run (no clock tree yet) | |
| Throughput | 1 header per cycle | 1.0 (`FIGURE headers_per_cycle`) | bench `workload` |
| Stage occupancy | at most 6 cycles | 5 per stage, 6 in a tile's last stage (by construction; bench checks 92-cycle end-to-end latency) | bench, all runs |
| Key to result | at most 7 cycles | 6 register steps (RTL assertions in the engine) | bench, all runs |
| Tile cells | about 22,000 | 21,458 synthesized, 23,446 placed with port and repair buffers | `2026-12-20-tile-trial-synthesis` |
| Top cells | about 16,000 | 14,690 synthesized (tiles and SRAMs as macros), estimate | `2026-12-20-top-grid` notes |
| Tile starting utilization | 52% | 51.9% (placed 54.9%) | `2026-12-20-tile-outline` |
| SLVT share | at most 32% of cells | 0.5% (tile, placed) | `2026-12-20-tile-outline` |
| Tile routing layers | M1 to M6 | flow and pins held to M6 by the floorplan check | `2026-12-20-tile-checks` |
| Top routing layers | M1 to M7, M8 and M9 power only | not routed | |
| Channels | at most 12 um | 10 um (150 um step, 140 um tile) | specification |
| Static IR drop | 3% per rail at 1.25 x peak (0.4% tile, 2.0% top at 1.0 x) | top trial: 1.02% VDD, 0.62% VSS for one tile step at 22 mW estimated | `2026-12-20-top-grid` |
| Scan | full scan, eight chains, 200 MHz shift | tile: 8 chains of 1,021 or 1,022 flops; shift simulation not run | `2026-12-20-tile-placement` |
| Sign-off | SIGNOFF PASS at every level | not run in full | |

## What is closed and what is open

Closed (with its run):
- Specification, interface guide and review table (`doc/`).
- Reference model and self-checking testbench: all ten runs pass in
  Verilator under the sign-off command (`signoff run signoff/ppe_top.toml
  --only design,bench`).
- Tile flow through global placement with the project's floorplan, scan and
  Vt checks; placed netlist proved equivalent to the RTL; early sign-off of
  the placed tile gives SIGNOFF PARTIAL with every judged group passing.
- SRAM access decided (the project's own R0 abstract), the tile's L outline
  at the top decided, and the top grid sized, each by a trial in `runs/`.

Open:
- Top floorplan, grid and placement as committed scripts; top early sign-off
  on a placed DEF.
- Clock trees, routing, GDS, hand-off views and the full sign-off run at both
  levels; flat timing; IR maps per instance; scan shift simulation.
- The items in `signoff/pending`.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | What CI runs: lock, design, bench and mutants; the tile through global placement with its checks; equivalence of the placed tile; early sign-off of both levels |
| `make tile-place` | Tile from RTL to a placed, stitched database in `build/ppe_tile` |
| `make top-synth` | Top synthesis with the tiles and SRAMs as macros |
| `make tile-picture` | The picture above, from the placed DEF |

`build/` may be a link to a scratch folder; every stage is redone only when
the content of its inputs changes. The test command is `make ci`
(`.ci/run` installs what it needs and calls it).

Tools needed: the sign-off command `signoff` (the project's sign-off; only
SIGNOFF PASS is signed off), the team's synthesis, router, simulator and
equivalence tools, OpenROAD for pictures, Verilator, Python 3 and the ASAP7
kit of OpenROAD-flow-scripts. `tools/` names the tools, their versions and
which runs each step.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ppe_pkg.sv` holds every field position and `STAGES_PER_TILE` |
| `models/` | simulation model of the SRAM macro |
| `tb/` | reference model and the self-checking testbench |
| `tests/` | the project's own four-state simulation and test inputs |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | make fragments and layout stages by level; generators of run-time views |
| `scripts/` | the project's own checks (floorplan, outline, Vt share) and picture script |
| `tools/` | tool command lines, synthesis script, versions |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface guide, power grid, review table |
| `runs/` | run table and a record of each run that decided something |
