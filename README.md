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

The routed chip of release 1.2 after its metal-only change (release run r23,
runs/r23_release_1v2.rst), drawn without its supply straps: the four tap-store rows north and
south, the burst buffers on the west side, the keep-out at the south-east corner. Its 105
spare-cell clusters are marked in [doc/spare_clusters.png](doc/spare_clusters.png).

**Release 1.2.** Commit e5a5657 is release 1.2. It is the RTL of release 1.1 (frozen at
61b34ae) on a base layout that carries spare cells, and one metal-only change on that layout that
stops the profile status word's write-back count at 255 instead of wrapping it to 0 (records r20 to
r23):

- The base layout holds 105 clusters of 19 spares with their ties, 32,387 um² in all (1.90% of
  release 1.1's standard-cell area), so that every standard cell is within 200 um of a whole
  cluster (r20). Its global routing ends 16 tracks over capacity, as 1.1's did.
- The change is a patch of the RTL, the model and the bench in `eco/`, applied to a copy by
  `make eco-sources`. The script `eco/eco1.tcl` builds it on the finished base database from 17
  spares and routes its 40 nets again (sign-off counts 45 rerouted, with the neighbours that the
  router moved); no cell is added, removed, moved or resized (r22, r23).
- Release run r23 was `make signoff SIGNOFF_FLAGS=--record` in a fresh checkout placed beside the
  locked limits. Sign-off gave SIGNOFF PASS on both configurations: 29 checks passed on the base layout and 30 on the layout after the change, with the lock compared. The project's own checks passed on the base layout. On the layout after the change one own check failed: the views' read-back looked for the GDS that sign-off read under the base layout's path. That was mended in commit e5a5657 (the only change since 5f682b7, in `flow/flow.mk`), and the own checks of that layout were run again on the same build and passed (r23).

**Release 1.1.** Commit f8bae6e is release 1.1, signed off by its release run r19
(runs/r19_release_1v1.rst) with SIGNOFF PASS and the project's own checks passing. It recovered
area and power from release 1.0 and keeps its function: workload power fell from 75.8 to 35.7 mW
and standard-cell area from 1,849,040 to 1,706,871 um², which misses the 15% asked. Release 1.1
wraps the write-back count from 255 to 0, as release 1.0 does. Its commit builds it as it was.

**Release 1.0.** Commit b41d4ff is release 1.0, signed off by its release run r15
(runs/r15_release.rst) in the same way.

**RTL freeze.** The RTL of releases 1.1 and 1.2 was frozen at commit 61b34ae: `LANES` = 4, 73,898
cells at synthesis, a core of 2,419.2 um square (5.85 mm²) inside a die of 3,144.96 um square.
The core derived at 52% from that synthesis is 2,388.96 um; one floorplan grid step more was taken
because global routing overflowed along the tap-store bands at that size (r18). Release 1.0 was
frozen at commit fc7239f with a core of 2,449.44 um.

## Targets and measured results

Release 1.2 is measured on its release build and sign-off runs r23 (the base layout with its
spares, and the layout after the change), release 1.1 on r19, unless a cell names another run.

| Target | Bound | Release 1.1 (r19) | Release 1.2 base layout (r23) | Release 1.2 after the ECO (r23) | Where |
|---|---|---|---|---|---|
| Core clock 115 MHz, every mode, slow and fast corners | setup and hold slack at least 0 | setup +0.091 ns, hold +0.099 ns; 63 of 63 items | setup +0.151 ns, hold +0.060 ns; 63 of 63 items | setup +0.022 ns, hold +0.060 ns; 63 of 63 items | sign-off slack |
| Throughput, cycles per symbol per channel | at most 22.5 | 22.49 | 22.49 | 22.49 | bench workload run |
| Seed in the tap registers after the strobe | at most 13 cycles | 7 | 7 | 7 | bench workload run |
| BIST session | at most 6,000 cycles | 5,133; netlist session passes | 5,133; netlist session passes | 5,133; netlist session passes | bench bist run, sign-off gatesim |
| Memory-path setup slack, func and bist | at least 0.5 ns | 0.721 ns | 0.628 ns | 0.628 ns | `make memory-check` |
| Scan chains | 8 chains within 1% | 8 x 1,845 or 1,846 flops (0.05%); shift and capture pass | the same chains; shift and capture pass | the same chains; shift and capture pass | `make scan-check` |
| Core utilization at placement | 52% | 51.12% (53.07% final) | 51.65% (53.70% final) | as the base | floorplan check |
| Keep-out, pin sides, macro rows, layers | as planned | pass | pass | pass; spare rules with the 17 used spares listed | floorplan check |
| Spare cells | 1% to 2% of 1.1's cell area, every cell within 200 um of a whole cluster | none | 105 clusters, 32,387 um² (1.90%), farthest cell 194.7 um | 17 of 1,995 spares used, in 2 clusters | floorplan check |
| Metal-only change | no cell added, removed, moved or resized; base layers, clock tree, pins, outline kept | - | - | 0, 0, 0, 0; 45 nets rerouted; frozen 11 of 11 items | ECO sign-off frozen and goals |
| Die area | at most 9,890,774 um² | 9,890,773 um² | 9,890,773 um² | 9,890,773 um² | sign-off goals |
| Static IR drop | at most 3% a rail | 0.37% VDD, 0.27% VSS | 0.37% VDD, 0.27% VSS | 0.37% VDD, 0.27% VSS | sign-off ir |
| Standard-cell area, release 1.1 | at most 1,571,700 um² | 1,706,871 um², **missed** (open) | 1,743,785 um² with the spares | 1,743,785 um² | sign-off `cell_area_um2` |
| Workload power, typical corner | at most 68.2 mW | 35.7 mW (clock 12.9) | 36.1 mW (clock 13.3) | 36.1 mW (clock 13.3) | sign-off power |
| Cells | about 33,000 planned | 73,898 at synthesis (69,202 by sign-off's count, ceiling 99,000) | the same netlist (69,202) | 74,137 at the patched RTL's synthesis (68,896 by sign-off's count) | synthesis; sign-off size |
| Slew, capacitance, fanout | Liberty's limits | 28 of 28 items | 28 of 28 items | 28 of 28 items | sign-off electrical |
| DRC and LVS | clean | 0 markers; LVS 25 of 25 | 0 markers; LVS 25 of 25 | 0 markers; LVS 25 of 25 | sign-off drc and lvs |
| Bench, coverage, mutants | 90% lines and branches; 85% and 70% of the mutants | 97.6%, 96.7%; 27 of 30, 16 of 20 | 97.6%, 96.7%; 26 of 30, 16 of 20 | 97.6%, 96.7%; 26 of 30, 16 of 20, on the patched RTL and bench | sign-off |
| Equivalence, compare points on random cycles only | no more than 1.1 | 418 of 46,635 | 420 of 46,645 | 420 of 46,645, against the patched RTL | sign-off rtl |
| Global-route overflow before detailed routing | none, and for 1.2 no more than 1.1 | 16 tracks (10 at the first route), **missed** (open) | 16 tracks (14 at the first route), **missed** (open); 0 routing violations | the base's; 0 routing violations after the ECO | routing stage |


## Closed and open in release 1.2

Closed in this release: the base layout carries spare cells within 1% to 2% of 1.1's area and
within 200 um of every cell, with no more global-route overflow than 1.1; the first functional
change was made in metal alone on that layout, from 17 spares, with no cell added, removed, moved
or resized and the base layers, clock tree, pins and outline kept (sign-off's frozen check); the
bench has cases for the saturated count that fail on the 1.1 RTL (r21); the pad list, bond
diagram and scan chain table are the same for both layouts.

Open, noticed or not checked, each with its record:

- **Standard-cell area of release 1.1 is missed**: 1,706,871 um², 7.7% below release 1.0 against
  the 15% asked (r17 to r19); the 1.2 base adds the spares (1,743,785 um²). The row stands in
  signoff/pending.
- **Global routing ends 16 tracks over capacity before detailed routing** on the 1.2 base layout
  as on 1.1 (14 at the first route, 10 in 1.1), one track in each gcell, and detailed routing has
  no violation (r18, r20). The row stands in signoff/pending.
- The metal-only change leaves about 0.02 ns of setup slack at the slow corner on the write-back
  count's path: the spares nearest the increment stand 130 to 170 um from it and are the smallest
  drive strengths, and a wider change in that logic would need spares closer to it (r22, design
  review F2 and F7).
- The bench reads the saturated count back after each burst, so a count carried at 255 from a
  write-back into a later burst already in flight is held by the equivalence of the layout to the
  patched RTL and by a simulation of the tap store outside the repository, not by a bench case
  (design review F5). The bench is locked, so the case would be a further patch.
- Spare registers, and any register that a later change builds from one, are on no scan chain
  (design review F6, Interface specification, section Flops off the chains).
- The memory-path margin of the 1.2 layouts is 0.628 ns against 0.721 ns in 1.1, above the 0.5 ns
  asked; the cause of the drop was not looked into.
- The core is one grid step above the 52% derivation, and utilization at placement is 51.65%.
- Every clock gate's test enable is `test_mode`, so scan capture clocks every flop and does not
  observe the gates' functional enables (design review E7).
- Mutation survivors, each with its reason in r03, r06, r12 and r18: a lost reset that is
  rewritten before use, one test-mode bypass bit of a read register (the netlist scan check
  catches it), a profile-record condition that the record bank's gate repeats, and control
  mutants in write-back record matching and a beat counter bit. Release 1.2 catches 26 of 30
  against 27 of 30 in r19 on the same RTL and bench; the difference was not looked into.
- The 1.0 fault in the profile's burst count (E5) was shown by a simulation of the tap store alone;
  the locked bench has no case for it.
- The kit's extra DRC rules are off for a design of this size (`decks.extra_rules = false`), so
  fill-to-fill spacing and minimum fill width are held only by the fill script's construction and
  one clip.
- The throughput margin is 0.01 cycles a symbol, set by the sample port's line rate.
- The macros' read registers take the SRAM model's unknown output until a word is first written;
  every reader waits for its valid flag (r11, tools/README.rst).
- The ground bounce on the east edge is an estimate, and the package outline behind the bond
  diagram a generic one (doc/integration.rst, r16). Power leaves out glitches.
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
| `make ci` | The test command, which CI runs through `.ci/run`: the sign-off bench with coverage and mutants, the lock, design and bench checks of the ECO's patched sources, the model's own tests and a check that the committed cases are what it generates, synthesis, floorplan and placement with the floorplan, spare and scan checks, the bond diagram's own test, equivalence of the placed netlist to the RTL, and the early sign-off checks. The ECO's checks add about two minutes; its coverage and mutants run only in `make signoff`, which keeps CI near its earlier nine to eighteen minutes. |
| `make test` | The sign-off checks lock, design, bench, coverage and mutants alone (about ten minutes on eight cores). |
| `make eco-test` | The same five checks on the ECO's patched sources (about 25 minutes at four jobs, r21). |
| `make signoff` | Every stage from a clean checkout to the GDS with seal ring and fill, the slew ECO and the spare cells included, and the hand-off views of the base layout; then the patched RTL's synthesis, the metal-only ECO on the finished base database and its finishing, GDS and views; then the full sign-off of the base layout and of the layout after the ECO, each followed by the project's own checks on that layout: scan shift and capture through every chain, the four-state reset simulation, memory-path setup margin, the floorplan and spare rules, the read-back of the views, and the pad list, bond diagram and scan chain table written again and compared with the committed ones. About four hours on this machine's 15 cores with sign-off running eight jobs (release run r23, which shared the machine with a CI run for half an hour); take it as a rough figure. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` from both sign-off runs. |
| `make eco-sources`, `make eco-synth`, `make eco-layout`, `make eco-views` | The patched copy of the sources in `build/eco/src`, its synthesis, the metal-only ECO on the finished base layout in `build/eco/pnr`, and the hand-off views after it in `build/eco/views`. |
| `make spares-picture` | Draws the base layout's spare clusters over its macros and pads into `doc/spare_clusters.png`. |
| `make views` | The base layout's views in `build/views/` (the release's views, after the ECO, are in `build/eco/views/`): GDS, abstract LEF, Liberty at the slow and fast corners (each written in a session of its own), netlist, SPEF and the three SDC files. |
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
| `flow/` | floorplan, pad ring, power grid, scan, placement and spare cells, clock tree, routing, slew ECO, finishing and view stages |
| `eco/` | the first metal-only ECO: patches of the RTL, model and bench, the patched design description, the script that finds its nets and the script that makes it |
| `tools/` | tool-specific make include, synthesis script, equivalence job and tool notes |
| `scripts/` | the project's own checks and the pad list, bond diagram and scan table generators |
| `signoff/` | sign-off configurations of the base layout and of the layout after the ECO, the locked limits, and the pending list |
| `doc/` | specification, interface, integration notes, design review, and the generated pad list, bond diagram and scan chain table |
| `runs/` | the table of runs and a record of each run that decided something |
