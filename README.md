# Hornsea-UBR

Hornsea-UBR is a four-channel DOCSIS 2.0 A-TDMA upstream burst receiver for a cable headend, built
as one flat chip (`hornsea_ubr`) in IHP SG13G2 for an 80-lead wire-bonded QFN. It takes each
channel's complex baseband at two samples a symbol from the down-converter, resamples every burst
to the modem's stored timing offset with a shared cubic Farrow interpolator, seeds a 12-tap T/2
equalizer with the modem's stored taps, trains it by LMS over the known preamble and returns the
payload to the MAC as 8-bit soft symbols, QPSK to 64-QAM. Adapted taps are written back to the
modem's profile. The core runs at 115 MHz at the slow corner. The chip has 86,124 cells after
synthesis (four lanes), twelve SRAM macros, 71 pads, memory BIST and eight scan chains.

![Routed layout of hornsea_ubr](doc/hornsea_ubr_layout.png)

The routed chip of the final flow run (runs/r04_layout.rst), drawn without its supply straps: the
four tap-store rows north and south, the burst buffers on the west side, the keep-out at the
south-east corner.

**Status: not signed off.** The bench, coverage, mutants, gate-level simulation (the BIST session
included), equivalence, crossings, timing in every mode at the slow and fast corners, the grid,
IR drop, routing and antennas pass sign-off on the routed chip. Open, each listed in
`signoff/pending`: four slew misses at the slow corner (fixed by the ECO stage, whose result is
not yet fed to finishing), DRC fill spacing, LVS on the mended GDS, and the memory-path margin
into the burst buffers (0.237 ns against 0.5). RTL freeze has not been declared.

## Targets and measured results

Measured on the final flow run of runs/r04_layout.rst and sign-off run r05 (runs/r05_signoff.rst)
unless the last column says otherwise.

| Target | Bound | Measured | Where |
|---|---|---|---|
| Core clock 115 MHz, every mode, slow and fast corners | setup and hold slack at least 0 | worst setup +0.094 ns, worst hold +0.089 ns; 63 of 63 items | sign-off slack, r05 |
| Throughput, cycles per symbol per channel | at most 22.5 | 22.47 | bench workload run (`make test`) |
| Seed in the tap registers after the strobe | at most 13 cycles | 8 | bench workload run |
| BIST session | at most 6,000 cycles | 5,133; the netlist session passes | bench bist run; sign-off gatesim, r05 |
| Memory-path setup slack, func | at least 0.5 ns | **0.237 ns** (burst buffer 3 inputs), open | `make memory-check`, r05 |
| Scan chains | 8 chains within 1% | 1,922 to 1,923 flops (0.05%); shift simulation passes | `make scan-check`, r05 |
| Core utilization at placement | 52% | 52.43% (54.55% after tree and repair) | floorplan check, r04 |
| Keep-out, pin sides, macro rows, layers | as planned | pass on the placed and the final layout | floorplan check, r04 |
| Static IR drop | at most 3% a rail | 0.64% on VDD, 0.48% on VSS, fed from the supply pads | sign-off ir, r05 |
| Cells | about 33,000 planned | 86,124 (specification corrected; sign-off ceiling 99,000) | synthesis, r01 |
| Slew, capacitance, fanout | Liberty's limits | **four pins over** at the slow corner, open | sign-off electrical, r05 |
| DRC and LVS | clean | **open**: fill spacing and fill density markers, 4 TM1.b; LVS not run on the mended GDS | sign-off drc and lvs, r05 |
| Power, func workload at 115 MHz | recorded | 74.0 mW | sign-off power, r05 |


## Building

The project needs the machine's `signoff` command (the sign-off), the synthesis, place-and-route,
simulation and equivalence tools that [tools/README.rst](tools/README.rst) names with the steps
each one runs, OpenROAD and KLayout for pictures and the GDS merge, Python 3 with NumPy, and the
IHP SG13G2 kit in `$PDK_ROOT` with OpenROAD-flow-scripts' platform in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | The test command, which CI runs through `.ci/run`: the sign-off bench with coverage and mutants, the model's own tests and a check that the committed cases are what it generates, synthesis, floorplan and placement with the floorplan and scan checks, equivalence of the placed netlist to the RTL, and the early sign-off checks. |
| `make test` | The sign-off checks lock, design, bench, coverage and mutants alone (about ten minutes on eight cores). |
| `make signoff` | Every stage from a clean checkout to the GDS with seal ring and fill, then the full sign-off run and the project's own checks: scan shift through every chain, the four-state reset simulation, memory-path setup margin, and the floorplan rules on the final layout. |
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
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |
