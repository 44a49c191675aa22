# Hornsea-UBR

Hornsea-UBR is a four-channel DOCSIS 2.0 A-TDMA upstream burst receiver for a cable headend, built
as one flat chip (`hornsea_ubr`) in IHP SG13G2 for an 80-lead wire-bonded QFN. It takes each
channel's complex baseband at two samples a symbol from the down-converter, resamples every burst
to the modem's stored timing offset with a shared cubic Farrow interpolator, seeds a 12-tap T/2
equalizer with the modem's stored taps, trains it by LMS over the known preamble and returns the
payload to the MAC as 8-bit soft symbols, QPSK to 64-QAM. Adapted taps are written back to the
modem's profile. The core runs at 115 MHz at the slow corner and is timed for up to 122.88 MHz,
and may run from 105 MHz up. The chip has 75,603 cells after synthesis (four lanes), twelve SRAM
macros, 71 pads, memory BIST and eight scan chains.

![Routed layout of hornsea_ubr](doc/hornsea_ubr_layout.png)

The routed chip of release 1.6 (release run r36, runs/r36_release_1v6.rst), drawn without its
supply straps: the four tap-store rows north and south, the burst buffers on the west side, the
keep-out at the south-east corner. Its 113 spare-cell clusters are marked in
[doc/spare_clusters.png](doc/spare_clusters.png).

**Release 1.6.** Release 1.6 is release 1.5 with the core ring's VDD and VSS bands 5 um apart
instead of 3 um. On the north and south sides, where they are TopMetal2, the 10 um bands broke the
kit's rule TM2.bR (5 um of space beside a TopMetal2 line wider than 5 um over a run of more than
50 um), as every release before did. Sign-off ran that rule and did not report it, because the
kit's deck checks it shielded against a sized copy of the layer, which hides every pair of plain
wide bars. Sign-off now also runs an own KLayout rule for it (`signoff/topmetal2_space.drc`), which
fails on the release 1.5 layout with markers at (1572.48, 345.38) and (1572.48, 2799.58) and
passes on release 1.6 (record r36). The RTL, pins, pads, outline and memories are those of release
1.5. The placement and routing are new, because the changed grid led the placer to another result.

Release 1.6 is commit 3a92c41. Its release run r36 (runs/r36_release_1v6.rst), `make signoff
SIGNOFF_FLAGS=--record` in a fresh checkout of 3a92c41 beside the locked limits, bench and cases
with an empty `build/`, gave SIGNOFF PASS with 29 checks passed and the lock compared. Every own
check passed except the soft-reset assertion, which misses setup by 5.131 ns at the slow corner.
`make grade-bench` in the same checkout failed as on releases 1.4 and 1.5. With that check failing
and the mutant bar of the locked bench alone still missed (25 of 30, which a `--release` run
applies), release 1.6 is not signed off. Release 1.3 (a37feda) remains the last release that was
signed off, and its GDS has the same 3 um ring gap (see Closed and open). Later commits change
only documents and records.

**Release 1.5.** Release 1.5 mends seven faults found at the pins of release 1.4, in one new
layout of the 122.88 MHz grade with the same pins, pads, outline, memories and locked limits
(record r34):

- After `rst_n` the SPI logic stays in reset until `spi_cs_n` has been high and falls again, so a
  transfer that `rst_n` interrupts writes nothing. A kit flop with asynchronous set and reset
  (`ubr_set_reset_flag`) holds the release to a fall of `spi_cs_n`.
- A BIST start truncates every burst in flight that still needs a sample from its ring, with a
  filler where it had output a symbol and a count in OVERRUN, and discards write-backs requested
  during the session, so no symbol is computed from the macros' test contents.
- Channel enables written during a session take effect when it ends.
- Four channels framed in the same round keep the throughput at 115 MHz: the equalizer primes the
  next burst's window while the last jobs of the burst before drain, and the lanes read the
  positions that still hold that burst as zeros for the first three symbols.
- A burst cut by a full symbol FIFO is not written back.
- A frame that comes a few cycles after the previous frame of its channel is accepted and seeded
  after it.
- The assertion of soft reset is timed through the clear arcs by a new own check and the flow's
  report. It is missed, and listed below.

