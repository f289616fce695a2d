#!/usr/bin/env python3
"""Layout check of a routed level, from its measured figures."""

import argparse
import sys
import tomllib

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")

# limits of every level, in percent
MAX_SLVT_SHARE = 32.0
MAX_HOLD_AREA = 10.0
MAX_B1_SHARE = 2.0


def read_figures(path, level, check):
    """Figures by (item, corner, mode, clock), each with its value and detail fields."""
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        check.report("figures", False, "%s cannot be read: %s" % (path, error.strerror), "")
        return figures
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            value = float(fields[4])
            detail = dict(word.split("=", 1) for word in fields[5].split())
        except ValueError:
            check.report("figures", False, "line %d unparsed: %r" % (number, line[:80]), "")
            continue
        if fields[0] != level:
            check.report("figures", False, "line %d is of %s" % (number, fields[0]), level)
            continue
        key = (fields[1], fields[2], fields[3], detail.get("clock"))
        if key in figures:
            check.report("figures", False, "line %d repeats %s" % (number, " ".join(filter(None, key))), "")
            continue
        figures[key] = (value, detail)
    if not lines:
        check.report("figures", False, "none in %s" % path, "")
    return figures


class Check:
    def __init__(self):
        self.results = []

    def report(self, item, passed, value, limit):
        self.results.append(passed)
        print("layout-check: %s %s %s%s" % ("PASS" if passed else "FAIL", item, value, " (%s)" % limit if limit else ""))
        sys.stdout.flush()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("figures", help="measured figures of the level, layout.tsv")
    parser.add_argument("--level", required=True, help="level that the figures must be of")
    parser.add_argument("--targets", required=True, help="floorplan and clock tree targets of the level")
    parser.add_argument("--report-only", action="append", default=[], choices=["b1_cells"],
                        help="item that is printed but not judged")
    arguments = parser.parse_args()

    targets = tomllib.load(open(arguments.targets, "rb"))
    tree = targets.get("clock_tree", {})
    check = Check()
    print("layout-check: %s against %s" % (arguments.figures, arguments.targets))
    figures = read_figures(arguments.figures, arguments.level, check)

    def figure(item, corner="-", mode="-", clock=None):
        return figures.get((item, corner, mode, clock))

    # clock slew at every corner and mode
    slew_limit = tree.get("max_slew_ps")
    for corner in CORNERS:
        for mode in MODES:
            item = "clock_slew %s %s" % (corner, mode)
            pins, slew, over = (figure(name, corner, mode) for name in ("clock_pins", "clock_slew", "clock_slew_over"))
            if slew_limit is None:
                check.report(item, False, "not judged", "no max_slew_ps under [clock_tree]")
            elif None in (pins, slew, over):
                check.report(item, False, "not measured", "%g ps" % slew_limit)
            elif pins[0] == 0:
                check.report(item, False, "no clock pins found", "%g ps" % slew_limit)
            elif float(over[1].get("limit", "nan")) != slew_limit:
                check.report(item, False, "counted over %s ps" % over[1].get("limit"), "%g ps" % slew_limit)
            else:
                check.report(item, slew[0] <= slew_limit and over[0] == 0, "%.1f ps at %s, %d of %d pins over" % (
                    slew[0], slew[1].get("pin"), over[0], pins[0]), "%g ps" % slew_limit)

    # skew and mean insertion delay of each clock, in func
    clocks = tree.get("clocks", [])
    skew_limit = tree.get("max_skew_ps")
    window = tree.get("insertion_ps")
    if not clocks:
        check.report("clock_skew", False, "not judged", "no clocks under [clock_tree]")
    for clock in clocks:
        for corner in CORNERS:
            sinks = figure("clock_sinks", corner, "func", clock)
            low, mean, high, skew = (figure(name, corner, "func", clock) for name in (
                "insertion_min", "insertion_mean", "insertion_max", "clock_skew"))
            item = "clock_skew %s %s" % (clock, corner)
            if skew_limit is None:
                check.report(item, False, "not judged", "no max_skew_ps under [clock_tree]")
            elif sinks is None or sinks[0] == 0:
                check.report(item, False, "no register clock pins found" if sinks else "not measured",
                             "%g ps" % skew_limit)
            elif skew is None:
                check.report(item, False, "not measured", "%g ps" % skew_limit)
            else:
                check.report(item, skew[0] <= skew_limit, "%.1f ps over %d registers" % (skew[0], sinks[0]),
                             "%g ps" % skew_limit)
            item = "insertion %s %s" % (clock, corner)
            if not (isinstance(window, list) and len(window) == 2):
                check.report(item, False, "not judged", "no insertion_ps = [min, max] under [clock_tree]")
            elif None in (sinks, low, mean, high) or sinks[0] == 0:
                check.report(item, False, "not measured", "%g to %g ps" % tuple(window))
            else:
                check.report(item, window[0] <= mean[0] <= window[1], "mean %.1f ps, %.1f to %.1f ps" % (
                    mean[0], low[0], high[0]), "%g to %g ps" % tuple(window))
    measured = {key[3] for key in figures if key[0] == "clock_sinks"}
    for clock in sorted(measured - set(clocks)):
        print("layout-check: %s is measured, but [clock_tree] does not list it, so it is not judged" % clock)

    # utilization of the final layout
    # The target holds at placement, where the floorplan check judges it. The final
    # layout adds the clock tree, hold buffers and repairs, so its figure is reported.
    utilization = figure("utilization")
    if utilization is None:
        check.report("utilization", False, "not measured", "a measured figure")
    else:
        print("layout-check: utilization %.2f%% in the final layout, reported; the floorplan check judges the "
              "placed design" % utilization[0])

    # SLVT share of the cells
    share = figure("slvt_share")
    check.report("slvt_share", share is not None and share[0] <= MAX_SLVT_SHARE,
                 "%.2f%%" % share[0] if share else "not measured", "at most %g%%" % MAX_SLVT_SHARE)

    # hold buffer share of the cell area
    hold = figure("hold_area")
    check.report("hold_area", hold is not None and hold[0] < MAX_HOLD_AREA,
                 "%.2f%%" % hold[0] if hold else "not measured", "under %g%%" % MAX_HOLD_AREA)

    # cells that revision B1 would add or resize
    cells = figure("std_cells")
    changes = figure("b1_cells", "SS,FF", "func,shift")
    parts = [figure("b1_slew_drivers", "SS", mode) for mode in MODES] + \
        [figure("b1_hold_endpoints", "FF", mode) for mode in MODES]
    limit = "under %g%% of the cells" % MAX_B1_SHARE
    if "b1_cells" in arguments.report_only:
        if None in parts or changes is None or cells is None:
            print("layout-check: b1_cells not measured, and not judged")
        else:
            print("layout-check: b1_cells %d of %d cells, %s, reported and not judged" % (
                changes[0], cells[0], " ".join("%s=%s" % pair for pair in changes[1].items())))
    elif None in parts or changes is None or cells is None or cells[0] == 0:
        check.report("b1_cells", False, "not measured", limit)
    else:
        share = 100 * changes[0] / cells[0]
        check.report("b1_cells", share < MAX_B1_SHARE, "%d of %d cells, %.2f%%" % (changes[0], cells[0], share), limit)

    failed = check.results.count(False)
    print("layout-check: %d of %d items failed" % (failed, len(check.results)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
