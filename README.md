# Hornsea-UBR

Hornsea-UBR is a four-channel DOCSIS 2.0 A-TDMA upstream burst receiver for a cable headend, built
as one flat chip (`hornsea_ubr`) in IHP SG13G2 for an 80-lead wire-bonded QFN. It takes each
channel's complex baseband at two samples a symbol from the down-converter, resamples every burst
to the modem's stored timing offset with a shared cubic Farrow interpolator, seeds a 12-tap T/2
equalizer with the modem's stored taps, trains it by LMS over the known preamble and returns the
payload to the MAC as 8-bit soft symbols, QPSK to 64-QAM. Adapted taps are written back to the
modem's profile. The core runs at 115 MHz at the slow corner, and release 1.4 is a 122.88 MHz
grade of the same chip. The chip has 74,594 cells after synthesis (four lanes), twelve SRAM macros,
71 pads, memory BIST and eight scan chains.

![Routed layout of hornsea_ubr](doc/hornsea_ubr_layout.png)

The routed chip of release 1.4 (release run r32, runs/r32_release_1v4.rst), drawn without its
supply straps: the four tap-store rows north and south, the burst buffers on the west side, the
keep-out at the south-east corner. Its 113 spare-cell clusters are marked in
[doc/spare_clusters.png](doc/spare_clusters.png).

**Release 1.4.** Release 1.4 is the same chip timed for a core clock of up to 122.88 MHz
(8.138 ns, twelve times the 10.24 MHz DOCSIS master clock), at which a channel's symbol is exactly
24 core cycles. Function, pins, pads, outline, memories and the locked limits are those of
release 1.3, and the sign-off bench still runs at the specification's 115 MHz.

- The `func` and `bist` constraints time the core at 8.138 ns with the 0.261 ns setup uncertainty
  of the 115 MHz clock, and every crossing, the `rst_n` bound and the BIST status exception follow
  the grade's period. The specification derives them again, with the memory read-path margin and
  the lane budget at both clocks.
- The read registers' test bypass is one kit mux a bit (`ubr_bypass_mux`) where synthesis had built
  two gates, and the layout clocks each macro from the level of the tree that gives its read paths
  the most slack, with the 0.5 ns margin kept through repair (r29). The clock gates are padded again
  in placement (r30).
- `make grade-bench` runs the twelve bench runs at 8.138 ns and the BIST session on the final
  netlist. Seven runs pass, with 24.00 cycles a symbol, a seed latency of 7 and a session of
  5,133 cycles. Four runs and the netlist session fail on timing that the locked bench sets for
  8.696 ns, and the overload run fails because its case no longer overloads the lanes (r31). They
  are listed below.
- Sign-off's power is taken at the grade, on the workload run at 8.138 ns.
- Two extra bench runs catch mutants that the locked bench lets survive: the overload run on a
  generated case that cuts bursts on channels 0 and 1, and a test-mode bench that raises
  `test_mode` for one cycle of a BIST session so that the read registers take their bypass (r32).
  Sign-off counts them in its mutants check, though not at a `--release` run.
- An independent review of these changes gave rows H1 to H7 of the design review.

Release 1.4 is commit 3958aae. Its release run r32 (runs/r32_release_1v4.rst), `make signoff
SIGNOFF_FLAGS=--record` in a fresh checkout of 3958aae beside the locked limits, bench and cases
with an empty `build/`, gave SIGNOFF PASS with 29 checks passed and the lock compared, and every
own check passed. `make grade-bench` in the same checkout failed as listed below. Two targets of
the grade are missed: global-route overflow (33 tracks against release 1.3's 6, after four
attempts) and the mutant bar by the locked bench alone (25 of 30, which a `--release` run would
apply). Release 1.3 (a37feda) therefore remains the signed-off release of the chip, and release
1.4 is its 122.88 MHz build with the misses below. Later commits change only documents and
records.

**Release 1.3.** Commit a37feda is release 1.3, signed off by its release run r28
(runs/r28_release_1v3.rst) at 115 MHz: the RTL stops the profile's write-back count at 255, every
clock gate takes its test enable from `scan_en`, the bench plays the counts case, and the layout
carries spare clusters within 200 um of every cell by kind (r24 to r26). `make signoff` in a
checkout of a37feda rebuilds it.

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
Releases 1.3 and 1.4 keep the outline and change the RTL only as described above. Release 1.0 was frozen
at commit fc7239f with a core of 2,449.44 um.

## Targets and measured results

Release 1.4 is measured on its release build and sign-off run r32 at the 122.88 MHz grade, release
1.3 on r28 at 115 MHz.

