# Hornsea-UBR

Hornsea-UBR is a four-channel DOCSIS 2.0 A-TDMA upstream burst receiver for a cable headend, built
as one flat chip (`hornsea_ubr`) in IHP SG13G2 for an 80-lead wire-bonded QFN. It takes each
channel's complex baseband at two samples a symbol from the down-converter, resamples every burst
to the modem's stored timing offset with a shared cubic Farrow interpolator, seeds a 12-tap T/2
equalizer with the modem's stored taps, trains it by LMS over the known preamble and returns the
payload to the MAC as 8-bit soft symbols, QPSK to 64-QAM. Adapted taps are written back to the
modem's profile. The core runs at 115 MHz at the slow corner. The chip has 74,305 cells after
synthesis (four lanes), twelve SRAM macros, 71 pads, memory BIST and eight scan chains.

![Routed layout of hornsea_ubr](doc/hornsea_ubr_layout.png)

The routed chip of release 1.3 (release run r28, runs/r28_release_1v3.rst), drawn without its
supply straps: the four tap-store rows north and south, the burst buffers on the west side, the
keep-out at the south-east corner. Its 113 spare-cell clusters are marked in
[doc/spare_clusters.png](doc/spare_clusters.png).

**Release 1.3.** Release 1.3 is the full build that follows the metal-only change of release 1.2,
with the same function, pins, pads, outline, floorplan, memories and sign-off limits:

- The RTL stops the profile's write-back count at 255, as release 1.2 did in metal, and the model,
  bench and cases follow (r24). The 1.2 patch, its configuration and its make targets left the
  repository.
- Every clock gate takes its test enable from `scan_en` instead of `test_mode`, so scan capture
  observes the gates' enables. `make scan-check` gained a capture case that judges the 10,729
  registers behind the 415 gates, and it fails on the release 1.2 netlist (r24).
- The bench's profiles run plays a new case, counts, with two bursts in flight on one profile: one
  that fails on the release 1.0 fault of design review E5 and one that fails on a count carried at
  0xFF that wraps (F5). The bench probes check that the E5 pairs stay in their window (r24).
