#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import bisect
import fnmatch
import os
import re
import sys
import tomllib

from pin_order import pin_rows, read_order_file, read_pins

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def matches(name, pattern):
    """Glob match in which brackets stand for themselves, as in bus bits."""
    escaped = pattern.replace("[", "\0").replace("]", "[]]").replace("\0", "[[]")
    return fnmatch.fnmatchcase(name.replace("\\", ""), escaped)


def read_make_settings(path):
    """Plain assignments of a make file, as NAME: value."""
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        # Settings of a level that a grade's own file includes come first.
        included = re.match(r"include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+/config\.mk)$", line)
        if included:
            settings.update(read_make_settings(os.path.join(os.path.dirname(path), included.group(1))))
            continue
        match = re.match(r"(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*)$", line)
        if not match:
            continue
        name, operator, value = match.groups()
        if operator == "+=" and name in settings:
            settings[name] += " " + value.strip()
        elif operator != "?=" or name not in settings:
            settings[name] = value.strip()
    return settings


def read_lefs(paths):
    """Sizes, classes and pin directions of the LEF macros, and the routing layers in order."""
    macros = {}
    layers = []
    for path in paths:
        macro = None
        pin = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and macro is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "TYPE" and layer and words[1] == "ROUTING" and layer not in layers:
                layers.append(layer)
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
            elif words[0] == "MACRO":
                macro = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}}
                macros[words[1]] = macro
            elif macro and words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif macro and words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif macro and pin and words[0] == "DIRECTION":
                macro["pins"][pin]["direction"] = words[1]
            elif macro and pin and words[0] == "USE":
                macro["pins"][pin]["use"] = words[1]
            elif macro and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro["name"]:
                    macro = None
    return macros, layers


def def_statements(text, section):
    """The statements of one DEF section, each as a list of words."""
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    body = match.group(1)
    return [statement.split() for statement in re.split(r";\s*\n", body) if statement.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design = {"die": die, "rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": set()}

    for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        site, x, y, columns, lines, step_x, step_y = match.groups()
        design["rows"].append((float(x) / units, float(y) / units, int(columns) * float(step_x) / units, site))

    for words in def_statements(text, "COMPONENTS"):
        name, master = words[1], words[2]
        status, x, y, orientation = None, 0.0, 0.0, "N"
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                status = word
                x, y = float(words[index + 2]) / units, float(words[index + 3]) / units
                orientation = words[index + 5]
        design["components"][name] = {"master": master, "status": status, "x": x, "y": y, "orientation": orientation}

    for words in def_statements(text, "PINS"):
        name = words[1]
        pin = {"layer": None, "x": None, "y": None, "special": "SPECIAL" in words}
        for index, word in enumerate(words):
            if word == "LAYER" and pin["layer"] is None:
                pin["layer"] = words[index + 1]
            if word in ("PLACED", "FIXED", "COVER"):
                pin["x"], pin["y"] = float(words[index + 2]) / units, float(words[index + 3]) / units
        design["pins"][name] = pin

    for words in def_statements(text, "NETS"):
        name = words[1]
        connections = []
        for index, word in enumerate(words):
            if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                connections.append((words[index + 1], words[index + 2]))
        design["nets"][name] = connections

    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if special:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\w+) ", special.group(0)))
    return design


