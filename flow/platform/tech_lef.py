#!/usr/bin/env python3
"""Technology LEF for the top level, with the OVERLAP layer and resistances"""

import argparse
import re
from pathlib import Path


def layer_rc(set_rc_text):
    """Per-micron wire and per-cut resistances of the platform's RC settings, in ohms."""
    wires = {layer: float(value) * 1000 for layer, value in
             re.findall(r"set_layer_rc\s+-layer\s+(\w+)\s+-resistance\s+([\d.eE+-]+)", set_rc_text)}
    cuts = {layer: float(value) * 1000 for layer, value in
            re.findall(r"set_layer_rc\s+-via\s+(\w+)\s+-resistance\s+([\d.eE+-]+)", set_rc_text)}
    return wires, cuts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit-lef", type=Path, required=True)
    parser.add_argument("--set-rc", type=Path, required=True, help="the platform's setRC.tcl")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    text = args.kit_lef.read_text()
    wires, cuts = layer_rc(args.set_rc.read_text())

    # enable the OVERLAP layer, which outlines the tile's L
    text, count = re.subn(r"^#LAYER OVERLAP\n#  TYPE OVERLAP ;\n#END OVERLAP\n",
                          "LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP\n", text, flags=re.M)
    if count != 1:
        raise SystemExit("tech_lef: the kit's commented OVERLAP layer was not found")

    # State resistances in the LEF, because a platform of the project's own
    # is read with its own values for the drop analysis. Layers that the
    # platform gives no value (M8, M9, Pad, V9) take the nearest one below.
    last_square = last_cut = None
    stated = []

    def add_resistance(match):
        nonlocal last_square, last_cut
        name, kind, body = match[1], match[2], match[3]
        if kind == "ROUTING":
            width = float(re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)[1])
            if name in wires:
                last_square = wires[name] * width
            line = f"  RESISTANCE RPERSQ {last_square:.4f} ;\n"
        else:
            if name in cuts:
                last_cut = cuts[name]
            if last_cut is None:
                return match[0]
            line = f"  RESISTANCE {last_cut:.4f} ;\n"
        stated.append(f"{name} {line.split()[-2]}")
        return f"LAYER {name}\n  TYPE {kind} ;\n{line}{body}"

    text = re.sub(r"^LAYER (\w+)\n\s*TYPE (ROUTING|CUT) ;\n(.*?)(?=^END \1)", add_resistance, text, flags=re.M | re.S)

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"tech_lef: OVERLAP enabled, resistances {', '.join(stated)}; written to {args.out}")


if __name__ == "__main__":
    main()
