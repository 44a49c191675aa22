#!/usr/bin/env python3
import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pad_list  # noqa: E402

# PACKAGE OUTLINE, um from the package centre
BODY = 10000.0
LEAD_PITCH = 400.0
LEAD_WIDTH = 200.0
LEAD_TIP = 4500.0
LEAD_END = 5000.0
STITCH = 4600.0
EXPOSED_PAD = 7000.0
DOWN_BOND_REACH = 500.0
WIRE_DIAMETER = 25.0


def to_package(point, middle):
    return (point[0] - middle[0], point[1] - middle[1])


def lead_point(edge, offset, distance):
    return {"west": (-distance, -offset), "south": (offset, -distance),
            "east": (distance, offset), "north": (-offset, distance)}[edge]


def normal(edge):
    return {"west": (-1.0, 0.0), "south": (0.0, -1.0), "east": (1.0, 0.0), "north": (0.0, 1.0)}[edge]


def angle_to_normal(edge, start, end):
    nx, ny = normal(edge)
    dx, dy = end[0] - start[0], end[1] - start[1]
    outward = dx * nx + dy * ny
    sideways = abs(dx * ny - dy * nx)
    return math.degrees(math.atan2(sideways, outward))


def build_wires(result):
    middle = result["middle"]
    die_half = (result["die"][2] - result["die"][0]) / 2
    wires = []
    for pad in result["pads"]:
        start = to_package(pad["bond"], middle)
        wire = {"pad": pad, "edge": pad["edge"], "start": start, "along": pad["along"]}
        if "lead" in pad:
            wire["end"] = lead_point(pad["edge"], pad["lead_along"], STITCH)
            wire["kind"] = "lead"
        else:
            wire["kind"] = "down-bond"
        wires.append(wire)

    # A down-bond leaves in the mean direction of the wires beside it, so it crosses neither.
    for edge in pad_list.SIDES:
        on_edge = sorted((w for w in wires if w["edge"] == edge), key=lambda w: w["along"])
        for index, wire in enumerate(on_edge):
            if wire["kind"] != "down-bond":
                continue
            nx, ny = normal(edge)
            neighbours = [w for w in on_edge[index + 1:] if w["kind"] == "lead"][:1] + \
                         [w for w in reversed(on_edge[:index]) if w["kind"] == "lead"][:1]
            slopes = []
            for other in neighbours:
                dx, dy = other["end"][0] - other["start"][0], other["end"][1] - other["start"][1]
                outward = dx * nx + dy * ny
                slopes.append((dx * ny - dy * nx) / outward)
            slope = sum(slopes) / len(slopes) if slopes else 0.0
            reach = die_half + DOWN_BOND_REACH - abs(wire["start"][0] * nx + wire["start"][1] * ny)
            sx, sy = wire["start"]
            wire["end"] = (sx + reach * (nx + slope * ny), sy + reach * (ny - slope * nx))

    for wire in wires:
        wire["length"] = math.dist(wire["start"], wire["end"]) / 1000.0
        wire["angle"] = angle_to_normal(wire["edge"], wire["start"], wire["end"])
    return wires


def orientation(a, b, c):
    value = (b[0] - a[0]) * (c[1] - a[1]) - (b[1] - a[1]) * (c[0] - a[0])
    return (value > 0) - (value < 0)


def crossing(first, second):
    a, b, c, d = first["start"], first["end"], second["start"], second["end"]
    return (orientation(a, b, c) * orientation(a, b, d) < 0 and
            orientation(c, d, a) * orientation(c, d, b) < 0)


def point_to_segment(point, start, end):
    dx, dy = end[0] - start[0], end[1] - start[1]
    span = dx * dx + dy * dy
    t = 0.0 if span == 0 else max(0.0, min(1.0, ((point[0] - start[0]) * dx + (point[1] - start[1]) * dy) / span))
    return math.dist(point, (start[0] + t * dx, start[1] + t * dy))


def spacing(first, second):
    if crossing(first, second):
        return 0.0
    return min(point_to_segment(first["start"], second["start"], second["end"]),
               point_to_segment(first["end"], second["start"], second["end"]),
               point_to_segment(second["start"], first["start"], first["end"]),
               point_to_segment(second["end"], first["start"], first["end"]))


