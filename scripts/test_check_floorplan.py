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
    # cluster of one inverter whose input is wired to the flop, so no spare is free to reach.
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


def spares_def(settings):
    # Four clusters of the settings' mix: spare_001 lacks the XNOR2, so the cell beside it is
    # 317 um from the nearest one in spare_000 while every other kind is close; spare_002 has a
    # second single-drive NAND2 in place of its double-drive one and stands in a tap store's strip;
    # spare_003 stands in a burst buffer's strip, where the cell 205 um west of it is out of reach.
    dbu = 1000
    low = round(settings["core_margin"] * dbu)
    high = round((settings["core_margin"] + settings["core_side"]) * dbu)
    mix = settings["spare_mix"]
    without_xnor = {master: count for master, count in mix.items() if master != "sg13g2_xnor2_1"}
    weak_nand = {master: count for master, count in mix.items() if master != "sg13g2_nand2_2"}
    weak_nand["sg13g2_nand2_1"] += mix["sg13g2_nand2_2"]
    components = []
    for cluster, (x, y, masters) in enumerate([(100, 100, mix), (400, 100, without_xnor), (400, 600, weak_nand),
                                               (1000, 1000, mix)]):
        for master, count in masters.items():
            for index in range(count):
                components.append(f"- spare_{cluster:03d}_{master[len('sg13g2_'):]}_{index} {master} "
                                  f"+ FIXED ( {low + x * dbu} {low + y * dbu} ) N ;")
    components.append(f"- far_cell sg13g2_buf_1 + PLACED ( {low + 420 * dbu} {low + 100 * dbu} ) N ;")
    components.append(f"- band_cell sg13g2_buf_1 + PLACED ( {low + 794040} {low + 1000 * dbu} ) N ;")
    components.append(f"- tap {settings['tap_store_master']} + FIXED ( {low + 380 * dbu} {low + 620 * dbu} ) N ;")
    components.append(f"- buffer {settings['burst_buffer_master']} + FIXED ( {low + 700 * dbu} {low + 1030 * dbu} ) N ;")
    lines = [
        "VERSION 5.8 ;", "DESIGN hornsea_ubr ;", "UNITS DISTANCE MICRONS 1000 ;",
        f"DIEAREA ( 0 0 ) ( {high + low} {high + low} ) ;",
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
        "REGIONS 2 ;", f"- tap_pins ( {low + 380 * dbu} {low + 590 * dbu} ) ( {low + 800 * dbu} {low + 620 * dbu} ) ;",
        f"- buffer_pins ( {low + 700 * dbu} {low + 990 * dbu} ) ( {low + 1100 * dbu} {low + 1030 * dbu} ) ;",
        "END REGIONS",
        "END DESIGN",
    ]
    return "\n".join(lines) + "\n"


def run_check(text):
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "bad.def")
        with open(path, "w") as handle:
            handle.write(text)
        result = subprocess.run([sys.executable, os.path.join(HERE, "check_floorplan.py"),
                                 "--def", path, "--settings", SETTINGS], capture_output=True, text=True)
    print(result.stdout, end="")
    print(result.stderr, end="", file=sys.stderr)
    return result


def main():
    settings = check_floorplan.read_settings(SETTINGS)
    failed = False

    result = run_check(bad_def(settings))
    expected = ["keep-out: stray", "keep-out: Metal5 shape of VDD", "macros:", "pin sides: core_clk is on the north edge",
                "scan:", "utilization:", "spares: spare_000 does not hold the mix",
                "spares: spare_000_inv_1_0/A is not tied low", "spares: stray is inf um from the nearest unused",
                "spares: 5 um2 of spares and ties is outside", "spares: the layout has no wrapper strips"]
    missing = [text for text in expected if f"FAIL {text}" not in result.stdout]
    if result.returncode != 1 or missing:
        print(f"check_floorplan.py missed faults: {missing} (exit {result.returncode})")
        failed = True

    result = run_check(spares_def(settings))
    expected = ["spares: far_cell is 317.1 um from the nearest unused sg13g2_xnor2_1",
                "spares: band_cell is 205.0 um from the nearest unused sg13g2_inv_1",
                "spares: no nand2 of drive 2 or more in 1 clusters, first spare_002",
                "spares: spare_002 lies in the wrapper strip tap_pins"]
    missing = [text for text in expected if f"FAIL {text}" not in result.stdout]
    wrong = [line for line in result.stdout.splitlines()
             if line.startswith("FAIL spares: far_cell") and "sg13g2_xnor2_1" not in line
             or line.startswith("FAIL spares: spare_003 lies")]
    if result.returncode != 1 or missing or wrong:
        print(f"check_floorplan.py missed spare faults: {missing}, or failed kinds in reach: {wrong} "
              f"(exit {result.returncode})")
        failed = True

    if failed:
        return 1
    print("check_floorplan.py caught every fault of the bad floorplans")
    return 0


if __name__ == "__main__":
    sys.exit(main())
