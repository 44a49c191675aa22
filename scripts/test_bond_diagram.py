#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.dont_write_bytecode = True
import bond_diagram  # noqa: E402


def wire(name, lead, start, end):
    pad = {"name": name, "lead": lead, "supply": False}
    length = ((end[0] - start[0]) ** 2 + (end[1] - start[1]) ** 2) ** 0.5 / 1000.0
    return {"pad": pad, "edge": "east", "start": start, "end": end, "along": start[1], "kind": "lead",
            "length": length, "angle": bond_diagram.angle_to_normal("east", start, end)}


def main():
    limits = argparse.Namespace(max_length=4.5, max_angle=45.0, min_spacing=50.0)

    # Two wires whose leads are taken in the wrong order cross, and a third starts 30 um from its
    # neighbour.
    wires = [
        wire("a", 41, (1480.0, 0.0), (4600.0, 400.0)),
        wire("b", 42, (1480.0, 112.0), (4600.0, 0.0)),
        wire("c", 43, (1480.0, 142.0), (4600.0, 800.0)),
    ]
    failures, summary = bond_diagram.check(wires, limits)
    for line in failures:
        print(f"expected failure: {line}")
    missing = []
    if not any("a (lead 41) and b (lead 42) cross" in line for line in failures):
        missing.append("crossing")
    if not any("are 30 um apart" in line for line in failures):
        missing.append("spacing")

    # A wide fan breaks the angle and length limits.
    wide = [wire("d", 41, (1480.0, 0.0), (4600.0, 3800.0))]
    failures, _ = bond_diagram.check(wide, limits)
    for line in failures:
        print(f"expected failure: {line}")
    if not any("deg, limit 45.0 deg" in line for line in failures):
        missing.append("angle")
    if not any("mm long, limit 4.50 mm" in line for line in failures):
        missing.append("length")

    if missing:
        print(f"bond diagram test: FAIL, not caught: {', '.join(missing)}")
        return 1
    print("bond diagram test: 4 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