The fault bench (`tb/hornsea_ubr_faults_tb.sv`, `make fault-bench`, an extra bench of sign-off)
has a run for each fault at the pins, each seen to fail on the RTL before its mend, and runs for
two faults that an independent review found in the first mends (design review J1 and J2). The
Interface specification and specification state the repaired behaviour, the lowest core clock
and the lane budget with the cost of a burst boundary.

Release 1.5 is commit 92baf6f. Its release run r35 (runs/r35_release_1v5.rst) gave SIGNOFF PASS
with 29 checks passed, and every own check passed except the soft-reset assertion (5.957 ns of
setup missed at the slow corner). It was not signed off, for the same reasons as release 1.6.

**Release 1.4.** Commit 3958aae is release 1.4, the 122.88 MHz grade of release 1.3 (release run
r32). It was not signed off as the chip's release, because its global-route overflow (33 tracks)
and the mutant bar of the locked bench alone (25 of 30) were missed.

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
Releases 1.3 to 1.6 keep the outline and change the RTL only as described above. Release 1.0 was frozen
at commit fc7239f with a core of 2,449.44 um.

## Targets and measured results

Release 1.6 is measured on its release build and sign-off run r36, release 1.5 on r35, both at the
122.88 MHz grade.

| Target | Bound | Release 1.5 (r35) | Release 1.6 (r36) | Where |
|---|---|---|---|---|
| Core clock at the slow corner, func and bist | setup and hold slack at least 0 | 122.88 MHz (8.138 ns): setup +0.154 ns, hold +0.097 ns | 122.88 MHz (8.138 ns): setup +0.205 ns, hold +0.099 ns | sign-off slack |
| Scan shift at 25 MHz | setup and hold slack at least 0 | +13.54 ns, +0.119 ns | +14.20 ns, +0.109 ns | sign-off slack |
| Every mode at both corners | 63 items | 63 of 63 | 63 of 63 | sign-off slack |
| Throughput, cycles per symbol per channel | at most 22.5 at 115 MHz | 22.48; four channels framed together 22.465, lag within 131 cycles | 22.48; four channels framed together 22.465 | bench workload run; fault bench run aligned |
| Seed in the tap registers after the strobe | at most 13 cycles | 7; 7 and 8 for frames during the previous seed | 7; 8 in the fault bench's close_frames run | bench; fault bench run close_frames |
| BIST session | at most 6,000 cycles | 5,133; netlist session passes at 8.696 ns, **fails** at 8.138 ns on the bench's own timing (open) | 5,133; netlist session passes at 8.696 ns, **fails** at 8.138 ns on the bench's own timing (open) | bench bist run, sign-off gatesim; `make grade-bench` |
| Bench runs at the grade | all twelve pass | 7 of 12 pass, **missed** (r31) | 7 of 12 pass, **missed** (open, r31) | `make grade-bench` |
| Faults at the pins of release 1.4 | every fault-bench run passes | 9 of 9 pass | 9 of 9 pass | `make fault-bench`, sign-off coverage |
| Soft-reset assertion through the clear arcs | setup and hold slack at least 0 | setup -5.957 ns at the slow corner, **missed** (r34); hold +1.541 ns | setup -5.131 ns at the slow corner, **missed** (open, r34); hold +1.155 ns | `make soft-reset-check` |
| Memory-path setup slack, func and bist | at least 0.5 ns | 0.699 ns at 8.138 ns | 0.665 ns at 8.138 ns | `make memory-check` |
| Scan chains | 8 chains within 1%, shift and capture pass | 8 x 1,867 or 1,868 flops (0.05%); shift, capture and gated capture pass | 8 x 1,867 or 1,868 flops (0.05%); shift, capture and gated capture pass | `make scan-check` |
| Core utilization at placement | 52% | 52.06% (54.27% final) | 52.17% (54.03% final) | floorplan check |
| Keep-out, pin sides, macro rows, layers | as planned | pass | pass | floorplan check |
| Spare cells | 1% to 2% of 1.1's cell area; every cell within 200 um of a spare of each kind, with double drives | 113 clusters, 31,779 um² (1.86%), farthest cell 199.1 um | 113 clusters, 31,779 um² (1.86%), farthest cell 199.1 um | floorplan check |
| Die area | at most 9,890,774 um² | 9,890,773 um² | 9,890,773 um² | sign-off goals |
| Static IR drop | at most 3% a rail | 0.41% VDD, 0.30% VSS | 0.40% VDD, 0.29% VSS | sign-off ir |
| Standard-cell area, release 1.1 | at most 1,571,700 um² | 1,777,390 um² with the spares, **missed** | 1,763,277 um² with the spares, **missed** (open) | sign-off `cell_area_um2` |
| Workload power, typical corner | at most 68.2 mW | 39.2 mW at 122.88 MHz (clock 14.3) | 38.4 mW at 122.88 MHz (clock 13.6), on the workload run at 8.138 ns | sign-off power |
| Cells | about 33,000 planned | 75,603 at synthesis (70,839 by sign-off's count) | 75,603 at synthesis (70,839 by sign-off's count) | sign-off size |
| Slew, capacitance, fanout | Liberty's limits | 28 of 28 items | 28 of 28 items | sign-off electrical |
| DRC and LVS | clean | 0 markers; LVS 25 of 25 | 0 markers; LVS 25 of 25 | sign-off drc and lvs |
| TopMetal2 space beside wide lines (TM2.bR) | 5 um over a run of more than 50 um | 2 markers, the core ring's north and south sides, **missed** (found after the release) | 0 markers | sign-off's own rule, `signoff/topmetal2_space.drc` |
| Bench, coverage, mutants | 90% lines and branches; 85% and 70% of the mutants | 98.0%, 97.6%; 27 of 30, 16 of 20 with the extra benches; the locked bench alone 25 of 30, **missed**, and 16 of 20 | 98.0%, 97.6%; 26 of 30, 16 of 20 with the extra benches; the locked bench alone 25 of 30, **missed** (open), and 16 of 20 | sign-off |
| Equivalence, compare points on random cycles only | no more than 1.1's 418 | 417 of 47,172 | 419 of 47,184, **missed** (open) | sign-off rtl |
| Global-route overflow before detailed routing | no more than 1.3's 6 tracks | 1 at the first route, 2 at the last; 0 routing violations | 1 at the first route, 0 at the last; 0 routing violations | routing stage |

