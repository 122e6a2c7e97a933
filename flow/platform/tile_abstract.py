#!/usr/bin/env python3
"""Tile abstract with its L outline"""

import argparse
import os
import re
from pathlib import Path

# Outline: bounding box and the notch cut from its north-east corner. The
# tile's make fragment passes its own figures, so they are set in one place.
WIDTH = float(os.environ["TILE_WIDTH"])
HEIGHT = float(os.environ["TILE_HEIGHT"])
NOTCH_WIDTH = float(os.environ["NOTCH_WIDTH"])
NOTCH_HEIGHT = float(os.environ["NOTCH_HEIGHT"])

# The tile's floorplan puts the notch corner on a site and a row, so the
# entry column and the lower strip are snapped down to them here too.
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27


def snap_down(value, step):
    return round(step * int(value / step + 1e-9), 3)


LOWER_HEIGHT = snap_down(HEIGHT - NOTCH_HEIGHT, ROW_HEIGHT)
ENTRY_WIDTH = snap_down(WIDTH - NOTCH_WIDTH, SITE_WIDTH)

# track grids the pins keep to, relative to the tile's origin
M4_PITCH = 0.048
M5_PITCH = 0.048
M6_PITCH = 0.064
M6_OFFSET = 0.016

# supply pins: the tile's M6 straps
STRAP_WIDTH = 0.288
STRAP_PITCH = 5.4
STRAP_OFFSET = 0.513
STRAP_END = 0.5


def l_rects(width=WIDTH, height=HEIGHT):
    """The L as two rectangles: the lower strip and the entry column above it."""
    return [(0.0, 0.0, width, LOWER_HEIGHT), (0.0, LOWER_HEIGHT, ENTRY_WIDTH, height)]


def rect(x1, y1, x2, y2):
    return f"RECT {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;"


def edge_pins(names, edge, low, high, layers):
    """Pins spread over one edge between low and high, alternating over the given layers.
    Horizontal-layer pins sit on the west or east edge, M5 pins on a south-facing or north edge."""
    pins = []
    count = len(names)
    for index, name in enumerate(names):
        layer = layers[index % len(layers)]
        position = low + (high - low) * (index + 0.5) / count
        if layer == "M5":
            track = round((position - 0.012) / M5_PITCH)
            centre = 0.012 + track * M5_PITCH
            y1, y2 = (edge - 0.144, edge) if edge > 0 else (0.0, 0.144)
            shape = rect(centre - 0.012, y1, centre + 0.012, y2)
        else:
            if layer == "M4":
                centre = 0.012 + round((position - 0.012) / M4_PITCH) * M4_PITCH
                half = 0.012
            else:
                centre = M6_OFFSET + round((position - M6_OFFSET) / M6_PITCH) * M6_PITCH
                half = 0.016
            x1, x2 = (0.0, 0.144) if edge == 0 else (edge - 0.144, edge)
            shape = rect(x1, centre - half, x2, centre + half)
        pins.append((name, layer, shape))
    return pins


def bus(name, width):
    return [f"{name}[{index}]" for index in range(width)]


def planned_pins():
    """Signal pins from the floorplan: (name, direction, layer, shape)."""
    word = ["hdr_in_valid"] + bus("hdr_in_data", 576)
    word_out = ["hdr_out_valid"] + bus("hdr_out_data", 576)
    key = bus("key_op", 2) + bus("key_index", 8) + bus("key_data", 128)
    result = ["res_valid", "res_hit"] + bus("res_data", 64)
    pins = []
    pins += [(n, "INPUT", l, s) for n, l, s in edge_pins(word + bus("scan_in", 8), 0.0, 1.0, LOWER_HEIGHT - 1.0, ["M4", "M6"])]
    pins += [(n, "OUTPUT", l, s) for n, l, s in edge_pins(word_out + bus("scan_out", 8), WIDTH, 1.0, LOWER_HEIGHT - 1.0, ["M4", "M6"])]
    pins += [(n, "INPUT", l, s) for n, l, s in edge_pins(result, 0.0, LOWER_HEIGHT + 2.0, HEIGHT - 2.0, ["M4", "M6"])]
    pins += [(n, "OUTPUT", l, s) for n, l, s in edge_pins(key, LOWER_HEIGHT, ENTRY_WIDTH + 15.0, WIDTH - 15.0, ["M5"])]
    pins += [(n, "INPUT", l, s) for n, l, s in edge_pins(["clk", "rst_n", "scan_en"], HEIGHT, 15.0, 20.0, ["M5"])]
    return pins


def supply_pins():
    """M6 straps across the L, VDD and VSS alternating."""
    shapes = {"VDD": [], "VSS": []}
    index = 0
    bottom = STRAP_OFFSET
    while bottom + STRAP_WIDTH < HEIGHT:
        right = WIDTH if bottom + STRAP_WIDTH < LOWER_HEIGHT else ENTRY_WIDTH
        shapes["VDD" if index % 2 == 0 else "VSS"].append(rect(STRAP_END, bottom, right - STRAP_END, bottom + STRAP_WIDTH))
        bottom += STRAP_PITCH / 2
        index += 1
    return shapes


def planned_lef():
    lines = ["VERSION 5.7 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "MACRO ppe_tile",
             "  CLASS BLOCK ;", "  FOREIGN ppe_tile 0 0 ;", "  ORIGIN 0 0 ;",
             f"  SIZE {WIDTH:.3f} BY {HEIGHT:.3f} ;", "  SYMMETRY X Y ;"]
    for name, direction, layer, shape in planned_pins():
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  f"      LAYER {layer} ;", f"        {shape}", "    END", f"  END {name}"]
    for net, shapes in supply_pins().items():
        use = "POWER" if net == "VDD" else "GROUND"
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M6 ;"]
        lines += [f"        {shape}" for shape in shapes]
        lines += ["    END", f"  END {net}"]
    lines += ["  OBS"] + obstruction_lines() + ["  END", "END ppe_tile", "", "END LIBRARY", ""]
    return "\n".join(lines)


def obstruction_lines(width=WIDTH, height=HEIGHT):
    """OVERLAP gives the L to placement; M1 to M6 are obstructed over the L alone."""
    boxes = l_rects(width, height)
    lines = ["    LAYER OVERLAP ;"] + [f"      {rect(*box)}" for box in boxes]
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6"):
        lines.append(f"    LAYER {layer} ;")
        lines += [f"      {rect(*box)}" for box in boxes]
    return lines


def outline_lef(text):
    """A tile's own abstract, with its obstructions replaced by the L's, sized by its own SIZE."""
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    width, height = float(size[1]), float(size[2])
    obs = re.search(r"^(\s*)OBS\s*\n.*?^\s*END\s*\n", text, re.M | re.S)
    block = "  OBS\n" + "\n".join(obstruction_lines(width, height)) + "\n  END\n"
    if obs:
        return text[:obs.start()] + block + text[obs.end():]
    end = re.search(r"^END ppe_tile\b", text, re.M)
    return text[:end.start()] + block + text[end.start():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--from-lef", type=Path, help="the tile's own abstract; without it the planned pins are drawn")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    text = outline_lef(args.from_lef.read_text()) if args.from_lef else planned_lef()
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    source = args.from_lef or "the planned outline and pins"
    print(f"tile_abstract: L with the notch corner at ({ENTRY_WIDTH}, {LOWER_HEIGHT}) um, from {source}, written to {args.out}")


if __name__ == "__main__":
    main()
