Sign-off of the clean build
===========================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of the repository with an empty
``build/``: synthesis, floorplan, placement, tree, routing, the slew ECO stage, finishing, the GDS
with seal ring and fill, the hand-off views, the full sign-off run and the project's own checks.
The layout is the same, byte for byte, as the one of run s7 in r06 (the final DEF and netlist have
the same SHA-256). A first run of the clean build (r07a) passed every check but DRC, which failed
only because the pending list still held its row; the row was removed and the sign-off run was
repeated on the same build results (r07b). In both runs the lock check was not applicable in the
clone; in the project's checkout it passed, 2 of 2 items.

Result
------

=============================================  =======================================================
Check                                          Result (r07a)
=============================================  =======================================================
design, size, structure                        pass
bench, coverage, mutants                       pass (mutants 26 of 30 and 14 of 20)
gatesim                                        pass, 22 items: every run on the synthesized and the
                                               final netlist, the BIST session included
equiv, rtl                                     pass
crossings, placement, macros, grid, antenna    pass
routing, parasitics, corners, clocks, sdc      pass
constrained, exceptions                        pass
slack                                          pass, 63 items: worst setup +0.207 ns, worst hold
                                               +0.110 ns
electrical                                     pass, 28 items
power, ir                                      pass: 73.8 mW on the workload, IR drop 0.64% on
                                               VDD, 0.47% on VSS
lvs                                            pass, 25 items (86 minutes)
drc                                            0 markers; fail only on the pending row, which asked
                                               for its own removal
goals                                          pass
lock, record                                   not applicable in the clone (lock passed 2 of 2 in
                                               the checkout; figures written to runs/signoff.csv)
verdict                                        SIGNOFF FAIL (drc: the pending row)
=============================================  =======================================================

The repeat (r07b) on the same build, with the pending list empty, gave the same results for every
check, DRC 3 of 3 items and LVS 25 of 25 items, and the verdict SIGNOFF PASS.

Lines from the report::

    PASS  slack        63 of 63 items passed
    PASS  electrical   28 of 28 items passed
    PASS  drc          ran 591 KLayout rules, density; 0 markers
    PASS  lvs          25 of 25 items passed, 5182 s
    PASS  ir           drop/VDD 0.63825 % (at most 3), 7.66 mV at clkbuf_9_12_0__1639_
                       drop/VSS 0.47358 % (at most 3), 5.68 mV at clkbuf_9_11_0__1639_
    PASS  power        73.83 mW on the run test=workload, mode func, corner typ_1p20V_25C
    PASS  size         79597 cells (at most 99000), buffers and ties aside; 66000 planned
    figures: setup_slack_ns=0.20689 hold_slack_ns=0.11034 power_mw=73.831 synth_cells=86288

Worst setup path (func and bist, slow corner), from the write-back channel register to the tap
store's write data::

    Startpoint: u_core.u_equalizer.u_control.wb_channel[1]$_DFFE_PN0P_
    Endpoint: u_core.u_tap_store.write_b[4]$_DFFE_PN0P_
                             -0.2610   10.8653   clock uncertainty
                             -0.3576   10.6725   library setup time
                                       10.6725   data required time
                                      -10.4656   data arrival time
                                        0.2069   slack (MET)

Worst hold path (func and bist, fast corner): the BIST command register of burst buffer 0's collar
into its macro, +0.110 ns.

Own checks
----------

Both runs were followed by the same own checks, with the same results.

============================  ==========================================================
Check                         Result
============================  ==========================================================
Scan shift (``scan-check``)   passed: 15,688 bits over 8 chains of 1,945 flops each
Reset (``reset-check``)       passed: 6 control outputs known for 400 core cycles
Memory paths                  passed: worst setup slack 0.695 ns in func and bist
Floorplan, final layout       passed: utilization 54.45%, keep-out, pads, macros, layers
============================  ==========================================================

Not checked
-----------

- The kit's extra DRC rules (``decks.extra_rules`` is false for a design of this size) and the
  inside of the kit's SRAM, pad and filler cells, which sign-off treats as black boxes.
- The fill-to-fill spacing and minimum fill width rules that only the kit's extra deck holds.
- Glitch power: the activity comes from a run without cell delays.

Outside sign-off, the kit's antenna deck with joins by a higher metal not counted as a driver ran
on the final GDS of r07 (31 rules, about 85 minutes) and found 0 markers.