| Target | Bound | Release 1.3 (r28) | Release 1.4 (r32) | Where |
|---|---|---|---|---|
| Core clock at the slow corner, func and bist | setup and hold slack at least 0 | 115 MHz (8.696 ns): setup +0.126 ns, hold +0.099 ns | 122.88 MHz (8.138 ns): setup +0.433 ns, hold +0.110 ns | sign-off slack |
| Scan shift at 25 MHz | setup and hold slack at least 0 | +16.18 ns, +0.102 ns | +14.26 ns, +0.120 ns | sign-off slack |
| Every mode at both corners | 63 items | 63 of 63 | 63 of 63 | sign-off slack |
| Throughput, cycles per symbol per channel | at most 22.5 at 115 MHz | 22.49 | 22.49 at 115 MHz; 24.00 at 8.138 ns, the line rate | bench workload run; `make grade-bench` |
| Seed in the tap registers after the strobe | at most 13 cycles | 7 | 7, at both clocks | bench; `make grade-bench` |
| BIST session | at most 6,000 cycles | 5,133; netlist session passes | 5,133; netlist session passes at 8.696 ns, **fails** at 8.138 ns on the bench's own timing (open) | bench bist run, sign-off gatesim; `make grade-bench` |
| Bench runs at the grade | all twelve pass | - | 7 of 12 pass, **missed** (open, r31) | `make grade-bench` |
| Memory-path setup slack, func and bist | at least 0.5 ns | 0.995 ns at 8.696 ns | 0.687 ns at 8.138 ns | `make memory-check` |
| Scan chains | 8 chains within 1%, shift and capture pass | 8 x 1,845 or 1,846 flops (0.05%); shift, capture and gated capture pass | the same lengths; shift, capture and gated capture pass | `make scan-check` |
| Core utilization at placement | 52% | 51.69% (53.78% final) | 51.72% (53.93% final) | floorplan check |
| Keep-out, pin sides, macro rows, layers | as planned | pass | pass | floorplan check |
| Spare cells | 1% to 2% of 1.1's cell area; every cell within 200 um of a spare of each kind, with double drives | 113 clusters, 31,779 um² (1.86%), farthest cell 199.1 um (INV) | 113 clusters, 31,779 um² (1.86%), farthest cell 198.6 um | floorplan check |
| Die area | at most 9,890,774 um² | 9,890,773 um² | 9,890,773 um² | sign-off goals |
| Static IR drop | at most 3% a rail | 0.38% VDD, 0.27% VSS | 0.40% VDD, 0.30% VSS | sign-off ir |
| Standard-cell area, release 1.1 | at most 1,571,700 um² | 1,748,450 um² with the spares, **missed** (open) | 1,757,323 um² with the spares, **missed** (open) | sign-off `cell_area_um2` |
| Workload power, typical corner | at most 68.2 mW | 35.9 mW at 115 MHz (clock 13.0) | 39.1 mW at 122.88 MHz (clock 14.7), on the workload run at 8.138 ns | sign-off power |
| Cells | about 33,000 planned | 74,305 at synthesis (69,465 by sign-off's count) | 74,594 at synthesis (69,333 by sign-off's count) | sign-off size |
| Slew, capacitance, fanout | Liberty's limits | 28 of 28 items | 28 of 28 items | sign-off electrical |
| DRC and LVS | clean | 0 markers; LVS 25 of 25 | 0 markers; LVS 25 of 25 | sign-off drc and lvs |
| Bench, coverage, mutants | 90% lines and branches; 85% and 70% of the mutants | 97.6%, 96.7%; 27 of 30, 17 of 20 | 97.8%, 97.0%; 27 of 30, 17 of 20 with the two extra bench runs; the locked bench alone 25 of 30, **missed** (open), and 17 of 20 | sign-off |
| Equivalence, compare points on random cycles only | no more than 1.1's 418 | 421 of 46,636, **missed** | 419 of 46,626, **missed** (open; all in the lanes and the interpolator, r33) | sign-off rtl |
| Global-route overflow before detailed routing | no more than 1.3's 6 tracks, none where the cause is found | 3 at the first route, 6 after repair | 32 at the first route, 33 at the last, **missed** (open, r30); 0 routing violations | routing stage |

## Closed and open in release 1.4

Closed in this release: the core closes at 8.138 ns in func and bist at both corners with the
memory-path margin kept, the bounds that follow the core period are derived again, the read
registers' bypass is one gate, the specification and Interface specification state the grade, and
sign-off's power is taken at the grade's clock.

Open, noticed or not checked, each with its record:

- **Five bench runs and the netlist BIST session fail at 8.138 ns** (`make grade-bench`, r31):
  bist, resets, profiles and keep on timing that the locked bench sets in nanoseconds for
  8.696 ns, and overload because four lanes keep up at 24 cycles a symbol, so no overrun happens.
  Copies of the bench with the leads, searches and pulse moved pass, and no fault of the design was
  found. The bench and cases are locked, so the runs stay in and fail; signoff/pending lists them.
- **The E5 window at the grade holds none of the counts case's four pairs**: the case does not
  run as placed at 8.138 ns, and moved in a copy of the bench it leaves 0 pairs in the window
  (r31). At 8.696 ns `make bench-probes` still finds all four (design review E5).
- **Global routing ends 32 tracks over capacity at the first route** and 33 at the last, against
  release 1.3's 6. Every edge has free tracks, detailed routing has no violation, and the edges sit
  at the TopMetal1 straps' via stacks in the centre east of the tap file, which the placement packs
  tighter at the grade. Padding the clock gates, padding the tap file, one via column a stack and
  half the straps left 32, 38, 36 and 46 tracks (r30). The row stands in signoff/pending.
