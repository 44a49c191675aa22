Release run 1.3
===============

Commit a37feda is release 1.3. The release run was ``make signoff SIGNOFF_FLAGS=--record`` in a
fresh checkout of that commit with an empty ``build/``, placed beside the locked limits so that
sign-off's lock check compared them. It rebuilt the layout from synthesis to the GDS with seal
ring and fill, wrote the views, and ran the full sign-off and the project's own checks. It ran from
22:48 to 00:21 on the machine's 15 cores, with sign-off running eight jobs at a time. A CI run
(``make ci`` at four sign-off jobs and nice 19, in another clean checkout of a37feda) shared the
machine from 22:58 to 23:30, and the stricter antenna deck below ran beside it. The final DEF has
the same sha256 as the candidate build in the working checkout, from which the committed pictures
and the chain table were made.

``SIGNOFF PASS hornsea_ubr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``

=============================================  =======================================================
Check                                          Result
=============================================  =======================================================
lock                                           pass, 2 items
design, size, structure                        pass; 69,465 cells by sign-off's count, 74,305 at its
                                               synthesis
bench, coverage                                pass, 18 items; lines 97.57%, branches 96.72%
mutants                                        pass: 27 of 30 (90%, bar 85%; one set aside by rule)
                                               and 17 of 20 (85%, bar 70%)
gatesim                                        pass, 24 items, the BIST session included
equiv, rtl                                     pass; rtl rests on 20,000 random cycles for 421 of
                                               46,636 compare points (the lanes' products)
crossings, placement, macros, grid, antenna    pass
routing, parasitics, corners, clocks, sdc      pass
constrained, exceptions                        pass
slack                                          pass, 63 items: worst setup +0.126 ns (func and bist,
                                               ``spi_mosi``), worst hold +0.099 ns (fast corner);
                                               shift +16.18 ns and +0.102 ns
electrical                                     pass, 28 items
power, ir                                      pass: 35.9 mW on the workload (typical corner), 13.0 mW
                                               of it in the clock network; IR drop 0.380% on VDD and
                                               0.270% on VSS
drc                                            pass: 591 rules and the density deck, 0 markers
lvs                                            pass, 25 of 25 items
goals                                          pass: 22.49 cycles a symbol, seed latency 7 cycles,
                                               BIST 5,133 cycles, die area 9,890,773 um²
=============================================  =======================================================

The own checks all passed (``make signoff`` ended with status 0)::

    scan shift passed: 14900 bits over 8 chains in 3708 cycles
    scan capture passed: 640 read-register bits compared over 12 macros, all equal to their bypass (294 ones)
    scan gated capture passed: 415 clock gates (351 low, 64 high), 10729 registers judged: 8581 kept their shifted value (3686 with D unlike it), 2148 loaded D (848 unlike the shifted value)
    reset check passed: 6 control outputs known for 400 core cycles
    memory paths func: 12 macros, worst setup slack 0.995 ns, 0 failures
    memory paths bist: 12 macros, worst setup slack 0.995 ns, 0 failures
    utilization 53.78% of a 2419.20 um core (target 52.0% +- 2.0)
    spares: 113 clusters, 0 cells used; 27679 um2 of spares and 4101 um2 of ties, 31779 um2 (limits 17069 to 34137)
    spares: sg13g2_inv_1, 113 unused, farthest u_core.u_equalizer.g_lane[0].u_lane._08469_ at 199.1 um (reach 200 um)
    floorplan check passed
    views: flow GDS sha256 819ad04b820416396b218c32327a9d4379b02a62f9ec102d396b5c1aca19c3d5 same
    views: sign-off input GDS sha256 819ad04b820416396b218c32327a9d4379b02a62f9ec102d396b5c1aca19c3d5 same

The pad list, bond diagram and scan chain table written from the release layout equal the
committed ones.

Against release 1.2
-------------------

==================================  ===========================  ===========================
Figure                              1.2 after its ECO (r23)      1.3 (r28)
==================================  ===========================  ===========================
Setup, hold                         +0.022 ns, +0.060 ns         +0.126 ns, +0.099 ns
Memory-path margin                  0.628 ns                     0.995 ns
Global-route overflow, first/final  14, 16 (base layout)         3, 6
Spare clusters, area                105, 32,387 um² (1.90%)      113, 31,779 um² (1.86%)
Farthest cell from a spare          194.7 um to a whole cluster  199.1 um to a spare of a kind
Standard-cell area                  1,743,785 um²                1,748,450 um²
Power (clock)                       36.1 mW (13.3)               35.9 mW (13.0)
Mutants                             26 of 30, 16 of 20           27 of 30, 17 of 20
==================================  ===========================  ===========================

The worst setup path is the SPI input path (``spi_mosi`` to the address register), not the
write-back count. The memory-path margin is the fix of r26.

Outside sign-off
----------------

The kit's antenna deck with the stricter driver rule (a join by a higher metal is not counted as a
driver) ran on the candidate build's GDS, whose DEF is the release DEF, and found 0 markers in
92 minutes. That GDS differs from the release GDS in 2,184 bytes of the same size, as the time
stamps do; the two were not compared by XOR. The kit's extra DRC rules stay off.

The CI run in the other checkout passed in 1,919 s at four sign-off jobs beside this run. Its
mutant check caught 26 of 30: mutant 21 (a constant of the BIST controller's ENTER and DRAIN
command) was set aside by rule here and counted as a survivor there (r27).

Not checked
-----------

- The views were read back in func mode only, and the GDS is compared by checksum.
- Glitch power is left out of the power figure.
