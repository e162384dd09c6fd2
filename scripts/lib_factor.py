#!/usr/bin/env python3
"""The standard cells' slow-down from one corner to another, from their Liberty.

For each cell that both corners' libraries hold, the ratio of the mean of all
its cell_rise and cell_fall table values at the slow corner to that at the
typical one. With --netlist, the cells are weighted by their instances in a
routed netlist (fill, tap and macro cells have no table and drop out), which
gives the design's own factor; the libraries' median is reported beside it.

    lib_factor.py --fast TT.lib... --slow SS.lib... [--netlist 6_final.v] --out factor.txt

The output's last line is 'factor F', which the SRAM analysis reads. A cell
name that matches no table, a library without any table or a netlist without
any timed cell stops the script.
"""

import argparse
import gzip
import re
import statistics
import sys

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{")
TABLE = re.compile(r"\bcell_(?:rise|fall)\s*\([^)]*\)\s*\{[^{}]*?\bvalues\s*\(([^)]*)\)", re.S)
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
INSTANCE = re.compile(r"^\s*(\w+)\s+\\?[\w.\[\]$/\\]+\s*\(", re.M)


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_means(paths):
    """Each cell's mean delay table value over its cell_rise and cell_fall tables."""
    means = {}
    for path in paths:
        text = read(path)
        starts = [(match.start(), match.group(1)) for match in re.finditer(CELL.pattern, text, re.M)]
        if not starts:
            raise SystemExit(f"lib_factor: {path} holds no cell")
        found = 0
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            values = []
            for table in TABLE.finditer(text, start, end):
                values.extend(float(number) for number in NUMBER.findall(table.group(1)))
            if values:
                means[name] = sum(values) / len(values)
                found += 1
        if not found:
            raise SystemExit(f"lib_factor: {path} holds no cell_rise or cell_fall table")
    return means


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--fast", nargs="+", required=True, help="the typical corner's Liberty files")
    parser.add_argument("--slow", nargs="+", required=True, help="the slow corner's Liberty files")
    parser.add_argument("--netlist", help="a netlist whose instances weight the cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    typical = cell_means(args.fast)
    slow = cell_means(args.slow)
    common = sorted(set(typical) & set(slow))
    if not common:
        raise SystemExit("lib_factor: the two corners share no cell with a delay table")
    ratios = {name: slow[name] / typical[name] for name in common if typical[name] > 0}
    lines = [
        f"cells with tables at both corners {len(ratios)}",
        f"library median {statistics.median(ratios.values()):.4f} "
        f"min {min(ratios.values()):.4f} max {max(ratios.values()):.4f}",
    ]
    factor = statistics.median(ratios.values())
    if args.netlist:
        counts = {}
        with open(args.netlist) as handle:
            for match in INSTANCE.finditer(handle.read()):
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
        timed = {name: count for name, count in counts.items() if name in ratios}
        if not timed:
            raise SystemExit(f"lib_factor: no instance of {args.netlist} has a delay table at both corners")
        total = sum(timed.values())
        factor = sum(ratios[name] * count for name, count in timed.items()) / total
        lines.append(f"netlist {args.netlist} timed instances {total} of {len(timed)} cell types, "
                     f"weighted mean {factor:.4f}")
    lines.append(f"factor {factor:.4f}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
