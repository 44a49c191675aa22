Release run 1.5
===============

The release run was ``make signoff SIGNOFF_FLAGS=--record`` in a fresh checkout of commit 92baf6f
placed beside the locked limits, bench and cases, with an empty ``build/``, followed by ``make
grade-bench`` in the same checkout. It ran from 03:37 to 04:52 by the machine's clock, with a CI
run (``.ci/run`` in a clean checkout of 87494bf, which differs from 92baf6f only in the scan chain
table) beside it for its first 31 minutes. The final DEF is byte for byte that of the last trial
layout of record r34.

Sign-off
--------

::

    PASS  slack        63 of 63 items passed, 1012 s
    PASS  mutants      2 of 2 items passed, 2872 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
            note: control: 80.0% by the design's own bench alone, which is what binds at a release
    PASS  lvs          25 of 25 items passed, 3216 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS hornsea_ubr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks
----------

Every own check passed except the soft-reset assertion:

* scan shift (15,079 bits over 8 chains), capture (640 read-register bits) and gated capture
  (422 gates, 10,887 registers);
* the reset check (6 control outputs known for 400 core cycles);
* memory paths, 0.699 ns in func and bist;
* the final floorplan and spare rules (113 clusters, 31,779 um², farthest cell 199.1 um);
* the views' read-back;
* the generated pad list, bond diagram and scan chain table, equal to the committed ones.

::

    FAIL slow setup: slack -5.957 ns at u_core.u_burst_buffer.g_ring[3].u_sram.addr_q[5]$_DFF_PN0_/D
    ok   fast hold: worst slack 1.541 ns at u_core.u_tap_store.g_store[3].u_sram_a.u_macro/A_ADDR[8]
    soft reset assertion slow: 11596 registers cleared, 2015 kept registers timed, 1 failures

Record r34 gives the cause. The row soft_reset_assertion in signoff/pending lists it.

Speed grade
-----------

``make grade-bench`` gave the same result as on release 1.4 (record r31): workload, strobes,
errors, macstop, untrained, spi and truncation pass at 8.138 ns with 24.00 cycles a symbol and a
seed latency of 7; bist, resets, profiles, overload and keep fail on the bench's own timing, and so
does the bist run on the final netlist, whose session still counts 5,133 cycles. The counts case
places 0 of its E5 pairs in their window.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4 (r32)
     - Release 1.5 (r35)
   * - Setup / hold at 8.138 ns
     - +0.433 / +0.110 ns
     - +0.154 / +0.097 ns
   * - Memory-path margin
     - 0.687 ns
     - 0.699 ns
   * - Global-route overflow, first and last route
     - 32, 33
     - 1, 2
   * - Power (clock), workload at 8.138 ns
     - 39.06 (14.74) mW
     - 39.19 (14.26) mW
   * - IR drop VDD / VSS
     - 0.40% / 0.30%
     - 0.41% / 0.30%
   * - Cells at synthesis (sign-off's count)
     - 74,594
     - 75,603
   * - Standard-cell area
     - 1,757,323 um²
     - 1,777,390 um²
   * - Utilization at placement (final)
     - 51.72% (53.93%)
     - 52.06% (54.27%)
   * - Coverage, lines and branches
     - 97.8% / 97.0%
     - 98.0% / 97.6%
   * - Mutants, all and control (locked bench alone)
     - 27/30, 17/20 (25/30)
     - 27/30, 16/20 (25/30, 16/20)
   * - RTL compare points on random cycles
     - 419 of 46,626
     - 417 of 47,172
   * - Bench: cycles a symbol, seed latency, BIST cycles
     - 22.49, 7, 5,133
     - 22.48, 7, 5,133
   * - Scan chains
     - 8 x 1,845 or 1,846
     - 8 x 1,867 or 1,868
   * - Soft-reset assertion, slow setup / fast hold
     - not measured on r32 (-3.864 / +1.378 ns on the rebuilt layout, flow parasitics)
     - -5.957 / +1.541 ns

DRC 0 markers, LVS 25 of 25, electrical 28 of 28, die 9,890,773 um², router violations 0.

The mutant survivors are 2, 7 and 19 over all modules and 92, 94, 98 and 105 in control logic.
Survivor 92 leaves the equalizer's hand-over flag out of the data-path reset. The fault bench's
soft_reset_ahead run lands soft reset in the hand-over and passes on that mutant too: a channel
idle with the flag set is the state that every burst without a successor leaves, and the next
start clears it. That is argued from the code and the run, not proved. Survivors 94 and 98 match
the tap store's write-back records, 105 is bit 2 of a seed beat count; no reason was shown for
them.

Not run: the kit's extra DRC rules, the stricter antenna deck, a GDS XOR, and sign-off at the
``--release`` bars, under which the locked bench's mutant figure fails.