## Closed and open in release 1.6

Closed in release 1.6: the space between the core ring's TopMetal2 bands (TM2.bR), with an own
sign-off rule that fails on the layouts before it.

Closed in release 1.5: the SPI reset after `rst_n`, bursts in flight at a BIST start, enables
written during a session, throughput with four channels framed together, the write-back of a
burst cut by a full symbol FIFO and frames close behind the previous frame of their channel, each
with its fault-bench run; global-route overflow (1 and 2 tracks against release 1.3's 6); the
equivalence bound of 418 random-cycle compare points (417). The Interface specification and
specification carry three corrections and nine missing rules, among them the lowest core clock of
105 MHz.

Open, noticed or not checked, each with its record:

- **hornsea_ubr:drc:rule/TM2.bR on releases 1.0 to 1.5.** Every release before 1.6, the last
  signed-off release 1.3 among them, has the core ring's bands 3 um apart. The own rule gave 2
  markers on the layout rebuilt from release 1.5's sources, at (1572.48, 345.38) and (1572.48,
  2799.58), 3 um against 5 um over the whole side (r36). Release 1.3 was not rebuilt to count its
  markers. A part taken from those releases carries the fault; release 1.6 meets the rule.
- **The kit's deck misses wide-line spaces between plain bars.** The same shielded check against a
  sized copy of the layer stands in the kit's deck for the wide-line spaces of Metal1 to Metal5
  (M1.e, M1.f, Mn.e, Mn.f). Sign-off's own rule covers TopMetal2 alone, and those spaces were not
  checked beyond the kit's deck (r36).