def check(wires, limits):
    failures = []
    longest = max(wires, key=lambda w: w["length"])
    widest = max(wires, key=lambda w: w["angle"])
    if longest["length"] > limits.max_length:
        failures.append(f"wire of {label(longest)} is {longest['length']:.2f} mm long, "
                        f"limit {limits.max_length:.2f} mm")
    if widest["angle"] > limits.max_angle:
        failures.append(f"wire of {label(widest)} leaves at {widest['angle']:.1f} deg, "
                        f"limit {limits.max_angle:.1f} deg")
    crossings = [(a, b) for i, a in enumerate(wires) for b in wires[i + 1:] if crossing(a, b)]
    for a, b in crossings:
        failures.append(f"wires of {label(a)} and {label(b)} cross")
    closest = None
    for edge in pad_list.SIDES:
        on_edge = sorted((w for w in wires if w["edge"] == edge), key=lambda w: w["along"])
        for a, b in zip(on_edge, on_edge[1:]):
            gap = spacing(a, b)
            a["next_gap"] = gap
            if closest is None or gap < closest[0]:
                closest = (gap, a, b)
            if gap < limits.min_spacing:
                failures.append(f"wires of {label(a)} and {label(b)} are {gap:.0f} um apart, "
                                f"limit {limits.min_spacing:.0f} um")
    summary = {"longest": longest, "widest": widest, "closest": closest, "crossings": len(crossings)}
    return failures, summary


def label(wire):
    pad = wire["pad"]
    where = f"lead {pad['lead']}" if "lead" in pad else f"{wire['edge']} down-bond"
    return f"{pad['name']} ({where})"


def write_table(result, wires, path, limits):
    wire_of = {id(wire["pad"]): wire for wire in wires}
    rows = []
    for edge, lead, pad in pad_list.rows_by_lead(result["pads"]):
        if pad is None:
            continue
        wire = wire_of[id(pad)]
        name = pad["name"] if pad["supply"] else f"``{pad['name']}``"
        gap = f"{wire['next_gap']:.0f}" if "next_gap" in wire else ""
        rows.append(("down-bond" if lead is None else str(lead), name, edge, f"{wire['length']:.2f}",
                     f"{wire['angle']:.1f}", gap))
    header = ("Lead", "Port or supply", "Edge", "Length (mm)", "Angle (deg)", "Gap to next (um)")
    lines = [".. Generated by scripts/bond_diagram.py (make bond-diagram) from the final layout's DEF,",
             f"   with limits {limits.max_length:.2f} mm, {limits.max_angle:.1f} deg and "
             f"{limits.min_spacing:.0f} um. Edit the generator, not this file.", ""]
    lines += pad_list.simple_table(header, rows)
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def draw(result, wires, path, size):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 1.0
    top = layout.create_cell("bond_diagram")
    styles = [
        ("body", 0x404040, 0xffffff, 1),
        ("exposed_pad", 0x909090, 0xe4e4e4, 0),
        ("leads", 0x8a5a00, 0xd9a441, 0),
        ("die", 0x3a5f8f, 0xc9d9ec, 0),
        ("pads", 0x6f6f6f, 0x9fb3c8, 0),
        ("bond_pads", 0x8a6d00, 0xf2cf3a, 0),
        ("wires", 0xb01010, 0xb01010, 0),
        ("down_bonds", 0x1040c0, 0x1040c0, 0),
        ("labels", 0x000000, 0x000000, 0),
    ]
    layers = {name: layout.layer(index + 1, 0) for index, (name, *_) in enumerate(styles)}
    shapes = {name: top.shapes(layer) for name, layer in layers.items()}

    half = BODY / 2
    shapes["body"].insert(db.DPath([db.DPoint(-half, -half), db.DPoint(half, -half), db.DPoint(half, half),
                                    db.DPoint(-half, half), db.DPoint(-half, -half)], 30))
    shapes["exposed_pad"].insert(db.DBox(-EXPOSED_PAD / 2, -EXPOSED_PAD / 2, EXPOSED_PAD / 2, EXPOSED_PAD / 2))

    offsets = pad_list.lead_offsets(LEAD_PITCH)
    text_height = 130.0
    names = {pad["lead"]: pad["name"] for pad in result["pads"] if "lead" in pad}
    for side_index, edge in enumerate(pad_list.SIDES):
        for index, offset in enumerate(offsets):
            tip = lead_point(edge, offset, LEAD_TIP)
            end = lead_point(edge, offset, LEAD_END)
            shapes["leads"].insert(db.DPath([db.DPoint(*tip), db.DPoint(*end)], LEAD_WIDTH))
            number = side_index * pad_list.LEADS_PER_SIDE + index + 1
            text = f"{number} {names.get(number, 'nc')}" if edge in ("west", "south") else \
                f"{names.get(number, 'nc')} {number}"
            anchor = lead_point(edge, offset, LEAD_END + 120)
            rotation = {"west": 0, "east": 0, "south": 1, "north": 1}[edge]
            halign = {"west": db.HAlign.HAlignRight, "east": db.HAlign.HAlignLeft,
                      "south": db.HAlign.HAlignRight, "north": db.HAlign.HAlignLeft}[edge]
            item = db.DText(text, db.DTrans(rotation, False, db.DVector(*anchor)))
            item.halign = halign
            item.valign = db.VAlign.VAlignCenter
            item.size = text_height
            shapes["labels"].insert(item)

    middle = result["middle"]
    die = [value - middle[index % 2] for index, value in enumerate(result["die"])]
    shapes["die"].insert(db.DBox(*die))
    for pad in result["pads"]:
        cx, cy = to_package(pad["centre"], middle)
        long_x = pad["edge"] in ("west", "east")
        width, height = (180.0, 80.0) if long_x else (80.0, 180.0)
        shapes["pads"].insert(db.DBox(cx - width / 2, cy - height / 2, cx + width / 2, cy + height / 2))
        bx, by = to_package(pad["bond"], middle)
        shapes["bond_pads"].insert(db.DBox(bx - 35, by - 35, bx + 35, by + 35))
    for wire in wires:
        layer = "wires" if wire["kind"] == "lead" else "down_bonds"
        shapes[layer].insert(db.DPath([db.DPoint(*wire["start"]), db.DPoint(*wire["end"])], WIRE_DIAMETER))
        if wire["kind"] == "down-bond":
            ex, ey = wire["end"]
            shapes[layer].insert(db.DBox(ex - 30, ey - 30, ex + 30, ey + 30))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", str(text_height))
    view.set_config("apply-text-trans", "true")
    view.set_config("text-font", "1")
    view.show_layout(layout, False)
    for index, (name, frame, fill, pattern) in enumerate(styles):
        node = lay.LayerPropertiesNode()
        node.source = f"{index + 1}/0@1"
        node.frame_color = frame
        node.fill_color = fill
        node.dither_pattern = pattern
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    margin = 1900.0
    box = db.DBox(-half - margin, -half - margin, half + margin, half + margin)
    view.save_image_with_options(path, size, size, 1, 1, 0, box, False)


