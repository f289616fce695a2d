#!/usr/bin/env python3
"""ECO check of a level's B1 layout against its A0 layout."""

import argparse
import collections
import sys

# limits of every level
MAX_CHANGED_SHARE = 3.0
MAX_DISPLACEMENT_UM = 5.0

# LEF classes of cells that hold no logic: fill and decap, then taps
FILL_CLASS = ("CORE", "SPACER")
TAP_CLASS = ("CORE", "WELLTAP")
PLACEMENTS = ("PLACED", "FIXED", "COVER")


class Check:
    def __init__(self):
        self.results = []

    def report(self, item, passed, value, limit=""):
        self.results.append(passed)
        print("eco-check: %s %s %s%s" % ("PASS" if passed else "FAIL", item, value, " (%s)" % limit if limit else ""))
        sys.stdout.flush()


def read_lef_classes(paths):
    """The class of each LEF macro, as a tuple of words."""
    classes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                classes[macro] = ()
            elif macro and words[0] == "CLASS" and not classes[macro]:
                classes[macro] = tuple(word for word in words[1:] if word != ";")
            elif macro and words[0] == "END" and words[1:] == [macro]:
                macro = None
    return classes


def statements(lines, end):
    """The statements of a DEF section up to its END line, each as a list of words."""
    words = []
    for line in lines:
        if line.lstrip().startswith("#"):
            continue
        if line.strip() == end:
            if words:
                raise ValueError("statement without ';' before %s" % end)
            return
        for word in line.split():
            if word == ";":
                yield words
                words = []
            else:
                words.append(word)
    raise ValueError("no %s line" % end)


def parse_component(words, units):
    """Name, master and placed origin in um (None if unplaced) of a COMPONENTS statement."""
    if len(words) < 3 or words[0] != "-":
        raise ValueError("component unparsed: %s" % " ".join(words[:8]))
    origin = None
    for index, word in enumerate(words):
        if word in PLACEMENTS:
            point = words[index + 1:index + 6]
            if len(point) != 5 or point[0] != "(" or point[3] != ")":
                raise ValueError("placement of %s unparsed" % words[1])
            origin = (int(point[1]) / units, int(point[2]) / units, point[4], word)
    return words[1], words[2], origin


def read_def(path):
    """Design name, components and special nets of a DEF, or raise on anything unread."""
    design = {"name": None, "units": None, "components": {}, "special": {}}
    counts = {}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) > 1:
                design["name"] = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = float(words[3])
            elif words[0] == "COMPONENTS":
                if not design["units"]:
                    raise ValueError("COMPONENTS before UNITS")
                counts["COMPONENTS"] = int(words[1])
                for statement in statements(lines, "END COMPONENTS"):
                    name, master, origin = parse_component(statement, design["units"])
                    design["components"][name] = (master, origin)
                if len(design["components"]) != counts["COMPONENTS"]:
                    raise ValueError("%d of %d components read" % (len(design["components"]), counts["COMPONENTS"]))
            elif words[0] == "SPECIALNETS":
                counts["SPECIALNETS"] = int(words[1])
                for statement in statements(lines, "END SPECIALNETS"):
                    if len(statement) < 2 or statement[0] != "-":
                        raise ValueError("special net unparsed: %s" % " ".join(statement[:8]))
                    design["special"][statement[1]] = wire_segments(statement[2:])
                if len(design["special"]) != counts["SPECIALNETS"]:
                    raise ValueError("%d of %d special nets read" % (len(design["special"]), counts["SPECIALNETS"]))
    if design["name"] is None:
        raise ValueError("no DESIGN line")
    for section in ("COMPONENTS", "SPECIALNETS"):
        if section not in counts:
            raise ValueError("no %s section" % section)
    return design


def wire_segments(words):
    """The words of a special net split at each NEW, counted, so that their order does not matter."""
    segments = collections.Counter()
    segment = []
    for word in words:
        if word == "NEW":
            segments[tuple(segment)] += 1
            segment = []
        else:
            segment.append(word)
    segments[tuple(segment)] += 1
    return segments


def kind_of(master, classes):
    """'macro', 'physical' or 'standard', by the LEF class of the master."""
    lef_class = classes[master]
    if lef_class[:1] == ("BLOCK",):
        return "macro"
    if lef_class in (FILL_CLASS, TAP_CLASS) or lef_class[:1] == ("ENDCAP",):
        return "physical"
    return "standard"


