#!/usr/bin/env python3
# ============================================================================
# spare_report.py : spare cell groups and the reach of each change
# ============================================================================
import argparse
import os
import re
import sys

PLACEMENTS = {"PLACED", "FIXED", "COVER"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TURNED = {"E", "W", "FE", "FW"}
SINGLE_VALUE_OPTIONS = {"SOURCE", "WEIGHT", "EEQMASTER", "MASKSHIFT"}
LIST_OPTIONS = {"REGION", "HALO", "ROUTEHALO", "PROPERTY", "GENERATE"}
STANDARD_CLASSES = {"CORE", "CORE TIEHIGH", "CORE TIELOW"}
PLAN_SETTINGS = {"pitch", "margin", "hotspot_groups"}
TIE_CLASS = "tie"
SPARE_NAME = re.compile(r"(spare_g(\d+))_\S+$")

# Side of the squares that logic cells are gathered in, in um
SQUARE = 4.0


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

def positive_number(text, where, kind):
    try:
        value = kind(text)
    except ValueError:
        raise InputError(f"{where}: {text} is not a number") from None
    if value <= 0:
        raise InputError(f"{where}: {text} must be above zero")
    return value


def read_plan(path):
    plan = {"classes": [], "per_group": {}, "class_of": {}, "tie": None, "kinds": [], "tiles": {}}
    try:
        stream = open(path)
    except OSError as error:
        raise InputError(f"cannot read the plan {path}: {error.strerror}") from None
    with stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            where = f"{path}:{number}"
            keyword = words[0]
            if keyword == "cell" and len(words) == 4:
                master, count, name = words[1], positive_number(words[2], where, int), words[3]
                if name == TIE_CLASS:
                    raise InputError(f"{where}: class {TIE_CLASS} is kept for the tie cell")
                if plan["class_of"].get(master, name) != name:
                    raise InputError(f"{where}: {master} is listed in two classes")
                plan["class_of"][master] = name
                if name not in plan["per_group"]:
                    plan["classes"].append(name)
                    plan["per_group"][name] = 0
                plan["per_group"][name] += count
            elif keyword == "tie" and len(words) == 2:
                if plan["tie"] is not None:
                    raise InputError(f"{where}: a second tie master")
                plan["tie"] = words[1]
            elif keyword in PLAN_SETTINGS and len(words) == 2:
                positive_number(words[1], where, float)
            elif keyword == "kind" and len(words) >= 4:
                name = words[1]
                if any(kind["name"] == name for kind in plan["kinds"]):
                    raise InputError(f"{where}: kind {name} is listed twice")
                needs = {}
                for term in words[3:]:
                    parts = term.split("=")
                    if len(parts) != 2 or not parts[0] or parts[0] in needs:
                        raise InputError(f"{where}: unparsed term {term} of kind {name}")
                    needs[parts[0]] = positive_number(parts[1], where, int)
                plan["kinds"].append({"name": name, "reach": positive_number(words[2], where, float),
                                      "needs": needs, "where": where})
            elif keyword == "tile" and len(words) == 3:
                if words[1] in plan["tiles"]:
                    raise InputError(f"{where}: kind {words[1]} has a second tile line")
                plan["tiles"][words[1]] = (positive_number(words[2], where, float), where)
            else:
                raise InputError(f"{where}: unparsed plan line: {line.strip()}")

    if not plan["classes"]:
        raise InputError(f"{path}: the plan lists no cell of a group")
    if plan["tie"] is None:
        raise InputError(f"{path}: the plan names no tie master")
    if plan["tie"] in plan["class_of"]:
        raise InputError(f"{path}: tie master {plan['tie']} is also a group cell")
    if not plan["kinds"]:
        raise InputError(f"{path}: the plan lists no kind of change")
    for kind in plan["kinds"]:
        for name in kind["needs"]:
            if name not in plan["per_group"]:
                raise InputError(f"{kind['where']}: kind {kind['name']} needs class {name}, "
                                 "which no group cell has")

    names = [kind["name"] for kind in plan["kinds"]]
    for name, (span, where) in plan["tiles"].items():
        if name not in names:
            raise InputError(f"{where}: tile line for kind {name}, which the plan does not list")

    # Fewest groups that one change needs, from the scarcest class. A
    # kind with a tile line is built from the groups of one tile.
    for kind in plan["kinds"]:
        kind["groups"] = max(-(-count // plan["per_group"][name]) for name, count in kind["needs"].items())
        kind["span"] = plan["tiles"][kind["name"]][0] if kind["name"] in plan["tiles"] else None
    plan["class_of"][plan["tie"]] = TIE_CLASS
    return plan


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(paths):
    macros = {}
    for path in paths:
        try:
            stream = open(path)
        except OSError as error:
            raise InputError(f"cannot read the LEF {path}: {error.strerror}") from None
        with stream:
            name = None
            in_properties = False
            for number, line in enumerate(stream, 1):
                words = line.split("#", 1)[0].replace(";", " ; ").split()
                if not words:
                    continue
                if in_properties:
                    in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif name is None:
                    if words[0] == "PROPERTYDEFINITIONS":
                        in_properties = True
                    elif words[0] == "MACRO" and len(words) == 2:
                        name, macro_class, size, in_body = words[1], None, None, False
                elif words == ["END", name]:
                    if macro_class is None or size is None:
                        raise InputError(f"{path}:{number}: macro {name} has no CLASS or no SIZE")
                    macros.setdefault(name, (macro_class, size[0], size[1]))
                    name = None
                elif words[0] in ("PIN", "OBS"):
                    in_body = True
                elif in_body:
                    continue
                elif words[0] == "CLASS" and macro_class is None:
                    macro_class = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and size is None:
                    if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                        raise InputError(f"{path}:{number}: unparsed SIZE of {name}")
                    size = (positive_number(words[1], f"{path}:{number}", float),
                            positive_number(words[3], f"{path}:{number}", float))
            if name is not None:
                raise InputError(f"{path}: macro {name} has no END")
    if not macros:
        raise InputError("the LEF files define no macro")
    return macros


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def parse_component(words, where):
    """(name, master, x, y, orientation), with x and y in DEF units."""
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        raise InputError(f"{where}: unparsed component: {' '.join(words)}")
    name, master = words[1], words[2]
    place = None
    index = 3
    end = len(words) - 1
    while index < end:
        if words[index] != "+" or index + 1 >= end:
            raise InputError(f"{where}: unparsed option of {name}: {' '.join(words[index:])}")
        option = words[index + 1]
        index += 2
        if option in PLACEMENTS:
            values = words[index:index + 5]
            if len(values) != 5 or values[0] != "(" or values[3] != ")" or values[4] not in ORIENTATIONS:
                raise InputError(f"{where}: unparsed placement of {name}")
            try:
                place = (int(values[1]), int(values[2]), values[4])
            except ValueError:
                raise InputError(f"{where}: unparsed placement of {name}") from None
            index += 5
        elif option == "UNPLACED":
            place = None
        elif option in SINGLE_VALUE_OPTIONS:
            if index >= end or words[index] == "+":
                raise InputError(f"{where}: {option} of {name} has no value")
            index += 1
        elif option in LIST_OPTIONS:
            while index < end and words[index] != "+":
                index += 1
        else:
            raise InputError(f"{where}: unknown option {option} of {name}")
    if place is None:
        raise InputError(f"{where}: component {name} is not placed")
    return (name, master) + place


def strip_comment(line):
    # A # only opens a comment at the start of a word, since escaped names
    # may hold one.
    match = re.search(r"(^|\s)#", line)
    return line[:match.start()] if match else line


def read_def(path):
    """Distance units per micron and the placed components, in file order."""
    units = None
    declared = None
    components = []
    statement = []
    start = 0
    finished = False
    try:
        stream = open(path)
    except OSError as error:
        raise InputError(f"cannot read the DEF {path}: {error.strerror}") from None
    with stream:
        for number, line in enumerate(stream, 1):
            text = line.lstrip()
            if declared is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    words = text.split()
                    units = positive_number(words[3] if len(words) > 3 else "", f"{path}:{number}", int)
                elif text.split(None, 1)[:1] == ["COMPONENTS"]:
                    words = text.split()
                    if len(words) != 3 or words[2] != ";":
                        raise InputError(f"{path}:{number}: unparsed COMPONENTS line")
                    declared = positive_number(words[1], f"{path}:{number}", int)
                continue
            words = strip_comment(text).split()
            if words[:2] == ["END", "COMPONENTS"]:
                if statement:
                    raise InputError(f"{path}:{start}: component without its closing ;")
                finished = True
                break
            for word in words:
                if not statement:
                    start = number
                statement.append(word)
                if word == ";":
                    components.append(parse_component(statement, f"{path}:{start}"))
                    statement = []

        # spare pins and the nets they are on
        spare_pins = {}
        in_nets = False
        net = None
        for number, line in enumerate(stream, 1):
            words = strip_comment(line).split()
            if not words:
                continue
            if not in_nets:
                if words[0] == "NETS":
                    in_nets = True
                continue
            if words[:2] == ["END", "NETS"]:
                in_nets = False
                break
            index = 0
            if words[0] == "-":
                net = words[1]
                index = 2
            while index < len(words):
                if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                    instance, pin = words[index + 1], words[index + 2]
                    if instance.startswith("spare_"):
                        spare_pins[(instance, pin)] = net
                    index += 4
                elif words[index] in ("+", "NEW"):
                    break
                else:
                    index += 1
        if in_nets:
            raise InputError(f"{path}: NETS has no END, so the file is cut short")

    if units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS line ahead of COMPONENTS")
    if declared is None:
        raise InputError(f"{path}: no COMPONENTS section")
    if not finished:
        raise InputError(f"{path}: COMPONENTS has no END, so the file is cut short")
    if len(components) != declared:
        raise InputError(f"{path}: COMPONENTS declares {declared} entries and holds {len(components)}")

    # A layout being written has no END DESIGN yet.
    with open(path, "rb") as stream:
        stream.seek(max(0, os.path.getsize(path) - 4096))
        tail = [line.strip() for line in stream.read().decode("latin-1").splitlines()]
    if "END DESIGN" not in [line for line in tail if line][-1:]:
        raise InputError(f"{path}: no END DESIGN at the end, so the file is cut short")
    return units, components, spare_pins


# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Pins of a spare flop that stay on the clock tree and the scan chain when
# a change uses it
FLOP_KEPT_PINS = {"CLK", "SE", "SI", "QN"}
GATE_OUTPUTS = {"Y"}


def spare_use(name, spare_class, group, spare_pins, pins_of):
    """Whether a change has joined the spare, and the inputs that it left
    on the group's tie net."""
    low = f"{group}_low"
    pins = pins_of.get(name, [])
    if spare_class == TIE_CLASS:
        return False, []
    if spare_class == "flop":
        return spare_pins.get((name, "D"), low) != low, []
    used = any(spare_pins[(name, pin)] != low for pin in pins)
    tied = [pin for pin in pins if pin not in GATE_OUTPUTS and spare_pins[(name, pin)] == low]
    return used, tied if used else []


def sort_cells(components, units, macros, plan, spare_pins):
    """Logic cell centres, spare groups and counts of the level. A group
    counts only the cells that no change has used."""
    pins_of = {}
    for (name, pin) in spare_pins:
        pins_of.setdefault(name, []).append(pin)
    missing = [(master, name) for name, master, *_ in components if master not in macros]
    if missing:
        shown = ", ".join(f"{name} ({master})" for master, name in missing[:5])
        more = f" and {len(missing) - 5} more" if len(missing) > 5 else ""
        raise InputError(f"no LEF defines the master of {shown}{more}")

    logic = []
    groups = {}
    counts = {"standard": 0, "standard_area": 0.0, "spares": 0, "ties": 0, "spare_area": 0.0,
              "used": [], "tied": []}
    for name, master, x, y, orientation in components:
        macro_class, width, height = macros[master]
        area = width * height
        if orientation in TURNED:
            width, height = height, width
        centre = (x / units + width / 2, y / units + height / 2)
        if macro_class in STANDARD_CLASSES:
            counts["standard"] += 1
            counts["standard_area"] += area

        if not name.startswith("spare_"):
            if macro_class == "CORE":
                logic.append((centre[0], centre[1], name))
            continue
        spare = SPARE_NAME.match(name)
        if not spare:
            raise InputError(f"spare cell {name} is not named spare_gNNN_*")
        if master not in plan["class_of"]:
            raise InputError(f"spare cell {name} has master {master}, which the plan does not list")
        group = groups.setdefault(spare.group(1), {"number": int(spare.group(2)), "cells": 0,
                                                   "sum_x": 0.0, "sum_y": 0.0, "classes": {}})
        group["cells"] += 1
        group["sum_x"] += centre[0]
        group["sum_y"] += centre[1]
        spare_class = plan["class_of"][master]
        used, tied = spare_use(name, spare_class, spare.group(1), spare_pins, pins_of)
        if used:
            counts["used"].append((spare.group(1), name, master, spare_class))
            counts["tied"] += [f"{name}/{pin}" for pin in tied]
        else:
            group["classes"][spare_class] = group["classes"].get(spare_class, 0) + 1
        counts["spares"] += 1
        counts["spare_area"] += area
        if spare_class == TIE_CLASS:
            counts["ties"] += 1

    placed = []
    for name in sorted(groups, key=lambda key: (groups[key]["number"], key)):
        group = groups[name]
        placed.append({"name": name, "x": group["sum_x"] / group["cells"],
                       "y": group["sum_y"] / group["cells"], "cells": group["cells"],
                       "classes": group["classes"]})
    return logic, placed, counts


# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------

def reach_of(distances, supplies, needs):
    """Smallest distance within which the groups hold every needed cell.
    distances and supplies run over the same groups, supplies as tuples
    in the order of needs."""
    remaining = list(needs)
    for distance, supply in sorted(zip(distances, supplies), key=lambda pair: pair[0]):
        done = True
        for index, count in enumerate(supply):
            remaining[index] -= count
            if remaining[index] > 0:
                done = False
        if done:
            return distance
    return None


def kind_reaches(logic, groups, needs):
    """Reach of each logic cell, in the order of logic."""
    classes = list(needs)
    wanted = tuple(needs[name] for name in classes)
    supplies = [tuple(group["classes"].get(name, 0) for name in classes) for group in groups]
    places = [(group["x"], group["y"]) for group in groups]

    squares = {}
    for index, (x, y, _) in enumerate(logic):
        squares.setdefault((int(x // SQUARE), int(y // SQUARE)), []).append(index)

    # Within a square, every cell's reach is at most the reach taken with
    # each group at its farthest corner. Groups nearer than that bound at
    # their nearest point are the only ones that can count, so each cell
    # sorts just those.
    reaches = [0.0] * len(logic)
    for members in squares.values():
        low_x = min(logic[index][0] for index in members)
        high_x = max(logic[index][0] for index in members)
        low_y = min(logic[index][1] for index in members)
        high_y = max(logic[index][1] for index in members)
        nearest = []
        farthest = []
        for group_x, group_y in places:
            nearest.append(max(0.0, low_x - group_x, group_x - high_x) + max(0.0, low_y - group_y, group_y - high_y))
            farthest.append(max(abs(group_x - low_x), abs(group_x - high_x))
                            + max(abs(group_y - low_y), abs(group_y - high_y)))
        bound = reach_of(farthest, supplies, wanted)
        candidates = [index for index, distance in enumerate(nearest) if distance <= bound]
        candidate_places = [places[index] for index in candidates]
        candidate_supplies = [supplies[index] for index in candidates]
        for index in members:
            x, y, _ = logic[index]
            distances = [abs(group_x - x) + abs(group_y - y) for group_x, group_y in candidate_places]
            reaches[index] = reach_of(distances, candidate_supplies, wanted)
    return reaches


def tile_groups(groups, size, span):
    """Groups with at least size groups, themselves included, within span
    um of their centre: the groups of the level's tiles."""
    members = []
    for group in groups:
        near = sum(1 for other in groups
                   if abs(other["x"] - group["x"]) + abs(other["y"] - group["y"]) <= span)
        if near >= size:
            members.append(group)
    return members


def nearest_rank(values, percent):
    ordered = sorted(values)
    return ordered[(percent * len(ordered) + 99) // 100 - 1]


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def table(rows, right):
    """Rows of words in aligned columns, right-aligned where right is set."""
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = []
    for row in rows:
        cells = [word.rjust(width) if align else word.ljust(width)
                 for word, width, align in zip(row, widths, right)]
        lines.append("  " + "  ".join(cells).rstrip())
    return lines


def report(args, plan, logic, groups, counts):
    """Lines of the report and the failures found."""
    failures = []
    if not groups:
        failures.append("no spare group in the layout")
    if not logic:
        failures.append("no logic cell in the layout")

    spares_only = counts["spares"] - counts["ties"]
    cell_share = 100.0 * counts["spares"] / counts["standard"] if counts["standard"] else 0.0
    area_share = 100.0 * counts["spare_area"] / counts["standard_area"] if counts["standard_area"] else 0.0
    lines = [f"spare cell report: {args.level} (plan {args.plan})"]
    lines += table([
        ["groups", str(len(groups)), ""],
        ["spare cells with ties", str(counts["spares"]), ""],
        ["spare cells without ties", str(spares_only), ""],
        ["spare cell area", f"{counts['spare_area']:.3f}", "um2"],
        ["standard cells", str(counts["standard"]), ""],
        ["standard cell area", f"{counts['standard_area']:.3f}", "um2"],
        ["spare share of cells", f"{cell_share:.2f}", "%"],
        ["spare share of area", f"{area_share:.2f}", "%"],
    ], [False, True, False])

    # cells that a change has used
    if counts["used"]:
        by_class = {}
        for group, name, master, spare_class in counts["used"]:
            by_class[spare_class] = by_class.get(spare_class, 0) + 1
        used_groups = sorted({group for group, *_ in counts["used"]})
        lines += ["", "Used by a change"]
        lines += table([["cells", str(len(counts["used"])), ""], ["groups", str(len(used_groups)), ""]]
                       + [[f"  {name}", str(by_class[name]), ""] for name in plan["classes"] if name in by_class],
                       [False, True, False])
        lines += [""]
        lines += table([["group", "cell", "master", "class"]]
                       + [[group, name, master, spare_class] for group, name, master, spare_class in counts["used"]],
                       [False, False, False, False])
    for pin in counts["tied"]:
        failures.append(f"used spare input {pin} is still on the tie net of its group")

    columns = plan["classes"] + [TIE_CLASS]
    if groups:
        lines += ["", "Groups, cells left"]
        rows = [["group", "x um", "y um", "cells"] + columns]
        for group in groups:
            rows.append([group["name"], f"{group['x']:.2f}", f"{group['y']:.2f}", str(group["cells"])]
                        + [str(group["classes"].get(name, 0)) for name in columns])
        lines += table(rows, [False] + [True] * (len(columns) + 3))

    lines += ["", "Kinds"]
    rows = [["kind", "reach um", "groups", "built in", "largest um", "p99 um", "cell at largest", "result"]]
    figures = []
    for kind in plan["kinds"]:
        built_in = "groups"
        usable = groups
        if kind["span"] is not None:
            built_in = f"tile of {kind['span']:.2f} um"
            usable = tile_groups(groups, kind["groups"], kind["span"])
        row = [kind["name"], f"{kind['reach']:.2f}", str(kind["groups"]), built_in]
        if groups and not usable:
            failures.append(f"{kind['name']} has no tile of {kind['groups']} groups within "
                            f"{kind['span']:.2f} um")
            rows.append(row + ["-", "-", "-", "FAIL"])
            continue
        totals = {name: sum(group["classes"].get(name, 0) for group in usable) for name in kind["needs"]}
        short = [name for name, count in kind["needs"].items() if totals[name] < count]
        if not groups or not logic:
            rows.append(row + ["-", "-", "-", "FAIL"])
            continue
        if short:
            if counts["used"]:
                figures.append(f"FIGURE {args.level}_spare_kept_{kind['name']}_pct 0.00")
                rows.append(row + ["-", "-", "-", "SPENT"])
                continue
            failures.append(f"all groups together cannot build {kind['name']}: "
                            + ", ".join(f"{name} {totals[name]} of {kind['needs'][name]}" for name in short))
            rows.append(row + ["-", "-", "-", "FAIL"])
            continue
        reaches = kind_reaches(logic, usable, kind["needs"])
        largest = max(range(len(reaches)), key=lambda index: (reaches[index], -index))
        verdict = "PASS" if reaches[largest] <= kind["reach"] else "FAIL"

        # Once a change has used spares, the cells near it lose their
        # reach by design, so a kind beyond its reach is reported with the
        # share of cells that keep it and does not fail.
        if verdict == "FAIL" and counts["used"]:
            verdict = "SPENT"
            kept = 100.0 * sum(1 for reach in reaches if reach <= kind["reach"]) / len(reaches)
            figures.append(f"FIGURE {args.level}_spare_kept_{kind['name']}_pct {kept:.2f}")
        if verdict == "FAIL":
            failures.append(f"{kind['name']} reaches {reaches[largest]:.2f} um at {logic[largest][2]}, "
                            f"beyond its {kind['reach']:.2f} um")
        rows.append(row + [f"{reaches[largest]:.2f}", f"{nearest_rank(reaches, 99):.2f}",
                           logic[largest][2], verdict])
        figures.append(f"FIGURE {args.level}_spare_reach_{kind['name']}_um {reaches[largest]:.2f}")
    lines += table(rows, [False, True, True, False, True, True, False, False])

    if failures:
        lines += ["", "Failures"] + [f"  {failure}" for failure in failures]
    lines += ["", f"FIGURE {args.level}_spare_groups {len(groups)}",
              f"FIGURE {args.level}_spares_used {len(counts['used'])}",
              f"FIGURE {args.level}_spare_cells {counts['spares']}",
              f"FIGURE {args.level}_spare_area_um2 {counts['spare_area']:.3f}"] + figures
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF with cell sizes, repeated")
    parser.add_argument("--plan", required=True, help="spare plan")
    parser.add_argument("--level", required=True, help="level name for the figures")
    parser.add_argument("--out", help="report file, else standard output")
    args = parser.parse_args()

    header = f"# generated by scripts/spare_report.py from {args.layout}"
    try:
        plan = read_plan(args.plan)
        macros = read_lef(args.lef)
        units, components, spare_pins = read_def(args.layout)
        logic, groups, counts = sort_cells(components, units, macros, plan, spare_pins)
        lines, failures = report(args, plan, logic, groups, counts)
    except InputError as error:
        lines = [f"spare cell report: {args.level} (plan {args.plan})", f"  error: {error}"]
        failures = [str(error)]

    for failure in failures:
        print(f"spare_report: {failure}", file=sys.stderr)
    lines = [header] + lines + ["SPARES FAIL" if failures else "SPARES PASS"]
    text = "\n".join(lines) + "\n"
    if args.out:
        if os.path.dirname(args.out):
            os.makedirs(os.path.dirname(args.out), exist_ok=True)
        with open(args.out, "w") as stream:
            stream.write(text)
    else:
        sys.stdout.write(text)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