- The layout carries 113 spare clusters of 15 cells with double-drive NAND2, NOR2 and AND2 and a
  BUF8, 31,779 um² (1.86% of release 1.1's standard-cell area), and every standard cell lies within
  200 um of a spare of each kind (r25).
- The memory-path margin fell in release 1.2 because the spares changed the clock tree and a rule
  for the macros' clock buffers then took a far branch, on read bits whose registers had been left
  away from their pins. Both are fixed in the flow (r26).
- An independent review of the scan, bench and spare changes gave rows G1 to G10 of the design
  review, each fixed or answered.

Release run r28 was `make signoff SIGNOFF_FLAGS=--record` in a fresh checkout of commit a37feda
placed beside the locked limits. Sign-off gave SIGNOFF PASS with 29 checks passed and the lock
compared, and every own check passed: scan shift, read-register capture and the gated capture,
reset, memory paths, the floorplan and spare rules, the views' read-back, and the generated pad
list, bond diagram and scan chain table equal to the committed ones. **Release 1.3 is commit
a37feda.** Later commits change only documents and run records.

**Release 1.2.** Commit e5a5657 is release 1.2, signed off by its release run r23
(runs/r23_release_1v2.rst): the RTL of release 1.1 on a base layout with 105 spare clusters, and
one metal-only change on that layout, built from 17 spares, that stops the write-back count at
255. Its patch, mapping script and sign-off configuration are in that commit (`eco/`,
`signoff/hornsea_ubr_eco1.toml`), and `make signoff` in a checkout of e5a5657 rebuilds and signs
off both its layouts.

**Release 1.1.** Commit f8bae6e is release 1.1, signed off by its release run r19
(runs/r19_release_1v1.rst). It recovered area and power from release 1.0: workload power fell from
75.8 to 35.7 mW and standard-cell area from 1,849,040 to 1,706,871 um², which misses the 15% asked.

**Release 1.0.** Commit b41d4ff is release 1.0, signed off by its release run r15
(runs/r15_release.rst). Releases 1.0 and 1.1 wrap the write-back count from 255 to 0. Each commit
builds its release as it was.

**RTL freeze.** The RTL of releases 1.1 and 1.2 was frozen at commit 61b34ae: `LANES` = 4, 73,898
cells at synthesis, a core of 2,419.2 um square (5.85 mm²) inside a die of 3,144.96 um square.
Release 1.3 keeps the outline and changes the RTL only as described above. Release 1.0 was frozen
at commit fc7239f with a core of 2,449.44 um.

## Targets and measured results

Release 1.3 is measured on its release build and sign-off run r28, release 1.2 on r23 (the layout
after its metal-only change, unless the cell says the base layout).

| Target | Bound | Release 1.2 (r23) | Release 1.3 (r28) | Where |
|---|---|---|---|---|
| Core clock 115 MHz, func, shift and bist, slow and fast corners | setup and hold slack at least 0 | setup +0.022 ns, hold +0.060 ns; 63 of 63 items | setup +0.126 ns, hold +0.099 ns; 63 of 63 items | sign-off slack |
| Throughput, cycles per symbol per channel | at most 22.5 | 22.49 | 22.49 | bench workload run |
| Seed in the tap registers after the strobe | at most 13 cycles | 7 | 7 | bench workload run |
| BIST session | at most 6,000 cycles | 5,133; netlist session passes | 5,133; netlist session passes | bench bist run, sign-off gatesim |
| Memory-path setup slack, func and bist | at least 0.5 ns | 0.628 ns | 0.995 ns | `make memory-check` |
| Scan chains | 8 chains within 1%, shift and capture pass | 8 x 1,845 or 1,846 flops (0.05%); shift and capture pass | the same lengths; shift, capture and gated capture pass (415 gates, 10,729 registers) | `make scan-check` |
| Core utilization at placement | 52% | 51.65% (53.70% final) | 51.69% (53.78% final) | floorplan check |
| Keep-out, pin sides, macro rows, layers | as planned | pass | pass | floorplan check |
| Spare cells | 1% to 2% of 1.1's cell area; for 1.3 every cell within 200 um of a spare of each kind, with double drives | 105 clusters, 32,387 um² (1.90%), farthest cell 194.7 um from a whole cluster (base layout) | 113 clusters, 31,779 um² (1.86%), farthest cell 199.1 um from a spare of its kind (INV) | floorplan check |
| Die area | at most 9,890,774 um² | 9,890,773 um² | 9,890,773 um² | sign-off goals |
| Static IR drop | at most 3% a rail | 0.37% VDD, 0.27% VSS | 0.38% VDD, 0.27% VSS | sign-off ir |
| Standard-cell area, release 1.1 | at most 1,571,700 um² | 1,743,785 um² with the spares, **missed** (open) | 1,748,450 um² with the spares, **missed** (open) | sign-off `cell_area_um2` |
| Workload power, typical corner | at most 68.2 mW | 36.1 mW (clock 13.3) | 35.9 mW (clock 13.0) | sign-off power |
| Cells | about 33,000 planned | 74,137 at synthesis (68,896 by sign-off's count, ceiling 99,000) | 74,305 at synthesis (69,465 by sign-off's count) | sign-off size |
| Slew, capacitance, fanout | Liberty's limits | 28 of 28 items | 28 of 28 items | sign-off electrical |
| DRC and LVS | clean | 0 markers; LVS 25 of 25 | 0 markers; LVS 25 of 25 | sign-off drc and lvs |
| Bench, coverage, mutants | 90% lines and branches; 85% and 70% of the mutants | 97.6%, 96.7%; 26 of 30, 16 of 20 | 97.6%, 96.7%; 27 of 30, 17 of 20 | sign-off |
| Equivalence, compare points on random cycles only | no more than 1.1's 418 | 420 of 46,645, **missed** | 421 of 46,636, **missed** (open) | sign-off rtl |
| Global-route overflow before detailed routing | none, and no more than 1.2's 16 tracks | 14 at the first route, 16 after repair (base layout), **missed** (open) | 3 at the first route, 6 after repair, **missed** (open); 0 routing violations | routing stage |

## Closed and open in release 1.3

Closed in this release: the 1.2 change is in the RTL, model, bench and cases; the clock gates'
test enable is on `scan_en` and scan capture checks the gated registers; the bench has cases for
E5 and F5 that fail on the faulty RTL; every standard cell is within 200 um of a spare of each
kind, with double drives in every cluster; the memory-path margin's fall is explained and
recovered; global-route overflow is below 1.2's 16 tracks; the 1.2 patch left the repository.

Open, noticed or not checked, each with its record:

- **Standard-cell area of release 1.1 is missed**: 1,706,871 um², 7.7% below release 1.0 against
  the 15% asked (r17 to r19); release 1.3 has 1,748,450 um² with its spares. The row stands in
  signoff/pending.
- **Global routing still ends over capacity before detailed routing**: 6 tracks on the
  release 1.3 layout, against 16 in releases 1.1 and 1.2, and detailed routing has no violation.
  The row stands in signoff/pending while it is not zero.
- **The mutant result depends on a time limit of sign-off's analysis.** Mutant 21 (a constant of
  the BIST controller's ENTER and DRAIN command) was set aside by rule in the release run and
  counted as a survivor in a CI run on the same commit, so the first bar reads 27 or 26 of 30; that
  is also the cause of 27 in r19 against 26 in r23 (r27). Both pass the bar. The other survivors
  keep their reasons (r27), except two control mutants in write-back record matching, whose reason
  from r03 no longer holds now that the counts case reaches that timing; they are open. A test-mode
  fetch in the bist run caught the read-register bypass survivor on the RTL but failed sign-off's
  gate-level run on the stitched netlist, so it was not landed (r27).
- **Equivalence of the RTL rests on random cycles for 421 of 46,636 compare points** (the lanes'
  products), three more than release 1.1's 418 and one more than release 1.2's 420, so the bound
  set in release 1.2 is missed by both. The cause was not looked into.
- The E5 pairs reach their window only by the cycle timing of the sample port, the equalizer and
  the tap store, from a fixed clock phase. `make bench-probes` fails when a pair leaves it, but
  sign-off's bench does not see it (r24, design review G6).
- Scan capture is checked with one random pattern, and the seven lockup latches that take a gated
  clock are not judged (r24). No ATPG pattern set has been made.
- Spare registers, and any register that a later change builds from one, are on no scan chain
  (Interface specification, section Flops off the chains). Two spare clusters stand inside the
  burst-buffer strips, where the read paths keep over 2 ns (r25).
- The core is one grid step above the 52% derivation, and utilization at placement is 51.69%.
- The kit's extra DRC rules are off for a design of this size (`decks.extra_rules = false`), so
  fill-to-fill spacing and minimum fill width are held only by the fill script's construction and
  one clip. The stricter antenna deck found 0 markers on a GDS of the release DEF, outside
  sign-off (r28).
- The throughput margin is 0.01 cycles a symbol, set by the sample port's line rate. The bench
  runs took 66 s in all in the release run, against the 40 s that sign-off advises.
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
| `make ci` | The test command, which CI runs through `.ci/run`: the sign-off bench with coverage and mutants, the model's own tests and a check that the committed cases are what it generates, synthesis, floorplan and placement with the floorplan, spare and scan checks, the floorplan check's and the bond diagram's own tests, equivalence of the placed netlist to the RTL, and the early sign-off checks. It passed in a clean checkout of ed85ca5 in 19 minutes with the machine to itself, and in a clean checkout of a37feda in 32 minutes at four sign-off jobs and nice 19 beside the release run (r28). |
| `make test` | The sign-off checks lock, design, bench, coverage and mutants alone (about ten minutes on eight cores). |
| `make signoff` | Every stage from a clean checkout to the GDS with seal ring and fill, the slew ECO and the spare cells included, and the hand-off views; then the full sign-off and the project's own checks on the final layout: scan shift and capture through every chain (the registers behind the clock gates included), the four-state reset simulation, memory-path setup margin, the floorplan and spare rules, the read-back of the views, and the pad list, bond diagram and scan chain table written again and compared with the committed ones. About 95 minutes on this machine's 15 cores with sign-off running eight jobs (release run r28, which shared the machine with a CI run for half an hour); take it as a rough figure. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. |
| `make spares-picture` | Draws the layout's spare clusters over its macros and pads into `doc/spare_clusters.png`. |
| `make views` | The views in `build/views/`: GDS, abstract LEF, Liberty at the slow and fast corners (each written in a session of its own), netlist, SPEF and the three SDC files. |
| `make views-check` | Reads each view back: LEF and netlist in the router, Liberty and the netlist with its SPEF in OpenSTA, the GDS against the sign-off GDS by checksum. |
| `make area-power` | Standard-cell area and power of the final netlist by unit and by structure, from the Liberty and sign-off's power table, into `build/own/area_power.rst`; fails when its totals miss sign-off's cell area or power by more than 0.1% (r17). |
| `make pad-list`, `make bond-diagram`, `make scan-map` | Write the pad list, the bond diagram with its wire table, and the scan chain table into `doc/` from the final layout. |
| `make bench-probes` | The workload, bist, keep and profiles runs with the bench's internal probes, which print the headroom figures and the E5 window pairs of the counts case, and fail when fewer than four pairs are in the window. |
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
| `flow/` | floorplan, pad ring, power grid, scan, placement and spare cells, clock tree, routing, the ECO stage on the routed database, finishing and view stages |
| `tools/` | tool-specific make include, synthesis script, equivalence job and tool notes |
| `scripts/` | the project's own checks and the pad list, bond diagram and scan table generators |
| `signoff/` | the sign-off configuration, the locked limits, and the pending list |
| `doc/` | specification, interface, integration notes, design review, and the generated pad list, bond diagram and scan chain table |
| `runs/` | the table of runs and a record of each run that decided something |
