#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys

SUPPLY_COUNT = {"VDD": 4, "VSS": 4, "IOVDD": 4, "IOVSS": 4}
MIN_SUPPLIES_PER_EDGE = 2
DOWN_BONDED = {"VSS", "IOVSS"}
LEADS_PER_SIDE = 20
BOND_PREFIX = "IO_BOND_"

# Leads run counter-clockwise seen from the top, lead 1 at the north end of the west side.
SIDES = ["west", "south", "east", "north"]

SETTINGS_DUMP = r"""
source [lindex $argv 0]
puts "bondpad_lef\t$bondpad_lef"
puts "bondpad_master\t$bondpad_master"
foreach lef $cell_lefs {
  puts "cell_lef\t$lef"
}
foreach {supply master} $supply_pad_masters {
  puts "supply_master\t$supply $master"
}
"""


class PadError(Exception):
    pass


def read_settings(path):
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=SETTINGS_DUMP, text=True,
                            capture_output=True)
    if result.returncode != 0:
        raise PadError(f"cannot read {path}: {result.stderr.strip()}")
    settings = {"cell_lef": [], "supply_master": {}}
    for line in result.stdout.splitlines():
        name, value = line.split("\t", 1)
        if name == "cell_lef":
            settings["cell_lef"].append(value)
        elif name == "supply_master":
            supply, master = value.split()
            settings["supply_master"][master] = supply
        else:
            settings[name] = value
    return settings


def read_masters(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([^;]+);", body)
            masters[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1).split() if kind else [],
                "pins": set(re.findall(r"^\s*PIN (\S+)", body, re.M)),
            }
    return masters


