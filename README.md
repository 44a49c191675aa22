# Hornsea-UBR

Hornsea-UBR is a four-channel DOCSIS 2.0 A-TDMA upstream burst receiver for a cable headend, built
as one flat chip (`hornsea_ubr`) in IHP SG13G2 for an 80-lead wire-bonded QFN. It takes each
channel's complex baseband at two samples a symbol from the down-converter, resamples every burst
to the modem's stored timing offset with a shared cubic Farrow interpolator, seeds a 12-tap T/2
equalizer with the modem's stored taps, trains it by LMS over the known preamble and returns the
payload to the MAC as 8-bit soft symbols, QPSK to 64-QAM. Adapted taps are written back to the
modem's profile. The core runs at 115 MHz at the slow corner. The chip has 86,316 cells after
synthesis (four lanes), twelve SRAM macros, 71 pads, memory BIST and eight scan chains.

![Routed layout of hornsea_ubr](doc/hornsea_ubr_layout.png)

The routed chip of the final flow run (runs/r07_signoff.rst), drawn without its supply straps: the
four tap-store rows north and south, the burst buffers on the west side, the keep-out at the
south-east corner.

**Status: signed off.** The clean build's sign-off run r07b (runs/r07_signoff.rst) gives
SIGNOFF PASS, with the pending list empty, and the project's own checks pass: scan shift through
all eight chains, the four-state reset simulation, memory-path margin (0.695 ns worst against
0.5) and the floorplan rules of the final layout. The first run of the same build (r07a) had
failed only DRC's pending row, which asked for its own removal. Both runs took place in a fresh
clone, where sign-off's lock check had nothing to compare; in the project's checkout the lock
check passes. Not run: the kit's extra DRC rules (off for a design of this size). The kit's antenna deck with
joins by a higher metal not counted as a driver found 0 markers on the final GDS (31 rules,
outside sign-off).

**RTL freeze.** The RTL is frozen at commit fc7239f ("Register the burst-buffer macros' inputs
inside their wrappers"): `LANES` = 4, 86,316 cells at synthesis (86,288 by sign-off's count), a
core of 2,449.44 um square (6.00 mm²) inside a die of 3,175.2 um square (10.08 mm²), set by 52%
utilization of the first full synthesis. From here on an RTL change names the report, review or
failing test that calls for it in its commit message.

## Targets and measured results

Measured on the clean build and its sign-off runs r07a and r07b (runs/r07_signoff.rst), unless
the last column says otherwise.

| Target | Bound | Measured | Where |
|---|---|---|---|
| Core clock 115 MHz, every mode, slow and fast corners | setup and hold slack at least 0 | worst setup +0.207 ns, worst hold +0.110 ns; 63 of 63 items | sign-off slack, r07 |
| Throughput, cycles per symbol per channel | at most 22.5 | 22.49 | bench workload run, r07 |
| Seed in the tap registers after the strobe | at most 13 cycles | 8 | bench workload run, r07 |
| BIST session | at most 6,000 cycles | 5,133; the netlist session passes | bench bist run; sign-off gatesim, r07 |
| Memory-path setup slack, func and bist | at least 0.5 ns | 0.695 ns (out of tap store A of channel 3) | `make memory-check`, r07 |
| Scan chains | 8 chains within 1% | 8 x 1,945 flops (0.00%); shift simulation passes | `make scan-check`, r07 |
| Core utilization at placement | 52% | 52.57% (54.45% after tree, repair and ECO) | floorplan check, r07 |
| Keep-out, pin sides, macro rows, layers | as planned | pass on the placed and the final layout | floorplan check, r07 |
| Static IR drop | at most 3% a rail | 0.64% on VDD, 0.47% on VSS, fed from the supply pads | sign-off ir, r07 |
| Cells | about 33,000 planned | 86,316 at synthesis (79,597 without buffers and ties by sign-off's count, against its ceiling of 99,000); the specification's size was corrected | synthesis, r01; sign-off size, r07 |
| Slew, capacitance, fanout | Liberty's limits | pass, 28 of 28 items | sign-off electrical, r07 |
| DRC and LVS | clean | 0 DRC markers (591 rules and the density deck); LVS 25 of 25 items | sign-off drc and lvs, r07 |
| Bench, coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | pass: mutants 26 of 30 and 14 of 20 | sign-off, r07 |
| Power, func workload at 115 MHz | recorded | 73.8 mW (typical corner) | sign-off power, r07 |

## Building

The project needs the machine's `signoff` command (the sign-off), the synthesis, place-and-route,
simulation and equivalence tools that [tools/README.rst](tools/README.rst) names with the steps
each one runs, OpenROAD and KLayout for pictures and the GDS merge, Python 3 with NumPy, and the
IHP SG13G2 kit in `$PDK_ROOT` with OpenROAD-flow-scripts' platform in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | The test command, which CI runs through `.ci/run`: the sign-off bench with coverage and mutants, the model's own tests and a check that the committed cases are what it generates, synthesis, floorplan and placement with the floorplan and scan checks, equivalence of the placed netlist to the RTL, and the early sign-off checks. |
| `make test` | The sign-off checks lock, design, bench, coverage and mutants alone (about ten minutes on eight cores). |
| `make signoff` | Every stage from a clean checkout to the GDS with seal ring and fill, the slew ECO included, and the hand-off views, then the full sign-off run and the project's own checks: scan shift through every chain, the four-state reset simulation, memory-path setup margin, and the floorplan rules on the final layout. About two and a half hours on eight cores, most of it in LVS. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. |
| `make views` | The hand-off views in `build/views/`: GDS, abstract LEF, Liberty at the slow and fast corners (each written in a session of its own), netlist, SPEF and the three SDC files. |
| `make model` | Regenerates `tests/cases/` from the reference model. |

Build results go to `build/`, which is never committed. The design is one flat level, so sign-off's
own timing is the flat timing of the chip.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `hornsea_ubr.sv` is the chip top |
| `tb/` | the self-checking top-level testbench (eleven runs) |
| `model/` | the bit-accurate reference model and the case generator |
| `tests/cases/` | generated bench cases, committed with their generator |
| `tests/netlist/` | the netlist testbenches of the scan and reset checks |
| `constraints/` | SDC by mode: `func`, `shift`, `bist` |
| `flow/` | floorplan, pad ring, power grid, scan, placement, clock tree, routing and finishing stages |
| `tools/` | tool-specific make include, synthesis script, equivalence job and tool notes |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits (the pending list, when an item is open) |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |
