#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys


class Failure(Exception):
    pass


# LIBERTY

class Cell:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.pins = {}  # name: direction
        self.functions = {}
        self.clock_pins = set()
        self.sequential = False
        self.gate = False
        self.pad = False
        self.macro = False
        self.filler = False

    @property
    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    @property
    def kind(self):
        if self.pad:
            return "pad"
        if self.macro:
            return "macro"
        if self.filler or not self.pins:
            return "filler"
        if self.gate:
            return "gate"
        if self.sequential:
            return "register"
        if not self.outputs:
            return "antenna"
        if not self.inputs:
            return "tie"
        if len(self.inputs) == 1 and len(self.outputs) == 1:
            function = self.functions.get(self.outputs[0], "").replace(" ", "").strip('"')
            if function in (self.inputs[0], "!" + self.inputs[0], f"({self.inputs[0]})", f"!({self.inputs[0]})"):
                return "buffer"
        return "logic"


LIBERTY_TOKEN = re.compile(r'([A-Za-z_]\w*)\s*\(([^()]*)\)\s*\{|(\})|([A-Za-z_]\w*)\s*:\s*("[^"]*"|[^;{}\n]*?)\s*;')


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        stack = []
        cell = pin = None
        for match in LIBERTY_TOKEN.finditer(text):
            group, argument, close, key, value = match.groups()
            if group:
                stack.append(group)
                name = argument.strip().strip('"')
                if group == "cell" and len(stack) == 2:
                    cell = cells[name] = Cell(name)
                elif cell and group in ("pin", "bus") and stack[-2] == "cell":
                    pin = name
                elif cell and group in ("ff", "latch", "ff_bank", "latch_bank", "statetable"):
                    cell.sequential = True
                elif cell and group == "memory":
                    cell.macro = True
            elif close:
                if not stack:
                    raise Failure(f"{path}: unbalanced braces")
                group = stack.pop()
                if group == "cell" and len(stack) == 1:
                    cell = None
                elif group in ("pin", "bus") and stack and stack[-1] == "cell":
                    pin = None
            elif cell:
                value = value.strip().strip('"')
                if pin and stack[-1] in ("pin", "bus"):
                    if key == "direction":
                        cell.pins[pin] = value
                    elif key == "function":
                        cell.functions[pin] = value
                    elif key == "clock" and value == "true":
                        cell.clock_pins.add(pin)
                elif stack[-1] == "cell":
                    if key == "area":
                        cell.area = float(value)
                    elif key == "clock_gating_integrated_cell":
                        cell.gate = True
                    elif key == "pad_cell" and value == "true":
                        cell.pad = True
                    elif key in ("is_filler_cell", "is_decap_cell") and value == "true":
                        cell.filler = True
    return cells


# NETLIST

STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)")
NET = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*(?:\s*\[\d+\])?)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


class Instance:
    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins  # pin: [net]
        self.unit = None
        self.origin = None
        self.clock = False
        self.group = None
        self.pin_class = None


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    if re.search(r"^\s*assign\b", text, re.M):
        raise Failure(f"{path}: assign statements are not read")
    instances = {}
    for statement in re.split(r";(?=\s)", text):
        match = STATEMENT.match(statement)
        if not match or match[1] in KEYWORDS:
            continue
        name = match[2][1:] if match[2].startswith("\\") else match[2]
        pins = {}
        for pin, expression in CONNECTION.findall(match[3]):
            pins[pin] = [escaped or re.sub(r"\s+", "", plain) for escaped, plain in NET.findall(expression)]
        instances[name] = Instance(name, match[1], pins)
    if not instances:
        raise Failure(f"{path}: no cell instances")
    return instances


# POWER

def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}:1: unexpected header")
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise Failure(f"{path}:{line_number}: cannot parse {line.strip()!r}")
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                raise Failure(f"{path}:{line_number}: parts do not add up to the total")
            power[fields[0]] = (fields[1], total)
    if not power:
        raise Failure(f"{path}: no instances")
    return power


# UNITS

