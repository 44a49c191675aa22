import os
import sys
import time

import pya


PDK = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
REF = os.path.join(PDK, "libs.ref")

TECH_LEF = os.path.join(PLATFORM, "lef", "sg13g2_tech.lef")
CELL_LEFS = [
    os.path.join(REF, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(REF, "sg13g2_io", "lef", "sg13g2_io.lef"),
    os.path.join(REF, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
    os.path.join(REF, "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"),
    os.path.join(PLATFORM, "lef", "bondpad_70x70.lef"),
]
CELL_GDS = [
    os.path.join(REF, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(REF, "sg13g2_io", "gds", "sg13g2_io.gds"),
    os.path.join(REF, "sg13g2_sram", "gds", "RM_IHPSG13_1P_512x64_c2_bm_bist.gds"),
    os.path.join(REF, "sg13g2_sram", "gds", "RM_IHPSG13_1P_256x32_c2_bm_bist.gds"),
    os.path.join(PLATFORM, "gds", "bondpad_70x70.gds"),
]
LAYER_MAP = os.path.join(PLATFORM, "sg13g2.map")

# FILL
# Metal fill: large squares and their pitch, small squares for what the large ones leave and their
# pitch, and the clearance to drawn metal, in um. Squares stay under the kit's 5 um limit and at
# least 0.42 um from drawn metal, and the small ones reach between the routes in the core.
METAL_FILL = {
    "Metal1": (8, 4.0, 5.2, 1.0, 1.6, 0.5),
    "Metal2": (10, 4.0, 5.2, 1.0, 1.6, 0.5),
    "Metal3": (30, 4.0, 5.2, 1.0, 1.6, 0.5),
    "Metal4": (50, 4.0, 5.2, 1.0, 1.6, 0.5),
    "Metal5": (67, 4.0, 5.2, 1.0, 1.6, 0.5),
    "TopMetal1": (126, 5.0, 8.0, 5.0, 8.0, 3.0),
    "TopMetal2": (134, 5.0, 8.0, 5.0, 8.0, 3.0),
}
FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
PIN_DATATYPE = 2
# Activ and GatPoly fill stays clear of every cell, since a device layer may not cover one. The
# keep-out around the outlines covers the 1.1 um that the kit asks from drawn Activ, GatPoly,
# contacts and wells, with room for wells that reach past a cell's edge.
ACTIV = 1
GATPOLY = 5
DEVICE_CLEARANCE = 1.1
DEVICE_KEEPOUT = 2.0
# The macros' and pads' own metal is not read: the SRAMs, drawn on Metal1 to Metal4, are kept
# out of the fill of those layers whole, and the pad ring out of all fill.
MACRO_METALS = (8, 10, 30, 50)
SKIPPED = ("RM_IHPSG13*", "sg13g2_IOPad*", "sg13g2_Corner*", "sg13g2_Filler*", "bondpad*")
ACTIV_FILL = (4.0, 4.0)
GATPOLY_FILL = (1.2, 3.9)
DEVICE_FILL_PITCH = (7.4, 5.0)
# The seal ring keeps this clearance to any fill.
SEAL_CLEARANCE = 5.0


START = time.time()


def fail(message):
    print(f"error: {message}")
    sys.exit(1)


def um(layout, value):
    return int(round(value / layout.dbu))


def read_design(def_path):
    layout = pya.Layout()
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = LAYER_MAP
    config.lef_files = [TECH_LEF] + CELL_LEFS
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    layout.read(def_path, options)
    return layout


def merge_cells(layout, top):
    # The cells read from LEF are emptied and take their layout from the kit's GDS files.
    abstracts = set()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA") or "_VIA" in cell.name:
            continue
        abstracts.add(cell.name)
        cell.clear()
    for path in CELL_GDS:
        if not os.path.exists(path):
            fail(f"missing cell layout {path}")
        layout.read(path)
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            # The pad library has a cell that holds every pad; pruning it keeps the pads that the design uses.
            layout.prune_cell(cell.cell_index(), -1)
    empty = sorted(name for name in abstracts
                   if layout.has_cell(name) and layout.cell(name).is_empty())
    if empty:
        fail(f"cells without a layout: {' '.join(empty[:20])}")


def add_seal_ring(layout, top):
    library = pya.Library.library_by_name("SG13_dev")
    if library is None:
        fail("the kit's SG13_dev cell library is not loaded (klayout -n sg13g2, KLAYOUT_PATH)")
    declaration = library.layout().pcell_declaration("sealring")
    defaults = declaration.params_as_hash(declaration.get_parameters())
    edge = float("".join(ch for ch in str(defaults["edgeBox"].default) if ch in "0123456789."))
    die = top.dbbox()
    width = die.width() - 2 * edge
    height = die.height() - 2 * edge
    variant = layout.add_pcell_variant(library, declaration.id(), {"w": f"{width}u", "l": f"{height}u"})
    ring = layout.convert_cell_to_static(variant)
    layout.cell(ring).name = f"{top.name}_sealring"
    top.insert(pya.CellInstArray(ring, pya.Trans(pya.Vector(um(layout, die.left), um(layout, die.bottom)))))


def fill_cell(layout, name, shapes):
    cell = layout.create_cell(name)
    for (layer, datatype), box in shapes:
        cell.shapes(layout.layer(layer, datatype)).insert(box)
    return cell


def region_of(layout, top, layer, datatype, skipped=()):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    shapes = top.begin_shapes_rec(index)
    for pattern in skipped:
        shapes.unselect_cells(pattern)
    region = pya.Region(shapes)
    region.merge()
    return region


def fill(layout, top, area, cell, pitch_x, pitch_y):
    box = pya.Box(0, 0, um(layout, pitch_x), um(layout, pitch_y))
    top.fill_region(area, cell.cell_index(), box, pya.Point(0, 0), None, pya.Vector(), None, pya.Box())


def add_fill(layout, top, inside, instances):
    # Every cell outline is a keep-out for device fill; the pad ring is a keep-out for all fill.
    outlines = pya.Region()
    pad_ring = pya.Region()
    for name, outline in instances:
        outlines.insert(outline)
        if name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
            pad_ring.insert(outline)
    outlines.merge()
    pad_ring.merge()
    macros = pya.Region()
    for name, outline in instances:
        if name.startswith("RM_IHPSG13"):
            macros.insert(outline)
    macros.merge()

    usable = inside - pad_ring
    for name, (layer, size, pitch, small_size, small_pitch, clearance) in METAL_FILL.items():
        blocked = region_of(layout, top, layer, 0, SKIPPED) + region_of(layout, top, layer, PIN_DATATYPE, SKIPPED)
        blocked = blocked.sized(um(layout, clearance))
        blocked += region_of(layout, top, layer, NOFILL_DATATYPE, SKIPPED)
        area = usable - blocked
        if layer in MACRO_METALS:
            area -= macros.sized(um(layout, clearance))
        open_area = area.area()
        for suffix, square, step in (("large", size, pitch), ("small", small_size, small_pitch)):
            offset = um(layout, (step - square) / 2)
            box = pya.Box(offset, offset, offset + um(layout, square), offset + um(layout, square))
            cell = fill_cell(layout, f"{top.name}_fill_{name}_{suffix}", [((layer, FILL_DATATYPE), box)])
            fill(layout, top, area, cell, step, step)
            area -= region_of(layout, top, layer, FILL_DATATYPE).sized(um(layout, clearance))
        print(f"fill {name}: {open_area * layout.dbu ** 2 / 1e6:.2f} mm2 open, {time.time() - START:.0f} s")

    area = usable - outlines.sized(um(layout, DEVICE_KEEPOUT))
    margin = um(layout, DEVICE_CLEARANCE / 2)
    activ_x, activ_y = ACTIV_FILL
    poly_x, poly_y = GATPOLY_FILL
    poly_left = margin + um(layout, activ_x + DEVICE_CLEARANCE)
    cell = fill_cell(layout, f"{top.name}_fill_device", [
        ((ACTIV, FILL_DATATYPE),
         pya.Box(margin, margin, margin + um(layout, activ_x), margin + um(layout, activ_y))),
        ((GATPOLY, FILL_DATATYPE),
         pya.Box(poly_left, margin, poly_left + um(layout, poly_x), margin + um(layout, poly_y))),
    ])
    fill(layout, top, area, cell, *DEVICE_FILL_PITCH)
    print(f"fill Activ and GatPoly: {area.area() * layout.dbu ** 2 / 1e6:.2f} mm2 open, {time.time() - START:.0f} s")


def main():
    for name in ("def_file", "gds_file", "top"):
        if name not in globals():
            fail(f"missing -rd {name}=...")
    layout = read_design(def_file)
    if not layout.has_cell(top):
        fail(f"top cell {top} not in {def_file}")
    top_cell = layout.cell(top)
    merge_cells(layout, top_cell)

    instances = [(instance.cell.name, instance.bbox()) for instance in top_cell.each_inst()]
    add_seal_ring(layout, top_cell)
    inside = region_of(layout, top_cell, 39, 0).holes().sized(-um(layout, SEAL_CLEARANCE))
    if inside.is_empty():
        fail("the seal ring encloses nothing")
    add_fill(layout, top_cell, inside, instances)

    options = pya.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(gds_file, options)
    print(f"wrote {gds_file}")


main()