def box_area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def intersect(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def union_area(boxes):
    """Area of a union of rectangles, by the grid of their edges."""
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    ys = sorted({value for box in boxes for value in (box[1], box[3])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(box[0] <= left and right <= box[2] and box[1] <= bottom and top <= box[3] for box in boxes):
                area += (right - left) * (top - bottom)
    return area


def hold_room(check, room, design, masters, macros, cells, box, halos, core):
    """Free area for hold buffers in the channel along each SRAM pin edge."""
    buffer_area = masters[room["buffer"]]["size"][0] * masters[room["buffer"]]["size"][1]
    short = []
    channels = {}
    for name in macros:
        master = masters[design["components"][name]["master"]]
        inputs = sum(1 for pin in master["pins"].values() if pin["direction"] == "INPUT" and pin["use"] == "SIGNAL")
        left, bottom, right, top = box(name)
        mirrored = design["components"][name]["orientation"] in ("FN", "S")
        if mirrored:
            region = (right, bottom, min(core[2], right + room["depth_um"]), top)
        else:
            region = (max(core[0], left - room["depth_um"]), bottom, left, top)
        # a pin edge that faces another macro shares the channel up to it
        for other in macros:
            if other == name:
                continue
            overlap = intersect(region, box(other))
            if box_area(overlap) > 0:
                region = (overlap[2], region[1], region[2], region[3]) if not mirrored else (region[0], region[1], overlap[0], region[3])
        key = tuple(round(value, 3) for value in region)
        channels.setdefault(key, []).append((name, inputs))
    for region, users in channels.items():
        placeable = box_area(region) - union_area([intersect(region, halo) for halo in halos.values()])
        used = sum(box_area(intersect(box(name), region)) for name in cells)
        needed = sum(inputs for _, inputs in users) * room["buffers_per_input"] * buffer_area
        if placeable - used < needed:
            short.append("%s: %.0f um2 free, %.0f um2 needed" % (users[0][0], placeable - used, needed))
    check.report("hold buffer room", not short and bool(channels),
                 "%d pin channels, %d short%s" % (len(channels), len(short), (": " + short[0]) if short else ""))


def longest_rising_run(values):
    """Indices of a longest rising subsequence of the values."""
    tails, tail_indices, previous = [], [], []
    for index, value in enumerate(values):
        length = bisect.bisect_left(tails, value)
        if length == len(tails):
            tails.append(value)
            tail_indices.append(index)
        else:
            tails[length] = value
            tail_indices[length] = index
        previous.append(tail_indices[length - 1] if length else -1)
    kept = set()
    index = tail_indices[-1] if tail_indices else -1
    while index >= 0:
        kept.add(index)
        index = previous[index]
    return kept


def check_pin_order(check, def_file, order_file):
    """Every signal pin on the edge, in the order, on the layer and at the place of the pin order file."""
    try:
        wanted = read_order_file(order_file)
        found = pin_rows(*read_pins(def_file))
    except (OSError, ValueError) as error:
        check.report("pin order", False, str(error))
        return

    # Judge the order only among the pins that keep their edge, and blame the fewest
    # pins whose move explains it, so that one moved pin does not fail its neighbours.
    out_of_order = set()
    for edge in {row["edge"] for row in wanted.values()}:
        common = [name for name, row in wanted.items()
                  if row["edge"] == edge and found.get(name, {}).get("edge") == edge]
        by_design = sorted(common, key=lambda name: found[name]["order"])
        kept = longest_rising_run([wanted[name]["order"] for name in by_design])
        out_of_order.update(name for index, name in enumerate(by_design) if index not in kept)

    failures = 0
    for name in sorted(set(wanted) | set(found)):
        if name not in found:
            differences = ["not in the design"]
        elif name not in wanted:
            differences = ["not in %s" % order_file]
        else:
            have, want = found[name], wanted[name]
            differences = []
            if have["edge"] != want["edge"]:
                differences.append("edge %s (%s wanted)" % (have["edge"], want["edge"]))
            if name in out_of_order:
                differences.append("order %d (%d wanted)" % (have["order"], want["order"]))
            if have["layer"] != want["layer"]:
                differences.append("layer %s (%s wanted)" % (have["layer"], want["layer"]))
            if (have["x_um"], have["y_um"]) != (want["x_um"], want["y_um"]):
                differences.append("place %s, %s um (%s, %s wanted)" % (
                    have["x_um"], have["y_um"], want["x_um"], want["y_um"]))
        if differences:
            failures += 1
            check.report("pin order", False, "%s: %s" % (name, ", ".join(differences)))
    if not failures:
        check.report("pin order", True, "%d signal pins keep the edge, order, layer and place of %s" % (
            len(wanted), order_file))


class Check:
    def __init__(self):
        self.results = []

    def report(self, name, passed, detail):
        self.results.append(passed)
        print("floorplan check: %s %s: %s" % ("PASS" if passed else "FAIL", name, detail))
        sys.stdout.flush()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed design")
    parser.add_argument("--config", help="flow settings of the level")
    parser.add_argument("--targets", help="floorplan and scan targets of the level")
    parser.add_argument("--limits", help="locked limits of the level")
    parser.add_argument("--lef", nargs="+", help="technology, cell and macro LEF files")
    parser.add_argument("--pin-order", help="pin order file; given alone, only the pins are checked")
    arguments = parser.parse_args()

    # check only the pin order when no other input is given
    floorplan_inputs = {"--config": arguments.config, "--targets": arguments.targets,
                        "--limits": arguments.limits, "--lef": arguments.lef}
    missing_inputs = [option for option, value in floorplan_inputs.items() if not value]
    if missing_inputs and not (arguments.pin_order and len(missing_inputs) == len(floorplan_inputs)):
        parser.error("the following arguments are required: %s" % ", ".join(missing_inputs))
    if missing_inputs:
        check = Check()
        print("floorplan check: %s against %s" % (arguments.def_file, arguments.pin_order))
        check_pin_order(check, arguments.def_file, arguments.pin_order)
        return finish(check)

    settings = read_make_settings(arguments.config)
    targets = tomllib.load(open(arguments.targets, "rb"))
    limits = tomllib.load(open(arguments.limits, "rb"))
    masters, layers = read_lefs(arguments.lef)
    design = read_def(arguments.def_file)
    check = Check()
    print("floorplan check: %s against %s" % (arguments.def_file, arguments.targets))

    missing = sorted({item["master"] for item in design["components"].values()} - set(masters))
    if missing:
        check.report("views", False, "no LEF for %s" % ", ".join(missing[:5]))
        return finish(check)

    def size(name):
        return masters[design["components"][name]["master"]]["size"]

    def box(name):
        item = design["components"][name]
        width, height = size(name)
        if item["orientation"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (item["x"], item["y"], item["x"] + width, item["y"] + height)

    macros = [name for name, item in design["components"].items() if masters[item["master"]]["class"] == "BLOCK"]
    cells = [name for name in design["components"] if name not in macros]
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    halos = {name: (box(name)[0] - halo_x, box(name)[1] - halo_y, box(name)[2] + halo_x, box(name)[3] + halo_y) for name in macros}

    # outline
    die = design["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    want_width = targets["outline"]["width_um"]
    check.report("outline", abs(die_width - want_width) < 0.01,
                 "%.2f x %.2f um, width %.2f um wanted" % (die_width, die_height, want_width))

    # core from the rows
    if not design["rows"]:
        check.report("rows", False, "the design has no rows")
        return finish(check)
    row_height = min(size(name)[1] for name in cells)
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[0] + row[2] for row in design["rows"]), max(row[1] for row in design["rows"]) + row_height)

    # utilization over the core less the macros and their halos
    if "utilization" in targets:
        blocked = union_area([intersect(halo, core) for halo in halos.values()]) if macros else 0.0
        free = box_area(core) - blocked
        cell_area = sum(size(name)[0] * size(name)[1] for name in cells)
        utilization = cell_area / free
        wanted = targets["utilization"]["max"]
        core_width = core[2] - core[0]
        outline_height = (cell_area / wanted + blocked) / core_width + (die_height - (core[3] - core[1]))
        check.report("utilization", utilization <= wanted,
                     "%.1f%% of %.0f um2 (%.0f um2 of cells, taps included), at most %.0f%%; %.0f %% fill needs an "
                     "outline of %.1f x %.1f um" % (100 * utilization, free, cell_area, 100 * wanted, 100 * wanted,
                                                   die_width, outline_height))

    # channels beside and between the strips of a top
    if "channels" in targets:
        rule = targets["channels"]
        missing_strips = [name for name in rule["strips"] if name not in macros]
        if missing_strips:
            check.report("strips", False, "no placed partition %s" % ", ".join(missing_strips))
            return finish(check)
        strips = [box(name) for name in rule["strips"]]
        ordered = all(upper[1] >= lower[3] for upper, lower in zip(strips, strips[1:]))
        check.report("strip order", ordered, "north to south: %s" % ", ".join(rule["strips"]))
        widths = [("north", die[3] - strips[0][3])]
        widths += [("%s to %s" % (upper, lower), box(upper)[1] - box(lower)[3])
                   for upper, lower in zip(rule["strips"], rule["strips"][1:])]
        widths += [("south", strips[-1][1] - die[1]),
                   ("west", min(strip[0] for strip in strips) - die[0]),
                   ("east", die[2] - max(strip[2] for strip in strips))]
        for name, width in widths:
            check.report("channel width", 0 < width <= rule["max_um"],
                         "%s %.3f um, at most %.1f" % (name, width, rule["max_um"]))

    # keep-outs: no cell in a macro's halo
    intruders = [name for name in cells if any(box_area(intersect(box(name), halo)) > 1e-6 for halo in halos.values())]
    check.report("keep-outs", halo_x > 0 and halo_y > 0 and not intruders,
                 "halo %.2f x %.2f um; %d cells inside one%s" % (halo_x, halo_y, len(intruders),
                                                                 (", such as " + intruders[0]) if intruders else ""))

    # room for hold buffers along each SRAM pin edge
    if "hold_room" in targets:
        hold_room(check, targets["hold_room"], design, masters, macros, cells, box, halos, core)

    # pin sides
    tolerance = 0.5
    edges = {"west": lambda pin: pin["x"] - die[0] < tolerance, "east": lambda pin: die[2] - pin["x"] < tolerance,
             "south": lambda pin: pin["y"] - die[1] < tolerance, "north": lambda pin: die[3] - pin["y"] < tolerance}
    wrong = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        sides = [side for side, patterns in targets["pins"]["sides"].items()
                 if any(matches(name, pattern) for pattern in patterns)]
        if pin["x"] is None or not sides or not edges[sides[0]](pin):
            wrong.append("%s (%s)" % (name, sides[0] if sides else "no side given"))
    check.report("pin sides", not wrong, "%d of %d pins off their edge%s" % (
        len(wrong), len(design["pins"]), (", such as " + ", ".join(wrong[:3])) if wrong else ""))

    # pin order along an edge
    for rule in targets["pins"].get("order", []):
        low, high = rule.get("bits", [0, float("inf")])
        found = [(int(re.search(r"\[(\d+)\]", name).group(1)), pin) for name, pin in design["pins"].items()
                 if matches(name, rule["ports"]) and pin["x"] is not None]
        found = [item for item in found if low <= item[0] <= high]
        found.sort(key=lambda item: item[0])
        axis = "y" if rule["first"] in ("north", "south") else "x"
        falling = rule["first"] in ("north", "east")
        positions = [pin[axis] for _, pin in found]
        ordered = all((a > b) if falling else (a < b) for a, b in zip(positions, positions[1:]))
        first_bit = found[0][0] if found else low
        check.report("pin order", ordered and len(found) > 1,
                     "%d pins %s, bit %d at the %s end" % (len(found), rule["ports"], first_bit, rule["first"]))

    # pins near the middle of their edge
    for rule in targets["pins"].get("centre", []):
        for name in rule["ports"]:
            pin = design["pins"].get(name)
            offset = abs(pin["x"] - (die[0] + die[2]) / 2) if pin and pin["x"] is not None else float("inf")
            check.report("pin at the centre", offset <= rule["within_um"],
                         "%s %.1f um from the centre of its edge, at most %.1f" % (name, offset, rule["within_um"]))

    # macros: count, orientation and edge
    for rule in targets["macros"]:
        found = sorted(name for name in macros if matches(name, rule["pattern"]))
        counts = {}
        for name in found:
            orientation = ORIENTATIONS.get(design["components"][name]["orientation"], "?")
            counts[orientation] = counts.get(orientation, 0) + 1
        wanted_counts = rule["orientations"]
        check.report("macro orientation", len(found) == rule["count"] and counts == wanted_counts,
                     "%s: %d found, %s, %s wanted" % (rule["pattern"], len(found), counts, wanted_counts))
        if "edge" in rule:
            side = rule["edge"]
            gaps = [{"north": core[3] - box(name)[3], "south": box(name)[1] - core[1],
                     "east": core[2] - box(name)[2], "west": box(name)[0] - core[0]}[side] for name in found]
            check.report("macro edge", bool(gaps) and max(gaps) <= rule.get("within_um", 0.5),
                         "%s: at most %.2f um from the %s edge of the core" % (rule["pattern"], max(gaps or [0]), side))

    # scan: every flop with a scan twin swapped, and every scan enable on the port
    scan = targets["scan"]
    plain = [name for name in cells if any(fnmatch.fnmatchcase(design["components"][name]["master"], pattern)
                                           for pattern in scan["plain_flops"])]
    scan_flops = [name for name in cells if fnmatch.fnmatchcase(design["components"][name]["master"], scan["scan_flops"])]
    check.report("scan flops", not plain and bool(scan_flops),
                 "%d scan flops, %d flops not swapped%s" % (len(scan_flops), len(plain),
                                                            (", such as " + plain[0]) if plain else ""))
    net_of = {}
    driver_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
            if instance == "PIN":
                if design["pins"].get(pin) is not None:
                    driver_of.setdefault(net, ("PIN", pin))
            elif instance in design["components"]:
                direction = masters[design["components"][instance]["master"]]["pins"].get(pin, {}).get("direction")
                if direction == "OUTPUT":
                    driver_of[net] = (instance, pin)

    # follow the driver back through buffers and pairs of inverters
    def reaches_port(instance, pin, port):
        inverted = False
        for _ in range(256):
            net = net_of.get((instance, pin))
            if net is None or net not in driver_of:
                return False
            instance, pin = driver_of[net]
            if instance == "PIN":
                return pin == port and not inverted
            master = design["components"][instance]["master"]
            if any(fnmatch.fnmatchcase(master, pattern) for pattern in scan["inverters"]):
                inverted = not inverted
            elif not any(fnmatch.fnmatchcase(master, pattern) for pattern in scan["buffers"]):
                return False
            pin = "A"
        return False

    loose = [name for name in scan_flops if not reaches_port(name, "SE", scan["enable"])]
    check.report("scan enable", bool(scan_flops) and not loose,
                 "%d scan flops whose SE does not reach %s through buffers and inverter pairs%s" % (
                     len(loose), scan["enable"], (", such as " + loose[0]) if loose else ""))

    # routing layers: settings, grid and pins within the locked top layer
    top = limits["routing"]["top_layer"]
    rank = {layer: index for index, layer in enumerate(layers)}
    check.report("router top layer", settings.get("MAX_ROUTING_LAYER") == top,
                 "MAX_ROUTING_LAYER %s, %s locked" % (settings.get("MAX_ROUTING_LAYER"), top))
    # A top may carry its grid above the signal layers.
    grid_wanted = targets.get("routing", {}).get("grid_top_layer", top)
    grid_top = max(design["special_layers"], key=lambda layer: rank.get(layer, -1)) if design["special_layers"] else None
    check.report("grid top layer", grid_top == grid_wanted and settings.get("PDN_TOP_LAYER") == grid_wanted,
                 "grid ends on %s (PDN_TOP_LAYER %s), %s wanted" % (grid_top, settings.get("PDN_TOP_LAYER"), grid_wanted))
    # Supply pins belong to the grid, so they are held to its top layer.
    pin_layers = {pin["layer"] for pin in design["pins"].values() if pin["layer"] and not pin["special"]}
    supply_layers = {pin["layer"] for pin in design["pins"].values() if pin["layer"] and pin["special"]}
    high = [layer for layer in pin_layers if rank.get(layer, 99) > rank[top]]
    high += [layer for layer in supply_layers if rank.get(layer, 99) > rank.get(grid_wanted, -1)]
    check.report("pin layers", not high, "signal pins on %s, none above %s; supply pins on %s, none above %s" % (
        ", ".join(sorted(pin_layers)), top, ", ".join(sorted(supply_layers)) or "no layer", grid_wanted))

    if arguments.pin_order:
        check_pin_order(check, arguments.def_file, arguments.pin_order)

    return finish(check)


def finish(check):
    failed = check.results.count(False)
    print("floorplan check: %d of %d targets missed" % (failed, len(check.results)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
