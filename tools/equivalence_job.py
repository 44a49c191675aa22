import argparse
import json
import os
import shutil
import subprocess
import sys

KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
CELLS = f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
PADS = f"{KIT}/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"
MACROS = [
    f"{KIT}/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib",
    f"{KIT}/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib",
]

# Findings of the reference that leave a value open. The proof keeps golden_x free, so the netlist must agree
# whatever such a value holds, and these are only reported.
OPEN_VALUES = {"x", "z", "undriven", "full_case", "parallel_case"}


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def prepare(folder):
    inputs = os.path.join(folder, "in")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(inputs)

    # The kit marks its pads pad_cell, which makes them boxes whose outputs are free. The constants on
    # test_mode and scan_en would then stop at their pads, so a run-time copy reads the pads as buffers.
    pads = os.path.join(inputs, "sg13g2_io_buffers.lib")
    with open(PADS) as source, open(pads, "w") as copy:
        for line in source:
            if line.strip() not in ("pad_cell : true;", "is_pad : true;"):
                copy.write(line)
    return inputs, [CELLS, pads] + MACROS


def prove(folder, golden, top, liberty, clocks, settings, arguments):
    job = [
        "input_paths:",
        f"  - {quoted(golden)}",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(liberty)}",
        "mode: replace",
        f"clock: {quoted(clocks)}",
        "constants: {scan_en: 0, test_mode: 0}",
        "control_rule: off",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ] + settings
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder)
    if result.returncode != 0:
        print(f"equivalence_job: exit {result.returncode}, not proved equivalent (see {folder}/eqcheck.log)")
        sys.exit(result.returncode)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--wall", type=int, required=True)
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]
    sources = [os.path.abspath(path) for path in design["files"]]
    if not sources:
        sys.exit("equivalence_job: design.json lists no RTL files")

    # The checker refuses paths through a link and inputs in its own folder.
    work = os.path.realpath(arguments.work)

    # RTL TO SYNTHESIS
    folder = os.path.join(work, "rtl_synth")
    inputs, liberty = prepare(folder)
    shutil.copyfile(arguments.synth, os.path.join(inputs, "net.v"))
    shutil.copytree(arguments.stages, os.path.join(inputs, "stages"))

    reference = [
        "gatesyn", "ref", "--all-boxes", "--threads", str(arguments.threads), "--top", top,
        "-o", os.path.join(inputs, "ref.v"), "--findings", os.path.join(inputs, "ref.findings"),
    ]
    for library in liberty:
        reference += ["--lib", library]
    subprocess.run(reference + sources, check=True)

    with open(os.path.join(inputs, "ref.findings")) as handle:
        open_values = [line.strip() for line in handle if line.split()[:1] and line.split()[0] in OPEN_VALUES]
    for finding in open_values:
        print(f"equivalence_job: reference finding '{finding}', proved with golden_x free")

    settings = ["golden_x: free", "coarse_cells: true", "hints: ['in/stages']"]
    prove(folder, ["in/ref.v", "in/ref.v.boxes"], top, liberty, clocks, settings, arguments)
    boxes = os.path.join(inputs, "ref.v.boxes")

    # SYNTHESIS TO LAST NETLIST
    # Registers keep their names through placement, so the later netlist is proved against the synthesized
    # one, which is far quicker than a second proof against the RTL.
    if os.path.realpath(arguments.netlist) == os.path.realpath(arguments.synth):
        return
    folder = os.path.join(work, "synth_last")
    inputs, liberty = prepare(folder)
    shutil.copyfile(arguments.synth, os.path.join(inputs, "synth.v"))
    shutil.copyfile(arguments.netlist, os.path.join(inputs, "net.v"))
    shutil.copyfile(boxes, os.path.join(inputs, "ref.v.boxes"))
    prove(folder, ["in/synth.v", "in/ref.v.boxes"], top, liberty, clocks, ["golden_x: free"], arguments)


if __name__ == "__main__":
    main()
