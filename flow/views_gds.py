import re
import sys

import pya


def lef_view(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise ValueError(f"{path} has no SIZE")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        pins[name] = [tuple(float(value) for value in rect)
                      for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body)]
    return (float(size.group(1)), float(size.group(2))), pins


def main():
    (width, height), pins = lef_view(lef)
    layout = pya.Layout()
    layout.read(gds)

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        raise ValueError(f"top cells {tops}, expected [{top}]")
    cell = layout.top_cell()
    box = cell.dbbox()
    print(f"views: GDS top cell {top}, dbu {layout.dbu}, {layout.cells()} cells, {len(layout.layer_indexes())} layers")
    print(f"views: GDS extent {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")
    if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.width() - width) > 1e-3 or abs(box.height() - height) > 1e-3:
        raise ValueError(f"GDS extent {box} differs from the abstract's {width} x {height} um")

    # PIN LABELS
    # Every pin of the abstract needs a label of its name at the top level, inside one of its rectangles.
    labels = {}
    for index in layout.layer_indexes():
        for shape in cell.shapes(index).each():
            if shape.is_text():
                text = shape.dtext
                labels.setdefault(text.string, []).append((text.x, text.y, str(layout.get_info(index))))
    missing = []
    layers = {}
    for name, rects in pins.items():
        found = [layer for x, y, layer in labels.get(name, [])
                 if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rects)]
        if not found:
            missing.append(name)
        for layer in set(found):
            layers[layer] = layers.get(layer, 0) + 1
    print(f"views: GDS labels inside abstract pins {len(pins) - len(missing)} of {len(pins)}, by layer {layers}")
    if missing:
        raise ValueError(f"pins of the abstract without a label in the GDS: {' '.join(sorted(missing))}")


try:
    main()
except (OSError, RuntimeError, ValueError) as error:
    print(f"views: GDS read-back failed: {error}")
    sys.exit(1)