- **The soft-reset assertion misses setup by 5.131 ns** at the slow corner on release 1.6 and by
  5.957 ns on release 1.5 (`make soft-reset-check`, r34, r35, r36). The data-path reset reaches
  the registers one clock-to-output, 1.3 ns of synchronizer and 3 to 4.6 ns of reset tree after a
  core edge, and the registers that soft reset keeps take near-critical functional logic from the
  cleared ones, so no layout of the tree meets it. An RTL change that holds every kept register's loads off from the cycle before
  the assertion until the release, with a proof, would be needed. The row stands in
  signoff/pending.
- **Five bench runs and the netlist BIST session fail at 8.138 ns** (`make grade-bench`, r31,
  r35, r36): bist, resets, profiles and keep on timing that the locked bench sets in nanoseconds for
  8.696 ns, and overload because four lanes keep up at 24 cycles a symbol. No fault of the design
  was found. The row stands in signoff/pending.
- **The E5 window at the grade holds none of the counts case's four pairs** (r31). At 8.696 ns
  `make bench-probes` still finds all four (design review E5).
- **Mutants by the locked bench alone miss the 85% bar**: 25 of 30 (83.3%), which a `--release`
  run applies; with the extra benches 26 of 30 on release 1.6 and 27 on release 1.5. The bench is
  locked, so the row stands in signoff/pending. Survivors 2, 7 and 19 keep the reasons of r27 and
  r32. Survivor 22 of r36 is the BIST controller's command constant, which sign-off sets aside
  when its analysis finishes in time (r27, r36). Control survivor 92
  (the equalizer's hand-over flag left out of the data-path reset) passes the fault bench's run of
  soft reset across the hand-over, because the next start clears the flag; this is argued, not
  proved (r35). Control survivors 94, 98 (the tap store's write-back records) and 105 (a seed beat
  count) have no shown reason.
- **Standard-cell area of release 1.1 is missed**: 1,706,871 um², 7.7% below release 1.0 against
  the 15% asked (r17 to r19); release 1.6 has 1,763,277 um² with its spares.
- **Equivalence compare points on random cycles are 419**, against the bound of 418 kept from
  release 1.1 (r36). The synthesized netlist is that of release 1.5 (417), so the two points come
  with the new layout's changes to the final netlist; they were not traced (r33 gives their kind).
- **Throughput margin**: with four channels framed together the lanes keep 10 cycles a round of
  slack at 115 MHz (r34), measured on one aligned stimulus. The interpolator loses sample words
  below 105 MHz, and back-to-back bursts shorter than 5 symbols on all four channels exceed
  it even at 115 MHz (specification, Lane and buffer budget).
- Design review J3: the seed latency of a frame that comes during the previous seed's beats,
  after a write-back slot, is 13 cycles by the specification's count and 14 by the tap store's
  comment; no run reaches it. J6: a case outside the model's accepted range (bursts of 0 + 16
  symbols back to back with the skip falling from 3 to 0) disagrees with the chip, untraced.
- The fault bench's bist_wrap run relies on the burst having read exactly 134 samples at the
  session start, which the pins do not show; a change of the sample path's latency could make it
  pass without reaching the case (r34).
- Design review H1 and H4 of release 1.4 (read registers off their pins behind an inverter pair,
  and the macro clock lead that nothing bounds) were not checked again on the release 1.5 and 1.6
  layouts.
- Scan capture is checked with one random pattern, and the lockup latches that take a gated clock
  are not judged (r24). No ATPG pattern set has been made.
- Spare registers, and any register that a later change builds from one, are on no scan chain
  (Interface specification, section Flops off the chains).
- The kit's extra DRC rules are off for a design of this size (`decks.extra_rules = false`). The
  stricter antenna deck was not run on releases 1.5 and 1.6.
