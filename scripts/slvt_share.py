#!/usr/bin/env python3
"""SLVT share of a placed layout"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--max", type=float, required=True, help="largest SLVT share in percent")
    args = parser.parse_args()

    # count logic cells by threshold, taps and fill aside
    print(f"reading {args.layout}")
    text = open(args.layout).read()
    found = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    counts = {}
    for master in re.findall(r"^\s*- \S+ (\S+)", found.group(1), re.M):
        if re.match(r"(TAPCELL|FILLER|DECAP)", master):
            continue
        flavour = master.rsplit("_", 1)[-1]
        counts[flavour] = counts.get(flavour, 0) + 1
    cells = sum(counts.values())
    slvt = counts.get("SL", 0)
    share = 100.0 * slvt / cells if cells else 100.0
    print(f"cells {cells}: " + ", ".join(f"{k} {v}" for k, v in sorted(counts.items())))

    if cells and share <= args.max:
        print(f"PASS SLVT share {share:.1f}% (at most {args.max:g}%)")
        return 0
    print(f"FAIL SLVT share {share:.1f}% (at most {args.max:g}%)")
    return 1


if __name__ == "__main__":
    sys.exit(main())
