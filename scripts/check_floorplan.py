#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

import numpy

LOWER_METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLIES = ["VDD", "VSS", "IOVDD", "IOVSS"]
EDGES = ["west", "east", "north", "south"]
ORIENT_NAMES = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}

SETTINGS_DUMP = r"""
source [lindex $argv 0]
foreach name {core_side core_margin core_utilization_target core_utilization_tolerance
              keepout_size keepout_gap macro_halo bank_gap pair_band south_row_lift
              tap_store_master burst_buffer_master channel_pattern lockup_master first_stage_pattern
              scan_chains scan_balance_pct signal_layers clock_layers tech_lef bondpad_lef
              spare_tie_low spare_tie_high spare_tie_loads spare_reach spare_area_limits
              spare_drives} {
  puts "$name\t[set $name]"
}
foreach lef $cell_lefs {
  puts "cell_lef\t$lef"
}
foreach {master count} $spare_mix {
  puts "spare_mix\t$master $count"
}
foreach {supply master} $supply_pad_masters {
  puts "supply_master\t$supply $master"
}
foreach edge {west east north south} {
  foreach group $pad_groups($edge) {
    foreach pad [lindex $group 2] {
      puts "pad\t$edge $pad"
    }
  }
}
"""


def read_settings(path):
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=SETTINGS_DUMP, text=True,
                            capture_output=True)
    if result.returncode != 0:
        sys.exit(f"cannot read {path}: {result.stderr.strip()}")
    settings = {"cell_lef": [], "supply_master": {}, "pads": [], "spare_mix": {}}
    for line in result.stdout.splitlines():
        name, value = line.split("\t", 1)
        if name == "cell_lef":
            settings["cell_lef"].append(value)
        elif name == "spare_mix":
            master, count = value.split()
            settings["spare_mix"][master] = int(count)
        elif name == "supply_master":
            supply, master = value.split()
            settings["supply_master"][supply] = master
        elif name == "pad":
            edge, pad = value.split(" ", 1)
            settings["pads"].append((edge, pad))
        else:
            settings[name] = value
    for name in ["core_side", "core_margin", "core_utilization_target", "core_utilization_tolerance",
                 "keepout_size", "keepout_gap", "macro_halo", "bank_gap", "pair_band", "south_row_lift",
                 "scan_balance_pct", "spare_reach"]:
        settings[name] = float(settings[name])
    settings["scan_chains"] = int(settings["scan_chains"])
    settings["spare_tie_loads"] = int(settings["spare_tie_loads"])
    settings["spare_area_limits"] = [float(value) for value in settings["spare_area_limits"].split()]
    drives = settings["spare_drives"].split()
    settings["spare_drives"] = {function: int(drive) for function, drive in zip(drives[::2], drives[1::2])}
    return settings


def read_lefs(paths):
    masters = {}
    vias = {}
    widths = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([^;]+);", body)
            masters[match.group(1)] = {
                "width": float(size.group(1)), "height": float(size.group(2)),
                "class": kind.group(1).split() if kind else [],
                "pins": set(re.findall(r"^\s*PIN (\S+)", body, re.M)),
                "inputs": set(re.findall(r"^\s*PIN (\S+)\s*\n(?:(?!\s*END).*\n)*?\s*DIRECTION INPUT", body, re.M)),
                "outputs": set(re.findall(r"^\s*PIN (\S+)\s*\n(?:(?!\s*END).*\n)*?\s*DIRECTION OUTPUT", body, re.M)),
            }
        for match in re.finditer(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.S | re.M):
            vias[match.group(1)] = via_from_rects(re.findall(
                r"LAYER (\S+) ;\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", match.group(2)), 1000)
        for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", match.group(2), re.M)
            if width:
                widths[match.group(1)] = float(width.group(1))
    return masters, vias, widths


def via_from_rects(rects, scale):
    layers = {}
    for layer, x1, y1, x2, y2 in rects:
        box = [round(float(v) * scale) for v in (x1, y1, x2, y2)]
        old = layers.get(layer)
        layers[layer] = box if old is None else [min(old[0], box[0]), min(old[1], box[1]),
                                                 max(old[2], box[2]), max(old[3], box[3])]
    return layers


def function_and_drive(master):
    match = re.fullmatch(r"sg13g2_(\w+)_(\d+)", master)
    return (match.group(1), int(match.group(2))) if match else (master, 0)


def clean(name):
    return name.replace("\\", "")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def statements(body):
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement[1:].split()


class Design:
    def __init__(self, path, masters, lef_vias, widths):
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.masters = masters
        self.widths = widths
        self.components = {}
        for tokens in statements(section(text, "COMPONENTS")):
            name, master = clean(tokens[0]), tokens[1]
            place = [i for i, t in enumerate(tokens) if t in ("PLACED", "FIXED", "FIRM", "COVER")]
            location = None
            if place:
                i = place[0]
                location = (int(tokens[i + 2]), int(tokens[i + 3]), tokens[i + 5])
            self.components[name] = {"master": master, "location": location}
        self.vias = {}
        for name, layers in lef_vias.items():
            self.vias[name] = {layer: [v * self.dbu // 1000 for v in box] for layer, box in layers.items()}
        for tokens in statements(section(text, "VIAS")):
            self.vias[tokens[0]] = self.generated_via(tokens)
        self.blockages = re.findall(r"- (LAYER \S+|PLACEMENT)[^(]*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                    section(text, "BLOCKAGES"))
        self.rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
        self.regions = {}
        for tokens in statements(section(text, "REGIONS")):
            numbers = [int(token) for token in tokens[1:] if re.fullmatch(r"-?\d+", token)]
            self.regions[clean(tokens[0])] = [numbers[i:i + 4] for i in range(0, len(numbers) - 3, 4)]
        self.pins_of_net = {}
        self.net_of_pin = {}
        self.port_net = {}
        self.shapes = []
        for name in ("SPECIALNETS", "NETS"):
            for tokens in statements(section(text, name)):
                self.read_net(tokens, special=(name == "SPECIALNETS"))

    def generated_via(self, tokens):
        def values(key, count):
            i = tokens.index(key)
            return [int(v) for v in tokens[i + 1:i + 1 + count]]
        if "VIARULE" in tokens:
            cut_x, cut_y = values("CUTSIZE", 2)
            space_x, space_y = values("CUTSPACING", 2)
            enclosure = values("ENCLOSURE", 4)
            rows, columns = values("ROWCOL", 2) if "ROWCOL" in tokens else (1, 1)
            bottom, cut, top = tokens[tokens.index("LAYERS") + 1:tokens.index("LAYERS") + 4]
            half_x = (columns * cut_x + (columns - 1) * space_x) // 2
            half_y = (rows * cut_y + (rows - 1) * space_y) // 2
            return {
                bottom: [-half_x - enclosure[0], -half_y - enclosure[1], half_x + enclosure[0], half_y + enclosure[1]],
                top: [-half_x - enclosure[2], -half_y - enclosure[3], half_x + enclosure[2], half_y + enclosure[3]],
            }
        rects = []
        for i, token in enumerate(tokens):
            if token == "RECT":
                rects.append((tokens[i + 1], tokens[i + 3], tokens[i + 4], tokens[i + 7], tokens[i + 8]))
        return via_from_rects(rects, 1)

    def read_net(self, tokens, special):
        net = clean(tokens[0])
        pins = self.pins_of_net.setdefault(net, [])
        i = 1
        while i < len(tokens) and tokens[i] == "(":
            inst, pin = clean(tokens[i + 1]), tokens[i + 2]
            if inst == "PIN":
                self.port_net[pin.replace("\\", "")] = net
            elif inst != "*":
                pins.append((inst, pin))
                self.net_of_pin[(inst, pin)] = net
            i += 4
        layer = None
        width = 0
        point = None
        while i < len(tokens):
            token = tokens[i]
            if token in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW", "NOSHIELD"):
                layer = tokens[i + 1]
                i += 2
                if token == "SHIELD":
                    i += 1
                if special and i < len(tokens) and re.fullmatch(r"\d+", tokens[i]):
                    width = int(tokens[i])
                    i += 1
                else:
                    width = round(self.widths.get(layer, 0.2) * self.dbu)
                point = None
                continue
            if token == "+" and i + 1 < len(tokens) and tokens[i + 1] in ("SHAPE", "MASK", "STYLE"):
                i += 3
                continue
            if token == "RECT" and layer:
                # Both forms occur: RECT ( x1 y1 x2 y2 ) and RECT ( x1 y1 ) ( x2 y2 )
                offsets = []
                j = i + 1
                while len(offsets) < 4:
                    if re.fullmatch(r"-?\d+", tokens[j]):
                        offsets.append(int(tokens[j]))
                    j += 1
                while j < len(tokens) and tokens[j] == ")":
                    j += 1
                if point:
                    self.shapes.append((net, layer, [point[0] + offsets[0], point[1] + offsets[1],
                                                     point[0] + offsets[2], point[1] + offsets[3]]))
                i = j
                continue
            if token == "(" and layer:
                x = tokens[i + 1]
                y = tokens[i + 2]
                end = tokens.index(")", i)
                new_point = (point[0] if x == "*" else int(x), point[1] if y == "*" else int(y))
                if point is not None:
                    half = width // 2
                    self.shapes.append((net, layer, [min(point[0], new_point[0]) - half, min(point[1], new_point[1]) - half,
                                                     max(point[0], new_point[0]) + half, max(point[1], new_point[1]) + half]))
                point = new_point
                i = end + 1
                continue
            if layer and point and token in self.vias:
                for via_layer, box in self.vias[token].items():
                    self.shapes.append((net, via_layer, [point[0] + box[0], point[1] + box[1],
                                                         point[0] + box[2], point[1] + box[3]]))
                i += 1
                continue
            i += 1

    def box(self, name):
        component = self.components[name]
        master = self.masters[component["master"]]
        x, y, orient = component["location"]
        width = round(master["width"] * self.dbu)
        height = round(master["height"] * self.dbu)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return [x, y, x + width, y + height]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def layer_range(text):
    low, high = text.split("-")
    return low, high


class Checker:
    def __init__(self, design, settings):
        self.design = design
        self.settings = settings
        self.failures = []
        self.final = False
        self.eco = False
        dbu = design.dbu
        low = settings["core_margin"]
        high = low + settings["core_side"]
        self.core = [round(low * dbu), round(low * dbu), round(high * dbu), round(high * dbu)]
        size = round(settings["keepout_size"] * dbu)
        self.keepout = [self.core[2] - size, self.core[1], self.core[2], self.core[1] + size]

    def fail(self, check, message):
        self.failures.append(f"{check}: {message}")

    def um(self, value):
        return value / self.design.dbu

    def placed(self):
        for name, component in self.design.components.items():
            if component["location"] is not None:
                yield name, component

    def of_master(self, master):
        return sorted(name for name, component in self.placed() if component["master"] == master)

    def pad_of_port(self, port):
        net = self.design.port_net.get(port)
        for inst, pin in self.design.pins_of_net.get(net, []):
            if pin == "pad" and "PAD" in self.design.masters[self.design.components[inst]["master"]]["class"]:
                return inst
        return None

    def check_utilization(self):
        area = 0
        for name, component in self.placed():
            master = self.design.masters[component["master"]]
            kind = master["class"]
            if kind[:1] == ["BLOCK"] or (kind[:1] == ["CORE"] and "SPACER" not in kind
                                          and not re.search(r"fill|decap", component["master"])):
                box = self.design.box(name)
                area += (box[2] - box[0]) * (box[3] - box[1])
        core_area = (self.core[2] - self.core[0]) * (self.core[3] - self.core[1])
        utilization = 100.0 * area / core_area
        target = self.settings["core_utilization_target"]
        tolerance = self.settings["core_utilization_tolerance"]
        print(f"utilization {utilization:.2f}% of a {self.um(self.core[2] - self.core[0]):.2f} um core "
              f"(target {target}% +- {tolerance})")
        # The outline is sized for the target at placement. The clock tree and repair add cells later,
        # so a finished layout only reports its figure.
        if abs(utilization - target) > tolerance and not self.final:
            self.fail("utilization", f"{utilization:.2f}% is outside {target}% +- {tolerance}")

    def check_keepout(self):
        for name, component in self.placed():
            if overlaps(self.design.box(name), self.keepout):
                self.fail("keep-out", f"{name} ({component['master']}) lies in the keep-out")
        for net, layer, box in self.design.shapes:
            if layer in LOWER_METALS and overlaps(box, self.keepout):
                self.fail("keep-out", f"{layer} shape of {net} at ({self.um(box[0]):.2f}, {self.um(box[1]):.2f}) "
                                      f"lies in the keep-out")
        blocked = set()
        for kind, *coordinates in self.design.blockages:
            box = [int(v) for v in coordinates]
            if box[0] <= self.keepout[0] and box[1] <= self.keepout[1] and box[2] >= self.keepout[2] \
                    and box[3] >= self.keepout[3]:
                blocked.add(kind.replace("LAYER ", ""))
        for kind in ["PLACEMENT"] + LOWER_METALS:
            if kind not in blocked:
                self.fail("keep-out", f"no {kind.lower() if kind == 'PLACEMENT' else kind} blockage covers it")

    def edge_of(self, name):
        box = self.design.box(name)
        if box[2] <= self.core[0]:
            return "west"
        if box[0] >= self.core[2]:
            return "east"
        if box[1] >= self.core[3]:
            return "north"
        if box[3] <= self.core[1]:
            return "south"
        return "core"

    def check_pads(self):
        planned = {edge: {supply: 0 for supply in SUPPLIES} for edge in EDGES}
        for edge, pad in self.settings["pads"]:
            if pad in SUPPLIES:
                planned[edge][pad] += 1
                continue
            inst = self.pad_of_port(pad)
            if inst is None:
                self.fail("pin sides", f"{pad} has no placed pad")
            elif self.edge_of(inst) != edge:
                self.fail("pin sides", f"{pad} is on the {self.edge_of(inst)} edge, planned {edge}")
        pads = {edge: [] for edge in EDGES}
        for name, component in self.placed():
            master = component["master"]
            if "PAD" in self.design.masters[master]["class"] and master.startswith("sg13g2_IOPad"):
                edge = self.edge_of(name)
                if edge in pads:
                    box = self.design.box(name)
                    pads[edge].append((box[0], box[2], name) if edge in ("north", "south") else (box[1], box[3], name))
        for edge, spans in pads.items():
            spans.sort()
            for (_, end, name), (start, _, neighbour) in zip(spans, spans[1:]):
                if start <= end:
                    self.fail("pin sides", f"{name} abuts {neighbour} with no filler between")
        for supply, master in self.settings["supply_master"].items():
            found = {edge: 0 for edge in EDGES}
            for inst in self.of_master(master):
                edge = self.edge_of(inst)
                found[edge] = found.get(edge, 0) + 1
            for edge in EDGES:
                if found[edge] != planned[edge][supply]:
                    self.fail("pin sides", f"{found[edge]} {supply} pads on the {edge} edge, planned {planned[edge][supply]}")

    def check_macros(self):
        settings = self.settings
        dbu = self.design.dbu
        tap_store = self.of_master(settings["tap_store_master"])
        buffers = self.of_master(settings["burst_buffer_master"])
        if len(tap_store) != 8 or len(buffers) != 4:
            self.fail("macros", f"{len(tap_store)} tap-store and {len(buffers)} burst-buffer macros, expected 8 and 4")
            return
        rows = {}
        for name in tap_store:
            rows.setdefault(self.design.box(name)[1], []).append(name)
        if len(rows) != 4 or any(len(pair) != 2 for pair in rows.values()):
            self.fail("macros", f"tap-store macros stand in {len(rows)} rows, expected four rows of two")
            return
        orients = ["N", "FS", "N", "FS"]
        keepout_west = self.keepout[0]
        gap = round(settings["bank_gap"] * dbu)
        pattern = re.compile(settings["channel_pattern"], re.I)
        for index, y in enumerate(sorted(rows, reverse=True)):
            pair = sorted(rows[y], key=lambda name: self.design.box(name)[0])
            west, east = (self.design.box(name) for name in pair)
            for name in pair:
                orient = self.design.components[name]["location"][2]
                if orient != orients[index]:
                    self.fail("macros", f"{name} is {orient}, row {index} from the north must be {orients[index]}")
                match = pattern.search(name)
                if match and int(match.group(1)) != index:
                    self.fail("macros", f"{name} stands in row {index} from the north")
            if east[0] - west[2] != gap:
                self.fail("macros", f"banks of row {index} stand {self.um(east[0] - west[2]):.2f} um apart, "
                                    f"planned {settings['bank_gap']}")
            if index == 0 and west[3] != self.core[3]:
                self.fail("macros", "the north row does not meet the core's north edge")
            if index == 3:
                if west[1] - self.core[1] != round(settings["south_row_lift"] * dbu):
                    self.fail("macros", f"the south row stands {self.um(west[1] - self.core[1]):.2f} um above the core edge")
                if keepout_west - east[2] != round(settings["keepout_gap"] * dbu):
                    self.fail("macros", f"the south row ends {self.um(keepout_west - east[2]):.2f} um west of the keep-out")
            if index in (0, 2):
                below = sorted(rows, reverse=True)[index + 1]
                band = y - (below + (west[3] - west[1]))
                if band != round(settings["pair_band"] * dbu):
                    self.fail("macros", f"band of pair {index // 2} is {self.um(band):.2f} um, planned {settings['pair_band']}")
        centre = (self.core[0] + self.core[2]) / 2
        stack = sorted(buffers, key=lambda name: -self.design.box(name)[1])
        for index, name in enumerate(stack):
            box = self.design.box(name)
            orient = self.design.components[name]["location"][2]
            if orient != orients[index]:
                self.fail("macros", f"{name} is {orient}, burst buffer {index} from the north must be {orients[index]}")
            if (box[0] + box[2]) / 2 >= centre:
                self.fail("macros", f"{name} is not west of the centre")

    def check_layers(self):
        for name in ("signal_layers", "clock_layers"):
            for layer in layer_range(self.settings[name]):
                if layer not in LOWER_METALS:
                    self.fail("routing layers", f"{name} reaches {layer}")
        supplies = set(SUPPLIES)
        for net, layer, box in self.design.shapes:
            if net not in supplies and layer.startswith("Top"):
                self.fail("routing layers", f"signal net {net} is routed on {layer}")

    def source(self, net):
        while net is not None:
            found = None
            for inst, pin in self.design.pins_of_net.get(net, []):
                if pin in ("X", "Y", "Q", "p2c"):
                    found = (inst, self.design.components[inst]["master"])
            if found is None or not re.match(r"sg13g2_(buf|inv)_", found[1]):
                return found
            net = self.design.net_of_pin.get((found[0], "A"))
        return None

    def through_buffers(self, net):
        pending = [(net, 0)]
        seen = set()
        sinks = []
        while pending:
            current, inversions = pending.pop()
            if current is None or (current, inversions) in seen:
                continue
            seen.add((current, inversions))
            for inst, pin in self.design.pins_of_net.get(current, []):
                master = self.design.components[inst]["master"]
                if re.match(r"sg13g2_(buf|dlygate\w*|dlyb)_", master) and pin == "A":
                    pending.append((self.design.net_of_pin.get((inst, "X")), inversions))
                elif re.match(r"sg13g2_inv_", master) and pin == "A":
                    pending.append((self.design.net_of_pin.get((inst, "Y")), 1 - inversions))
                elif inversions == 0:
                    sinks.append((inst, master, pin))
        return sinks

    def check_scan(self):
        settings = self.settings
        flops = {name for name, component in self.design.components.items()
                 if {"SCD", "SCE"} <= self.design.masters[component["master"]]["pins"]}
        tails = {}
        for bit in range(settings["scan_chains"]):
            pad = self.pad_of_port(f"sym_data[{bit}]")
            net = self.design.net_of_pin.get((pad, "c2p")) if pad else None
            source = self.source(net)
            if source is None or not source[1].startswith("sg13g2_mux2_"):
                self.fail("scan", f"sym_data[{bit}] has no scan-output mux")
            else:
                tails[source[0]] = bit
        lengths = []
        covered = set()
        for bit in range(settings["scan_chains"]):
            pad = self.pad_of_port(f"sample_data[{bit}]")
            net = self.design.net_of_pin.get((pad, "p2c")) if pad else None
            length = 0
            ended = None
            last = None
            while net is not None:
                links = [(inst, master, pin) for inst, master, pin in self.through_buffers(net)
                         if (pin == "SCD" and inst in flops)
                         or (pin == "D" and master == settings["lockup_master"])
                         or (pin == "A1" and inst in tails)]
                if len(links) != 1:
                    self.fail("scan", f"chain {bit} forks or breaks at net {net} ({len(links)} scan loads)")
                    break
                inst, master, pin = links[0]
                if pin == "A1":
                    ended = tails[inst]
                    if last and re.search(settings["first_stage_pattern"], last):
                        self.fail("scan", f"chain {bit} ends on the synchronizer first stage {last}")
                    break
                if inst in covered:
                    self.fail("scan", f"chain {bit} runs into {inst} a second time")
                    break
                if pin == "SCD":
                    covered.add(inst)
                    length += 1
                    last = inst
                net = self.design.net_of_pin.get((inst, "Q"))
            if ended is None:
                self.fail("scan", f"chain {bit} does not reach a scan output")
            elif ended != bit:
                self.fail("scan", f"chain {bit} ends on sym_data[{ended}]")
            lengths.append(length)
        missing = len(flops) - len(covered)
        if missing:
            self.fail("scan", f"{missing} scan flops are on no chain")
        if lengths and max(lengths) > 0:
            spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
            print(f"scan chains: {lengths} flops, spread {spread:.2f}%")
            if spread > settings["scan_balance_pct"]:
                self.fail("scan", f"chain lengths differ by {spread:.2f}%, allowed {settings['scan_balance_pct']}%")
        enable_pad = self.pad_of_port("scan_en")
        enable = self.design.net_of_pin.get((enable_pad, "p2c")) if enable_pad else None
        reached = {inst for inst, master, pin in self.through_buffers(enable) if pin == "SCE"} if enable else set()
        loose = flops - reached
        if loose:
            self.fail("scan", f"{len(loose)} scan enables are not on scan_en's buffer tree, first {sorted(loose)[0]}")

    def check_spares(self):
        settings = self.settings
        mix = settings["spare_mix"]
        ties = {settings["spare_tie_low"]: "low", settings["spare_tie_high"]: "high"}
        clusters = {}
        for name, component in self.placed():
            match = re.match(r"(spare_\d+)_", name)
            if match:
                clusters.setdefault(match.group(1), []).append(name)
        if not clusters:
            self.fail("spares", "the layout has no spare cluster")
            return
        used = []
        free = {master: [] for master in mix}
        weak = {}
        spare_area = 0.0
        tie_area = 0.0
        for cluster, names in sorted(clusters.items()):
            counts = {}
            for name in names:
                master = self.design.components[name]["master"]
                size = self.design.masters[master]
                if master in ties:
                    tie_area += size["width"] * size["height"]
                else:
                    spare_area += size["width"] * size["height"]
                    counts[master] = counts.get(master, 0) + 1
            if counts != mix:
                self.fail("spares", f"{cluster} does not hold the mix of the settings")
            strongest = {}
            for master in counts:
                function, drive = function_and_drive(master)
                strongest[function] = max(strongest.get(function, 0), drive)
            for function, drive in settings["spare_drives"].items():
                if strongest.get(function, 0) < drive:
                    weak.setdefault(function, []).append(cluster)
            for name in names:
                master = self.design.components[name]["master"]
                pins = self.design.masters[master]
                if master in ties:
                    for pin in pins["outputs"]:
                        net = self.design.net_of_pin.get((name, pin))
                        loads = [inst for inst, _ in self.design.pins_of_net.get(net, []) if inst != name]
                        strangers = [inst for inst in loads if not inst.startswith(cluster + "_")]
                        if strangers and not self.eco:
                            self.fail("spares", f"tie {name} drives {strangers[0]} outside its cluster")
                        if len(loads) > settings["spare_tie_loads"]:
                            self.fail("spares", f"tie {name} has {len(loads)} loads")
                    continue
                driving = []
                for pin in pins["outputs"]:
                    net = self.design.net_of_pin.get((name, pin))
                    if net and len(self.design.pins_of_net.get(net, [])) > 1 or net in self.design.port_net.values():
                        driving.append(net)
                if driving:
                    used.append(name)
                    if not self.eco:
                        self.fail("spares", f"{name} drives {driving[0]}")
                    continue
                if master in free:
                    free[master].append(self.design.box(name))
                for pin in pins["inputs"]:
                    net = self.design.net_of_pin.get((name, pin))
                    if net is None:
                        self.fail("spares", f"{name}/{pin} is not tied")
                        continue
                    others = [inst for inst, _ in self.design.pins_of_net.get(net, []) if inst != name]
                    drivers = [inst for inst in others
                               if self.design.components.get(inst, {}).get("master") in ties]
                    want = "high" if pin == "RESET_B" else "low"
                    if (len(drivers) != 1 or not drivers[0].startswith(cluster + "_")
                            or ties[self.design.components[drivers[0]]["master"]] != want):
                        self.fail("spares", f"{name}/{pin} is not tied {want} by a tie of its cluster")
                    elif any(not inst.startswith(cluster + "_") for inst in others):
                        self.fail("spares", f"{name}/{pin} shares net {net} with cells outside its cluster")
        total = spare_area + tie_area
        low, high = settings["spare_area_limits"]
        print(f"spares: {len(clusters)} clusters, {len(used)} cells used; "
              f"{spare_area:.0f} um2 of spares and {tie_area:.0f} um2 of ties, {total:.0f} um2 "
              f"(limits {low:.0f} to {high:.0f})")
        if not low <= total <= high:
            self.fail("spares", f"{total:.0f} um2 of spares and ties is outside {low:.0f} to {high:.0f}")

        # drive
        required = ", ".join(f"{function} x{drive}" for function, drive in settings["spare_drives"].items())
        print(f"spares: every cluster holds at least {required}")
        for function, names in sorted(weak.items()):
            self.fail("spares", f"no {function} of drive {settings['spare_drives'][function]} or more "
                                f"in {len(names)} clusters, first {names[0]}")

        # wrapper strips
        # A strip is named after its macro. Clusters may stand in a burst buffer's strip, never in any
        # other, and a strip whose macro is not found counts as another.
        strips = [(region, box) for region, boxes in self.design.regions.items() for box in boxes]
        if not strips:
            self.fail("spares", "the layout has no wrapper strips to hold the clusters out of")
        buffer_master = settings["burst_buffer_master"]
        held = [(region, box) for region, box in strips
                if self.design.components.get(region[:-len("_pins")], {}).get("master") != buffer_master
                or not region.endswith("_pins")]
        for cluster, names in sorted(clusters.items()):
            boxes = [self.design.box(name) for name in names]
            outline = [min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)]
            inside = [region for region, box in held if overlaps(outline, box)]
            if inside:
                self.fail("spares", f"{cluster} lies in the wrapper strip {inside[0]}")
            elif any(overlaps(outline, box) for _, box in strips):
                print(f"spares: {cluster} stands in a burst-buffer strip")

        # reach of each kind
        # A standard cell is a placed core cell that has a function: fillers, decaps, antenna diodes,
        # ties and the spares themselves do not count. Its centre is measured to the nearest point of
        # the nearest unused spare of each kind.
        names = []
        centres = []
        for name, component in self.placed():
            master = self.design.masters[component["master"]]
            if (master["class"][:1] != ["CORE"] or len(master["class"]) > 1 or component["master"] in ties
                    or re.match(r"spare_\d+_", name)):
                continue
            box = self.design.box(name)
            names.append(name)
            centres.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        if not names:
            self.fail("spares", "the layout has no standard cell to measure the reach from")
            return
        x, y = numpy.array(centres, dtype=float).T
        limit = settings["spare_reach"]
        for master in sorted(mix):
            nearest = numpy.full(len(names), numpy.inf)
            for x1, y1, x2, y2 in free[master]:
                distance = numpy.maximum(0, numpy.maximum(x1 - x, x - x2)) + numpy.maximum(0, numpy.maximum(y1 - y, y - y2))
                numpy.minimum(nearest, distance, out=nearest)
            far = int(numpy.argmax(nearest))
            print(f"spares: {master}, {len(free[master])} unused, farthest {names[far]} at "
                  f"{self.um(nearest[far]):.1f} um (reach {limit:.0f} um)")
            if nearest[far] > limit * self.design.dbu:
                message = f"{names[far]} is {self.um(nearest[far]):.1f} um from the nearest unused {master}"
                if self.eco:
                    print(f"spares: after the ECO, {message}; not judged, since the ECO took spares")
                else:
                    self.fail("spares", message)

    def run(self):
        self.check_utilization()
        self.check_keepout()
        self.check_pads()
        self.check_macros()
        self.check_layers()
        self.check_scan()
        self.check_spares()
        for failure in self.failures:
            print(f"FAIL {failure}")
        print("floorplan check " + ("failed" if self.failures else "passed"))
        return 1 if self.failures else 0


def main():
    parser = argparse.ArgumentParser(description="Checks a placed DEF against the floorplan and scan settings.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--final", action="store_true", help="a finished layout: utilization is reported, not judged")
    parser.add_argument("--eco", action="store_true",
                        help="a layout after a metal-only change: used spares are listed, not failed")
    arguments = parser.parse_args()
    for path in (arguments.def_file, arguments.settings):
        if not os.path.exists(path):
            sys.exit(f"missing {path}")
    settings = read_settings(arguments.settings)
    masters, vias, widths = read_lefs([settings["tech_lef"], settings["bondpad_lef"]] + settings["cell_lef"])
    design = Design(arguments.def_file, masters, vias, widths)
    checker = Checker(design, settings)
    checker.final = arguments.final
    checker.eco = arguments.eco
    return checker.run()


if __name__ == "__main__":
    sys.exit(main())
