"""Draw a global-route congestion report over the die: macros in grey, keep-out hatched in blue,
each overflowing gcell in red (darker for more tracks over)."""
import argparse
import re
import struct
import sys
import zlib

import numpy


def read_def(path):
    units = 1000
    die = None
    components = []
    blockages = []
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = int(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        sys.exit("congestion_map: no DIEAREA in " + path)
    die = [int(value) / units for value in match.groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y in re.findall(
            r"- (\S+) (RM_IHPSG13_\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", section):
        components.append((master, int(x) / units, int(y) / units))
    if "\nBLOCKAGES" in text:
        section = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")]
        for box in re.findall(r"PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section):
            blockages.append([int(value) / units for value in box])
    return die, components, blockages


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_report(path):
    cells = []
    pattern = re.compile(r"capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n\s*bbox = "
                         r"\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    with open(path) as handle:
        for match in pattern.finditer(handle.read()):
            capacity, usage, over = (int(value) for value in match.groups()[:3])
            box = [float(value) for value in match.groups()[3:]]
            cells.append((over, box))
    return cells


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pixels", type=int, default=800)
    arguments = parser.parse_args()

    die, components, blockages = read_def(arguments.def_file)
    cells = read_report(arguments.report)
    sizes = read_sizes(arguments.lef)
    scale = arguments.pixels / (die[2] - die[0])
    size = arguments.pixels
    image = numpy.full((size, size, 3), 255, dtype=numpy.uint8)

    def fill(box, colour, grow=0):
        x0 = max(0, int((box[0] - die[0]) * scale) - grow)
        x1 = min(size, int((box[2] - die[0]) * scale) + 1 + grow)
        y0 = max(0, int((die[3] - box[3]) * scale) - grow)
        y1 = min(size, int((die[3] - box[1]) * scale) + 1 + grow)
        image[y0:y1, x0:x1] = colour

    for box in blockages:
        fill(box, (200, 215, 255))
    for master, x, y in components:
        outline = sizes.get(master)
        if outline:
            fill((x, y, x + outline[0], y + outline[1]), (170, 170, 170))
    worst = max([over for over, _ in cells], default=1)
    for over, box in cells:
        shade = int(200 * (1 - over / worst))
        fill(box, (220, shade, shade), grow=2)
    write_png(arguments.png, image)
    print(f"congestion map: {len(cells)} gcell edges over capacity, "
          f"{sum(over for over, _ in cells)} tracks over, written to {arguments.png}")


main()
