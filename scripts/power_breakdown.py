#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys
from pathlib import Path

TOLERANCE_MW = 0.01
SRAM_CELL = "fakeram_256x64"
SLICE_CELL = "eca_slice"
STANDARD_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CLOCK_PORTS = {"eca_slice": ["clk"], "eca_top": ["clk", "hclk"]}

REGISTER_CELL = re.compile(r"(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE_CELL = re.compile(r"ICG")
CLOCK_BUFFER_CELL = re.compile(r"(BUF|INV|CKINV|HB)")
PHYSICAL_CELL = re.compile(r"(DECAP|FILLER|TAPCELL)")
VT_FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class InputError(Exception):
    pass


# RUN FOLDER

def read_report(path):
    try:
        figures = json.loads(path.read_text())["figures"]
        return {name: float(figures[name]) for name in ("power_mw", "macro_power_mw", "workload_ns")}
    except (KeyError, TypeError, ValueError) as error:
        raise InputError(f"{path}: no usable figures ({error})")


def read_instances(path):
    rows = {}
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError(f"{len(fields)} fields")
                internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
            except ValueError as error:
                raise InputError(f"{path}:{number}: cannot parse line ({error})")
            if abs(internal + switching + leakage - total) > 1e-6:
                raise InputError(f"{path}:{number}: total is not the sum of its parts")
            rows[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching,
                               "leakage": leakage, "total": total}
    if not rows:
        raise InputError(f"{path}: no instance rows")
    return rows


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with path.open() as text:
        for number, line in enumerate(text, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            try:
                if not match:
                    raise ValueError("no match")
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except ValueError as error:
                raise InputError(f"{path}:{number}: cannot parse activity line ({error})")
    if not activity:
        raise InputError(f"{path}: no activity lines")
    return activity


# LIBERTY OF THE MACROS

LIBERTY_TOKEN = re.compile(r"""
    (?P<group>[A-Za-z_]\w*)\s*\((?P<group_args>[^)]*)\)\s*\{
  | (?P<close>\})
  | (?P<simple>[A-Za-z_]\w*)\s*:\s*(?P<value>"[^"]*"|[^;"{}]*?)\s*;
  | (?P<complex>[A-Za-z_]\w*)\s*\((?P<complex_args>[^)]*)\)\s*;?
""", re.X)

CAPACITANCE_UNITS = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}
VOLTAGE_UNITS = {"1v": 1.0, "1mv": 1e-3}


def read_macro_library(path):
    text = re.sub(r"/\*.*?\*/|\\[ \t]*\n", lambda match: " " + "\n" * match.group().count("\n"),
                  path.read_text(), flags=re.S)
    cells = {}
    stack = []
    capacitance_unit = None
    voltage_unit = 1.0
    position = 0
    while True:
        gap_end = position
        while gap_end < len(text) and text[gap_end].isspace():
            gap_end += 1
        if gap_end == len(text):
            break
        match = LIBERTY_TOKEN.match(text, gap_end)
        if not match:
            line = text.count("\n", 0, gap_end) + 1
            raise InputError(f"{path}:{line}: cannot parse Liberty")
        position = match.end()

        if match.group("group"):
            kind = match.group("group")
            name = match.group("group_args").strip().strip('"')
            stack.append((kind, name))
            if kind == "cell":
                cells[name] = {"pins": {}, "clock_pins": set(), "energy": collections.defaultdict(list)}
            continue
        if match.group("close"):
            if not stack:
                raise InputError(f"{path}: unbalanced braces")
            stack.pop()
            continue

        cell = next((name for kind, name in stack if kind == "cell"), None)
        pin = next((name for kind, name in reversed(stack) if kind in ("pin", "bus")), None)
        if match.group("simple"):
            attribute = match.group("simple")
            value = match.group("value").strip('"')
            if attribute == "voltage_unit":
                if value.lower() not in VOLTAGE_UNITS:
                    raise InputError(f"{path}: voltage unit {value} is not handled")
                voltage_unit = VOLTAGE_UNITS[value.lower()]
            elif cell and pin and attribute == "direction":
                cells[cell]["pins"][re.sub(r"\[.*", "", pin)] = value
            elif cell and pin and attribute == "clock" and value == "true":
                cells[cell]["clock_pins"].add(pin)
            continue

        attribute = match.group("complex")
        arguments = [part.strip().strip('"') for part in match.group("complex_args").split(",")]
        try:
            if attribute == "capacitive_load_unit":
                capacitance_unit = float(arguments[0]) * CAPACITANCE_UNITS[arguments[1].lower()]
            elif attribute == "values" and cell and pin and stack[-1][0] in ("rise_power", "fall_power"):
                cells[cell]["energy"][pin].extend(float(value) for value in " ".join(arguments).split())
        except (IndexError, KeyError, ValueError):
            line = text.count("\n", 0, gap_end) + 1
            raise InputError(f"{path}:{line}: cannot read {attribute}")

    if stack:
        raise InputError(f"{path}: unbalanced braces")
    if capacitance_unit is None:
        raise InputError(f"{path}: no capacitive_load_unit")
    energy_unit = capacitance_unit * voltage_unit * voltage_unit
    for cell in cells.values():
        cell["energy"] = {pin: [value * energy_unit for value in values] for pin, values in cell["energy"].items()}
    return cells


# NETLIST

NETLIST_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<mark>[()\[\]{}.,;:=\#])
""", re.X | re.S)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.tokens = []
        text = path.read_text()
        position = 0
        for match in NETLIST_TOKEN.finditer(text):
            if match.start() != position:
                break
            position = match.end()
            kind = match.lastgroup
            if kind == "space":
                continue
            value = match.group(kind)
            self.tokens.append(value[1:] if kind == "escaped" else value)
        if position != len(text):
            line = text.count("\n", 0, position) + 1
            raise InputError(f"{path}:{line}: cannot parse netlist")
        self.index = 0
        try:
            self.parse()
        except ValueError as error:
            raise InputError(f"{path}: cannot parse netlist near token {self.index} ({error})")
        del self.tokens

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise InputError(f"{self.path}: netlist ends early")
        token = self.tokens[self.index]
        self.index += 1
        if expected is not None and token != expected:
            raise InputError(f"{self.path}: expected '{expected}' but found '{token}' (token {self.index})")
        return token

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def parse(self):
        self.take("module")
        self.module = self.take()
        self.take("(")
        while self.take() != ")":
            pass
        self.take(";")
        while True:
            keyword = self.take()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                self.parse_declaration(keyword)
            elif keyword in ("assign", "module", "parameter", "localparam"):
                raise InputError(f"{self.path}: '{keyword}' in a flat netlist is not handled")
            else:
                self.parse_instance(keyword)
        if self.peek() is not None:
            raise InputError(f"{self.path}: more than one module")

    def parse_declaration(self, keyword):
        bits = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            bits = list(range(high, low + step, step))
        while True:
            name = self.take()
            if bits is not None:
                self.buses[name] = bits
            if keyword != "wire":
                for bit in self.expand(name):
                    self.ports[bit] = keyword
            if self.take() == ";":
                break

    def expand(self, name):
        if name in self.buses:
            return [f"{name}[{bit}]" for bit in self.buses[name]]
        return [name]

    def parse_expression(self):
        token = self.take()
        if token == "{":
            nets = []
            while True:
                nets.extend(self.parse_expression())
                if self.take() == "}":
                    return nets
        if token == ")":
            self.index -= 1
            return []
        if re.match(r"\d", token):
            width = re.match(r"(\d+)'", token)
            return [None] * (int(width.group(1)) if width else 1)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{token}[{high}]"]
        return self.expand(token)

    def parse_instance(self, cell):
        name = self.take()
        if name == "#":
            raise InputError(f"{self.path}: parameters on cell {cell} are not handled")
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            nets = self.parse_expression()
            self.take(")")
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for offset, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise InputError(f"{self.path}: instance {name} is declared twice")
        self.instances[name] = (cell, pins)


def pin_base(pin):
    return pin.split("[", 1)[0]


def connect(netlist, macros):
    drivers = {}
    loads = collections.defaultdict(list)
    outputs_of = {}
    for port, direction in netlist.ports.items():
        if direction == "input":
            drivers[port] = (None, port)
        else:
            loads[port].append((None, port))
    for name, (cell, pins) in netlist.instances.items():
        if cell in macros:
            directions = macros[cell]["pins"]
        elif "_ASAP7_75t_" in cell:
            directions = None
        else:
            raise InputError(f"{netlist.path}: cell {cell} of {name} has no Liberty in the run folder")
        outputs = []
        for pin, net in pins.items():
            if net is None:
                continue
            if directions is None:
                is_output = pin in STANDARD_OUTPUTS
            else:
                if pin_base(pin) not in directions:
                    raise InputError(f"{netlist.path}: pin {pin} of {cell} is not in its Liberty")
                is_output = directions[pin_base(pin)] == "output"
            if is_output:
                if net in drivers:
                    raise InputError(f"{netlist.path}: net {net} has two drivers")
                drivers[net] = (name, pin)
                outputs.append(net)
            else:
                loads[net].append((name, pin))
        outputs_of[name] = outputs
    return drivers, loads, outputs_of


# CLASSES

def unit_of(register):
    parts = register.split(".")
    if len(parts) == 1:
        return "top level"
    if parts[0].startswith("g_") and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def register_group(register):
    register = register.split("$", 1)[0]
    head, _, tail = register.rpartition(".")
    tail = re.sub(r"(\[\d+\])+$", "", tail)
    return f"{head}.{tail}" if head else tail


def trace_clocks(netlist, drivers, loads, outputs_of, roots):
    tree = {}
    sinks = {}
    for root in roots:
        if root not in drivers:
            raise InputError(f"{netlist.path}: clock port {root} is missing")
        queue = collections.deque([root])
        seen = {root}
        while queue:
            net = queue.popleft()
            for instance, pin in loads[net]:
                if instance is None:
                    continue
                cell = netlist.instances[instance][0]
                standard = "_ASAP7_75t_" in cell
                if standard and CLOCK_GATE_CELL.match(cell) and pin == "CLK":
                    tree[instance] = "gate"
                elif standard and CLOCK_BUFFER_CELL.match(cell):
                    tree[instance] = "buffer"
                else:
                    sinks[(instance, pin)] = root
                    continue
                for output in outputs_of[instance]:
                    if output not in seen:
                        seen.add(output)
                        queue.append(output)
    return tree, sinks


def stream_chains(netlist, drivers, loads, outputs_of, slices):
    def single_buffer(instance):
        return instance is not None and re.match(r"(BUF|INV)", netlist.instances[instance][0]) \
            and len(outputs_of[instance]) == 1

    chains = set()
    for slice_name in slices:
        for net in netlist.instances[slice_name][1].values():
            if net is None:
                continue
            path = []
            if drivers.get(net, (None, None))[0] == slice_name:
                while len(loads[net]) == 1 and single_buffer(loads[net][0][0]):
                    path.append(loads[net][0][0])
                    net = outputs_of[path[-1]][0]
                reaches_port = loads[net] == [(None, net)]
            else:
                while len(loads[net]) == 1 and single_buffer(drivers.get(net, (None, None))[0]):
                    path.append(drivers[net][0])
                    net = next(input_net for input_net in netlist.instances[path[-1]][1].values()
                               if input_net is not None and input_net != net)
                reaches_port = drivers.get(net) == (None, net)
            if reaches_port:
                chains.update(path)
    return chains


def attribute_logic(netlist, connections, classes, macro_kinds, registers, clock_gates):
    drivers, loads, _ = connections
    stop = {name for name, kind in classes.items()
            if kind in ("register", "clock buffer", "clock gate", "sram", "slice", "spare")}
    labels = {}
    queue = collections.deque()

    def seed(instance, label, skip_pins):
        for pin, net in netlist.instances[instance][1].items():
            if net is None or pin in skip_pins or drivers.get(net, (None, None))[0] == instance:
                continue
            queue.append((net, label))

    for register in sorted(registers):
        seed(register, unit_of(register), {"CLK"})
    for gate in sorted(clock_gates):
        seed(gate, unit_of(gate), {"CLK"})
    spread(queue, drivers, netlist, stop, labels)

    for net, entries in sorted(loads.items()):
        for instance, pin in entries:
            if instance is None:
                queue.append((net, "Logic to output ports only"))
            elif instance in macro_kinds:
                queue.append((net, f"Logic to {macro_kinds[instance]} pins only"))
    spread(queue, drivers, netlist, stop, labels)
    return labels


def spread(queue, drivers, netlist, stop, labels):
    while queue:
        net, label = queue.popleft()
        instance = drivers.get(net, (None, None))[0]
        if instance is None or instance in stop or instance in labels:
            continue
        labels[instance] = label
        for input_net in netlist.instances[instance][1].values():
            if input_net is not None and drivers.get(input_net, (None, None))[0] != instance:
                queue.append((input_net, label))


# REPORT

def table(title, header, lines):
    widths = [max(len(str(row[column])) for row in [header] + lines) for column in range(len(header))]
    print(title)
    for row in [header] + lines:
        cells = [str(value).ljust(width) if column == 0 else str(value).rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        print("  " + "  ".join(cells))
    print()


def read_run(args):
    report_path = args.run / "report.json"
    instances_path = args.run / "power" / "instances.tsv"
    activity_path = args.run / "activity" / "activity.tcl"
    library_paths = sorted((args.run / "power").glob("macro*.lib"))
    for path in (report_path, instances_path, activity_path, args.netlist):
        if not path.is_file():
            raise InputError(f"{path} is missing")
    if not library_paths:
        raise InputError(f"{args.run / 'power'} holds no macro Liberty")

    figures = read_report(report_path)
    rows = read_instances(instances_path)
    activity = read_activity(activity_path)
    macros = {}
    for path in library_paths:
        macros.update(read_macro_library(path))
    if SRAM_CELL not in macros:
        raise InputError(f"no Liberty of {SRAM_CELL} in {args.run / 'power'}")
    netlist = Netlist(args.netlist)
    if netlist.module != args.level:
        raise InputError(f"{args.netlist} holds {netlist.module}, not {args.level}")

    missing = [name for name, row in rows.items()
               if name not in netlist.instances and not PHYSICAL_CELL.match(row["cell"])]
    extra = [name for name, (cell, _) in netlist.instances.items()
             if name not in rows and not PHYSICAL_CELL.match(cell)]
    if missing or extra:
        raise InputError(f"{args.netlist} does not match the run: {len(missing)} instances only in the power table "
                         f"(first {missing[:3]}), {len(extra)} only in the netlist (first {extra[:3]})")
    for name, row in rows.items():
        if name in netlist.instances and netlist.instances[name][0] != row["cell"]:
            raise InputError(f"{name} is {row['cell']} in the power table but {netlist.instances[name][0]} in the netlist")
    return figures, rows, activity, macros, netlist


def classify(rows, macros, netlist, connections, level):
    drivers, loads, outputs_of = connections
    srams = sorted(name for name, row in rows.items() if row["cell"] == SRAM_CELL)
    slices = sorted(name for name, row in rows.items() if row["cell"] == SLICE_CELL)
    unknown = sorted(name for name, row in rows.items() if row["cell"] in macros and name not in srams + slices)
    if unknown:
        raise InputError(f"macro instances of no known kind: {unknown[:3]}")
    tree, sinks = trace_clocks(netlist, drivers, loads, outputs_of, CLOCK_PORTS[level])
    chains = stream_chains(netlist, drivers, loads, outputs_of, slices)

    classes = {}
    for name, row in rows.items():
        cell = row["cell"]
        if name in srams:
            classes[name] = "sram"
        elif name in slices:
            classes[name] = "slice"
        elif PHYSICAL_CELL.match(cell):
            classes[name] = "physical"
        elif name.startswith("spare_"):
            classes[name] = "spare"
        elif name in tree:
            classes[name] = "clock " + tree[name]
        elif REGISTER_CELL.match(cell):
            classes[name] = "register"
        elif CLOCK_GATE_CELL.match(cell):
            raise InputError(f"clock gate {name} is not on a traced clock net")
        elif name.startswith("hold"):
            classes[name] = "hold"
        elif re.match(r"(input|output)\d+$", name):
            classes[name] = "port"
        elif re.match(r"cross\d+$", name) or name in chains:
            classes[name] = "repeater"
        else:
            classes[name] = "logic"
    return classes, sinks, chains


def breakdown(args):
    figures, rows, activity, macros, netlist = read_run(args)
    connections = connect(netlist, macros)
    classes, sinks, chains = classify(rows, macros, netlist, connections, args.level)
    members = collections.defaultdict(list)
    for name, kind in classes.items():
        members[kind].append(name)
    srams = sorted(members["sram"])
    slices = sorted(members["slice"])
    registers = sorted(members["register"])
    macro_kinds = {name: "SRAM" for name in srams}
    macro_kinds.update({name: "slice" for name in slices})
    labels = attribute_logic(netlist, connections, classes, macro_kinds, registers, sorted(members["clock gate"]))

    def total(names, part="total"):
        return sum(rows[name][part] for name in names)

    # SRAM CLOCK AND ENABLE
    clock_energy = clock_pin_energy(macros[SRAM_CELL])
    clock_pin_power = 0.0
    enable_lines = []
    for name in srams:
        rate, _ = pin_activity(activity, f"{name}.clk")
        enable_rate, enable_duty = pin_activity(activity, f"{name}.ce_in")
        root = sinks.get((name, "clk"))
        if root is None:
            raise InputError(f"the clk pin of {name} is not reached from a clock port")
        free_rate, _ = pin_activity(activity, root)
        power = rate * clock_energy * 1e3
        clock_pin_power += power
        enable_lines.append([name, f"{enable_duty * 100:.1f}", f"{enable_rate / 1e6:.1f}",
                             f"{rate / free_rate * 100:.1f}", f"{power:.3f}"])

    # ROWS BY CLASS
    added = figures["macro_power_mw"] - total(srams) - total(slices)
    sram_fixed = len(srams) * args.sram_mw if slices else added
    lines = [
        ["SRAM fixed share", len(srams), sram_fixed],
        ["SRAM clock pins", len(srams), clock_pin_power],
        ["SRAM data pins and output nets", len(srams),
         total(srams, "internal") + total(srams, "switching") - clock_pin_power],
        ["SRAM leakage", len(srams), total(srams, "leakage")],
    ]
    if slices:
        lines.append(["Hardened slices", len(slices),
                      added - sram_fixed + total(slices, "internal") + total(slices, "leakage")])
        lines.append(["Nets driven by the slices (second count)", len(slices), total(slices, "switching")])
    named = [("Clock tree buffers", "clock buffer"), ("Clock gates", "clock gate"), ("Registers", "register"),
             ("Hold buffers", "hold"), ("Port buffers", "port")]
    if slices:
        named.append(("Stream repeaters", "repeater"))
    named += [("Spare cells", "spare"), ("Decap, filler and tap cells", "physical")]
    for title, kind in named:
        lines.append([title, len(members[kind]), total(members[kind])])
    if not slices and members["repeater"]:
        raise InputError(f"stream repeaters at {args.level}: {members['repeater'][:3]}")

    units = collections.defaultdict(list)
    for name in members["logic"]:
        units[labels.get(name, "Logic reaching no sink")].append(name)
    unit_lines = [[f"Logic of {unit}", len(names), total(names)]
                  for unit, names in units.items() if not unit.startswith("Logic")]
    sink_lines = [[unit, len(names), total(names)] for unit, names in units.items() if unit.startswith("Logic")]
    lines += sorted(unit_lines, key=lambda line: -line[2]) + sorted(sink_lines, key=lambda line: -line[2])

    # CLASS TABLE
    power = figures["power_mw"]
    rows_sum = sum(line[2] for line in lines)
    difference = rows_sum - power
    print(f"{args.level}: {args.run}, workload of {figures['workload_ns']:.1f} ns\n")
    printed = [[title, count, f"{value:.3f}", f"{value / power * 100:.1f}"] for title, count, value in lines]
    printed += [["Sum of rows", "", f"{rows_sum:.3f}", ""],
                ["power_mw of the report", "", f"{power:.3f}", ""],
                ["Difference", "", f"{difference:+.3f}", ""]]
    table("Power by class", ["class", "cells", "mW", "%"], printed)
    if slices:
        slice_share = added - sram_fixed
        print(f"macro_power_mw holds {slice_share:.3f} mW for the slices ({slice_share / len(slices):.3f} mW each) "
              f"after {len(srams)} x {args.sram_mw} mW of fixed SRAM share.")
        prefixes = collections.Counter(re.sub(r"\d.*", "", name) for name in members["repeater"])
        print("Stream repeaters by name: " + ", ".join(f"{prefix}* {count}" for prefix, count in prefixes.most_common()))
        for title, kind in (("Hold buffers", "hold"), ("Port buffers", "port")):
            on_chains = [name for name in members[kind] if name in chains]
            print(f"{title} on the chains between edge pins and slices: {len(on_chains)}, {total(on_chains):.3f} mW")
    else:
        print(f"The fixed SRAM share is {added / len(srams):.3f} mW a macro.")
    print()

    # SRAM TABLE
    table(f"SRAM enable (clk pin at {clock_energy * 1e12:.3f} pJ a transition, free clock from the clock port)",
          ["SRAM", "ce_in high %", "ce_in toggles/us", "clk toggles of free %", "clk pin mW"], enable_lines)

    # REGISTER GROUPS
    groups = collections.defaultdict(list)
    for name in registers:
        groups[register_group(name)].append(name)
    ranked = sorted(groups.items(), key=lambda item: -total(item[1]))[:15]
    table("Register groups drawing the most", ["group", "bits", "mW"],
          [[group, len(names), f"{total(names):.3f}"] for group, names in ranked])

    # STANDARD CELLS BY VT
    standard = [name for name, kind in classes.items() if kind not in ("sram", "slice")]
    flavours = collections.defaultdict(list)
    for name in standard:
        match = VT_FLAVOUR.search(rows[name]["cell"])
        if not match:
            raise InputError(f"cell {rows[name]['cell']} of {name} has no Vt flavour")
        flavours[match.group(1)].append(name)
    print(f"Standard-cell power (power_mw - macro_power_mw): {power - figures['macro_power_mw']:.3f} mW, "
          f"rows of standard cells {total(standard):.3f} mW\n")
    table("Standard cells by Vt flavour", ["flavour", "cells", "leakage mW", "total mW"],
          [[flavour, len(flavours[flavour]), f"{total(flavours[flavour], 'leakage'):.4f}",
            f"{total(flavours[flavour]):.3f}"] for flavour in ("R", "L", "SL")])

    if abs(difference) > TOLERANCE_MW:
        print(f"power_breakdown: the rows differ from power_mw by {difference:+.3f} mW", file=sys.stderr)
        return 1
    return 0


def clock_pin_energy(library_cell):
    if len(library_cell["clock_pins"]) != 1:
        raise InputError(f"{SRAM_CELL} has {len(library_cell['clock_pins'])} clock pins in its Liberty")
    values = library_cell["energy"].get(next(iter(library_cell["clock_pins"])))
    if not values:
        raise InputError(f"the clock pin of {SRAM_CELL} has no internal power in its Liberty")
    return sum(values) / len(values)


def pin_activity(activity, key):
    if key not in activity:
        raise InputError(f"no activity for {key}")
    return activity[key]


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by class, in mW.")
    parser.add_argument("--run", required=True, type=Path, help="sign-off run folder")
    parser.add_argument("--level", required=True, choices=sorted(CLOCK_PORTS))
    parser.add_argument("--netlist", required=True, type=Path, help="final netlist of the run")
    parser.add_argument("--sram-mw", type=float, default=4.4,
                        help=f"fixed power per {SRAM_CELL} added by the limits (default 4.4)")
    args = parser.parse_args()
    try:
        return breakdown(args)
    except (InputError, OSError) as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