- **Standard-cell area of release 1.1 is missed**: 1,706,871 um², 7.7% below release 1.0 against
  the 15% asked (r17 to r19); release 1.4 has 1,757,323 um² with its spares. The row stands in
  signoff/pending.
- **Equivalence of the RTL rests on random cycles for 419 of 46,626 compare points**, against
  release 1.1's 418. The 324 lane product points are the same in every release; the rest are stage
  registers of the interpolator, and which of them finish inside the proof's effort moves with
  any re-synthesis or layout (r33).
- Design review H1: two read registers of the tap store stand 317 to 360 um from their pins behind
  an inverter pair that the placement leaves out of the wrapper group; their paths keep the margin
  only through the macro's clock lead. H4: nothing in the flow bounds that lead, which comes off
  the paths into the macros (3.011 ns left at the least).
- **Mutants by the locked bench alone miss the 85% bar**: with the two extra bench runs the first
  bar reads 27 of 30 (90%), but the locked bench alone catches 25 of 30 (83.3%), and sign-off
  applies only that at a `--release` run. The bench is locked, so the row stands in
  signoff/pending. Survivors 2, 7 and 19 (a
  slot flag that every load clears before use, a seed-index compare reached only when a burst ends
  on a channel's only record while its seed words still arrive, and a read-valid flag that only a
  2 ns reset pulse after a granted read could carry over) and the control survivors 92, 96 and 104
  keep the reasons in r27 and r32; for 92 and 96 the old reason no longer holds, and they are open.
  Mutant 23 is set aside by an analysis that sign-off runs under a fixed CPU limit, so it can
  count as a survivor in another run.
- Scan capture is checked with one random pattern, and the lockup latches that take a gated clock
  are not judged (r24). No ATPG pattern set has been made.
- Spare registers, and any register that a later change builds from one, are on no scan chain
  (Interface specification, section Flops off the chains).
- The core is one grid step above the 52% derivation, and utilization at placement is 51.72%.
- The kit's extra DRC rules are off for a design of this size (`decks.extra_rules = false`). The
  stricter antenna deck was not run on release 1.4.
- The bench runs took 83 s in all in the release run, against the 40 s that sign-off advises.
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
| `make ci` | The test command, which CI runs through `.ci/run`: the sign-off bench with coverage and mutants, the model's own tests and a check that the committed cases are what it generates, synthesis, floorplan and placement with the floorplan, spare and scan checks, the floorplan check's and the bond diagram's own tests, equivalence of the placed netlist to the RTL, and the early sign-off checks. Through `.ci/run` it passed in a clean checkout of 3958aae, the release 1.4 commit, in 14 minutes (820 s) with the machine to itself. |
| `make test` | The sign-off checks lock, design, bench, coverage and mutants alone (about ten minutes on eight cores). |
| `make signoff` | Every stage from a clean checkout to the GDS with seal ring and fill, the slew ECO and the spare cells included, and the hand-off views; then the full sign-off and the project's own checks on the final layout: scan shift and capture through every chain (the registers behind the clock gates included), the four-state reset simulation, memory-path setup margin, the floorplan and spare rules, the read-back of the views, and the pad list, bond diagram and scan chain table written again and compared with the committed ones. About 45 minutes on this machine's 15 cores with sign-off running eight jobs and the machine to itself (release run r32, 14:18 to 15:00); release run r28 took 95 minutes beside a CI run. Take it as a rough figure. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. |
| `make spares-picture` | Draws the layout's spare clusters over its macros and pads into `doc/spare_clusters.png`. |
| `make views` | The views in `build/views/`: GDS, abstract LEF, Liberty at the slow and fast corners (each written in a session of its own), netlist, SPEF and the three SDC files. |
| `make views-check` | Reads each view back: LEF and netlist in the router, Liberty and the netlist with its SPEF in OpenSTA, the GDS against the sign-off GDS by checksum. |
| `make area-power` | Standard-cell area and power of the final netlist by unit and by structure, from the Liberty and sign-off's power table, into `build/own/area_power.rst`; fails when its totals miss sign-off's cell area or power by more than 0.1% (r17). |
| `make pad-list`, `make bond-diagram`, `make scan-map` | Write the pad list, the bond diagram with its wire table, and the scan chain table into `doc/` from the final layout. |
| `make bench-probes` | The workload, bist, keep and profiles runs with the bench's internal probes, which print the headroom figures and the E5 window pairs of the counts case, and fail when fewer than four pairs are in the window. |
| `make grade-bench` | The twelve bench runs on the RTL and the bist run on the final netlist at the 122.88 MHz grade's 8.138 ns, three at a time, with cycles per symbol, seed latency, the BIST session and the E5 pair count; fails on any failed run (r31). |
| `make paths-by-unit` | The worst path of each pair of units at a stage of the layout (`PATHS_STAGE`, default the placement), as read in r29. |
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
