#!/usr/bin/env python3
"""Stand-alone constraints of the top at one corner"""

import argparse
import re
import sys

PORT_DELAY = re.compile(r"^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(-?[0-9.]+)\s+(.+)$")
COLLECTION = re.compile(r"^set\s+(\w+)\s+(\[get_\w+\s.*\])$")
REFERENCE = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$")
HELPER = re.compile(r"^source\s+\S*sdc\.tcl$")
FOR_MODEL_DROPPED = ("set_driving_cell", "set_case_analysis")


def read_arrival(path):
    """Corner, port register mean and the reference register's early and late
    arrival (ps) from the record that flow/top/arrival.tcl writes."""
    corner = mean = early = late = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:1] == ["corner"]:
                corner = words[1]
            elif words[:1] == ["port_registers"]:
                mean = float(words[words.index("mean") + 1])
            elif words[:1] == ["reference"]:
                early = float(words[words.index("early") + 1])
                late = float(words[words.index("late") + 1])
    if None in (corner, mean, early, late):
        raise SystemExit(f"{path}: no corner, port register mean or reference arrival")
    return corner, mean, early, late


def fail(path, number, line, why):
    raise SystemExit(f"{path}:{number}: {why}: {line}")


def convert(path, corner, early, late, for_model):
    """The constraints' lines with the helper's reference replaced by numbers."""
    collections = {}
    references = set()
    body = []
    pending = []
    with open(path) as file:
        lines = file.read().splitlines()
    for number, raw in enumerate(lines, 1):
        line = raw.strip()

        # comments wait for the command that they describe
        if line.startswith("#") or not line:
            if number == 1:
                continue
            pending.append(raw)
            if not line:
                body.extend(pending)
                pending = []
            continue

        # the helper, its reference and named collections leave the file
        if HELPER.match(line):
            continue
        match = REFERENCE.match(line)
        if match:
            references.add(match.group(1))
            body.extend(pending)
            pending = []
            body.append(f"# At {corner} the reference register's clock arrives {early:.1f} ps (early) to "
                        f"{late:.1f} ps (late)")
            body.append("# after the edge at clk, folded into each delay below.")
            continue
        match = COLLECTION.match(line)
        if match:
            collections[match.group(1)] = match.group(2)
            body.extend(pending)
            pending = []
            continue

        if for_model and line.split()[0] in FOR_MODEL_DROPPED:
            pending = []
            continue

        # port budgets against the mean arrival, folded into the delay
        match = PORT_DELAY.match(line)
        if match:
            command, reference, side, value, targets = match.groups()
            if reference not in references:
                fail(path, number, line, "unknown reference")
            # The launch of an input and the capture of an output take the
            # reference's late arrival for setup and its early one for hold,
            # as the constraints with the reference pin time them.
            value = float(value)
            if command == "set_input_delay":
                folded = value + (late if side == "max" else early)
            else:
                folded = value - (early if side == "max" else late)
            line = f"{command} -clock clk -{side} {folded:.1f} {targets}"

        # put the named collections in place
        def expand(found):
            name = found.group(1)
            if name not in collections:
                fail(path, number, line, f"unknown variable ${name}")
            return collections[name]
        line = re.sub(r"\$(\w+)", expand, line)
        if re.search(r"\$|\{\*\}|at_mean_arrival|^source\b|^set\s", line):
            fail(path, number, line, "line not understood")

        body.extend(pending)
        pending = []
        body.append(line)

        # The budgets hold the tree's latency, so the clock must be propagated.
        if line.startswith("create_clock"):
            body.append("set_propagated_clock [get_clocks clk]")
    body.extend(pending)

    if not references:
        raise SystemExit(f"{path}: no port budget counts from the mean arrival")
    while body and not body[0].strip():
        body.pop(0)
    while body and not body[-1].strip():
        body.pop()
    return lines[0], body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="the mode's constraints")
    parser.add_argument("--arrival", required=True, help="the corner's arrival record")
    parser.add_argument("--for-model", action="store_true",
                        help="leave out the driving cells and the case analysis, for a timing model")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    corner, mean, early, late = read_arrival(args.arrival)
    title, body = convert(args.sdc, corner, early, late, args.for_model)
    title = title.lstrip("# ").strip()
    head = [
        f"# {title} at {corner}, stand-alone",
        f"# Generated by flow/top/standalone_sdc.py from {args.sdc} and the",
        f"# clock arrivals of the final layout at {corner}.",
        "#",
        "# Every port budget counts from the mean clock arrival of all the top's",
        "# registers, which the register nearest it stands for. That register's clock",
        f"# arrives {early:.1f} ps (early) to {late:.1f} ps (late) after the edge at the clk pin:",
        "# input delays add that arrival and output delays take it off, so they hold",
        "# no reference pin and need the propagated clock. The ingress and egress",
        f"# registers' own mean arrival is {mean:.1f} ps.",
    ]
    if args.for_model:
        head += [
            "#",
            "# For the timing model: no driving cells, which the writer counts into",
            "# every arc, and no case analysis, so that the scan arcs stay.",
        ]
    with open(args.out, "w") as file:
        file.write("\n".join(head + [""] + body) + "\n")
    print(f"{args.out}: {corner}, port registers at {mean:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