UNITS = [
    ("Lanes, four", r"u_core\.u_equalizer\.g_lane\[\d+\]\.u_lane\."),
    ("Tap file", r"u_core\.u_equalizer\.u_tap_file\."),
    ("Window file", r"u_core\.u_equalizer\.u_window_file\."),
    ("Equalizer control", r"u_core\.u_equalizer\.u_control\."),
    ("Slicer", r"u_core\.u_equalizer\.u_slicer\."),
    ("Equalizer glue", r"u_core\.u_equalizer\."),
    ("Farrow interpolator", r"u_core\.u_farrow\."),
    ("Scheduler", r"u_core\.u_scheduler\."),
    ("Tap store", r"u_core\.u_tap_store\."),
    ("Burst buffer", r"u_core\.u_burst_buffer\."),
    ("Core glue", r"u_core\."),
    ("Sample port", r"u_sample_port\."),
    ("Symbol port", r"u_symbol_port\."),
    ("Descriptor port", r"u_desc_port\."),
    ("Register file", r"u_regs\."),
    ("SPI", r"u_spi\."),
    ("BIST controller", r"u_bist_ctrl\."),
    ("Top: reset synchronizers, clock and scan muxes, glue", r"u_\w+_reset_sync\.|u_\w+_clock_mux\.|u_scan_out\d+\.|_\d+_$"),
]

# Cells that the layout adds, by the names the router gives them
ADDED = [
    ("Clock tree buffers", r"clkbuf|clkload"),
    ("Hold cells", r"hold\d"),
    ("Repair buffers", r"(rebuffer|fanout|load_slew|max_cap|split|wire)\d"),
    ("Repair logic (remap)", r"remap\d"),
    ("ECO cells", r"eco_"),
    ("Scan lockup latches", r"scan_lockup_"),
    ("Antenna cells", r"ANTENNA_"),
]


def unit_of_name(name):
    for label, pattern in UNITS:
        if re.match(pattern, name):
            return label
    return None


def added_of_name(name):
    for label, pattern in ADDED:
        if re.match(pattern, name):
            return label
    return None


# CONNECTIVITY

class Design:
    def __init__(self, instances, cells):
        self.instances = instances
        self.cells = cells
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        missing = sorted({instance.cell for instance in instances.values() if instance.cell not in cells})
        if missing:
            raise Failure(f"no Liberty cell for {', '.join(missing[:5])}")
        for instance in instances.values():
            cell = cells[instance.cell]
            if cell.kind not in ("pad", "macro", "filler") and cell.area is None:
                raise Failure(f"{instance.cell} has no area in the Liberty")
            for pin, nets in instance.pins.items():
                direction = cell.pins.get(pin)
                if direction is None:
                    raise Failure(f"{instance.name}: {instance.cell} has no pin {pin}")
                for net in nets:
                    if direction == "output":
                        self.driver[net] = (instance, pin)
                    else:
                        self.sinks[net].append((instance, pin))

    def kind(self, instance):
        return self.cells[instance.cell].kind

    def outputs(self, instance):
        cell = self.cells[instance.cell]
        if cell.kind == "antenna":
            return [net for nets in instance.pins.values() for net in nets]
        return [net for pin in cell.outputs for net in instance.pins.get(pin, [])]

    def inputs(self, instance, pins=None):
        cell = self.cells[instance.cell]
        return [net for pin in (pins or cell.inputs) for net in instance.pins.get(pin, [])]


def mark_clock_network(design):
    """Every cell on a path from a clock port to a register's clock pin, and the dummy loads hanging off it."""
    clock_nets = set()
    pending = []
    for instance in design.instances.values():
        cell = design.cells[instance.cell]
        if cell.kind in ("register", "gate", "macro"):
            for pin in cell.clock_pins:
                pending += instance.pins.get(pin, [])
    while pending:
        net = pending.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        instance, _ = design.driver.get(net, (None, None))
        if instance is None or instance.clock:
            continue
        cell = design.cells[instance.cell]
        if cell.kind in ("register", "tie"):
            continue
        instance.clock = True
        if cell.kind == "pad":
            continue
        # A mux select is a mode signal, and a gate's enable is data.
        pins = cell.clock_pins if cell.kind == "gate" else [pin for pin in cell.inputs if not re.fullmatch(r"S\d?", pin)]
        pending += design.inputs(instance, pins)
    grown = True
    while grown:
        grown = False
        for instance in design.instances.values():
            if instance.clock or design.kind(instance) not in ("buffer",):
                continue
            if any(net in clock_nets for net in design.inputs(instance)):
                instance.clock = True
                clock_nets.update(design.outputs(instance))
                grown = True
    return clock_nets


