# Hornsea-UBR

Hornsea-UBR is a four-channel DOCSIS 2.0 A-TDMA upstream burst receiver for a cable headend, built
as one flat chip (`hornsea_ubr`) in IHP SG13G2 for an 80-lead wire-bonded QFN. It takes each
channel's complex baseband at two samples a symbol from the down-converter, resamples every burst
to the modem's stored timing offset with a shared cubic Farrow interpolator, seeds a 12-tap T/2
equalizer with the modem's stored taps, trains it by LMS over the known preamble and returns the
payload to the MAC as 8-bit soft symbols, QPSK to 64-QAM. Adapted taps are written back to the
modem's profile. The core runs at 115 MHz at the slow corner. The chip has 86,794 cells after
synthesis (four lanes), twelve SRAM macros, 71 pads, memory BIST and eight scan chains.

![Routed layout of hornsea_ubr](doc/hornsea_ubr_layout.png)

The routed chip of the release run (runs/r15_release.rst), drawn without its supply straps: the
four tap-store rows north and south, the burst buffers on the west side, the keep-out at the
south-east corner.

**Release 1.0.** Commit b41d4ff is release 1.0. Its release run r15 (runs/r15_release.rst) was
`make signoff SIGNOFF_FLAGS=--record` in a fresh checkout placed beside the locked limits, so that
the lock was compared. It rebuilt every stage to the GDS with seal ring and fill and the hand-off
views, and sign-off gave SIGNOFF PASS: 29 checks passed, and frozen, rebuilt, levels, faults and
record had nothing to judge. The project's own checks passed on the same build: scan shift and
capture through all eight chains, the four-state reset simulation, memory-path margin (0.791 ns
worst against 0.5), the floorplan rules of the final layout, the read-back of the views, and the
pad list, bond diagram and scan chain table, which were written again from the final layout and
equal the committed ones. The outline (die area at most 10,081,896 um²) is among the locked goals.