def read_ports(netlist, top):
    text = open(netlist).read()
    module = re.search(rf"^module {re.escape(top)}\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise PadError(f"{netlist} has no module {top}")
    ports = {}
    for direction, low_high, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);", module.group(1), re.M):
        for name in (n.strip() for n in names.split(",")):
            if low_high:
                first, last = (int(v) for v in low_high[1:-1].split(":"))
                for bit in range(min(first, last), max(first, last) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def def_statements(path, wanted):
    # Yields (section, statement) for the DEF sections named in wanted, one statement at a time.
    section = None
    parts = []
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if len(words) >= 2 and words[0] in wanted and words[-1] == ";":
                    section = words[0]
                elif words[:1] in (["DIEAREA"], ["UNITS"], ["DESIGN"]):
                    yield words[0], stripped
                continue
            if stripped == f"END {section}":
                section = None
                parts = []
                continue
            if stripped.startswith("- ") and parts:
                yield section, " ".join(parts)
                parts = []
            if parts or stripped.startswith("- "):
                parts.append(stripped)
            if stripped.endswith(";") and parts:
                yield section, " ".join(parts)
                parts = []


def connections(statement):
    head = statement.split(" + ", 1)[0]
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


def read_def(path, pad_masters, bondpad_master):
    layout = {"pads": {}, "bonds": {}, "pins": {}, "nets": {}}
    for section, statement in def_statements(path, {"COMPONENTS", "PINS", "NETS", "SPECIALNETS"}):
        if section == "UNITS":
            layout["dbu"] = int(statement.split()[3])
        elif section == "DESIGN":
            layout["design"] = statement.split()[1]
        elif section == "DIEAREA":
            values = [int(v) for v in re.findall(r"-?\d+", statement)]
            layout["die"] = (values[0], values[1], values[2], values[3])
        elif section == "COMPONENTS":
            words = statement.split()
            name, master = words[1], words[2]
            if master not in pad_masters and master != bondpad_master:
                continue
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if not place:
                raise PadError(f"pad {name} is not placed")
            entry = {"master": master, "origin": (int(place.group(1)), int(place.group(2))),
                     "orient": place.group(3)}
            layout["bonds" if master == bondpad_master else "pads"][name] = entry
        elif section == "PINS":
            words = statement.split()
            net = re.search(r"\+ NET (\S+)", statement)
            layout["pins"][words[1]] = net.group(1) if net else words[1]
        elif section in ("NETS", "SPECIALNETS"):
            if "( PIN " not in statement.split(" + ", 1)[0]:
                continue
            name = statement.split()[1]
            layout["nets"][name] = connections(statement)
    for key, keyword in (("dbu", "UNITS"), ("die", "DIEAREA")):
        if key not in layout:
            raise PadError(f"{path} has no {keyword} line")
    return layout


def footprint(master, orient):
    if orient in ("N", "S", "FN", "FS"):
        return master["width"], master["height"]
    return master["height"], master["width"]


def centre(entry, master, dbu):
    width, height = footprint(master, entry["orient"])
    return (entry["origin"][0] / dbu + width / 2, entry["origin"][1] / dbu + height / 2)


def edge_of(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def along(edge, point, middle):
    # Position along an edge in the direction in which its leads are numbered.
    x, y = point[0] - middle[0], point[1] - middle[1]
    return {"west": -y, "south": x, "east": y, "north": -x}[edge]


def lead_offsets(pitch):
    return [(index - (LEADS_PER_SIDE - 1) / 2) * pitch for index in range(LEADS_PER_SIDE)]


def assign_leads(positions, offsets):
    # Pads keep their order along the edge; among those assignments, take the one with the least
    # sum of squared offsets between bond pad and lead.
    count, leads = len(positions), len(offsets)
    if count > leads:
        raise PadError(f"{count} bonded pads for {leads} leads")
    inf = float("inf")
    cost = [[inf] * (leads + 1) for _ in range(count + 1)]
    cost[0] = [0.0] * (leads + 1)
    for pad in range(1, count + 1):
        for lead in range(pad, leads + 1):
            take = cost[pad - 1][lead - 1] + (positions[pad - 1] - offsets[lead - 1]) ** 2
            cost[pad][lead] = min(cost[pad][lead - 1], take)
    chosen = []
    lead = leads
    for pad in range(count, 0, -1):
        while cost[pad][lead] == cost[pad][lead - 1]:
            lead -= 1
        chosen.append(lead - 1)
        lead -= 1
    return chosen[::-1]


def read_edges(notes):
    # Signal edges as the Integration notes give them, section Pad list.
    text = open(notes).read()
    section = re.search(r"^Pad list\n=+\n(.*?)(?=^\S[^\n]*\n=+\n|\Z)", text, re.S | re.M)
    if not section:
        raise PadError(f"{notes} has no section Pad list")
    edges = {}
    for row in re.split(r"^\s*\* - ", section.group(1), flags=re.M)[1:]:
        cells = [cell.strip() for cell in re.split(r"^\s*- ", row, flags=re.M)]
        edge = cells[0].split()[0].lower() if cells[0] else ""
        if edge not in SIDES:
            continue
        for name, bits in re.findall(r"``([A-Za-z_]\w*)(\[\d+:\d+\])?``", " ".join(cells[1:2])):
            if bits:
                first, last = (int(v) for v in bits[1:-1].split(":"))
                for bit in range(min(first, last), max(first, last) + 1):
                    edges[f"{name}[{bit}]"] = edge
            else:
                edges[name] = edge
    if not edges:
        raise PadError(f"the Pad list of {notes} gives no signal edges")
    return edges


def collect(def_path, netlist, settings_path, notes, pitch):
    settings = read_settings(settings_path)
    masters = read_masters(settings["cell_lef"] + [settings["bondpad_lef"]])
    supply_of = settings["supply_master"]
    pad_masters = {name for name, master in masters.items()
                   if master["class"][:1] == ["PAD"] and ("pad" in master["pins"] or name in supply_of)}
    bondpad = settings["bondpad_master"]
    layout = read_def(def_path, pad_masters, bondpad)
    ports = read_ports(netlist, layout.get("design", "hornsea_ubr"))
    spec_edges = read_edges(notes)
    dbu = layout["dbu"]
    die = [v / dbu for v in layout["die"]]
    middle = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    errors = []

    port_of = {}
    bond_supply = {}
    supplies = set(supply_of.values())
    for net, pins in layout["nets"].items():
        port_names = [pin for inst, pin in pins if inst == "PIN"]
        for inst, pin in pins:
            if inst in layout["pads"] and pin == "pad":
                for port in port_names:
                    port_of.setdefault(inst, []).append(port)
            elif inst in layout["bonds"] and net in supplies:
                bond_supply[inst] = net

    pads = []
    for name, entry in sorted(layout["pads"].items()):
        master = masters[entry["master"]]
        pad = {"instance": name, "cell": entry["master"], "centre": centre(entry, master, dbu)}
        pad["edge"] = edge_of(pad["centre"], die)
        if entry["master"] in supply_of:
            pad["name"] = supply_of[entry["master"]]
            pad["supply"] = True
        elif port_of.get(name):
            if len(port_of[name]) > 1:
                errors.append(f"pad {name} serves more than one port: {', '.join(port_of[name])}")
            pad["name"] = port_of[name][0]
            pad["supply"] = False
        else:
            errors.append(f"pad {name} ({entry['master']}) has no port or supply")
            continue
        bond = layout["bonds"].get(BOND_PREFIX + name)
        if bond is None:
            errors.append(f"pad {name} has no bond pad {BOND_PREFIX}{name}")
            continue
        pad["bond"] = centre(bond, masters[bondpad], dbu)
        if pad["supply"] and bond_supply.get(BOND_PREFIX + name, pad["name"]) != pad["name"]:
            errors.append(f"bond pad of {name} is on {bond_supply[BOND_PREFIX + name]}, not {pad['name']}")
        if edge_of(pad["bond"], die) != pad["edge"]:
            errors.append(f"bond pad of {name} is not on the {pad['edge']} edge of its pad")
        pad["along"] = along(pad["edge"], pad["bond"], middle)
        pads.append(pad)

    served = {pad["name"]: pad for pad in pads if not pad["supply"]}
    for port in sorted(ports):
        if port not in served:
            errors.append(f"port {port} of the netlist has no pad")
    for pad in pads:
        if pad["supply"]:
            continue
        if pad["name"] not in ports:
            errors.append(f"pad {pad['instance']} serves {pad['name']}, which is no port of the netlist")
        expected = spec_edges.get(pad["name"])
        if expected is None:
            errors.append(f"port {pad['name']} has no edge in the Pad list of the integration notes")
        elif expected != pad["edge"]:
            errors.append(f"port {pad['name']} is on the {pad['edge']} edge, the specification gives {expected}")

    for supply, count in SUPPLY_COUNT.items():
        found = sum(1 for pad in pads if pad["supply"] and pad["name"] == supply)
        if found != count:
            errors.append(f"{found} {supply} pads, the specification gives {count}")
    for edge in SIDES:
        found = sum(1 for pad in pads if pad["supply"] and pad["edge"] == edge)
        if found < MIN_SUPPLIES_PER_EDGE:
            errors.append(f"{found} supply pads on the {edge} edge, at least {MIN_SUPPLIES_PER_EDGE} needed")

    offsets = lead_offsets(pitch)
    for side_index, edge in enumerate(SIDES):
        bonded = sorted((pad for pad in pads if pad["edge"] == edge and pad["name"] not in DOWN_BONDED),
                        key=lambda pad: pad["along"])
        try:
            chosen = assign_leads([pad["along"] for pad in bonded], offsets)
        except PadError as error:
            errors.append(f"{edge} edge: {error}")
            continue
        for pad, lead in zip(bonded, chosen):
            pad["lead"] = side_index * LEADS_PER_SIDE + lead + 1
            pad["lead_along"] = offsets[lead]

    if errors:
        raise PadError("\n".join(errors))
    return {"pads": pads, "die": die, "middle": middle, "design": layout.get("design", "")}


def rows_by_lead(pads):
    # Every lead in order, with each edge's down-bonded pads between the leads they sit between.
    rows = []
    for side_index, edge in enumerate(SIDES):
        on_edge = sorted((pad for pad in pads if pad["edge"] == edge), key=lambda pad: pad["along"])
        by_lead = {pad["lead"]: pad for pad in on_edge if "lead" in pad}
        next_pad = 0
        for lead in range(side_index * LEADS_PER_SIDE + 1, (side_index + 1) * LEADS_PER_SIDE + 1):
            if lead in by_lead:
                while on_edge[next_pad] is not by_lead[lead]:
                    rows.append((edge, None, on_edge[next_pad]))
                    next_pad += 1
                rows.append((edge, lead, by_lead[lead]))
                next_pad += 1
            else:
                rows.append((edge, lead, None))
        rows.extend((edge, None, pad) for pad in on_edge[next_pad:])
    return rows


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def point(value):
    return f"{value[0]:.1f}, {value[1]:.1f}"


def write_table(result, out, source):
    rows = []
    for edge, lead, pad in rows_by_lead(result["pads"]):
        if pad is None:
            rows.append((str(lead), "free", "", edge, "", ""))
            continue
        name = pad["name"] if pad["supply"] else f"``{pad['name']}``"
        rows.append(("down-bond" if lead is None else str(lead), name, pad["cell"], edge,
                     point(pad["centre"]), point(pad["bond"])))
    header = ("Lead", "Port or supply", "Pad cell", "Edge", "Pad centre (um)", "Bond-pad centre (um)")
    lines = [f".. Generated by scripts/pad_list.py (make pad-list) from {source}.",
             "   Edit the generator, not this file.", ""]
    lines += simple_table(header, rows)
    with open(out, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Lead-by-lead pad list from the final layout")
    parser.add_argument("--def", dest="def_path", default="build/pnr/6_final.def")
    parser.add_argument("--netlist", default="build/pnr/6_final.v")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--notes", default="doc/integration.rst")
    parser.add_argument("--lead-pitch", type=float, default=400.0, help="um")
    parser.add_argument("--out", help="reStructuredText table to write")
    args = parser.parse_args()

    for path in (args.def_path, args.netlist):
        try:
            open(path).close()
        except OSError as error:
            print(f"pad list: {error}", file=sys.stderr)
            return 1
    try:
        result = collect(args.def_path, args.netlist, args.settings, args.notes, args.lead_pitch)
    except PadError as error:
        for line in str(error).splitlines():
            print(f"pad list: FAIL {line}", file=sys.stderr)
        return 1

    pads = result["pads"]
    signals = sum(1 for pad in pads if not pad["supply"])
    leads = sum(1 for pad in pads if "lead" in pad)
    print(f"pad list: {len(pads)} pads, {signals} signals, {len(pads) - signals} supplies, "
          f"{leads} leads, {len(pads) - leads} down-bonds")
    if args.out:
        write_table(result, args.out, "the final layout's DEF")
        print(f"pad list: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