def attribute_units(design):
    """Synthesized cells by name; added cells by the units that they drive, through other added cells."""
    shared = 0
    for instance in design.instances.values():
        instance.unit = unit_of_name(instance.name)
        instance.origin = added_of_name(instance.name) if instance.unit is None else None
        if design.kind(instance) == "pad":
            instance.unit, instance.origin = "Pads", None
        elif design.kind(instance) == "macro":
            instance.unit, instance.origin = "Macros", None
    for instance in design.instances.values():
        if instance.unit is not None:
            continue
        reached, seen, pending = set(), {instance.name}, [instance]
        while pending:
            current = pending.pop()
            for net in design.outputs(current):
                for sink, _ in design.sinks.get(net, []):
                    if sink.name in seen:
                        continue
                    seen.add(sink.name)
                    if unit_of_name(sink.name) or design.kind(sink) in ("pad", "macro"):
                        reached.add(unit_of_name(sink.name) or design.kind(sink))
                    else:
                        pending.append(sink)
        if len(reached) == 1 and reached <= {label for label, _ in UNITS}:
            instance.unit = reached.pop()
        else:
            instance.unit = f"{instance.origin or 'Unnamed cells'}, not in one unit"
            shared += 1
    return shared


# STRUCTURES

STRUCTURES = [
    ("Lane multipliers, half products", r".*g_lane\[\d+\]\.u_lane\.(ii|qq|iq|qi)_(high|low)$"),
    ("Lane combine adders", r".*g_lane\[\d+\]\.u_lane\.combined_[iq]$"),
    ("Lane accumulate adders, tap update", r".*g_lane\[\d+\]\.u_lane\.partial_[iq]$"),
    ("Lane operands and their mux trees", r".*g_lane\[\d+\]\.u_lane\.(left|right|held)_[iq]$"),
    ("Lane pipeline, other", r".*g_lane\[\d+\]\.u_lane\."),
    ("Tap file banks, working and seed", r".*u_tap_file\..*_register$"),
    ("Window file registers", r".*u_window_file\..*window_register$"),
    ("Window file staging", r".*u_window_file\..*staging_register$"),
    ("Seed beat registers (seed_a, seed_b)", r".*u_tap_store\.seed_[ab]$"),
    ("Tap store staging words", r".*u_tap_store\.stage_word$"),
    ("Macro read registers (dout)", r".*u_sram\w*\.dout$"),
    ("Macro write data", r".*(u_sram\w*\.din_q|u_tap_store\.write_[ab]|u_farrow\.wr_data)$"),
    ("Macro address and enables", r".*(u_sram\w*\.\w+_q|u_tap_store\.macro_\w+)$"),
    ("BIST collars", r".*u_collar\."),
    ("FIFO storage", r".*u_fifo\.storage$"),
    ("FIFO pointers and synchronizers", r".*u_fifo\."),
    ("Farrow skid buffers", r".*u_farrow\.skid"),
    ("Farrow sample history", r".*u_farrow\.history_"),
    ("Farrow slot state", r".*u_farrow\.slot_"),
    ("Farrow pipeline, other", r".*u_farrow\."),
    ("Scheduler descriptor queues", r".*u_scheduler\.queue"),
    ("Register file, preamble bytes", r".*u_regs\.preamble_byte$"),
    ("Register file, event counters", r".*u_regs\.event_count$"),
]