**RTL freeze.** The RTL was frozen at commit fc7239f: `LANES` = 4, a core of 2,449.44 um square
(6.00 mm²) inside a die of 3,175.2 um square (10.08 mm²). Two changes followed, each named in its
commit with the test or report that called for it: a profile commit in a burst's last cycle now
cancels the keep rule (bench run keep; design review D9), and the scheduler's descriptor register
loads only valid FIFO words (equivalence with the RTL's unknowns free; D10). Synthesis gives
86,794 cells, against 86,316 at the freeze.

## Targets and measured results

Measured on the release build and its sign-off run r15 (runs/r15_release.rst), unless the last
column names another run.

| Target | Bound | Measured | Where |
|---|---|---|---|
| Core clock 115 MHz, every mode, slow and fast corners | setup and hold slack at least 0 | worst setup +0.442 ns, worst hold +0.096 ns; 63 of 63 items | sign-off slack, r15 |
| Throughput, cycles per symbol per channel | at most 22.5 | 22.49; lanes busy 99.0% of the workload, buffers far from full (r12) | bench workload run, r15 |
| Seed in the tap registers after the strobe | at most 13 cycles | 8 | bench workload run, r15 |
| BIST session | at most 6,000 cycles | 5,133; the netlist session passes | bench bist run; sign-off gatesim, r15 |
| Memory-path setup slack, func and bist | at least 0.5 ns | 0.791 ns | `make memory-check`, r15 |
| Scan chains | 8 chains within 1% | 8 x 1,945 flops (0.00%); shift and capture simulation passes | `make scan-check`, r15 |
| Core utilization at placement | 52% | 52.50% (54.13% after tree, repair and ECO) | floorplan check, r15 |
| Keep-out, pin sides, macro rows, layers | as planned | pass on the placed and the final layout | floorplan check, r15 |
| Die area | at most 10,081,896 um² | 10,081,895 um² (3,175.2 um square) | sign-off goals, r15 |
| Static IR drop | at most 3% a rail | 0.77% on VDD, 0.57% on VSS, fed from the supply pads | sign-off ir, r15 |
| Cells | about 33,000 planned | 86,794 at synthesis (79,638 without buffers and ties by sign-off's count, against its ceiling of 99,000); the specification's size was corrected | synthesis; sign-off size, r15 |
| Slew, capacitance, fanout | Liberty's limits | pass, 28 of 28 items | sign-off electrical, r15 |
| DRC and LVS | clean | 0 markers (591 rules and the density deck); LVS 25 of 25 items | sign-off drc and lvs, r15 |
| Bench, coverage, mutants | 90% lines and branches; 85% and 70% of the mutants | pass: mutants 27 of 30 and 14 of 20 | sign-off, r15 |
| Power, func workload at 115 MHz | recorded | 75.8 mW (typical corner) | sign-off power, r15 |
| Flow timing against sign-off, every mode and corner | within 50 ps | within 1 ps in ten of twelve scenes; shift setup 56 ps (slow) and 20 ps (fast) more pessimistic in the flow, explained in r08 | flow report and sign-off, r08, r15 |
| Global-route overflow, routing violations | none | 0 tracks over before each detailed route; 0 violations | routing stage, r09, r15 |

## Closed and open in release 1.0

Closed in this release: the flow's timing agrees with sign-off within 1 ps in ten of twelve
scenes (r08), global routing has no
overflow (r09), the hold buffers on scan paths are gone (5,031 hold cells to 1,219, r10),
equivalence runs with the RTL's unknowns free (r11), the keep rule and soft reset into a profile
write are driven from the pins and the keep fault they found is fixed (r12), the netlist scan check
captures and compares every macro read register (r13), and the pad list, bond diagram, test-mode
map and view read-back are in place (r14, r16).

Open, noticed or not checked, each with its record:

- The kit's extra DRC rules are off for a design of this size (`decks.extra_rules = false`), so
  fill-to-fill spacing and minimum fill width are held only by the fill script's construction and
  one clip. Outside sign-off, the kit's antenna deck with joins by a higher metal not counted as a
  driver found 0 markers on the release GDS (31 rules, about an hour).
- Mutation survivors, each with its reason in r03, r06 and r12: two lost resets that are rewritten
  before use, one test-mode bypass bit of a read register (the RTL bench does not scan; the netlist
  scan check catches it), and six control mutants in write-back record matching, the SPI waiting
  slot, a beat counter bit and channel 3's seeding.
- The throughput margin is 0.01 cycles a symbol, set by the sample port's line rate; the lanes are
  busy 99% of the worst-case workload (r12).
- The keep and soft-reset sweeps of the bench depend on the cycle timing of the equalizer and the
  tap store, and must be checked again after any retiming (r12).
- The macros' read registers take the SRAM model's unknown output until a word is first written;
  every reader waits for its valid flag (r11, tools/README.rst).
- The flow's final timing reads the worst shift setup 56 ps (slow corner) and 20 ps (fast corner)
  below sign-off's, over the 50 ps that the flow is held to at the slow corner: the two timers
  credit clock reconvergence differently on a lockup-latch path with 16 ns of slack (r08). Every
  other scene agrees within 1 ps.
- The ground bounce on the east edge is an estimate (about 0.23 V for twenty outputs switching
  into 10 pF), not a simulation; the package outline behind the bond diagram is a generic one
  (doc/integration.rst, r16).
- Power rose from 73.8 mW (r07) to 75.8 mW, most of it in the clock network, which has 501 more
  tree buffers since the south strip and outer gaps were blocked (r10, r15).
- The view read-back compares the GDS by checksum, not by XOR, and the timing views are written in
  func mode only (r14).

## Building

The project needs the machine's `signoff` command (the sign-off), the synthesis, place-and-route,
simulation and equivalence tools that [tools/README.rst](tools/README.rst) names with the steps
each one runs, OpenROAD and KLayout for pictures, the final extraction and the GDS merge, OpenSTA
for the view read-back, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT` with
OpenROAD-flow-scripts' platform in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | The test command, which CI runs through `.ci/run`: the sign-off bench with coverage and mutants, the model's own tests and a check that the committed cases are what it generates, synthesis, floorplan and placement with the floorplan and scan checks, the bond diagram's own test, equivalence of the placed netlist to the RTL, and the early sign-off checks. |
| `make test` | The sign-off checks lock, design, bench, coverage and mutants alone (about ten minutes on eight cores). |
| `make signoff` | Every stage from a clean checkout to the GDS with seal ring and fill, the slew ECO included, and the hand-off views, then the full sign-off run and the project's own checks: scan shift and capture through every chain, the four-state reset simulation, memory-path setup margin, the floorplan rules on the final layout, the read-back of the views, and the pad list, bond diagram and scan chain table written again and compared with the committed ones, with the flow's final timing reports and the layout picture. About 70 minutes on eight cores (release run r15), most of it in LVS. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. |
| `make views` | The hand-off views in `build/views/`: GDS, abstract LEF, Liberty at the slow and fast corners (each written in a session of its own), netlist, SPEF and the three SDC files. |
| `make views-check` | Reads each view back: LEF and netlist in the router, Liberty and the netlist with its SPEF in OpenSTA, the GDS against the sign-off GDS by checksum. |
| `make area-power` | Standard-cell area and power of the final netlist by unit and by structure, from the Liberty and sign-off's power table, into `build/own/area_power.rst`; fails when its totals miss sign-off's cell area or power by more than 0.1% (r17). |
| `make pad-list`, `make bond-diagram`, `make scan-map` | Write the pad list, the bond diagram with its wire table, and the scan chain table into `doc/` from the final layout. |
| `make bench-probes` | The workload run with the bench's internal probes, which print the headroom figures. |
| `make model` | Regenerates `tests/cases/` from the reference model. |

Build results go to `build/`, which is never committed. The design is one flat level, so sign-off's
own timing is the flat timing of the chip.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `hornsea_ubr.sv` is the chip top |
| `tb/` | the self-checking top-level testbench (twelve runs) and its internal probes |
| `model/` | the bit-accurate reference model and the case generator |
| `tests/cases/` | generated bench cases, committed with their generator |
| `tests/netlist/` | the netlist testbenches of the scan and reset checks |
| `constraints/` | SDC by mode: `func`, `shift`, `bist` |
| `flow/` | floorplan, pad ring, power grid, scan, placement, clock tree, routing, ECO, finishing and view stages |
| `tools/` | tool-specific make include, synthesis script, equivalence job and tool notes |
| `scripts/` | the project's own checks and the pad list, bond diagram and scan table generators |
| `signoff/` | sign-off configuration and the locked limits (the pending list, when an item is open) |
| `doc/` | specification, interface, integration notes, design review, and the generated pad list, bond diagram and scan chain table |
| `runs/` | the table of runs and a record of each run that decided something |
