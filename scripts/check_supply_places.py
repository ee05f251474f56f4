#!/usr/bin/env python3
import argparse
import fnmatch
import sys
from collections import Counter

from spare_inventory import InputError, def_sections, parse_components

TITLE = "supply pins and slice places"
SHAPE_KEYWORDS = ("LAYER", "POLYGON", "VIA")
PLACE_KEYWORDS = ("FIXED", "PLACED", "COVER")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def fields(words):
    groups = []
    for word in words:
        if word == "+":
            groups.append([])
        elif groups:
            groups[-1].append(word)
    return groups


def placement(path, pin, words):
    if len(words) != 5 or words[0] != "(" or words[3] != ")" or words[4] not in ORIENTATIONS:
        raise InputError(f"{path}: pin {pin} has a placement that is not read: {' '.join(words)}")
    return f"( {int(words[1])} {int(words[2])} ) {words[4]}"


# SUPPLY PINS
# Each shape is kept as DEF writes it, relative to the placement of its port,
# and carries that placement.
def supply_pins(path, text, supply_nets):
    statements = text.split(";")
    if statements[-1].strip():
        raise InputError(f"{path}: PINS section ends inside a statement")
    pins = {}
    for statement in statements[:-1]:
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            raise InputError(f"{path}: PINS statement not read: {' '.join(words[:6])}")
        groups = fields(words[2:])
        attributes = {group[0]: group[1:] for group in groups if group}
        net = attributes.get("NET", [""])[0]
        use = attributes.get("USE", [""])[0]
        if use not in ("POWER", "GROUND") and not ("SPECIAL" in attributes and net in supply_nets):
            continue

        ports = []
        port = None
        for group in groups:
            if not group:
                continue
            if group[0] == "PORT" or port is None and group[0] in SHAPE_KEYWORDS + PLACE_KEYWORDS:
                port = {"shapes": [], "place": "unplaced"}
                ports.append(port)
            if group[0] in SHAPE_KEYWORDS:
                layer = group[1] if group[0] == "LAYER" else f"{group[0]} {group[1]}"
                port["shapes"].append((layer, " ".join(group[2:])))
            elif group[0] in PLACE_KEYWORDS:
                port["place"] = placement(path, words[1], group[1:])
        shapes = [(layer, geometry, port["place"]) for port in ports for layer, geometry in port["shapes"]]
        pins[words[1]] = {"kind": f"net {net} use {use or 'unset'}", "shapes": shapes}
    if not pins:
        raise InputError(f"{path}: no supply pin (USE POWER or GROUND, or SPECIAL on {' '.join(supply_nets)})")
    return pins


def unmatched(shapes, others):
    remaining = Counter(others)
    left = []
    for shape in shapes:
        if remaining[shape]:
            remaining[shape] -= 1
        else:
            left.append(shape)
    return left


def show(shape):
    return f"{shape[1]} at {shape[2]}" if shape else "none"


def compare_pins(release, grade):
    lines = []
    for name in sorted(set(release) | set(grade)):
        if name not in grade or name not in release:
            side, pin = ("release", release[name]) if name in release else ("grade", grade[name])
            lines.append(f"pin {name}: in the {side} only (shapes: {len(pin['shapes'])})")
            continue
        if release[name]["kind"] != grade[name]["kind"]:
            lines.append(f"pin {name}: before {release[name]['kind']}, after {grade[name]['kind']}")

        # Shapes are paired in DEF order on each layer, so a moved strap shows
        # as one line with its old and new rectangle.
        before = unmatched(release[name]["shapes"], grade[name]["shapes"])
        after = unmatched(grade[name]["shapes"], release[name]["shapes"])
        for layer in sorted({shape[0] for shape in before + after}):
            old = [shape for shape in before if shape[0] == layer]
            new = [shape for shape in after if shape[0] == layer]
            for index in range(max(len(old), len(new))):
                old_shape = old[index] if index < len(old) else None
                new_shape = new[index] if index < len(new) else None
                lines.append(f"pin {name} {layer}: before {show(old_shape)}, after {show(new_shape)}")
    return lines


# SLICE PLACES
def slice_places(path, text, pattern, master):
    places = {}
    for name, component in parse_components(text).items():
        if component["master"] != master or not fnmatch.fnmatchcase(name, pattern):
            continue
        if component["location"] is None:
            places[name] = "unplaced"
        else:
            places[name] = f"( {component['location'][0]} {component['location'][1]} ) {component['orientation']}"
    if not places:
        raise InputError(f"{path}: no instance of {master} matches '{pattern}'")
    return places


def compare_places(release, grade):
    lines = []
    for name in sorted(set(release) | set(grade)):
        before = release.get(name, "absent")
        after = grade.get(name, "absent")
        if before != after:
            lines.append(f"instance {name}: before {before}, after {after}")
    return lines


def read(path, instances, master, supply_nets):
    wanted = ["PINS", "COMPONENTS"] if instances else ["PINS"]
    units, sections = def_sections(path, wanted)
    pins = supply_pins(path, sections["PINS"], supply_nets)
    places = slice_places(path, sections["COMPONENTS"], instances, master) if instances else {}
    return units, pins, places


def main():
    parser = argparse.ArgumentParser(description="Compare the supply pins of a grade DEF, and the places of "
                                                 "its slice instances, with the release DEF of the same level.")
    parser.add_argument("--release", required=True, help="DEF of the release")
    parser.add_argument("--grade", required=True, help="DEF of the grade, same level")
    parser.add_argument("--instances", help="glob on instance names, such as 'u_slice*'")
    parser.add_argument("--master", default="eca_slice")
    parser.add_argument("--supply-nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    try:
        release_units, release_pins, release_places = read(args.release, args.instances, args.master, args.supply_nets)
        grade_units, grade_pins, grade_places = read(args.grade, args.instances, args.master, args.supply_nets)
        if release_units != grade_units:
            raise InputError(f"UNITS DISTANCE MICRONS {release_units} in {args.release}, {grade_units} in {args.grade}")
    except InputError as error:
        print(f"FAIL {TITLE}: cannot run, {error}")
        return 2

    print(f"release {args.release}")
    print(f"grade   {args.grade}")
    print(f"DEF units {release_units} per um, shapes relative to their placement")
    for side, pins, places in (("release", release_pins, release_places), ("grade", grade_pins, grade_places)):
        shapes = sum(len(pin["shapes"]) for pin in pins.values())
        instances = f", {len(places)} instances of {args.master} ({' '.join(sorted(places))})" if args.instances else ""
        print(f"{side}: {len(pins)} supply pins ({' '.join(sorted(pins))}) with {shapes} shapes{instances}")

    differences = compare_pins(release_pins, grade_pins) + compare_places(release_places, grade_places)
    for line in differences:
        print(f"  {line}")

    shapes = sum(len(pin["shapes"]) for pin in release_pins.values())
    compared = f"{len(release_pins)} supply pins with {shapes} shapes"
    if args.instances:
        compared += f" and {len(release_places)} instances '{args.instances}'"
    if differences:
        count = f"{len(differences)} difference" + ("s" if len(differences) > 1 else "")
        print(f"FAIL {TITLE}: {count} in {compared}")
        return 1
    print(f"PASS {TITLE}: {compared} compared, no difference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
