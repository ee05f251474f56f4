#!/usr/bin/env python3
import argparse
import re
import sys

from spare_inventory import InputError, def_sections, parse_components

ROUTING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
EXAMPLES = 3


def read_def(path):
    try:
        units, sections = def_sections(path, ["COMPONENTS", "NETS"])
    except InputError as error:
        sys.exit(f"ERROR: {error}")
    nets = {}
    for statement in sections["NETS"].split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        nets[words[1]] = split_net(words)
    return units, parse_components(sections["COMPONENTS"]), nets


def split_net(words):
    pins = []
    routing = []
    group = None
    attributes = False
    inside = False
    for index in range(2, len(words)):
        word = words[index]
        if word == "+":
            attributes = True
            inside = index + 1 < len(words) and words[index + 1] in ROUTING_KEYWORDS
            if inside:
                routing.append("+")
        elif inside:
            routing.append(word)
        elif attributes:
            continue
        elif word == "(":
            group = []
        elif word == ")" and group:
            pins.append(" ".join(group[:2]))
            group = None
        elif group is not None:
            group.append(word)
    return tuple(sorted(pins)), " ".join(routing)


def segments(routing):
    parts = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) | NEW ", " " + routing + " ")
    return {part.strip() for part in parts if part.strip()}


def is_via_or_patch(segment):
    words = segment.split()
    return "RECT" in words or words.count("(") == 1


def segment_box(segment):
    numbers = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", segment)
    xs = [int(x) for x, _ in numbers if x != "*"]
    ys = [int(y) for _, y in numbers if y != "*"]
    if not xs or not ys:
        return None
    return min(xs), min(ys), max(xs), max(ys)


def net_box(segment_set):
    boxes = [box for box in map(segment_box, segment_set) if box]
    if not boxes:
        return None
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def boxes_touch(first, second, margin):
    return (first[0] - margin <= second[2] and second[0] - margin <= first[2]
            and first[1] - margin <= second[3] and second[1] - margin <= first[3])


def read_changed(path):
    names = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 1:
                names.add(words[0])
            elif len(words) == 2 and words[0] == "rerouted":
                names.add(words[1])
    if not names:
        sys.exit(f"ERROR: {path}: no net names")
    return names


def compare(start, final):
    rerouted = []
    new = []
    removed = []
    connections = []
    for name, (pins, routing) in final.items():
        if name not in start:
            if routing:
                new.append(name)
            continue
        if start[name][1] != routing:
            rerouted.append(name)
        if start[name][0] != pins:
            connections.append(name)
    for name in start:
        if name not in final:
            removed.append(name)
    return rerouted, new, removed, connections


def describe(name, start, final):
    before = segments(start[name][1]) if name in start else set()
    after = segments(final[name][1]) if name in final else set()
    added = after - before
    dropped = before - after
    if not added and not dropped:
        return "order", added, dropped
    if all(is_via_or_patch(segment) for segment in added | dropped):
        return "via or patch", added, dropped
    return "wires", added, dropped


def altered_cells(start_cells, final_cells):
    altered = set()
    for name, cell in final_cells.items():
        before = start_cells.get(name)
        if before and (before["master"], before["location"], before["orientation"]) != \
                (cell["master"], cell["location"], cell["orientation"]):
            altered.add(name)
    return altered


def classify(unlisted, listed, start, final, altered, margin):
    changed_instances = set()
    listed_boxes = []
    for name in listed:
        if name in final:
            changed_instances.update(pin.split()[0] for pin in final[name][0])
            box = net_box(segments(final[name][1]))
            if box:
                listed_boxes.append(box)

    classes = {}
    for name in unlisted:
        kind, added, dropped = describe(name, start, final)
        pins = final[name][0] if name in final else start[name][0]
        box = net_box(added | dropped)
        if "clk" in name.lower():
            label = "clock net"
        elif name in start and name in final and start[name][0] != final[name][0]:
            label = "connections changed"
        elif any(pin.split()[0] in altered for pin in pins):
            label = "pin on a resized or moved cell"
        elif any(pin.split()[0] in changed_instances for pin in pins if not pin.startswith("PIN ")):
            label = "shares a cell with a changed net"
        elif box and any(boxes_touch(box, other, margin) for other in listed_boxes):
            label = "beside a changed net"
        else:
            label = "other"
        classes.setdefault((label, kind), []).append(name)
    return classes


def diff_excerpt(name, start, final, lines):
    _, added, dropped = describe(name, start, final)
    excerpt = [f"    - {segment}" for segment in sorted(dropped)[:lines]]
    excerpt += [f"    + {segment}" for segment in sorted(added)[:lines]]
    return excerpt


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--changed")
    parser.add_argument("--out")
    parser.add_argument("--margin-um", type=float, default=1.0)
    args = parser.parse_args()

    units, start_cells, start = read_def(args.start)
    _, final_cells, final = read_def(args.final)
    altered = altered_cells(start_cells, final_cells)
    rerouted, new, removed, connections = compare(start, final)
    touched = set(rerouted) | set(new) | set(removed)
    order_only = [name for name in rerouted if describe(name, start, final)[0] == "order"]

    lines = [f"start {args.start}: {len(start)} nets",
             f"final {args.final}: {len(final)} nets",
             f"rerouted {len(rerouted)}",
             f"new with routing {len(new)}",
             f"removed {len(removed)}",
             f"touched in all {len(touched)}",
             f"connections changed {len(connections)}",
             f"cells resized or moved {len(altered)}",
             f"rerouted with the same segments in another order {len(order_only)}"]

    if args.changed:
        listed = read_changed(args.changed)
        unlisted = sorted(touched - listed)
        lines.append(f"changed list {args.changed}: {len(listed)} nets")
        lines.append(f"touched and listed {len(touched & listed)}")
        lines.append(f"touched and not listed {len(unlisted)}")
        lines.append(f"listed and not touched {len(listed - touched)}")
        for name in sorted(listed - touched):
            lines.append(f"  listed, not touched: {name}")

        # unlisted nets by kind
        classes = classify(unlisted, listed, start, final, altered, args.margin_um * units)
        for (label, kind), names in sorted(classes.items()):
            lines.append(f"  {len(names):5d} {label}, {kind} changed")
            for name in names[:EXAMPLES]:
                lines.append(f"        {name}")
                lines.extend(diff_excerpt(name, start, final, 2))
        for name in unlisted:
            lines.append(f"  not listed: {name}")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
