#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

MIX_DEFAULT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "spares", "mix.tsv")
SPARE_NAME = re.compile(r"^spare_c(\d\d)_([a-z0-9]+)_(\d+)$")
TIE_NET = re.compile(r"^spare_c(\d\d)_low_\d+$")
COLUMNS = ["level", "cluster", "cell", "type", "master", "x_um", "y_um", "orientation", "tie_net"]
USE_COLUMNS = ["state", "use"]

# orientation as mirror in x, mirror in y
ORIENT_FLIPS = {"N": (0, 0), "FN": (1, 0), "FS": (0, 1), "S": (1, 1)}
FLIPS_ORIENT = {flips: name for name, flips in ORIENT_FLIPS.items()}
ROTATED = {"E", "W", "FE", "FW"}


class InputError(Exception):
    pass


def read_mix(path):
    mix = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 3:
                raise InputError(f"{path}: cannot read line '{line}'")
            mix.append((fields[0], fields[1], int(fields[2])))
    if not mix:
        raise InputError(f"{path}: no cell types")
    return mix


def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"direction": "INPUT", "use": "SIGNAL"}
                    macro["pins"][words[1]] = pin
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                    pin = None
    return macros


def def_sections(path, wanted):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such DEF")
    units = None
    sections = {}
    remaining = set(wanted)
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) > 3:
                units = int(words[3])
            elif words[0] in remaining:
                name = words[0]
                body = []
                for inner in handle:
                    if inner.startswith("END " + name):
                        break
                    body.append(inner)
                sections[name] = "".join(body)
                remaining.discard(name)
                if not remaining:
                    break
    if units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS line")
    for name in wanted:
        if name not in sections:
            raise InputError(f"{path}: no {name} section")
    return units, sections


def parse_components(text):
    components = {}
    for statement in text.split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        status = None
        location = None
        orientation = None
        for position, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[position - 1] == "+":
                status = word
                location = (int(words[position + 2]), int(words[position + 3]))
                orientation = words[position + 5]
            elif word == "UNPLACED" and words[position - 1] == "+":
                status = word
        components[words[1]] = {"master": words[2], "status": status,
                                "location": location, "orientation": orientation}
    return components


def parse_net_pins(text, only=None):
    nets = {}
    for statement in text.split(";"):
        head = statement.split(" + ", 1)[0]
        if only is not None and only not in head:
            continue
        words = head.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        nets[words[1]] = pins
    return nets


def cell_centre(component, macros, units):
    macro = macros.get(component["master"])
    if macro is None or macro["size"] is None:
        raise InputError(f"no LEF size for master {component['master']}")
    if component["location"] is None:
        raise InputError(f"cell has no placement (master {component['master']})")
    width, height = macro["size"]
    if component["orientation"] in ROTATED:
        width, height = height, width
    x, y = component["location"]
    return x / units + width / 2, y / units + height / 2


def find_spares(components, mix):
    types = {kind for kind, _, _ in mix}
    spares = {}
    errors = []
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in types:
            errors.append(f"{name}: name does not follow spare_cNN_TYPE_K with a type of the mix")
            continue
        spares[name] = (match.group(1), match.group(2), int(match.group(3)))
    return spares, errors


def group_clusters(spares):
    clusters = {}
    for name, (cluster, kind, index) in spares.items():
        clusters.setdefault(cluster, {}).setdefault(kind, []).append((index, name))
    return clusters


def cluster_problems(cluster, members, mix, components):
    problems = []
    for kind, master, count in mix:
        cells = sorted(members.get(kind, []))
        indices = [index for index, _ in cells]
        if indices != list(range(count)):
            problems.append(f"cluster c{cluster}: type {kind} has indices {indices}, mix wants 0..{count - 1}")
        for _, name in cells:
            if components[name]["master"] != master:
                problems.append(f"{name}: master {components[name]['master']}, mix wants {master}")
    return problems


