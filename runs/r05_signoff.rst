Sign-off of the routed chip
===========================

``signoff run signoff/hornsea_ubr.toml -j 8 --record`` ran on the final flow run (synthesis,
floorplan, placement, tree, routing and the GDS of ``make finish``), then the project's own
checks. A trial on the layout before it had shown three faults, each fixed before this run: a
scan lockup latch loading the first stage of the ``desc_ready`` synchronizer (crossings), the
signal ports on the bond pads' TopMetal2 (routing top layer), and the output pads' board load
(electrical, now held to the pads' tables under ``[[timing.macro_pin]]``).

Result
------

=============================================  =======================================================
Check                                          Result
=============================================  =======================================================
lock, design, size, structure                  pass
bench, coverage, mutants                       pass (mutants 26 of 30 and 14 of 20)
gatesim                                        pass, 22 items: every run on the synthesized and the
                                               final netlist, BIST session included
equiv, rtl                                     pass; rtl rests on 20,000 random cycles for 658 of
                                               48,495 compare points (the lanes' half products)
crossings                                      pass, 13 items
placement, macros, grid, antenna, routing      pass
parasitics, corners, clocks, sdc               pass
constrained, exceptions                        pass
slack                                          pass, 63 items: worst setup +0.094 ns, worst hold
                                               +0.089 ns
power, ir                                      pass: 74.0 mW on the workload, IR drop 0.64% on
                                               VDD, 0.48% on VSS
goals                                          pass: bench figures within the locked goals
record                                         16 figures written to runs/signoff.csv
electrical                                     fail, 25 of 28 items
lvs                                            fail, 1 of 3 items
drc                                            fail, 2 of 14 items
=============================================  =======================================================

Lines from the report::

    FAIL  electrical   25 of 28 items passed
      fail slew/func/slow_1p08V_125C: 4 pins over; worst
      u_core.u_equalizer.u_tap_file.g_channel[1].g_tap[3].u_seed_gate.u_cell/GATE 2.766 ns (at most 2.507)
    FAIL  lvs          1 of 3 items passed
      fail gds/cells: 387 cells differ between the GDS and the database: sg13g2_Corner has no layout
      in the GDS, sg13g2_Filler200 has no layout in the GDS ...

Causes and what followed
------------------------

- **Slew.** The enable of two seed-bank clock gates of channel 1 is driven by a nor3 over a wire of
  about 700 um, and one SRAM data pin by a small hold buffer. The router's own extraction reads
  these nets about 10% below sign-off's, so its repair left them at the limit. The scripted ECO
  on the routed database (``flow/eco.tcl``) buffers the four nets and takes the pins to 0.22 ns
  with no routing violation and unchanged setup and hold. Finishing does not read the ECO's
  database yet, so this run still carries the misses.
- **LVS.** The GDS merge deleted the kit's pad library cell together with all its children, so
  the pads, corners and fillers had no layout. The merge now prunes unused library cells, and
  the new GDS holds every pad. LVS was not run again on it.
- **DRC.** Sign-off counts fill spacing markers (``TM1Fil.c`` 7,292, ``TM2Fil.c`` 6,540,
  ``M2Fil.c`` 603, ``M3Fil.c`` 2,529, ``M4Fil.c`` 2,513, ``M5Fil.c`` 2,078), fill coverage in
  800 um windows (``M2Fil.h`` 16, ``M3Fil.h`` 9, ``M4Fil.h`` 7), global Activ density (``AFil.g``)
  and 4 ``TM1.b`` spacing errors; 426 ``Pad.fR`` markers where the bond pads meet their I/O cells
  are noted and not counted. The GDS also lacked the pad ring (``gds/cells``, see LVS). The fill is laid closer to existing metal than the rules allow, most likely to the
  supply straps, which the fill step does not read as blocked. Not yet mended.
- **Memory paths.** The own check (``make memory-check``) on sign-off's slow parasitics finds
  0.237 ns into burst buffer 3 (0.247, 0.481 and 0.245 on the other three) and 0.442 ns out of
  tap store A of channel 3, against 0.5 ns. The burst buffers' write/read arbitration drives the
  macro pins through a mux after its registers. On the layout before, the same check gave 0.713 ns
  worst, so the margin moves with placement.

The other own checks passed on this layout: scan shift through all eight chains (15,513 bits,
chains of 1,922 and 1,923 flops), the reset simulation (six control outputs known for 400
cycles), and the floorplan check of the final DEF (utilization 54.55% reported, keep-out, pads,
macros and layers pass).

Not run: LVS and DRC on the mended GDS, and sign-off on the ECO's database.
