#!/usr/bin/env python3
"""Lookup SRAM abstract for the notch"""

import argparse
import re
from pathlib import Path

WIDTH = 84.0
HEIGHT = 16.72

# M5 signal pins on the south edge, on the M5 track grid when the macro's
# x origin is a multiple of the track pitch
TRACK = 0.048
PIN_WIDTH = 0.024
PIN_LENGTH = 0.144
PIN_STEP = 5

# Supply straps of the top's macro grid land in pin-free channels, so that
# grid must use the same period and first channel.
CHANNEL_PERIOD = 6.0
CHANNEL_FIRST = 3.0
CHANNEL_HALF = 0.5
EDGE_KEEP = 0.2

# One more channel at the middle, under a strap pair of its own, because the
# drop analysis draws the SRAM's whole current at its centre, 3 um from the
# nearest regular channel.
CHANNEL_MIDDLE = WIDTH / 2

# M4 supply stripes, as in the kit's view turned to run east to west
STRIPE_WIDTH = 0.096
STRIPE_PITCH = 0.768
STRIPE_VDD_OFFSET = 0.384
STRIPE_VSS_OFFSET = 0.0
STRIPE_END = 0.048


def kit_pins(lef_text):
    """Signal pins of the kit's view with their directions, in file order."""
    pins = []
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1[ \t]*$", lef_text, re.M | re.S):
        use = re.search(r"USE\s+(\w+)", body)
        if use and use[1] in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", body)[1]
        pins.append((name, direction))
    return pins


def bit(name):
    found = re.match(r"(\w+)\[(\d+)\]$", name)
    return (found[1], int(found[2])) if found else (name, None)


def pin_order(pins):
    """West to east: bits 0-63 of read and write data interleaved, control, bits 64-127."""
    direction = dict(pins)
    data = {bit(name): name for name in direction if bit(name)[0] in ("rd_out", "wd_in")}
    width = 1 + max(index for _, index in data)
    west = [data[(bus, index)] for index in range(width // 2) for bus in ("rd_out", "wd_in")]
    east = [data[(bus, index)] for index in range(width // 2, width) for bus in ("rd_out", "wd_in")]
    control = [name for name, _ in pins if bit(name)[0] not in ("rd_out", "wd_in")]
    return west + control + east


def pin_slots(count):
    """Track positions for count pins, clear of the strap channels and the edges, centred."""
    channels = [CHANNEL_MIDDLE]
    centre = CHANNEL_FIRST
    while centre < WIDTH:
        channels.append(centre)
        centre += CHANNEL_PERIOD
    free = []
    for track in range(int(WIDTH / TRACK) + 1):
        left = track * TRACK
        right = left + PIN_WIDTH
        if left < EDGE_KEEP or right > WIDTH - EDGE_KEEP:
            continue
        if any(left < channel + CHANNEL_HALF and right > channel - CHANNEL_HALF for channel in channels):
            continue
        free.append(track)

    # keep tracks at least PIN_STEP apart
    slots = []
    for track in free:
        if not slots or track - slots[-1] >= PIN_STEP:
            slots.append(track)
    if len(slots) < count:
        raise SystemExit(f"only {len(slots)} pin slots for {count} pins")
    spare = len(slots) - count
    return slots[spare // 2: spare // 2 + count]


def write_lef(pins, out):
    direction = dict(pins)
    order = pin_order(pins)
    slots = pin_slots(len(order))
    lines = [
        "VERSION 5.7 ;",
        'BUSBITCHARS "[]" ;',
        "DIVIDERCHAR \"/\" ;",
        "MACRO fakeram_256x128",
        "  FOREIGN fakeram_256x128 0 0 ;",
        "  SYMMETRY X Y ;",
        f"  SIZE {WIDTH:.3f} BY {HEIGHT:.3f} ;",
        "  CLASS BLOCK ;",
    ]
    for name, track in zip(order, slots):
        left = track * TRACK
        lines += [
            f"  PIN {name}",
            f"    DIRECTION {direction[name]} ;",
            "    USE SIGNAL ;",
            "    SHAPE ABUTMENT ;",
            "    PORT",
            "      LAYER M5 ;",
            f"      RECT {left:.3f} 0.000 {left + PIN_WIDTH:.3f} {PIN_LENGTH:.3f} ;",
            "    END",
            f"  END {name}",
        ]
    for net, use, offset in (("VDD", "POWER", STRIPE_VDD_OFFSET), ("VSS", "GROUND", STRIPE_VSS_OFFSET)):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M4 ;"]
        bottom = offset
        while bottom + STRIPE_WIDTH <= HEIGHT:
            lines.append(f"      RECT {STRIPE_END:.3f} {bottom:.3f} {WIDTH - STRIPE_END:.3f} {bottom + STRIPE_WIDTH:.3f} ;")
            bottom = round(bottom + STRIPE_PITCH, 3)
        lines += ["    END", f"  END {net}"]
    lines.append("  OBS")
    for layer in ("M1", "M2", "M3", "M4"):
        lines += [f"    LAYER {layer} ;", f"    RECT 0.000 0.000 {WIDTH:.3f} {HEIGHT:.3f} ;"]
    lines += ["  END", "END fakeram_256x128", "", "END LIBRARY", ""]
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines))
    print(f"sram_abstract: {len(order)} signal pins on M5, {WIDTH} x {HEIGHT} um, written to {out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit-lef", type=Path, required=True, help="the kit's view, for pin names and directions")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    write_lef(kit_pins(args.kit_lef.read_text()), args.out)


if __name__ == "__main__":
    main()
