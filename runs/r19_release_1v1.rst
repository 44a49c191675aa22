Release run 1.1
===============

Commit f8bae6e is release 1.1. The release run was ``make signoff SIGNOFF_FLAGS=--record`` in a
fresh checkout of that commit with an empty ``build/``, placed beside the locked limits so that
sign-off's lock check compared them (62 locked files, the bench and its cases among them). It
rebuilt every stage from synthesis to the GDS with seal ring and fill and the hand-off views, ran
the full sign-off and the project's own checks, read the views back, and wrote the pad list, bond
diagram and scan chain table again from the final layout. It took 65 minutes (11:05 to 12:11) on the machine's 15
cores, with sign-off running eight jobs at a time.

A trial build of the same files in the working checkout gave the same figures and the same
final DEF (the same sha256, and the same layout picture).

Result
------

``SIGNOFF PASS hornsea_ubr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``

=============================================  =======================================================
Check                                          Result
=============================================  =======================================================
lock                                           pass, 3 items: 0 of 62 locked files changed, the
                                               die-area goal compared
design, size, structure                        pass; 69,202 cells by sign-off's count (ceiling
                                               99,000), 73,870 at its synthesis
bench, coverage                                pass, 18 items; lines 97.6%, branches 96.7%
mutants                                        pass: 27 of 30 (90%, bar 85%) and 16 of 20 (80%, bar
                                               70%)
gatesim                                        pass, 24 items: every run on the synthesized and the
                                               final netlist, the BIST session included
equiv, rtl                                     pass; rtl rests on 20,000 random cycles for 418 of
                                               46,635 compare points (the lanes' products), against
                                               656 of 49,014 in release 1.0
crossings, placement, macros, grid, antenna    pass
routing, parasitics, corners, clocks, sdc      pass
constrained, exceptions                        pass
slack                                          pass, 63 items: worst setup +0.091 ns, worst hold
                                               +0.099 ns
electrical                                     pass, 28 items
power, ir                                      pass: 35.7 mW on the workload (typical corner), IR
                                               drop 0.37% on VDD and 0.27% on VSS
drc                                            pass: 591 rules and the density deck, 0 markers
lvs                                            pass, 25 of 25 items
goals                                          pass: 22.49 cycles a symbol, seed latency 7 cycles,
                                               BIST 5,133 cycles, die area 9,890,773 um²
record                                         not applicable: 16 figures written to
                                               runs/signoff.csv
=============================================  =======================================================

Worst setup path (func and bist, slow corner): ``spi_mosi`` into the SPI waiting slot's address
register ``u_spi.wait_addr[0]``, +0.091 ns. The input carries delay cells for the shift mode's
0 ns tester hold, as in release 1.0, and the register now loads through its slot's data select
behind a clock gate. Worst hold path (func and bist, fast corner): +0.099 ns.

Own checks
----------

=================================  ==========================================================
Check                              Result
=================================  ==========================================================
Scan shift (``scan-check``)        passed: 14,900 bits over 8 chains of 1,845 and 1,846 flops
Scan capture (``scan-check``)      passed: 640 read-register bits compared over 12 macros
Reset (``reset-check``)            passed: 6 control outputs known for 400 core cycles
Memory paths                       passed: worst setup slack 0.721 ns in func and bist
Floorplan, final layout            passed: chains within 0.05%, keep-out, pads, macros, layers
Views read back (``views-check``)  passed; flat func setup +0.075 ns on the netlist and SPEF
Generated documents                pad list, bond diagram and scan chain table equal the
                                   committed ones
=================================  ==========================================================

Against release 1.0
-------------------

=====================================  ===================  ===================
Figure                                 Release 1.0 (r15)    Release 1.1
=====================================  ===================  ===================
Standard-cell area (cell_area_um2)     1,849,040 um²        1,706,871 um²
Workload power, typical corner         75.8 mW              35.7 mW
Clock network power                    23.6 mW              12.9 mW
Flop power                             48.7 mW              20.0 mW
Cells at synthesis (sign-off's count)  86,766 (79,638)      73,870 (69,202)
Registers                              15,560               14,764
Clock gates                            108                  415
Clock tree buffers                     3,229                3,855
Hold cells                             1,219                1,385
Repair buffers                         about 18,600         about 18,300
Die                                    3,175.2 um square    3,144.96 um square
Utilization, placed and final          52.50%, 54.13%       51.12%, 53.07%
Worst setup, hold                      +0.442, +0.096 ns    +0.091, +0.099 ns
Memory-path margin                     0.791 ns             0.721 ns
IR drop, VDD and VSS                   0.77%, 0.57%         0.37%, 0.27%
Seed latency                           8 cycles             7 cycles
=====================================  ===================  ===================

Power fell by 53%, far past the 10% asked: flops behind a gate no longer take the clock, and the
tree below each gate stops with it. Standard-cell area fell by 7.7% against the 15% asked, which
stays open (record r18, README). ``make area-power`` on this build gives the breakdown by unit and
by structure of record r17's kind: scan muxes take 214,796 um², the tap-file banks 187,760, the
lanes' pipeline 164,568, repair buffers 138,199 and the clock tree 64,549, of which the tree grew by
12,000 um² with the gates.

Flow figures of the same build
------------------------------

=====================================  ===============================================
Figure                                 Value
=====================================  ===============================================
Global route before detailed routing   10 tracks over at the first route, 16 after the
                                       repair at global route, one track each (open)
Detailed routing                       0 violations, and 0 after the ECO
Flow timing against sign-off           every scene within 20 ps: func and bist within
                                       1 ps, shift setup 3 ps (slow) and 20 ps (fast),
                                       shift hold within 1 ps
=====================================  ===============================================

The shift setup scenes that differed by 56 and 20 ps in release 1.0 (r08) now differ by 3 and
20 ps, so every scene is within the 50 ps that the flow is held to.

Not checked
-----------

- The kit's extra DRC rules (``decks.extra_rules`` is false for a design of this size), and the
  inside of the kit's SRAM, pad, corner and filler cells, which sign-off treats as black boxes.
- Glitch power: the activity comes from a run without cell delays.
- Sign-off's rtl check compares with ``scan_en`` and ``test_mode`` at 0 and leaves the scan outputs
  out; the netlist scan check covers the chains.
- The kit's antenna deck with the stricter driver rule (joins by a higher metal not counted as a
  driver) ran outside sign-off on the GDS of the trial build, whose final DEF equals this one
  (31 rules, about an hour): 0 markers. That GDS has the size of the release GDS and differs from
  it in 2,166 bytes, as the time stamps of its records would; the two were not compared by XOR.