def load(label, path, level, classes, check):
    """Read one DEF and report it as an item; None if it cannot be judged."""
    print("eco-check: reading %s %s" % (label, path))
    sys.stdout.flush()
    try:
        design = read_def(path)
    except OSError as error:
        check.report("def %s" % label, False, "%s cannot be read: %s" % (path, error.strerror))
        return None
    except (ValueError, IndexError) as error:
        check.report("def %s" % label, False, "%s unparsed: %s" % (path, error))
        return None
    if design["name"] != level:
        check.report("def %s" % label, False, "%s is of %s" % (path, design["name"]), level)
        return None
    unknown = sorted({master for master, origin in design["components"].values() if master not in classes})
    if unknown:
        check.report("def %s" % label, False, "%d masters are in no LEF, such as %s" % (len(unknown), unknown[0]))
        return None
    if not design["components"]:
        check.report("def %s" % label, False, "no components in %s" % path)
        return None
    check.report("def %s" % label, True, "%s, %d components, special nets %s" % (
        design["name"], len(design["components"]), " ".join(sorted(design["special"]))))
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="design that both DEFs must hold")
    parser.add_argument("--a0", required=True, help="final DEF of revision A0")
    parser.add_argument("--b1", required=True, help="final DEF of revision B1")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--supply", nargs="+", default=["VDD", "VSS"], help="supply nets whose wires must not change")
    arguments = parser.parse_args()

    check = Check()
    try:
        classes = read_lef_classes(arguments.lef)
    except OSError as error:
        check.report("lef", False, "%s cannot be read: %s" % (error.filename, error.strerror))
        classes = {}
    old = load("A0", arguments.a0, arguments.level, classes, check)
    new = load("B1", arguments.b1, arguments.level, classes, check)

    # judge nothing further without both layouts
    items = ["changed_cells", "displacement", "macros"] + ["supply_wires %s" % net for net in arguments.supply]
    if old is None or new is None:
        for item in items:
            check.report(item, False, "not judged, since a DEF was not read")
        return finish(check)

    # split the cells by kind
    old_cells, new_cells = ({name: (master, origin, kind_of(master, classes))
                             for name, (master, origin) in design["components"].items()} for design in (old, new))
    standard = [name for name, cell in old_cells.items() if cell[2] == "standard"]

    # count cells added and resized against A0's standard cells
    added = [name for name, cell in new_cells.items() if cell[2] == "standard" and name not in old_cells]
    resized = [name for name in standard if name in new_cells and new_cells[name][0] != old_cells[name][0]]
    removed = [name for name in standard if name not in new_cells]
    limit = "at most %g%% of A0's standard cells, fill, decap and taps not counted" % MAX_CHANGED_SHARE
    if not standard:
        check.report("changed_cells", False, "A0 has no standard cells", limit)
    else:
        share = 100.0 * (len(added) + len(resized)) / len(standard)
        check.report("changed_cells", share <= MAX_CHANGED_SHARE, "%d added + %d resized of %d, %.2f%%, %d removed" % (
            len(added), len(resized), len(standard), share, len(removed)), limit)

    # find the largest move of an A0 cell, fill and decap aside, which the ECO places anew
    worst, worst_name, moved, unplaced = 0.0, None, 0, []
    for name, (master, origin, _) in old_cells.items():
        if classes[master] == FILL_CLASS or name not in new_cells:
            continue
        other = new_cells[name][1]
        if origin is None or other is None:
            unplaced.append(name)
            continue
        distance = abs(other[0] - origin[0]) + abs(other[1] - origin[1])
        if distance > 0:
            moved += 1
        if distance > worst:
            worst, worst_name = distance, name
    limit = "at most %g um, x and y added, fill and decap not counted" % MAX_DISPLACEMENT_UM
    if unplaced:
        check.report("displacement", False, "%d cells unplaced, such as %s" % (len(unplaced), unplaced[0]), limit)
    else:
        check.report("displacement", worst <= MAX_DISPLACEMENT_UM, "%.3f um%s, %d moved" % (
            worst, " at %s" % worst_name if worst_name else "", moved), limit)

    # compare every macro's master, place and orientation
    old_macros = {name: cell[:2] for name, cell in old_cells.items() if cell[2] == "macro"}
    new_macros = {name: cell[:2] for name, cell in new_cells.items() if cell[2] == "macro"}
    differ = sorted(name for name in set(old_macros) | set(new_macros) if old_macros.get(name) != new_macros.get(name))
    if not old_macros:
        check.report("macros", False, "none in A0", "every macro as in A0")
    elif differ:
        name = differ[0]
        check.report("macros", False, "%d of %d differ, such as %s: %s in A0, %s in B1" % (
            len(differ), len(old_macros), name, describe(old_macros.get(name)), describe(new_macros.get(name))),
            "every macro as in A0")
    else:
        check.report("macros", True, "%d placed as in A0" % len(old_macros), "every macro as in A0")

    # compare the supply nets' special wires
    for net in arguments.supply:
        item = "supply_wires %s" % net
        if net not in old["special"] or net not in new["special"]:
            check.report(item, False, "no special net %s in %s" % (net, "A0" if net not in old["special"] else "B1"))
            continue
        before, after = old["special"][net], new["special"][net]
        lost = sum((before - after).values())
        gained = sum((after - before).values())
        check.report(item, lost == 0 and gained == 0, "%d of %d segments of A0 missing, %d new in B1" % (
            lost, sum(before.values()), gained), "equal to A0")
    return finish(check)


def describe(cell):
    if cell is None:
        return "absent"
    master, origin = cell
    if origin is None:
        return "%s unplaced" % master
    return "%s %s at (%g, %g) %s" % (master, origin[3], origin[0], origin[1], origin[2])


def finish(check):
    failed = check.results.count(False)
    print("eco-check: %d of %d items failed" % (failed, len(check.results)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
