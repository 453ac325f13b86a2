#!/usr/bin/env python3
"""Release 1.1 area and power targets, read from the results of the layout and the own checks."""

import argparse
import re
import sys
from pathlib import Path


class Miss(Exception):
    pass


def read(path):
    file = Path(path)
    if not file.is_file() or file.stat().st_size == 0:
        raise Miss(f"{path} is missing or empty")
    return file.read_text()


def number(pattern, text, source):
    match = re.search(pattern, text, re.M)
    if not match:
        raise Miss(f"{source}: no line matches {pattern!r}")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True)
    parser.add_argument("--repair-buffers", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--clock-tree", required=True)
    args = parser.parse_args()

    rows = []
    try:
        figures = read(args.figures)
        repair = read(args.repair_buffers)
        power = read(args.power)
        tree = read(args.clock_tree)

        # placed standard cells
        cells = number(r"^cells (\d+)$", figures, args.figures)
        rows.append(("placed standard cells", cells, 65000, "at most", "%.0f"))

        # repair buffers, and none on the scan enable and reset trees
        buffers = number(r"^repair buffers of run \S+: (\d+) in final\.def", repair, args.repair_buffers)
        rows.append(("repair buffers", buffers, 10000, "at most", "%.0f"))
        on_trees = number(r"^repair buffers on nets that a tree cell drives: (\d+)$", repair, args.repair_buffers)
        rows.append(("repair buffers on scan enable and reset trees", on_trees, 0, "at most", "%.0f"))

        # full-load standard-cell power and idle share, typical corner
        full = number(r"^full_load\s+\S+\s+\S+\s+\S+\s+(\S+)", power, args.power)
        rows.append(("full-load standard-cell power, mW", full, 17.5, "at most", "%.3f"))
        idle = number(r"^idle\s+\S+\s+\S+\s+\S+\s+\S+\s+\S+\s+\S+\s+\S+\s+\S+\s+(\S+)%", power, args.power)
        rows.append(("idle standard-cell power, % of full load", idle, 12.0, "at most", "%.1f"))

        # core_clk tree skew at the slow corner in functional mode (column "tree")
        header = re.search(r"^mode\s+corner\s+domain\s+.*$", tree, re.M)
        if not header:
            raise Miss(f"{args.clock_tree}: no table header")
        columns = header.group(0).split()
        line = re.search(r"^func\s+slow\s+core_clk\s+.*$", tree, re.M)
        if not line:
            raise Miss(f"{args.clock_tree}: no func slow core_clk row")
        values = line.group(0).split()
        if len(values) != len(columns) or "tree" not in columns:
            raise Miss(f"{args.clock_tree}: the core_clk row does not fit the header")
        skew = float(values[columns.index("tree")])
        rows.append(("core_clk tree skew, slow corner, ns", skew, 0.40, "at most", "%.3f"))
    except (Miss, ValueError) as error:
        print(f"RELEASE-TARGETS FAIL: {error}")
        return 1

    misses = []
    for name, value, limit, _, form in rows:
        verdict = "met" if value <= limit else "MISSED"
        print(f"{name:48s} {form % value:>10s}  limit {form % limit:>8s}  {verdict}")
        if value > limit:
            misses.append(name)
    if misses:
        print(f"RELEASE-TARGETS FAIL {len(misses)} misses: {'; '.join(misses)}")
        return 1
    print(f"RELEASE-TARGETS PASS {len(rows)} targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
