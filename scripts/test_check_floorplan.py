#!/usr/bin/env python3
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.dont_write_bytecode = True
import check_floorplan  # noqa: E402

SETTINGS = os.path.join(HERE, "..", "flow", "settings.tcl")


def bad_def(settings):
    # A floorplan with one of each fault: a cell in the keep-out, a Metal5 strap through it, a
    # tap-store row turned the wrong way, a pad on the wrong edge, a broken scan chain, and a spare
    # cluster of one inverter whose input is wired to the flop, so no whole cluster is in reach.
    dbu = 1000
    low = round(settings["core_margin"] * dbu)
    high = round((settings["core_margin"] + settings["core_side"]) * dbu)
    die = high + low
    keepout_x = high - round(settings["keepout_size"] * dbu)
    tap = settings["tap_store_master"]
    buffer = settings["burst_buffer_master"]
    lines = [
        "VERSION 5.8 ;", "DESIGN hornsea_ubr ;", "UNITS DISTANCE MICRONS 1000 ;",
        f"DIEAREA ( 0 0 ) ( {die} {die} ) ;",
        f"ROW ROW_0 CoreSite {low} {low} N DO 10 BY 1 STEP 480 0 ;",
    ]
    components = []
    for channel in range(4):
        y = high - (channel + 1) * 400000
        for bank, x in (("a", low + 100000), ("b", low + 1100000)):
            components.append(f"- u_core.g_store\\[{channel}\\].u_sram_{bank}.u_macro {tap} + FIXED ( {x} {y} ) N ;")
        components.append(f"- u_core.g_ring\\[{channel}\\].u_sram.u_macro {buffer} + FIXED ( {low + 100000} {y + 200000} ) N ;")
    components.append(f"- stray sg13g2_buf_1 + PLACED ( {keepout_x + 1000} {low} ) N ;")
    components.append(f"- u_pad_core_clk sg13g2_IOPadIn + FIXED ( {low} {die - low + 40000} ) N ;")
    components.append(f"- flop sg13g2_sdfrbpq_1 + PLACED ( {low + 5000} {low} ) N ;")
    components.append(f"- spare_000_inv_1_0 sg13g2_inv_1 + FIXED ( {low + 40000} {low} ) N ;")
    lines += [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS"]
    lines += [
        "PINS 1 ;", "- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;", "END PINS",
        "SPECIALNETS 1 ;",
        f"- VDD ( * VDD ) + ROUTED Metal5 1600 + SHAPE STRIPE ( {low} {low + 100000} ) ( {high} * ) ;",
        "END SPECIALNETS",
        "NETS 2 ;", "- core_clk ( PIN core_clk ) ( u_pad_core_clk pad ) ;",
        "- stray_net ( flop D ) ( spare_000_inv_1_0 A ) ;", "END NETS",
        "END DESIGN",
    ]
    return "\n".join(lines) + "\n"


def main():
    settings = check_floorplan.read_settings(SETTINGS)
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "bad.def")
        with open(path, "w") as handle:
            handle.write(bad_def(settings))
        result = subprocess.run([sys.executable, os.path.join(HERE, "check_floorplan.py"),
                                 "--def", path, "--settings", SETTINGS], capture_output=True, text=True)
    print(result.stdout, end="")
    expected = ["keep-out: stray", "keep-out: Metal5 shape of VDD", "macros:", "pin sides: core_clk is on the north edge",
                "scan:", "utilization:", "spares: spare_000 does not hold the mix",
                "spares: spare_000_inv_1_0/A is not tied low", "spares: stray is inf um",
                "spares: 5 um2 of spares and ties is outside"]
    missing = [text for text in expected if f"FAIL {text}" not in result.stdout]
    if result.returncode != 1 or missing:
        print(f"check_floorplan.py missed faults: {missing} (exit {result.returncode})")
        return 1
    print("check_floorplan.py caught every fault of the bad floorplan")
    return 0


if __name__ == "__main__":
    sys.exit(main())
