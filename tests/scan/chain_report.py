#!/usr/bin/env python3
"""Expected length and polarity of each scan chain, from the chain reports of a build."""

import argparse
import sys
from pathlib import Path


class ReportError(Exception):
    pass


def read_report(path):
    """Flops and inversion of each chain in one report."""
    lines = Path(path).read_text().splitlines()
    if not lines:
        raise ReportError(f"{path} is empty")
    header = lines[0].split("\t")
    if len(header) < 3 or header[0] != "chain" or not header[1].endswith("flops") or header[2] != "inverted":
        raise ReportError(f"{path}: unexpected header {lines[0]!r}")
    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            chain, flops, inverted = int(fields[0]), int(fields[1]), int(fields[2])
        except (IndexError, ValueError):
            raise ReportError(f"{path}:{number}: cannot read {line!r}") from None
        if chain in chains or flops < 0 or inverted not in (0, 1):
            raise ReportError(f"{path}:{number}: bad entry {line!r}")
        chains[chain] = (flops, inverted)
    if sorted(chains) != list(range(len(chains))):
        raise ReportError(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="file for the simulator's plusargs")
    parser.add_argument("reports", nargs="+", metavar="REPORT[:COUNT]",
                        help="chain report, passed COUNT times in a row (a tile that is placed COUNT times)")
    args = parser.parse_args()

    # add up the parts that each chain passes in order
    total = None
    try:
        for item in args.reports:
            path, _, count = item.partition(":")
            count = int(count) if count else 1
            chains = read_report(path)
            if total is None:
                total = {chain: [0, 0] for chain in chains}
            if sorted(chains) != sorted(total):
                raise ReportError(f"{path} has {len(chains)} chains, the first report {len(total)}")
            for chain, (flops, inverted) in chains.items():
                total[chain][0] += count * flops
                total[chain][1] ^= (count * inverted) % 2
            print(f"scan: {path} x{count}: {', '.join(str(chains[k][0]) for k in sorted(chains))} flops")
    except (ReportError, OSError, ValueError) as error:
        print(f"scan: {error}")
        return 1

    plusargs = [f"+chains={len(total)}"]
    for chain, (flops, inverted) in sorted(total.items()):
        plusargs += [f"+length{chain}={flops}", f"+inverted{chain}={inverted}"]
    Path(args.out).write_text(" ".join(plusargs) + "\n")
    print(f"scan: {len(total)} chains expected, {min(v[0] for v in total.values())} to "
          f"{max(v[0] for v in total.values())} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
