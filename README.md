# Hornsea-UBR

Hornsea-UBR is a four-channel DOCSIS 2.0 A-TDMA upstream burst receiver for a cable headend, built
as one flat chip (`hornsea_ubr`) in IHP SG13G2 for an 80-lead wire-bonded QFN. It takes each
channel's complex baseband at two samples a symbol from the down-converter, resamples every burst
to the modem's stored timing offset with a shared cubic Farrow interpolator, seeds a 12-tap T/2
equalizer with the modem's stored taps, trains it by LMS over the known preamble and returns the
payload to the MAC as 8-bit soft symbols, QPSK to 64-QAM. Adapted taps are written back to the
modem's profile. The core runs at 115 MHz at the slow corner. The chip has 73,898 cells after
synthesis (four lanes), twelve SRAM macros, 71 pads, memory BIST and eight scan chains.

![Routed layout of hornsea_ubr](doc/hornsea_ubr_layout.png)

The routed chip of the release 1.1 run (runs/r19_release_1v1.rst), drawn without its supply
straps: the four tap-store rows north and south, the burst buffers on the west side, the keep-out
at the south-east corner.

**Release 1.1.** Commit f8bae6e is release 1.1. Its release run r19 (runs/r19_release_1v1.rst) was
`make signoff SIGNOFF_FLAGS=--record` in a fresh checkout placed beside the locked limits, so that
the lock was compared, and sign-off gave SIGNOFF PASS: 29 checks passed, and frozen, rebuilt,
levels, faults and record had nothing to judge. The project's own checks passed on the same build.
Release 1.1 keeps the function, pins, modes, clocks and targets of release 1.0 and recovers area
and power (records r17 to r19):

- Register banks that load only on an enable stand behind clock gates (415 at synthesis against
  108), the lanes form their complex product from three real products instead of four, and the
  seed beats go to the tap registers straight from the macros' read registers.
- Workload power fell from 75.8 to 35.7 mW (the 10% target asks for 68.2), and standard-cell
  area from 1,849,040 to 1,706,871 um², which misses the 15% target (1,571,700 um²); see the open
  list.
- The die is 3,144.96 um square (9.89 mm²) against 3,175.2 um (10.08 mm²).

**Release 1.0.** Commit b41d4ff is release 1.0, signed off by its release run r15
(runs/r15_release.rst) in the same way: SIGNOFF PASS with 29 checks passed and the project's own
checks passing. Its commit and records are unchanged; it was not rebuilt for release 1.1.

**RTL freeze.** The RTL of release 1.1 was frozen at commit 61b34ae: `LANES` = 4, 73,898 cells at
synthesis, a core of 2,419.2 um square (5.85 mm²) inside a die of 3,144.96 um square. The core
derived at 52% from that synthesis is 2,388.96 um; one floorplan grid step more was taken because
global routing overflowed along the tap-store bands at that size (r18). Release 1.0 was frozen at
commit fc7239f with a core of 2,449.44 um.

## Targets and measured results

Release 1.1 is measured on its release build and sign-off run r19, release 1.0 on r15, unless a
cell names another run.

