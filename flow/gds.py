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
# Metal fill per layer: the clearance to drawn metal in um, from the kit's MFil and TMnFil rules,
# and the shapes placed with the space each keeps to other fill. Each size fills what the larger
# ones before it left, and the bars 1 um wide reach into the gaps between routes, where the 800 um
# windows of the core find most of their fill. Dense squares would take Metal5 over the kit's 60%
# global maximum, so on Metal4 and Metal5 the large squares stand wider apart. Every size and
# space is on the 5 nm grid.
SMALL_SHAPES = ((1.0, 4.58, 0.42), (4.58, 1.0, 0.42), (1.0, 2.0, 0.42), (2.0, 1.0, 0.42), (1.0, 1.0, 0.42))
DENSE_SHAPES = ((4.58, 4.58, 0.42),) + SMALL_SHAPES
SPARSE_SHAPES = ((4.0, 4.0, 1.2),) + SMALL_SHAPES
TOP_METAL_SHAPES = ((5.0, 5.0, 3.0),)
METAL_FILL = {
    "Metal1": (8, 0.42, DENSE_SHAPES),
    "Metal2": (10, 0.42, DENSE_SHAPES),
    "Metal3": (30, 0.42, DENSE_SHAPES),
    "Metal4": (50, 0.42, SPARSE_SHAPES),
    "Metal5": (67, 0.42, SPARSE_SHAPES),
    "TopMetal1": (126, 3.0, TOP_METAL_SHAPES),
    "TopMetal2": (134, 3.0, TOP_METAL_SHAPES),
}
FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
PIN_DATATYPE = 2
# Activ and GatPoly fill stays clear of every cell outline by the 1.1 um that the kit asks from
# drawn Activ, GatPoly, contacts and wells. The cells alone give 32% Activ and 14% GatPoly against
# the kit's global minimums of 35% and 15%, so the fill pairs a large Activ box with a wide GatPoly
# bar, 1.1 um apart.
ACTIV = 1
GATPOLY = 5
DEVICE_KEEPOUT = 1.1
ACTIV_FILL = (4.6, 4.8)
GATPOLY_FILL = (2.4, 4.8)
DEVICE_GAP = 1.1
DEVICE_SPACE = 1.0
# The macros' and pads' own metal is not read: the SRAMs, drawn on Metal1 to Metal4, are kept
# out of the fill of those layers whole, and the pad ring out of all fill, both with the
# layer's clearance.
MACRO_METALS = (8, 10, 30, 50)
SKIPPED = ("RM_IHPSG13*", "sg13g2_IOPad*", "sg13g2_Corner*", "sg13g2_Filler*", "bondpad*")
# The seal ring keeps this clearance to any fill.
SEAL_CLEARANCE = 5.0
# Fill is placed tile by tile, which keeps the regions small and fast to fill.
FILL_TILE = 200.0
GRID = 0.005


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


def place_fill(layout, top, area, patterns):
    # A pattern is a fill cell and its footprint, the fill grown by half the space on every side.
    # Footprints lie inside the area and never overlap, so the area is the free room shrunk by the
    # clearance less half the space. Room too narrow for any footprint is dropped first, since the
    # fill of tiny polygons takes most of the time, and what a pattern leaves goes to the next one.
    grid = um(layout, GRID)
    smallest = min(min(footprint.width(), footprint.height()) for _, footprint in patterns)
    opening = (smallest // 2 - 1) // grid * grid
    area = area.sized(-opening).sized(opening)
    tile = um(layout, FILL_TILE)
    bounds = area.bbox()
    for left in range(bounds.left // tile * tile, bounds.right, tile):
        for bottom in range(bounds.bottom // tile * tile, bounds.top, tile):
            room = area & pya.Region(pya.Box(left, bottom, left + tile, bottom + tile))
            for cell, footprint in patterns:
                if room.is_empty():
                    break
                partly = pya.Region()
                unfilled = pya.Region()
                top.fill_region(room, cell.cell_index(), footprint,
                                pya.Vector(footprint.width(), 0), pya.Vector(0, footprint.height()),
                                None, partly, pya.Vector(), unfilled, pya.Box())
                room = partly + unfilled


def add_fill(layout, top, inside, instances):
    # Every cell outline is a keep-out for device fill; the pad ring is a keep-out for all fill.
    outlines = pya.Region()
    pad_ring = pya.Region()
    macros = pya.Region()
    for name, outline in instances:
        outlines.insert(outline)
        if name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
            pad_ring.insert(outline)
        if name.startswith("RM_IHPSG13"):
            macros.insert(outline)
    outlines.merge()
    pad_ring.merge()
    macros.merge()

    for name, (layer, clearance, shapes) in METAL_FILL.items():
        margin = um(layout, clearance - min(space for _, _, space in shapes) / 2)
        blocked = pad_ring.dup()
        for datatype in (0, PIN_DATATYPE, NOFILL_DATATYPE):
            blocked += region_of(layout, top, layer, datatype, SKIPPED)
        if layer in MACRO_METALS:
            blocked += macros
        area = inside - blocked.sized(margin)
        patterns = []
        for index, (width, height, space) in enumerate(shapes):
            half = um(layout, space / 2)
            box = pya.Box(half, half, half + um(layout, width), half + um(layout, height))
            cell = fill_cell(layout, f"{top.name}_fill_{name}_{index}", [((layer, FILL_DATATYPE), box)])
            patterns.append((cell, box.enlarged(half, half)))
        place_fill(layout, top, area, patterns)
        print(f"fill {name}: {area.area() * layout.dbu ** 2 / 1e6:.2f} mm2 open, {time.time() - START:.0f} s")

    half = um(layout, DEVICE_SPACE / 2)
    margin = um(layout, DEVICE_GAP / 2)
    activ_x, activ_y = ACTIV_FILL
    poly_x, poly_y = GATPOLY_FILL
    poly_left = margin + um(layout, activ_x + DEVICE_GAP)
    cell = fill_cell(layout, f"{top.name}_fill_device", [
        ((ACTIV, FILL_DATATYPE), pya.Box(margin, half, margin + um(layout, activ_x), half + um(layout, activ_y))),
        ((GATPOLY, FILL_DATATYPE), pya.Box(poly_left, half, poly_left + um(layout, poly_x), half + um(layout, poly_y))),
    ])
    footprint = pya.Box(0, 0, poly_left + um(layout, poly_x) + margin, um(layout, max(activ_y, poly_y)) + 2 * half)
    area = inside - outlines.sized(um(layout, DEVICE_KEEPOUT) - min(margin, half))
    place_fill(layout, top, area, [(cell, footprint)])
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