PLAIN_TWIN = {"sg13g2_sdfrbpq_1": "sg13g2_dfrbpq_1", "sg13g2_sdfrbpq_2": "sg13g2_dfrbpq_2"}


def register_group(name):
    return re.sub(r"(\[\d+\])+$", "", re.sub(r"\$_.*$", "", name))


def structure_of_group(group, unit):
    for label, pattern in STRUCTURES:
        if re.match(pattern, group):
            return label
    if group.startswith("gate:"):
        return "Clock gates and their enables"
    if group in ("macro inputs", "output pads", "no register load"):
        return {"macro inputs": "Logic into macro pins", "output pads": "Logic into output pads",
                "no register load": "Logic with no register load"}[group]
    return f"{unit}, other registers" if unit else "Other registers"


def attribute_structures(design):
    """Logic goes to the register group that its output reaches first, through combinational cells."""
    endpoint = {}
    for instance in design.instances.values():
        kind = design.kind(instance)
        if kind == "register" and not instance.name.startswith("scan_lockup"):
            instance.group = register_group(instance.name)
        elif kind == "gate":
            instance.group = "gate:" + register_group(instance.name)
        elif kind == "macro":
            instance.group = "macro inputs"
        elif kind == "pad":
            instance.group = "output pads"
        elif kind == "register":
            instance.group = "lockup"
        if instance.group:
            endpoint[instance.name] = instance.group

    weights, distance, frontier = {}, {}, []
    for net, sinks in design.sinks.items():
        found = collections.Counter()
        for sink, pin in sinks:
            if sink.name in endpoint and pin not in design.cells[sink.cell].clock_pins:
                found[endpoint[sink.name], pin_class(design, sink, pin)] += 1
        if found:
            total = sum(found.values())
            weights[net] = {group: count / total for group, count in found.items()}
            distance[net] = 0
            frontier.append(net)
    level = 0
    while frontier:
        following = []
        for net in frontier:
            driver, _ = design.driver.get(net, (None, None))
            if driver is None or driver.clock or design.kind(driver) not in ("logic", "buffer", "antenna"):
                continue
            for source in design.inputs(driver):
                if distance.get(source, level + 1) < level + 1:
                    continue
                if source not in distance:
                    distance[source] = level + 1
                    weights[source] = collections.Counter()
                    following.append(source)
                for group, weight in weights[net].items():
                    weights[source][group] += weight
        frontier = following
        level += 1

    shared, minority = 0, []
    for instance in design.instances.values():
        if instance.group or design.kind(instance) not in ("logic", "buffer", "tie", "antenna"):
            continue
        found, classes = collections.Counter(), collections.Counter()
        for net in design.outputs(instance):
            for (group, kind), weight in weights.get(net, {}).items():
                found[group] += weight
                classes[kind] += weight
        if not found:
            instance.group = instance.pin_class = "no register load"
            continue
        instance.pin_class = classes.most_common(1)[0][0]
        ranked = found.most_common()
        instance.group = ranked[0][0]
        if len(ranked) > 1:
            shared += 1
            if ranked[0][1] < 0.5 * sum(found.values()):
                minority.append(instance)
    return shared, minority


def pin_class(design, instance, pin):
    kind = design.kind(instance)
    if kind == "register":
        return {"D": "data", "SCD": "scan data", "SCE": "scan enable"}.get(pin, "reset" if "RESET" in pin else "data")
    return {"gate": "clock gate enable", "macro": "macro pin", "pad": "output pad"}[kind]


def structure_row(design, instance):
    kind = design.kind(instance)
    if instance.origin in ("Clock tree buffers", "Hold cells", "Repair buffers", "Repair logic (remap)", "ECO cells",
                           "Antenna cells", "Scan lockup latches"):
        return instance.origin
    if kind in ("pad", "macro"):
        return instance.unit
    if kind == "tie":
        return "Tie cells"
    if kind == "antenna":
        return "Antenna cells"
    if kind == "gate":
        return "Clock gates and their enables"
    if instance.clock:
        return "Clock muxes and other clock-path cells"
    return structure_of_group(instance.group, unit_of_name(instance.group if instance.group else ""))


