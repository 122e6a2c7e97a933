#!/usr/bin/env python3
"""Tile floorplan and scan check"""

import argparse
import os
import re
import sys

SITE = 0.054
ROW = 0.27
NOTCH_GAP = 0.2
FAILURES = []


def check(ok, text):
    print(("PASS " if ok else "FAIL ") + text)
    if not ok:
        FAILURES.append(text)


def make_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"^(\w+)\s*:=\s*(\S+)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def cell_sizes():
    lefs = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
    sizes = {}
    for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"):
        master = None
        for line in open(os.path.join(lefs, name)):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def def_sections(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = [(float(x) / units, float(y) / units, int(n), float(step) / units) for x, y, n, step in
            re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) 0", text, re.M)]

    def section(name):
        found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return [item.strip() for item in found.group(1).split(";") if item.strip()] if found else []

    return units, die, rows, section


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--pins", required=True)
    args = parser.parse_args()

    settings = make_settings(args.flow)
    width = float(settings["TILE_WIDTH"])
    height = float(settings["TILE_HEIGHT"])
    notch_x = SITE * int((width - float(settings["NOTCH_WIDTH"])) / SITE)
    notch_y = ROW * int((height - float(settings["NOTCH_HEIGHT"])) / ROW)
    chains = int(settings["TILE_SCAN_CHAINS"])
    sizes = cell_sizes()
    print(f"reading {args.layout}")
    units, die, rows, section = def_sections(args.layout)

    def in_notch(x1, y1, x2, y2):
        return x2 > notch_x + 1e-6 and y2 > notch_y + 1e-6 and x1 < width and y1 < height

    # outline
    print("checking the outline")
    check(abs(die[2] - width) < 1e-6 and abs(die[3] - height) < 1e-6,
          f"bounding box {die[2]:g} x {die[3]:g} um, set {width:g} x {height:g}")
    core = sum(n * step * ROW for x, y, n, step in rows)
    notch_rows = [r for r in rows if in_notch(r[0], r[1], r[0] + r[2] * r[3], r[1] + ROW)]
    check(not notch_rows, f"no row enters the notch from ({notch_x:g}, {notch_y:g}), {len(notch_rows)} do")
    expected = width * height - (width - notch_x) * (height - notch_y)
    check(abs(core - expected) < 0.01 * expected,
          f"row area of the L is {core:.0f} um2 against {expected:.0f} um2 of the outline")

    # keep-outs
    print("checking the notch keep-outs")
    blocked = {}
    for item in section("BLOCKAGES"):
        found = re.match(r"- (LAYER (\S+)|PLACEMENT).*RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", item, re.S)
        if found:
            key = found.group(2) or "placement"
            blocked[key] = [float(v) / units for v in found.groups()[2:]]
    for key in ["placement"] + [f"M{i}" for i in range(1, 7)]:
        box = blocked.get(key)
        gap = 0.0 if key == "placement" else NOTCH_GAP
        rail_gap = NOTCH_GAP if key in ("M1", "M2") else 0.0
        covers = box is not None and box[0] <= notch_x + rail_gap + 1e-6 and box[1] <= notch_y + gap + 1e-6 \
            and box[2] >= width - 1e-6 and box[3] >= height - 1e-6
        check(covers, f"{key} blockage covers the notch")

    components = []
    for item in section("COMPONENTS"):
        found = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", item, re.S)
        if not found:
            check(False, f"component placed: {item.split()[1]}")
            continue
        name, master, x, y, orient = found.groups()
        components.append((unescape(name), master, float(x) / units, float(y) / units))
    inside = [c for c in components
              if in_notch(c[2], c[3], c[2] + sizes[c[1]][0], c[3] + sizes[c[1]][1])]
    check(not inside, f"no cell in the notch, {len(inside)} found" +
          (f" (first {inside[0][0]})" if inside else ""))

    # utilization and aspect
    print("checking utilization")
    start = 0.0
    for line in open(args.netlist):
        found = re.match(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", line)
        if found:
            master = re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", found.group(1))
            start += sizes[master][0] * sizes[master][1]
    placed = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in components)
    start_pct = 100 * start / core
    placed_pct = 100 * placed / core
    aspect = max(width, height) / min(width, height)
    print(f"bounding box aspect {aspect:.2f}:1, starting utilization {start_pct:.1f}%, placed {placed_pct:.1f}%")
    check(start_pct <= float(settings["TILE_START_UTIL_MAX"]),
          f"starting utilization with scan flops {start_pct:.1f}% (at most {settings['TILE_START_UTIL_MAX']}%)")
    check(placed_pct <= float(settings["TILE_PLACED_UTIL_MAX"]),
          f"placed utilization {placed_pct:.1f}% (at most {settings['TILE_PLACED_UTIL_MAX']}%)")

    # pin sides
    print("checking pin sides")
    pins = {}
    for item in section("PINS"):
        found = re.match(r"- (\S+) .*?\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \).*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)",
                         item, re.S)
        if found and "USE SIGNAL" in item:
            name, layer = unescape(found.group(1)), found.group(2)
            pins[name] = (layer, float(found.group(7)) / units, float(found.group(8)) / units)
    edge = 0.5

    def side(name):
        layer, x, y = pins[name]
        if abs(y - height) < edge and x < notch_x:
            return "north of the entry column"
        if abs(x) < edge and y < notch_y:
            return "west, lower"
        if abs(x) < edge and y > notch_y:
            return "west, upper"
        if abs(x - width) < edge and y < notch_y:
            return "east"
        if abs(y - notch_y) < edge and notch_x < x < width:
            return "notch south edge"
        return f"nowhere ({x:g}, {y:g})"

    rules = [(r"clk|rst_n|scan_en", "north of the entry column"), (r"hdr_in_.*|scan_in.*", "west, lower"),
             (r"res_.*", "west, upper"), (r"hdr_out_.*|scan_out.*", "east"), (r"key_.*", "notch south edge")]
    for pattern, wanted in rules:
        names = [n for n in pins if re.fullmatch(pattern, n)]
        wrong = [n for n in names if side(n) != wanted]
        check(names and not wrong, f"{len(names)} pins {pattern} on the {wanted}" +
              (f", {len(wrong)} elsewhere, first {wrong[0]} {side(wrong[0])}" if wrong else ""))
    unmatched = [n for n in pins if not any(re.fullmatch(p, n) for p, w in rules)]
    check(not unmatched, f"every pin has a side ({len(unmatched)} without)")
    uneven = [n for n in pins if n.startswith("hdr_in_")
              and abs(pins[n][2] - pins.get(n.replace("hdr_in_", "hdr_out_"), (0, 0, -1))[2]) > 1e-6]
    check(not uneven, f"hdr_in_* at the heights of hdr_out_*, {len(uneven)} apart")

    # routing layers
    print("checking routing layers")
    top_pin = max(int(p[0][1:]) for p in pins.values())
    check(top_pin <= 6, f"signal pins up to M{top_pin} (at most M6)")
    layer_settings = re.findall(r"set_routing_layers -signal M\d+-M(\d+)",
                                "".join(open(os.path.join(os.path.dirname(args.pins), f)).read()
                                        for f in os.listdir(os.path.dirname(args.pins)) if f.endswith(".tcl")))
    check(layer_settings and max(int(v) for v in layer_settings) <= 6,
          f"flow routes signals up to M{max(int(v) for v in layer_settings) if layer_settings else '?'} (at most M6)")
    special = re.findall(r"(?:ROUTED|NEW) (M\d)", " ".join(section("SPECIALNETS")))
    check(special and max(int(v[1:]) for v in special) <= 6, "supply wires up to M6, M7 and above left to the top")

    # scan chains
    print("checking scan chains")
    nets = {}
    for item in section("NETS"):
        name = unescape(item.split()[1])
        nets[name] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", item)]
    net_of = {}
    for name, pins_on in nets.items():
        for pin in pins_on:
            net_of[pin] = name
    flops = {c[0] for c in components if c[1].startswith("SDFH")}
    seen = set()
    for k in range(chains):
        net = net_of.get(("PIN", f"scan_in[{k}]"))
        length = 0
        while net is not None:
            following = [a for a, b in nets[net] if b == "SI" and a in flops]
            if len(following) != 1:
                break
            flop = following[0]
            if flop in seen:
                break
            seen.add(flop)
            length += 1
            net = net_of.get((flop, "QN"))
        buffers = [a for a, b in nets.get(net, []) if b == "A" and a.startswith("scan_out_buffer")]
        ends = buffers and ("PIN", f"scan_out[{k}]") in nets.get(net_of.get((buffers[0], "Y")), [])
        check(length > 0 and ends, f"chain {k} runs from scan_in[{k}] through {length} flops to scan_out[{k}]")
    check(len(seen) == len(flops), f"every scan flop on a chain ({len(seen)} of {len(flops)})")
    listed = [line.split("\t") for line in open(args.chains).read().splitlines()[1:]]
    check(len(listed) == chains, f"chain report lists {len(listed)} chains, set {chains}")

    if FAILURES:
        print(f"tile floorplan check: {len(FAILURES)} failed")
        return 1
    print("tile floorplan check: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
