Release run 1.2
===============

Commit e5a5657 is release 1.2. The release run was ``make signoff SIGNOFF_FLAGS=--record`` in a
fresh checkout of commit 5f682b7 with an empty ``build/``, placed beside the locked limits so that
sign-off's lock check compared them. It rebuilt the base layout from synthesis to the GDS with
seal ring and fill, synthesized the patched RTL, made the metal-only change on the finished base
database, finished it, wrote the views of both layouts, and ran the full sign-off and the project's
own checks on each layout in turn. It ran from 15:25 to 19:29 on the machine's 15 cores, with
sign-off running eight jobs at a time; a CI run in another checkout shared the machine from 15:59
to 16:35. One own check failed on the layout after the change (below). Commit e5a5657 mends it in
``flow/flow.mk`` alone, and the own checks of that layout were run again in the same checkout at
that commit, on the same build, with ``make own-checks`` and the arguments that ``make signoff``
gives them.

The base layout's final DEF has the same sha256 as the build in the working checkout (r20, r22).

Base layout
-----------

``SIGNOFF PASS hornsea_ubr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``

=============================================  =======================================================
Check                                          Result
=============================================  =======================================================
lock                                           pass, 3 items
design, size, structure                        pass; 69,202 cells by sign-off's count, 73,870 at its
                                               synthesis
bench, coverage                                pass, 18 items; lines 97.57%, branches 96.71%
mutants                                        pass: 26 of 30 (86.7%, bar 85%) and 16 of 20 (80%, bar
                                               70%)
