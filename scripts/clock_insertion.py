#!/usr/bin/env python3
"""Clock insertion delay of a block from its timing views"""

import argparse
import re
import sys


def tables(text, clock):
    """{(timing_type, edge): (index, values)} of the clock pin's tree paths."""
    pin = re.search(r'pin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(clock), text)
    if not pin:
        raise SystemExit(f"no pin {clock}")
    body = text[pin.end():]
    depth, end = 1, 0
    for end, char in enumerate(body):
        depth += {"{": 1, "}": -1}.get(char, 0)
        if depth == 0:
            break
    body = body[:end]
    templates = {name: [float(v) for v in index.split(",")] for name, index in
                 re.findall(r'lu_table_template\s*\(\s*(\w+)\s*\)\s*\{[^}]*?index_1\s*\(\s*"([^"]+)"', text)}
    found = {}
    for timing in re.finditer(r"timing\s*\(\s*\)\s*\{(.*?)\n\s*\}\s*\n(?=\s*(?:timing|\}))", body, re.S):
        kind = re.search(r"timing_type\s*:\s*(\w+)", timing.group(1))
        if not kind or "clock_tree_path" not in kind.group(1):
            continue
        for edge, template, values in re.findall(r"(cell_rise|cell_fall)\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*\"([^\"]+)\"",
                                                 timing.group(1)):
            found[(kind.group(1), edge)] = (templates[template], [float(v) for v in values.split(",")])
    return found


def at(index, values, slew):
    for k in range(len(index) - 1):
        if index[k] <= slew <= index[k + 1]:
            share = (slew - index[k]) / (index[k + 1] - index[k])
            return values[k] + share * (values[k + 1] - values[k])
    return values[0] if slew < index[0] else values[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--slew", type=float, default=20.0, help="input transition at the clock pin, in the view's time unit")
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()

    print(f"clock insertion at {args.clock}, rising edge, {args.slew:g} ps input transition")
    print("view                      early    late    mean")
    for path in args.views:
        found = tables(open(path).read(), args.clock)
        if ("min_clock_tree_path", "cell_rise") not in found or ("max_clock_tree_path", "cell_rise") not in found:
            print(f"{path}: no clock tree path on {args.clock}")
            return 1
        early = at(*found[("min_clock_tree_path", "cell_rise")], args.slew)
        late = at(*found[("max_clock_tree_path", "cell_rise")], args.slew)
        print(f"{path.split('/')[-1]:24s} {early:7.1f} {late:7.1f} {(early + late) / 2:7.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
