Release run 1.0
===============

Commit b41d4ff is release 1.0. The release run was ``make signoff SIGNOFF_FLAGS=--record`` in a
fresh checkout of that commit with an empty ``build/``, placed beside the locked limits so that
sign-off's lock check compared them. It rebuilt every stage: synthesis, floorplan, placement with
scan stitching, tree, routing, the slew ECO stage, finishing, the GDS with seal ring and fill and
the hand-off views. It then ran the full sign-off and the project's own checks, read the views
back, and wrote the pad list, bond diagram and scan chain table again from the final layout. The
whole run took about 70 minutes on eight cores, sign-off's LVS (51 minutes) the longest step. The
flow's final timing reports and the layout picture were made by ``make finish`` in the same
checkout while sign-off ran; ``make signoff`` now builds them itself.

The layout equals, byte for byte, the one that a trial folder built from the same files (the
final DEF is identical), and the generated documents came out equal to the committed ones.

Result
------

``SIGNOFF PASS hornsea_ubr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``

=============================================  =======================================================
Check                                          Result
=============================================  =======================================================
lock                                           pass, 2 of 2 items (the locked limits, the die-area
                                               goal among them, compared)
design, size, structure                        pass; 79,638 cells by sign-off's count (ceiling
                                               99,000), 86,766 at its synthesis
bench, coverage                                pass, 18 items; lines 97.5%, branches 96.8%
mutants                                        pass: 27 of 30 (90%, bar 85%) and 14 of 20 (70%, bar
                                               70%)
gatesim                                        pass, 24 items: every run on the synthesized and the
                                               final netlist, the BIST session included
equiv, rtl                                     pass; rtl rests on 20,000 random cycles for 656 of
                                               49,014 compare points (the lanes' half products)
crossings, placement, macros, grid, antenna    pass
routing, parasitics, corners, clocks, sdc      pass
constrained, exceptions                        pass
slack                                          pass, 63 items: worst setup +0.442 ns, worst hold
                                               +0.096 ns
electrical                                     pass, 28 items
power, ir                                      pass: 75.8 mW on the workload (typical corner), IR
                                               drop 0.77% on VDD and 0.57% on VSS
drc                                            pass: 591 rules and the density deck, 0 markers
lvs                                            pass, 25 of 25 items
goals                                          pass: 22.49 cycles a symbol, seed latency 8 cycles,
                                               BIST 5,133 cycles, die area 10,081,895 um²
record                                         not applicable: 16 figures written to
                                               runs/signoff.csv
=============================================  =======================================================

Lines from the report::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        63 of 63 items passed, 494 s
    PASS  electrical   28 of 28 items passed, 489 s
    PASS  drc          3 of 3 items passed, 2555 s
    PASS  lvs          25 of 25 items passed, 3084 s
    PASS  ir           drop/VDD 0.77308 % (at most 3), 9.28 mV at u_core._6847_
                       drop/VSS 0.56925 % (at most 3), 6.83 mV at clkbuf_9_9_0__1639_
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_symbol_cycles=22.49 power_mw=75.814 setup_slack_ns=0.44223 hold_slack_ns=0.096025
    SIGNOFF PASS hornsea_ubr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst setup path (func and bist, slow corner): the write-back channel register into the tap
store's write data, ``u_core.u_equalizer.u_control.wb_channel[1]`` to
``u_core.u_tap_store.write_a[2]``, +0.442 ns. Worst hold path (func and bist, fast corner): the
BIST command register of burst buffer 2's collar into its macro's ``A_BIST_WEN``, +0.096 ns.

Own checks
----------

=================================  ==========================================================
Check                              Result
=================================  ==========================================================
Scan shift (``scan-check``)        passed: 15,688 bits over 8 chains of 1,945 flops each
Scan capture (``scan-check``)      passed: 640 read-register bits compared over 12 macros
Reset (``reset-check``)            passed: 6 control outputs known for 400 core cycles
Memory paths                       passed: worst setup slack 0.791 ns in func and bist
Floorplan, final layout            passed: utilization 54.13%, chains within 0.00%, keep-out,
                                   pads, macros, layers
Views read back (``views-check``)  passed (r14)
Generated documents                pad list, bond diagram and scan chain table equal the
                                   committed ones
=================================  ==========================================================

Flow figures of the same build
------------------------------

=====================================  ===============================================
Figure                                 Value
=====================================  ===============================================
Utilization, placed and final          52.50%, 54.13%
Global route before detailed routing   0 tracks over (first route and the route after
                                       the repair at global route)
Detailed routing                       0 violations, and 0 after the ECO
Standard cells, hold cells             105,972, 1,219
Flow timing against sign-off           within 1 ps in ten of twelve scenes, 56 ps in
                                       shift setup at the slow corner (r08)
=====================================  ===============================================

Power rose from 73.8 mW in r07 to 75.8 mW: the clock network takes 23.6 mW against 21.6 mW, with
501 more tree buffers (r10), and the repair at the corners' capacitance added buffers elsewhere.

Not checked
-----------

- The kit's extra DRC rules (``decks.extra_rules`` is false for a design of this size), and the
  inside of the kit's SRAM, pad, corner and filler cells, which sign-off treats as black boxes.
- The fill-to-fill spacing and minimum fill width rules that only the kit's extra deck holds.
- Glitch power: the activity comes from a run without cell delays.
- Sign-off's rtl check compares with ``scan_en`` and ``test_mode`` at 0 and leaves the scan outputs
  out; the netlist scan check covers the chains.
- Antennas with the stricter driver rule: outside sign-off, the kit's antenna deck with joins by a
  higher metal not counted as a driver ran on the release GDS (31 rules, about an hour) and found
  0 markers.
