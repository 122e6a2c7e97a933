#!/usr/bin/env python3
"""Simulation models of a netlist's standard cells, written from their Liberty functions."""

import argparse
import gzip
import re
import sys
from pathlib import Path

VT_SUFFIXES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
CELL_USE = re.compile(r"^\s*(\w+_ASAP7_75t_(?:L|SL|R))\s+\S+\s*\(", re.MULTILINE)


class ModelError(Exception):
    pass


def used_cells(netlists):
    cells = set()
    for netlist in netlists:
        cells.update(CELL_USE.findall(Path(netlist).read_text()))
    return sorted(cells)


def unconnected_cells(netlists):
    """Cells whose every instance has an empty port list."""
    empty = set()
    connected = set()
    for netlist in netlists:
        for cell, ports in re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|SL|R))\s+\S+\s*\(([^;]*?)\)\s*;",
                                      Path(netlist).read_text(), re.MULTILINE):
            (connected if ports.strip() else empty).add(cell)
    return empty - connected


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


BRACE = re.compile(r"[{}]")


def group_body(text, start):
    """Text between the brace that opens at or after start and its match."""
    open_at = text.index("{", start)
    depth = 0
    for brace in BRACE.finditer(text, open_at):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return text[open_at + 1:brace.start()]
    raise ModelError("unbalanced braces")


def parse_group(body):
    """Attributes and subgroups of one Liberty group, one level deep."""
    body = body.replace("\\\n", " ")
    attributes = {}
    groups = []
    position = 0
    header = re.compile(r"\s*(\w+)\s*(?:\(([^)]*)\))?\s*([{:;])")
    while True:
        match = header.match(body, position)
        if not match:
            if body[position:].strip():
                raise ModelError(f"unparsed Liberty text: {body[position:position + 60]!r}")
            break
        name, argument, kind = match.groups()
        if kind == "{":
            inner = group_body(body, match.end() - 1)
            groups.append((name, (argument or "").strip().strip('"'), inner))
            position = match.end() - 1 + len(inner) + 2
        elif kind == ":":
            # A simple attribute ends at a semicolon or, where that is left out, at the line end.
            end = re.compile(r"[;\n]").search(body, match.end())
            end = end.start() if end else len(body)
            attributes[name] = body[match.end():end].strip().strip('"')
            position = end + 1
        else:
            position = match.end()
    return attributes, groups


def expression(function, pins):
    """A Liberty Boolean function as a SystemVerilog expression."""
    tokens = re.findall(r"\w+|[!*+^()']|\S", function)
    out = []
    for token in tokens:
        if token == "!":
            out.append("~")
        elif token == "*":
            out.append("&")
        elif token == "+":
            out.append("|")
        elif token in ("^", "(", ")"):
            out.append(token)
        elif token in ("0", "1"):
            out.append(f"1'b{token}")
        elif re.fullmatch(r"\w+", token) and token in pins:
            out.append(token)
        else:
            raise ModelError(f"unknown token {token!r} in function {function!r}")
    return " ".join(out)


