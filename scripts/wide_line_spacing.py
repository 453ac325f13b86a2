"""Wide-line spacing of TopMetal2 in the chip's GDS (the kit's rule TM2.bR, which sign-off's
deck set leaves out).

Rule: beside a TopMetal2 line wider than 5.0 um, any TopMetal2 shape keeps 5.0 um of space
where the two run side by side for more than 50.0 um. Inductor regions (IND) are not checked.

A part of a shape is wide where the shape holds a 5.0 um square (opening by 2.5 um). Every
space under 5.0 um between drawn TopMetal2 edges over a projection of more than 50.0 um is
found; it breaks the rule when the part of either edge that lies on a wide part is longer than
50.0 um.

    python3 wide_line_spacing.py --gds chip.gds [--top NAME] [--report FILE]
    python3 wide_line_spacing.py --selftest

Prints 'WIDE-LINE-SPACING PASS' or 'WIDE-LINE-SPACING FAIL' as its last line, and exits 0 only
on a pass. A missing file, a missing or empty TopMetal2 layer, or any error is a failure.
"""

import argparse
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
IND = (27, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def violations(layout, top):
    """Edge pairs that break the rule, as (x, y, space_um, run_um) in um."""
    dbu = layout.dbu
    tm2_index = layout.find_layer(*TOPMETAL2)
    if tm2_index is None:
        raise ValueError("no TopMetal2 layer %d/%d" % TOPMETAL2)
    metal = db.Region(top.begin_shapes_rec(tm2_index))
    if metal.is_empty():
        raise ValueError("TopMetal2 layer %d/%d is empty" % TOPMETAL2)
    ind_index = layout.find_layer(*IND)
    if ind_index is not None:
        metal = metal - db.Region(top.begin_shapes_rec(ind_index))
    metal.merge()
    half = int(round(WIDE_UM / 2 / dbu))
    wide_edges = metal.sized(-half).sized(half).edges()
    space = int(round(SPACE_UM / dbu))
    run = int(round(RUN_UM / dbu))
    pairs = metal.space_check(space, False, db.Metrics.Euclidian, None, run + 1, None)
    found = []
    for pair in pairs.each():
        wide_run = 0
        for edge in (pair.first, pair.second):
            wide_run = max(wide_run, (db.Edges([edge]) & wide_edges).length())
        if wide_run > run:
            centre = pair.bbox().center()
            found.append((centre.x * dbu, centre.y * dbu, pair.distance() * dbu, wide_run * dbu))
    return sorted(found)


def check_file(gds, top_name):
    layout = db.Layout()
    layout.read(gds)
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise ValueError("no cell %s in %s" % (top_name, gds))
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise ValueError("%s has %d top cells" % (gds, len(tops)))
        top = tops[0]
    return top.name, violations(layout, top)


def selftest():
    """Small layouts with known answers; returns a list of mismatches."""
    cases = [
        # (name, boxes in um as (x0, y0, x1, y1), expected count)
        ("6.0 um lines 4.78 um apart over 816 um", [(0, 0, 816, 6), (0, 10.78, 816, 16.78)], 1),
        ("6.0 um lines 5.0 um apart", [(0, 0, 816, 6), (0, 11, 816, 17)], 0),
        ("5.0 um lines 4.78 um apart", [(0, 0, 816, 5), (0, 9.78, 816, 14.78)], 0),
        ("6.0 um line beside a 2.0 um line 3.0 um apart", [(0, 0, 816, 6), (0, 9, 816, 11)], 1),
        ("6.0 um lines 4.0 um apart over 40 um", [(0, 0, 40, 6), (0, 10, 40, 16)], 0),
        ("6.0 um lines 4.0 um apart over 60 um, offset", [(0, 0, 100, 6), (40, 10, 140, 16)], 1),
        ("12.0 um ring lines 5.0 um apart", [(0, 0, 12, 800), (17, 0, 29, 800)], 0),
    ]
    misses = []
    for name, boxes, expected in cases:
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("selftest")
        index = layout.layer(*TOPMETAL2)
        for x0, y0, x1, y1 in boxes:
            top.shapes(index).insert(db.DBox(x0, y0, x1, y1))
        got = len(violations(layout, top))
        print("selftest: %s: %d found, %d expected" % (name, got, expected))
        if got != expected:
            misses.append(name)
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--gds")
    parser.add_argument("--top")
    parser.add_argument("--report")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    try:
        if args.selftest:
            misses = selftest()
            if misses:
                print("WIDE-LINE-SPACING FAIL: selftest misses: %s" % "; ".join(misses))
                return 1
            print("WIDE-LINE-SPACING PASS: selftest, every case as expected")
            return 0
        if not args.gds:
            raise ValueError("no --gds given")
        top, found = check_file(args.gds, args.top)
    except Exception as error:  # any failure to run is a failure of the check
        print("WIDE-LINE-SPACING FAIL: could not check: %s" % error)
        return 1
    lines = ["TM2.bR at (%.2f, %.2f): space %.2f um, wide run %.2f um" % item for item in found]
    if args.report:
        with open(args.report, "w") as report:
            report.write("wide-line spacing of TopMetal2 in %s (%s)\n" % (args.gds, top))
            report.write("".join(line + "\n" for line in lines))
    for line in lines:
        print(line)
    if found:
        print("WIDE-LINE-SPACING FAIL: %d space(s) under %.1f um beside a TopMetal2 line wider than "
              "%.1f um over more than %.1f um in %s" % (len(found), SPACE_UM, WIDE_UM, RUN_UM, top))
        return 1
    print("WIDE-LINE-SPACING PASS: no space under %.1f um beside a TopMetal2 line wider than %.1f um "
          "over more than %.1f um in %s" % (SPACE_UM, WIDE_UM, RUN_UM, top))
    return 0


if __name__ == "__main__":
    sys.exit(main())