def check_connections(spares, components, macros, net_pins, mark_used=False):
    errors = []
    pin_net = {}
    for net, pins in net_pins.items():
        for instance, pin in pins:
            if instance in spares:
                pin_net[(instance, pin)] = net

    tie_nets = {}
    uses = {}
    for name, (cluster, kind, index) in spares.items():
        macro = macros.get(components[name]["master"])
        if macro is None:
            errors.append(f"{name}: master {components[name]['master']} not in any LEF")
            continue
        own_tie = re.compile(rf"^spare_c{cluster}_low_\d+$")
        signal_pins = []
        off_tie = False
        driving = False
        for pin, info in macro["pins"].items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = pin_net.get((name, pin))
            signal_pins.append((pin, net))
            if kind == "tie":
                if info["direction"] == "OUTPUT":
                    expected = f"spare_c{cluster}_low_{index}"
                    if net != expected:
                        errors.append(f"{name}: output {pin} is on net {net}, expected {expected}")
                    tie_nets[name] = net
            elif info["direction"] == "INPUT":
                if net is not None and own_tie.match(net):
                    tie_nets[name] = net
                elif mark_used and net is not None and not TIE_NET.match(net):
                    off_tie = True
                    if len(net_pins[net]) < 2:
                        errors.append(f"{name}: input {pin} is on net {net}, which has no other pin")
                else:
                    errors.append(f"{name}: input {pin} is on net {net}, expected a tie net of cluster c{cluster}")
                    tie_nets[name] = net
            elif net is not None and len(net_pins[net]) > 1:
                if mark_used and not TIE_NET.match(net):
                    driving = True
                else:
                    errors.append(f"{name}: output {pin} is connected to net {net}")

        # used spares
        if off_tie or driving:
            if not driving:
                errors.append(f"{name}: inputs leave the tie nets but no output drives another pin")
            uses[name] = " ".join(f"{pin}={net or '-'}" for pin, net in signal_pins)
            tie_nets.setdefault(name, "")

    for net, pins in net_pins.items():
        match = TIE_NET.match(net)
        if not match:
            continue
        for instance, pin in pins:
            if spares.get(instance, ("",))[0] != match.group(1):
                errors.append(f"tie net {net} also reaches {instance} {pin}")
    return tie_nets, uses, errors


def own_rows(level, spares, components, macros, units, tie_nets, uses, mix):
    order = {kind: position for position, (kind, _, _) in enumerate(mix)}
    rows = []
    for name, (cluster, kind, index) in spares.items():
        component = components[name]
        x, y = cell_centre(component, macros, units)
        rows.append({"level": level, "cluster": cluster, "cell": name, "type": kind,
                     "master": component["master"], "x_um": x, "y_um": y,
                     "orientation": component["orientation"], "tie_net": tie_nets.get(name, ""),
                     "state": "used" if name in uses else "free", "use": uses.get(name, ""),
                     "_key": ("", cluster, order[kind], index)})
    return rows


def block_rows(path, block, components, macros, units, mix):
    order = {kind: position for position, (kind, _, _) in enumerate(mix)}
    macro = macros.get(block)
    if macro is None or macro["size"] is None:
        raise InputError(f"no LEF for block {block}, give its LEF with --lef")
    width, height = macro["size"]
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    inner = [row for row in csv.DictReader(lines) if row["level"] == block]
    if not inner:
        raise InputError(f"{path}: no spare rows of level {block}")

    instances = sorted(name for name, component in components.items() if component["master"] == block)
    if not instances:
        raise InputError(f"no instance of {block} in the DEF")
    rows = []
    for instance in instances:
        component = components[instance]
        if component["orientation"] not in ORIENT_FLIPS:
            raise InputError(f"{instance}: orientation {component['orientation']} is not handled")
        mirror_x, mirror_y = ORIENT_FLIPS[component["orientation"]]
        origin_x = component["location"][0] / units
        origin_y = component["location"][1] / units
        for row in inner:
            x = float(row["x_um"])
            y = float(row["y_um"])
            if mirror_x:
                x = width - x
            if mirror_y:
                y = height - y
            cell_x, cell_y = ORIENT_FLIPS[row["orientation"]]
            orientation = FLIPS_ORIENT[(cell_x ^ mirror_x, cell_y ^ mirror_y)]
            match = SPARE_NAME.match(row["cell"])
            tie_net = f"{instance}/{row['tie_net']}" if row["tie_net"] else ""
            use = []
            for item in (row.get("use") or "").split():
                pin, net = item.split("=", 1)
                use.append(item if net == "-" else f"{pin}={instance}/{net}")
            rows.append({"level": f"{block} in {instance}", "cluster": row["cluster"],
                         "cell": f"{instance}/{row['cell']}", "type": row["type"],
                         "master": row["master"], "x_um": origin_x + x, "y_um": origin_y + y,
                         "orientation": orientation, "tie_net": tie_net,
                         "state": row.get("state") or "free", "use": " ".join(use),
                         "_key": (instance, row["cluster"], order[row["type"]], int(match.group(3)))})
    return rows