# REPORT

def table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(str(value)) for value in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def number(value, digits=0):
    return "-" if value is None else f"{value:,.{digits}f}"


def compare(name, found, expected, failures):
    difference = 100 * (found - expected) / expected if expected else 0.0
    if abs(difference) > 0.1:
        failures.append(f"{name}: {found:,.4f} against {expected:,.4f} ({difference:+.3f}%)")
    return difference


def main():
    parser = argparse.ArgumentParser(description="Standard-cell area and power of a netlist, by unit and by structure.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, nargs="+", help="cells, pads and macros")
    parser.add_argument("--power", help="sign-off's power/instances.tsv")
    parser.add_argument("--report", help="sign-off's report.json, whose cell area and power the totals must meet")
    parser.add_argument("--cells-by-unit", help="synthesis's cells_by_unit.txt, whose total area the total must meet")
    parser.add_argument("--title", default="Area and power")
    arguments = parser.parse_args()
    if not arguments.report and not arguments.cells_by_unit:
        parser.error("give --report or --cells-by-unit to check the totals against")
    if arguments.report and not arguments.power:
        parser.error("--report needs --power")

    try:
        cells = read_liberty(arguments.liberty)
        design = Design(read_netlist(arguments.netlist), cells)
        power = read_power(arguments.power) if arguments.power else None
        print(report(design, power, arguments))
    except (Failure, OSError) as error:
        print(f"area_power: {error}", file=sys.stderr)
        return 1
    return 0


def report(design, power, arguments):
    instances = design.instances
    failures = []
    mark_clock_network(design)
    shared = attribute_units(design)
    shared_cones, minority = attribute_structures(design)

    watts = {}
    if power is not None:
        missing = [name for name in instances if name not in power]
        if missing:
            raise Failure(f"{len(missing)} instances have no power line, as {missing[0]}")
        for name, instance in instances.items():
            if power[name][0] != instance.cell:
                raise Failure(f"{name} is {instance.cell} in the netlist and {power[name][0]} in the power file")
            watts[name] = power[name][1]
    milliwatts = lambda instance: 1e3 * watts.get(instance.name, 0.0)

    def area(instance):
        kind = design.kind(instance)
        return 0.0 if kind in ("pad", "macro", "filler") else design.cells[instance.cell].area

    lines = [arguments.title, "=" * len(arguments.title), ""]

    # BY UNIT
    units = collections.OrderedDict((label, collections.Counter()) for label, _ in UNITS)
    for instance in instances.values():
        row = units.setdefault(instance.unit, collections.Counter())
        register = design.kind(instance) == "register"
        row["cells"] += 1
        row["registers"] += register
        row["area"] += area(instance)
        row["flops_mw" if register else "logic_mw"] += milliwatts(instance)
        if design.kind(instance) in ("pad", "macro"):
            continue
        if instance.clock or design.kind(instance) == "gate":
            row["clock_mw"] += milliwatts(instance)
        elif not register:
            row["other_mw"] += milliwatts(instance)
    unaccounted = 0.0
    if power is not None:
        others = {name: entry for name, entry in power.items() if name not in instances}
        unaccounted = 1e3 * sum(total for cell, total in others.values())
        row = units.setdefault("Fillers and cells not in the netlist", collections.Counter())
        row["cells"] += len(others)
        row["logic_mw"] += unaccounted
        row["other_mw"] += unaccounted
    total = sum(units.values(), collections.Counter())

    header = ["Unit", "Cells", "Registers", "Area (um²)", "Area %"]
    if power is not None:
        header += ["Flops mW", "Logic mW", "Total mW"]
    rows = []
    for label, row in units.items():
        if not row["cells"]:
            continue
        line = [label, number(row["cells"]), number(row["registers"]), number(row["area"]),
                number(100 * row["area"] / total["area"], 1) if label not in ("Pads", "Macros") else "-"]
        if power is not None:
            line += [number(row["flops_mw"], 3), number(row["logic_mw"], 3), number(row["flops_mw"] + row["logic_mw"], 3)]
        rows.append(line)
    line = ["Total", number(total["cells"]), number(total["registers"]), number(total["area"]), "100.0"]
    if power is not None:
        line += [number(total["flops_mw"], 3), number(total["logic_mw"], 3), number(total["flops_mw"] + total["logic_mw"], 3)]
    rows.append(line)
    lines += ["By unit", "-------", "", table(header, rows), ""]
    lines.append(f"Added cells go to the unit of the cells that they drive. {shared:,} of them drive several units "
                 "or none and keep rows of their own. Pads and macros are outside the area.")
    lines.append("")

    # BY STRUCTURE
    structures = collections.defaultdict(collections.Counter)
    for instance in instances.values():
        label = structure_row(design, instance)
        row = structures[label]
        kind = design.kind(instance)
        if kind == "register" and instance.origin is None:
            twin = PLAIN_TWIN.get(instance.cell)
            plain = design.cells[twin].area if twin in design.cells else area(instance)
            row["registers"] += 1
            row["register_area"] += plain
            row["flops_mw"] += milliwatts(instance)
            if plain < area(instance):
                structures["Scan muxes (scan flop against its plain twin)"]["logic_area"] += area(instance) - plain
                structures["Scan muxes (scan flop against its plain twin)"]["logic"] += 1
        elif kind == "register":
            row["registers"] += 1
            row["register_area"] += area(instance)
            row["flops_mw"] += milliwatts(instance)
        else:
            row["logic"] += 1
            row["logic_area"] += area(instance)
            row["logic_mw"] += milliwatts(instance)
    if power is not None and unaccounted:
        structures["Fillers and cells not in the netlist"]["logic_mw"] += unaccounted
    header = ["Structure", "Registers", "Register um²", "Other cells", "Other um²", "Total um²", "Area %"]
    if power is not None:
        header += ["Flops mW", "Other mW", "Total mW"]
    rows = []
    ordered = sorted(structures.items(), key=lambda item: -(item[1]["register_area"] + item[1]["logic_area"]))
    for label, row in ordered:
        size = row["register_area"] + row["logic_area"]
        cells = "-" if label.startswith("Scan muxes") else number(row["logic"])
        line = [label, number(row["registers"]), number(row["register_area"]), cells,
                number(row["logic_area"]), number(size), number(100 * size / total["area"], 1)]
        if power is not None:
            line += [number(row["flops_mw"], 3), number(row["logic_mw"], 3), number(row["flops_mw"] + row["logic_mw"], 3)]
        rows.append(line)
    lines += ["By structure", "------------", "", table(header, rows), ""]
    lines.append(f"Scan flops count at their plain twin's area, and the difference is the scan mux row, whose "
                 f"power stays with the flops. {shared_cones:,} logic cells reach more than one register group at "
                 "the same depth and go to the group with most of the paths. For "
                 f"{len(minority):,} of them ({sum(area(instance) for instance in minority):,.0f} um²) that group "
                 "holds under half of the paths.")
    lines.append("")

    # ADDED BUFFERS
    added = collections.defaultdict(collections.Counter)
    for instance in instances.values():
        if instance.origin in ("Hold cells", "Repair buffers") and instance.pin_class:
            row = added[instance.origin, instance.pin_class]
            row["cells"] += 1
            row["area"] += area(instance)
            row["mw"] += milliwatts(instance)
    header = ["Added cells", "Pins reached first", "Cells", "Area (um²)"] + (["mW"] if power is not None else [])
    rows = []
    for (origin, kind), row in sorted(added.items(), key=lambda item: (item[0][0], -item[1]["area"])):
        rows.append([origin, kind, number(row["cells"]), number(row["area"])] + ([number(row["mw"], 3)] if power is not None else []))
    lines += ["Hold and repair cells by the pins they reach", "--------------------------------------------", "",
              table(header, rows), ""]

    served = collections.defaultdict(collections.Counter)
    for instance in instances.values():
        if instance.origin == "Repair buffers" and instance.pin_class == "data":
            row = served[structure_of_group(instance.group, unit_of_name(instance.group))]
            row["cells"] += 1
            row["area"] += area(instance)
    ranked = sorted(served.items(), key=lambda item: -item[1]["area"])
    rest = sum((row for _, row in ranked[10:]), collections.Counter())
    rows = [[label, number(row["cells"]), number(row["area"])] for label, row in ranked[:10]]
    if rest:
        rows.append([f"{len(ranked) - 10} other structures", number(rest["cells"]), number(rest["area"])])
    lines += ["Repair buffers on data paths, by the structure they feed", "", table(["Structure", "Cells", "Area (um²)"], rows), ""]

    # POWER GROUPS
    if power is not None:
        header = ["Unit", "Clock network mW", "Flops mW", "Logic mW", "Total mW", "Total %"]
        rows = []
        grand = total["flops_mw"] + total["logic_mw"]
        for label, row in units.items():
            if not row["cells"]:
                continue
            both = row["flops_mw"] + row["logic_mw"]
            if label in ("Pads", "Macros"):
                rows.append([label, "-", "-", "-", number(both, 3), number(100 * both / grand, 1)])
            else:
                rows.append([label, number(row["clock_mw"], 3), number(row["flops_mw"], 3), number(row["other_mw"], 3),
                             number(both, 3), number(100 * both / grand, 1)])
        rows.append(["Total", number(total["clock_mw"], 3), number(total["flops_mw"], 3), number(total["other_mw"], 3),
                     number(grand, 3), "100.0"])
        lines += ["Power by unit", "-------------", "", table(header, rows), ""]
        lines.append("The clock network is every cell between a clock port and a register's clock pin, clock gates "
                     "included, and the dummy loads of the tree. The flops' clock-pin power cannot be told apart: "
                     "the power file gives one figure an instance.")
        lines.append("")

    # TOTALS
    rows = []
    if arguments.report:
        with open(arguments.report) as handle:
            figures = json.load(handle)["figures"]
        expected_area = figures["cell_area_um2"]
        rows.append(["Standard-cell area (um²)", number(total["area"], 4), number(expected_area, 4),
                     f"{compare('cell area', total['area'], expected_area, failures):+.3f}"])
        found = {
            "power_mw": total["flops_mw"] + total["logic_mw"],
            "clock_power_mw": total["clock_mw"],
            "sequential_power_mw": sum(milliwatts(instance) for instance in instances.values()
                                       if design.kind(instance) == "register" and not instance.clock),
            "combinational_power_mw": total["other_mw"],
            "macro_power_mw": units["Macros"]["logic_mw"] + units["Macros"]["flops_mw"],
            "pad_power_mw": units["Pads"]["logic_mw"] + units["Pads"]["flops_mw"],
        }
        for key, value in found.items():
            difference = (compare("power", value, figures[key], failures) if key == "power_mw"
                          else 100 * (value - figures[key]) / figures[key])
            rows.append([key, number(value, 4), number(figures[key], 4), f"{difference:+.3f}"])
    if arguments.cells_by_unit:
        with open(arguments.cells_by_unit) as handle:
            found = re.search(r"^total\s+(\d+)\s+([\d.]+)\s*$", handle.read(), re.M)
        if not found:
            raise Failure(f"{arguments.cells_by_unit}: no total line")
        everything = total["area"] + sum(design.cells[instance.cell].area or 0.0 for instance in instances.values()
                                         if design.kind(instance) in ("pad", "macro"))
        rows.append(["Cells", number(len(instances)), number(int(found[1])),
                     f"{compare('cells', len(instances), int(found[1]), failures):+.3f}"])
        rows.append(["Area with pads and macros (um²)", number(everything, 1), number(float(found[2]), 1),
                     f"{compare('area with pads and macros', everything, float(found[2]), failures):+.3f}"])
    lines += ["Totals", "------", "", table(["Figure", "This table", "Reference", "Difference %"], rows), ""]
    if failures:
        raise Failure("totals differ by more than 0.1%: " + "; ".join(failures))
    return "\n".join(lines)


if __name__ == "__main__":
    sys.exit(main())