gatesim                                        pass, 24 items, the BIST session included
equiv, rtl                                     pass; rtl rests on 20,000 random cycles for 420 of
                                               46,645 compare points (the lanes' products)
crossings, placement, macros, grid, antenna    pass
routing, parasitics, corners, clocks, sdc      pass
constrained, exceptions                        pass
slack                                          pass, 63 items: worst setup +0.151 ns, worst hold
                                               +0.060 ns
electrical                                     pass, 28 items
power, ir                                      pass: 36.1 mW on the workload (typical corner), 13.3 mW
                                               of it in the clock network; IR drop 0.369% on VDD and
                                               0.270% on VSS
drc                                            pass: 591 rules and the density deck, 0 markers
lvs                                            pass, 25 of 25 items
goals                                          pass: 22.49 cycles a symbol, seed latency 7 cycles,
                                               BIST 5,133 cycles, die area 9,890,773 um²
=============================================  =======================================================

Own checks on the base layout, all passed::

    scan shift passed: 14900 bits over 8 chains in 3708 cycles
    scan capture passed: 640 read-register bits compared over 12 macros, all equal to their bypass (361 ones)
    reset check passed: 6 control outputs known for 400 core cycles
    memory paths func: 12 macros, worst setup slack 0.628 ns, 0 failures
    memory paths bist: 12 macros, worst setup slack 0.628 ns, 0 failures
    spares: 105 clusters, 105 whole, 0 cells used; 27815 um2 of spares and 4572 um2 of ties, 32387 um2 (limits 17069 to 34137)
    spares: the farthest standard cell, FILLER_335_3925, is 194.7 um from a whole cluster (reach 200 um)
    floorplan check passed
    views: sign-off input GDS sha256 daa5221f239ead24a9307527586ae54e653f8a73c874db2eab7f5589dc77e98d same

The pad list, bond diagram and scan chain table written from the base layout equal the committed
ones.

Layout after the change
-----------------------

``SIGNOFF PASS hornsea_ubr_eco1: 30 passed; not applicable: rebuilt, levels, faults, record``

=============================================  =======================================================
Check                                          Result
=============================================  =======================================================
lock                                           pass, 2 items (the locked limits and RTL compared)
design, size, structure                        pass; 68,896 cells by sign-off's count, 74,137 at the
                                               patched RTL's synthesis
bench, coverage                                pass, 18 items on the patched RTL and bench; lines
                                               97.57%, branches 96.72%
mutants                                        pass: 26 of 30 and 16 of 20
gatesim                                        pass, 24 items, on the patched synthesis and the ECO
                                               netlist, the BIST session included
equiv, rtl                                     pass against the patched synthesis and RTL; rtl rests
                                               on random cycles for 420 of 46,645 compare points
frozen                                         pass, 11 items: placement, base layers, clock tree,
                                               ports, pins, pin order, outline, and the TopVia1,
                                               TopMetal1, TopVia2 and TopMetal2 wiring unchanged
crossings, placement, macros, grid, antenna    pass
routing, parasitics, corners, clocks, sdc      pass
constrained, exceptions                        pass
slack                                          pass, 63 items: worst setup +0.022 ns (func, slow
                                               corner, the write-back count's path), worst hold
                                               +0.060 ns
electrical                                     pass, 28 items
power, ir                                      pass: 36.1 mW, IR drop 0.369% on VDD and 0.270% on VSS
drc                                            pass: 591 rules and the density deck, 0 markers
lvs                                            pass, 25 of 25 items
goals                                          pass, 8 items: cells_added, cells_removed,
                                               cells_moved and cells_resized 0 (45 nets rerouted),
                                               22.49 cycles a symbol, seed latency 7, BIST 5,133,
                                               die area 9,890,773 um²
=============================================  =======================================================

Own checks on the layout after the change, in the release run::

    scan shift passed: 14900 bits over 8 chains in 3708 cycles
    scan capture passed: 640 read-register bits compared over 12 macros, all equal to their bypass (361 ones)
    reset check passed: 6 control outputs known for 400 core cycles
    memory paths func: 12 macros, worst setup slack 0.628 ns, 0 failures
    memory paths bist: 12 macros, worst setup slack 0.628 ns, 0 failures
    spares: 105 clusters, 103 whole, 17 cells used; 27815 um2 of spares and 4572 um2 of ties, 32387 um2 (limits 17069 to 34137)
    spares: after the ECO, FILLER_183_2286 is 330.7 um from the nearest whole cluster; not judged, since used clusters are no longer whole
    floorplan check passed
    views: GDS match failed: build/signoff/eco1/report.json lists no input build/pnr/6_final.gds

The last line is the failure: the read-back compared the views' GDS with the GDS that sign-off
read, but looked that GDS up under the base layout's path. The pad list, bond diagram and scan
chain table written from the layout after the change equal the committed ones (the same as from
the base layout). After the fix, the own checks of this layout were run again on the same build::

    scan shift passed: 14900 bits over 8 chains in 3708 cycles
    scan capture passed: 640 read-register bits compared over 12 macros, all equal to their bypass (361 ones)
    reset check passed: 6 control outputs known for 400 core cycles
    memory paths func: 12 macros, worst setup slack 0.628 ns, 0 failures
    memory paths bist: 12 macros, worst setup slack 0.628 ns, 0 failures
    spares: 105 clusters, 103 whole, 17 cells used; 27815 um2 of spares and 4572 um2 of ties, 32387 um2 (limits 17069 to 34137)
    spares: after the ECO, FILLER_183_2286 is 330.7 um from the nearest whole cluster; not judged, since used clusters are no longer whole
    floorplan check passed
    views: GDS sha256 4e1f6573f40feeb6416a05f7b1fc3118a2b4c3692661e8a607933745445fd3ee
    views: flow GDS sha256 4e1f6573f40feeb6416a05f7b1fc3118a2b4c3692661e8a607933745445fd3ee same
    views: sign-off input GDS sha256 4e1f6573f40feeb6416a05f7b1fc3118a2b4c3692661e8a607933745445fd3ee same

and the pad list, bond diagram and scan chain table written again equal the committed ones. The
rerun ended with exit status 0.

Spares used and left
--------------------

The change used 17 of the 1,995 spares, in clusters 053 (13) and 062 (4); 103 clusters are still
whole. Two clusters are no longer whole, so the farthest cell from a whole cluster is now
330.7 um; the floorplan check reports this after an ECO and does not judge it.

What was not run
----------------

The kit's extra DRC rules (off for a die of this size), the stricter antenna deck outside sign-off,
and an XOR of the GDS files against each other were not run for this release.