- The locked bench's runs took 115 s in release run r36 on a loaded machine and 52 s in r35,
  against the 40 s that sign-off advises, and the extra benches add about 60 s to every coverage
  and mutant pass.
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
| `make ci` | The test command, which CI runs through `.ci/run`: the sign-off bench with coverage and mutants, the model's own tests and a check that the committed cases are what it generates, synthesis, floorplan and placement with the floorplan, spare and scan checks, the floorplan check's and the bond diagram's own tests, equivalence of the placed netlist to the RTL, and the early sign-off checks. Through `.ci/run` with an empty HOME it passed in a clean checkout of ede3cd4 (release 1.6 and its records) in 39 minutes, with a four-thread KLayout run beside it for its first 30 minutes; release 1.5's run took about 31 minutes beside the release run r35, and release 1.4's 14 minutes with the machine to itself. |
| `make test` | The sign-off checks lock, design, bench, coverage and mutants alone (about ten minutes on eight cores). |
| `make signoff` | Every stage from a clean checkout to the GDS with seal ring and fill, the slew ECO and the spare cells included, and the hand-off views; then the full sign-off and the project's own checks on the final layout: scan shift and capture through every chain (the registers behind the clock gates included), the four-state reset simulation, memory-path setup margin, the soft-reset assertion through the clear arcs, the floorplan and spare rules, the read-back of the views, and the pad list, bond diagram and scan chain table written again and compared with the committed ones. About 45 minutes on this machine's 15 cores with sign-off running eight jobs and the machine to itself (release run r32); release run r35 took 75 minutes with a CI run beside it for its first half, and r36 115 minutes with a DRC run beside it for its first 50 minutes. Take it as a rough figure. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. |
| `make spares-picture` | Draws the layout's spare clusters over its macros and pads into `doc/spare_clusters.png`. |
| `make views` | The views in `build/views/`: GDS, abstract LEF, Liberty at the slow and fast corners (each written in a session of its own), netlist, SPEF and the three SDC files. |
| `make views-check` | Reads each view back: LEF and netlist in the router, Liberty and the netlist with its SPEF in OpenSTA, the GDS against the sign-off GDS by checksum. |
| `make area-power` | Standard-cell area and power of the final netlist by unit and by structure, from the Liberty and sign-off's power table, into `build/own/area_power.rst`; fails when its totals miss sign-off's cell area or power by more than 0.1% (r17). |
| `make pad-list`, `make bond-diagram`, `make scan-map` | Write the pad list, the bond diagram with its wire table, and the scan chain table into `doc/` from the final layout. |
| `make bench-probes` | The workload, bist, keep and profiles runs with the bench's internal probes, which print the headroom figures and the E5 window pairs of the counts case, and fail when fewer than four pairs are in the window. |
| `make fault-bench` | The runs of the fault bench in the simulator, two at a time: one for each of the faults mended in release 1.5 and for the review's cases, each failing on the RTL before its mend (r34). |
| `make soft-reset-check` | Setup at the slow corner and hold at the fast corner of the paths from the soft-reset register through the clear arcs into the registers that soft reset keeps, on sign-off's parasitics; fails at release 1.5 (r34). |
| `make grade-bench` | The twelve bench runs on the RTL and the bist run on the final netlist at the 122.88 MHz grade's 8.138 ns, three at a time, with cycles per symbol, seed latency, the BIST session and the E5 pair count; fails on any failed run (r31). |
| `make paths-by-unit` | The worst path of each pair of units at a stage of the layout (`PATHS_STAGE`, default the placement), as read in r29. |
| `make model` | Regenerates `tests/cases/` from the reference model. |

Build results go to `build/`, which is never committed. The design is one flat level, so sign-off's
own timing is the flat timing of the chip.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `hornsea_ubr.sv` is the chip top |
| `tb/` | the self-checking top-level testbench (twelve runs), its internal probes, and two extra benches: the test-mode bench and the fault bench |
| `model/` | the bit-accurate reference model and the case generator |
| `tests/cases/` | generated bench cases, committed with their generator |
| `tests/netlist/` | the netlist testbenches of the scan and reset checks |
| `constraints/` | SDC by mode: `func`, `shift`, `bist` |
| `flow/` | floorplan, pad ring, power grid, scan, placement and spare cells, clock tree, routing, the ECO stage on the routed database, finishing and view stages |
| `tools/` | tool-specific make include, synthesis script, equivalence job and tool notes |
| `scripts/` | the project's own checks and the pad list, bond diagram and scan table generators |
| `signoff/` | the sign-off configuration, the own KLayout rule for TopMetal2 spaces, the locked limits, and the pending list |
| `doc/` | specification, interface, integration notes, design review, and the generated pad list, bond diagram and scan chain table |
| `runs/` | the table of runs and a record of each run that decided something |