def cell_model(name, body):
    attributes, groups = parse_group(body)
    inputs = []
    outputs = {}
    states = {}
    gate_pins = {}
    for kind, argument, inner in groups:
        if kind == "pin":
            pin_attributes, _ = parse_group(inner)
            direction = pin_attributes.get("direction")
            if direction == "input":
                inputs.append(argument)
            elif direction == "output":
                outputs[argument] = pin_attributes.get("function") or pin_attributes.get("state_function")
            elif direction != "internal":
                raise ModelError(f"{name}: pin {argument} has direction {direction}")
            for role in ("enable", "test", "clock", "out"):
                if pin_attributes.get(f"clock_gate_{role}_pin") == "true":
                    gate_pins[role] = argument
        elif kind == "ff":
            ff_attributes, _ = parse_group(inner)
            if set(ff_attributes) - {"clocked_on", "next_state", "power_down_function", "clear", "preset",
                                     "clear_preset_var1", "clear_preset_var2"}:
                raise ModelError(f"{name}: flip-flop with {sorted(ff_attributes)} is not modelled")
            if ff_attributes.get("clear_preset_var1", "L") not in ("L", "H"):
                raise ModelError(f"{name}: clear and preset together give {ff_attributes['clear_preset_var1']}")
            state, inverse = [part.strip() for part in argument.split(",")]
            states[state] = ff_attributes
            states[state]["inverse"] = inverse
        elif kind in ("latch", "statetable") and attributes.get("clock_gating_integrated_cell") is None:
            raise ModelError(f"{name}: {kind} is not modelled")

    lines = [f"module {name} ("]
    ports = [f"  input  logic {pin}" for pin in inputs] + [f"  output logic {pin}" for pin in outputs]
    lines.append(",\n".join(ports))
    lines.append(");")
    known = set(inputs)

    # integrated clock gate: enable latched while the clock is low
    gating = attributes.get("clock_gating_integrated_cell")
    if gating is not None:
        if gating != "latch_posedge_precontrol" or set(gate_pins) != {"enable", "test", "clock", "out"}:
            raise ModelError(f"{name}: clock gate {gating} with pins {gate_pins} is not modelled")
        lines.append("  logic enable_latched;")
        lines.append(f"  always_latch if (!{gate_pins['clock']}) enable_latched = {gate_pins['enable']} | {gate_pins['test']};")
        lines.append(f"  assign {gate_pins['out']} = {gate_pins['clock']} & enable_latched;")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    # flip-flops and outputs
    for state, flop in states.items():
        inverse = flop["inverse"]
        clock = expression(flop["clocked_on"], known)
        next_state = expression(flop["next_state"], known)
        lines.append(f"  logic {state};")
        if "clear" not in flop and "preset" not in flop:
            lines.append(f"  always_ff @(posedge {clock}) {state} <= {next_state};")
        else:
            # asynchronous clear and preset, as the state's first and second choice when both act
            clear = expression(flop.get("clear", "0"), known)
            preset = expression(flop.get("preset", "0"), known)
            both = "1'b1" if flop.get("clear_preset_var1", "L") == "H" else "1'b0"
            lines.append(f"  always_ff @(posedge {clock} or posedge ({clear}) or posedge ({preset}))")
            lines.append(f"    if (({clear}) && ({preset})) {state} <= {both};")
            lines.append(f"    else if ({clear}) {state} <= 1'b0;")
            lines.append(f"    else if ({preset}) {state} <= 1'b1;")
            lines.append(f"    else {state} <= {next_state};")
        known |= {state}
        if inverse:
            lines.append(f"  logic {inverse};")
            lines.append(f"  assign {inverse} = ~{state};")
            known |= {inverse}
    for pin, function in outputs.items():
        if function is None:
            raise ModelError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function, known)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty-dir", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    try:
        cells = used_cells(args.netlists)
        if not cells:
            raise ModelError("no kit cells found in the netlists")
        flavors = sorted({VT_SUFFIXES[cell.rsplit("_", 1)[1]] for cell in cells})
        libraries = []
        for flavor in flavors:
            libraries += sorted(Path(args.liberty_dir).glob(f"asap7sc7p5t_*_{flavor}_{args.corner}_nldm_*.lib*"))
        libraries = [library for library in libraries if "FAKE" not in library.name]
        print(f"cell models: {len(cells)} cells of {', '.join(flavors)} from {len(libraries)} Liberty files", flush=True)

        # find each cell in the first library that has it
        models = {}
        for library in libraries:
            wanted = [cell for cell in cells if cell not in models]
            if not wanted:
                break
            text = read_text(library)
            for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
                cell = match.group(1)
                if cell in wanted and cell not in models:
                    try:
                        models[cell] = cell_model(cell, group_body(text, match.end() - 1))
                    except ModelError as error:
                        raise ModelError(f"{cell} in {library.name}: {error}") from error
        # Cells that Liberty leaves out and every instance leaves unconnected
        # (taps) have no function: give them empty models.
        for cell in cells:
            if cell not in models and cell in unconnected_cells(args.netlists):
                models[cell] = f"module {cell} ();\nendmodule\n"
        missing = [cell for cell in cells if cell not in models]
        if missing:
            raise ModelError(f"no Liberty cell for {', '.join(missing)}")
    except (ModelError, OSError, ValueError, KeyError) as error:
        print(f"cell models: {error}")
        return 1

    Path(args.out).write_text("// Cell models from Liberty functions\n\n`timescale 1ns / 1ps\n\n" + "\n".join(models[cell] for cell in cells))
    print(f"cell models: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