| Target | Bound | Release 1.0 (r15) | Release 1.1 (r19) | Where |
|---|---|---|---|---|
| Core clock 115 MHz, every mode, slow and fast corners | setup and hold slack at least 0 | setup +0.442 ns, hold +0.096 ns; 63 of 63 items | setup +0.091 ns, hold +0.099 ns; 63 of 63 items | sign-off slack |
| Throughput, cycles per symbol per channel | at most 22.5 | 22.49 | 22.49; lanes busy 99.0% (r18) | bench workload run |
| Seed in the tap registers after the strobe | at most 13 cycles | 8 | 7 | bench workload run |
| BIST session | at most 6,000 cycles | 5,133; netlist session passes | 5,133; netlist session passes | bench bist run, sign-off gatesim |
| Memory-path setup slack, func and bist | at least 0.5 ns | 0.791 ns | 0.721 ns | `make memory-check` |
| Scan chains | 8 chains within 1% | 8 x 1,945 flops; shift and capture pass | 8 x 1,845 or 1,846 flops (0.05%); shift and capture pass | `make scan-check` |
| Core utilization at placement | 52% | 52.50% (54.13% final) | 51.12% (53.07% final) | floorplan check |
| Keep-out, pin sides, macro rows, layers | as planned | pass | pass | floorplan check |
| Die area | at most 10,081,896 um² | 10,081,895 um² | 9,890,773 um² | sign-off goals |
| Static IR drop | at most 3% a rail | 0.77% VDD, 0.57% VSS | 0.37% VDD, 0.27% VSS | sign-off ir |
| Standard-cell area, release 1.1 | at most 1,571,700 um² | 1,849,040 um² | 1,706,871 um², **missed** (open) | sign-off `cell_area_um2` |
| Workload power, typical corner, release 1.1 | at most 68.2 mW | 75.8 mW (clock 23.6) | 35.7 mW (clock 12.9) | sign-off power |
| Cells | about 33,000 planned | 86,794 at synthesis | 73,898 at synthesis (69,202 by sign-off's count, ceiling 99,000) | synthesis; sign-off size |
| Slew, capacitance, fanout | Liberty's limits | 28 of 28 items | 28 of 28 items | sign-off electrical |
| DRC and LVS | clean | 0 markers; LVS 25 of 25 | 0 markers; LVS 25 of 25 | sign-off drc and lvs |
| Bench, coverage, mutants | 90% lines and branches; 85% and 70% of the mutants | 97.5%, 96.8%; 27 of 30, 14 of 20 | 97.6%, 96.7%; 27 of 30, 16 of 20 | sign-off |
| Equivalence, compare points on random cycles only | no more than 1.0 | 656 of 49,014 | 418 of 46,635 | sign-off rtl |
| Flow timing against sign-off, every mode and corner | within 50 ps | ten of twelve scenes within 1 ps, shift setup 56 ps (r08) | every scene within 20 ps: func and bist within 1 ps, shift setup 3 ps (slow) and 20 ps (fast) | flow report and sign-off |
| Global-route overflow before detailed routing | none | 0 tracks; 0 routing violations | 16 tracks (10 at the first route), **missed** (open); 0 routing violations | routing stage |

## Closed and open in release 1.1

Closed in this release: workload power is 35.7 mW against the 68.2 mW asked (the clock
network 12.9 mW against 23.6), the die is smaller (9.89 mm² against 10.08) with every bond
wire inside the package limits (4.26 mm and 42.7 degrees at most, doc/bond_wires.rst), the lanes'
new product form rests fewer compare points on random cycles than 1.0 did, the flow's final timing
agrees with sign-off within 20 ps in every scene (the 56 ps shift-setup difference of release 1.0,
r08, is now 3 ps), and a 1.0 fault in the profile's burst count (design review E5) no longer occurs
with the shorter seed path.

Open, noticed or not checked, each with its record:

- **Standard-cell area is missed**: 1,706,871 um², 7.7% below release 1.0 against the 15%
  asked. Three different attempts were made (r18): the RTL changes, which took synthesis 10% down;
  the flow's synthesis buffers, shared tie cells and a timing-driven placement without its own
  buffers, none of which moved the final area by more than 0.3%; and a smaller outline, which left
  the layout's additions as they were. What limits it: 14,764 scan flops are over half the area
  at 63.5 um² each, 14.5 um² of it the scan mux (r17 line A1), and most of them hold the banks that
  the specification requires (tap registers, window file, queues, FIFOs, staging); the layout adds
  the scan muxes, buffer trees on the reset and scan-enable nets, the clock tree of the gated banks
  and the hold cells. The row stands in signoff/pending.
- **Global routing ends 16 tracks over capacity before detailed routing** (10 at the first
  route), one track in each gcell, in the centre where the register file and the tap store's logic
  meet the tap file and at the east edge of the burst-buffer bands. Detailed routing then has no
  violation. The derived core of 2,388.96 um overflowed by 700 to 1,200 tracks. Spacing the clock
  gates took the larger core to 3 tracks but left tap-store macro B of channel 2 at 0.399 ns of
  memory-path margin, so it was not kept (r18). The row stands in signoff/pending.
- The core is one grid step above the 52% derivation, and utilization at placement is
  51.12%.
- Every clock gate's test enable is `test_mode`, so scan capture clocks every flop and does not
  observe the gates' functional enables (design review E7).
- Mutation survivors, each with its reason in r03, r06, r12 and r18: a lost reset that is
  rewritten before use, one test-mode bypass bit of a read register (the netlist scan check catches
  it), a profile-record condition that the record bank's gate repeats, and four control mutants in
  write-back record matching and a beat counter bit. The bench is locked, so none gets a new test
  here.
- The 1.0 fault in the profile's burst count (E5) was shown by a simulation of the tap store alone;
  the locked bench has no case for it.
- The kit's extra DRC rules are off for a design of this size (`decks.extra_rules = false`), so
  fill-to-fill spacing and minimum fill width are held only by the fill script's construction and
  one clip. Outside sign-off, the kit's antenna deck with joins by a higher metal not counted as a
  driver found 0 markers on the 1.1 layout (r19).
- The throughput margin is 0.01 cycles a symbol, set by the sample port's line rate; the lanes are
  busy 99% of the worst-case workload. The keep and soft-reset sweeps of the bench still cross their
  windows with the shorter seed path (r18), and depend on the cycle timing of the equalizer and the
  tap store.
- The macros' read registers take the SRAM model's unknown output until a word is first written;
  every reader waits for its valid flag (r11, tools/README.rst).
- The ground bounce on the east edge is an estimate (about 0.23 V for twenty outputs switching
  into 10 pF), not a simulation; the package outline behind the bond diagram is a generic one
  (doc/integration.rst, r16). Power leaves out glitches, since the activity comes from a run
  without cell delays.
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
| `make signoff` | Every stage from a clean checkout to the GDS with seal ring and fill, the slew ECO included, and the hand-off views, then the full sign-off run and the project's own checks: scan shift and capture through every chain, the four-state reset simulation, memory-path setup margin, the floorplan rules on the final layout, the read-back of the views, and the pad list, bond diagram and scan chain table written again and compared with the committed ones, with the flow's final timing reports and the layout picture. About 65 minutes on this machine's 15 cores with sign-off running eight jobs (release run r19), most of it in LVS; release 1.0 took about 70 minutes in r15 and 126 in a later clean run, so take it as a rough figure. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. |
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