def main():
    parser = argparse.ArgumentParser(description="Bond diagram of the die in an 80-lead QFN")
    parser.add_argument("--def", dest="def_path", default="build/pnr/6_final.def")
    parser.add_argument("--netlist", default="build/pnr/6_final.v")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--notes", default="doc/integration.rst")
    parser.add_argument("--max-length", type=float, default=4.5, help="longest wire, mm")
    parser.add_argument("--max-angle", type=float, default=45.0, help="largest angle to the edge normal, deg")
    parser.add_argument("--min-spacing", type=float, default=50.0, help="least gap between neighbouring wires, um")
    parser.add_argument("--png", help="picture to write")
    parser.add_argument("--table", help="reStructuredText wire table to write")
    parser.add_argument("--size", type=int, default=1400, help="picture side, pixels")
    args = parser.parse_args()

    for path in (args.def_path, args.netlist):
        if not os.path.isfile(path):
            print(f"bond diagram: no file {path}", file=sys.stderr)
            return 1
    try:
        result = pad_list.collect(args.def_path, args.netlist, args.settings, args.notes, LEAD_PITCH)
    except pad_list.PadError as error:
        for line in str(error).splitlines():
            print(f"bond diagram: FAIL {line}", file=sys.stderr)
        return 1

    wires = build_wires(result)
    failures, summary = check(wires, args)
    longest, widest, closest = summary["longest"], summary["widest"], summary["closest"]
    leads = sum(1 for wire in wires if wire["kind"] == "lead")
    print(f"bond diagram: {leads} wires to leads, {len(wires) - leads} down-bonds")
    print(f"bond diagram: longest {longest['length']:.2f} mm ({label(longest)}), "
          f"largest angle {widest['angle']:.1f} deg ({label(widest)})")
    if closest:
        print(f"bond diagram: least gap {closest[0]:.0f} um ({label(closest[1])} and {label(closest[2])})")
    print(f"bond diagram: {summary['crossings']} crossings")
    if failures:
        for line in failures:
            print(f"bond diagram: FAIL {line}", file=sys.stderr)
        return 1
    if args.table:
        write_table(result, wires, args.table, args)
        print(f"bond diagram: wrote {args.table}")
    if args.png:
        draw(result, wires, args.png, args.size)
        print(f"bond diagram: wrote {args.png} ({os.path.getsize(args.png)} bytes)")
    print("bond diagram: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