def write_csv(path, def_path, rows, columns):
    with open(path, "w", newline="") as handle:
        handle.write(f"# generated by scripts/spare_inventory.py from {def_path}\n")
        writer = csv.writer(handle)
        writer.writerow(columns)
        for row in rows:
            writer.writerow([f"{row[column]:.3f}" if column in ("x_um", "y_um") else row[column]
                             for column in columns])


def print_summary(rows):
    groups = {}
    for row in rows:
        groups.setdefault((row["_key"][0], row["cluster"]), []).append(row)
    for (instance, cluster), members in groups.items():
        xs = [row["x_um"] for row in members]
        ys = [row["y_um"] for row in members]
        where = f"{instance}/c{cluster}" if instance else f"c{cluster}"
        print(f"{where:16s} {len(members):3d} cells  bbox ({min(xs):.3f}, {min(ys):.3f}) "
              f"({max(xs):.3f}, {max(ys):.3f}) um")
    print(f"total {len(rows)} spare cells in {len(groups)} clusters")


def print_used(rows):
    counts = {}
    for row in rows:
        if row["state"] == "used":
            where = f"{row['_key'][0]}/c{row['cluster']}" if row["_key"][0] else f"c{row['cluster']}"
            counts[where] = counts.get(where, 0) + 1
    by_cluster = ", ".join(f"{where} {count}" for where, count in counts.items()) or "none"
    print(f"used {sum(counts.values())} spare cells by cluster: {by_cluster}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--level", required=True, choices=["eca_slice", "eca_top"])
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--block-inventory")
    parser.add_argument("--block", default="eca_slice")
    parser.add_argument("--mix", default=MIX_DEFAULT)
    parser.add_argument("--mark-used", action="store_true")
    args = parser.parse_args()

    try:
        mix = read_mix(args.mix)
        macros = read_lefs(args.lef)
        units, sections = def_sections(args.def_path, ["COMPONENTS", "NETS"])
        components = parse_components(sections["COMPONENTS"])
        spares, errors = find_spares(components, mix)
        if not spares and not errors:
            raise InputError(f"{args.def_path}: no spare cells found")

        # placement
        for name in spares:
            if components[name]["status"] not in ("PLACED", "FIXED"):
                errors.append(f"{name}: status {components[name]['status']}, must be PLACED or FIXED")

        # cluster contents
        clusters = group_clusters(spares)
        for cluster in sorted(clusters):
            errors.extend(cluster_problems(cluster, clusters[cluster], mix, components))

        # tie nets and outputs
        net_pins = parse_net_pins(sections["NETS"], only="spare_")
        tie_nets, uses, connection_errors = check_connections(spares, components, macros, net_pins,
                                                              args.mark_used)
        errors.extend(connection_errors)
        if errors:
            for error in errors:
                print(f"ERROR: {error}", file=sys.stderr)
            print(f"ERROR: {len(errors)} spare cell problems in {args.def_path}", file=sys.stderr)
            return 1

        rows = own_rows(args.level, spares, components, macros, units, tie_nets, uses, mix)
        if args.block_inventory:
            rows.extend(block_rows(args.block_inventory, args.block, components, macros, units, mix))
        rows.sort(key=lambda row: row["_key"])
    except (InputError, OSError, KeyError, ValueError) as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 1

    write_csv(args.out, args.def_path, rows, COLUMNS + USE_COLUMNS if args.mark_used else COLUMNS)
    print_summary(rows)
    if args.mark_used:
        print_used(rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
