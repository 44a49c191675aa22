Floorplan, placement, clock tree and routing
============================================

These runs took the first full-size netlist (about 85,500 cells) from the floorplan to a routed
chip. Figures are the flow's own reports at the slow corner with 5% derates, except where sign-off
is named.

===  ============  =======================================================================  ======  ======  =======  ========  ===  =====  ======
Run  Stage         Change (cause, then fix)                                                 WNS ns  TNS ns  Hold ns  Overflow  DRC  Util   Time
===  ============  =======================================================================  ======  ======  =======  ========  ===  =====  ======
P0   place         plan floorplan, 150 um bank gaps                                         +0.690  0       -0.46    4,768     -    51.7%  46 s
P1   place         300 um inner gaps, 40 um mouth blockages                                 +0.542  0       -        858       -    51.7%  52 s
P2   place         reserves lowered over mouths and bands, 80 um mouths                     +0.585  0       -        243       -    51.7%  33 s
P3   global route  Metal2 and Metal3 reserves 0.6 and 0.45                                  +0.571  0       -        73        -    -      3 s
C1   tree          200 um buffer distance: 8,196 buffers, 42 levels, rejected               -       -       -        -         -    -      -
C2   tree          default distance, skew bound 0.3 ns                                      +0.25   0       +0.10    -         -    -      30 s
C3   tree          own clock buffer for each SRAM, about 0.3 ns early                       +0.35   0       +0.10    -         -    -      26 s
C4   tree          tree through the test clock muxes, repair in three modes at two corners  +0.18   0       +0.10    -         -    53%    87 s
C5   tree          leaf clock buffers kept in the wrapper strips                            +0.12   0       +0.10    22        -    -      69 s
R1   route         first full route: a 50-buffer reset chain failed recovery                -1.32   -14.5   +0.004   56        0    53%    99 s
R2   route         repair on extracted wires, reroute of changed nets                       -0.91   -9.5    +0.10    82        0    53%    109 s
M3   flow          read paths kept free of hold delay cells                                 -0.52   -5.1    +0.12    142       0    54%    9 min
M4   flow          slew repair at global route and after routing, two-pass fill             -0.56   -5.5    +0.114   138       0    54%    21 min
===  ============  =======================================================================  ======  ======  =======  ========  ===  =====  ======

Sign-off's slack on the M4 layout was +0.109 ns; the flow's own extraction reads lower.

Bank gaps
---------

The plan gave the inner rows 150 um gaps for about 430 wires a band. Global routing of P0 counted
546 to 581 nets through each gap (read data about 230, the pair's write buses about 120, tap-store
address and control about 110, the BIST bus, descriptor data on the north band, scan and test
enables) and overflowed at the gaps' mouths. At 300 um the gaps hold about 1,060 tracks, and soft
blockages keep the placer's logic out of their mouths. The cost is 150 um less room west of the
rows, which the core had to spare.

Memory read paths
-----------------

The SRAM's clock-to-output leaves little of the cycle. In C2 the worst read path had 0.54 ns. Each
SRAM then got its own clock buffer two levels above its read registers, so the macro is clocked
about 0.3 ns before them (C3, 0.87 ns). In M3 a hold delay cell that repair had placed after the
test bypass mux, on the functional read path, cost 0.6 ns; the read nets are now kept as they are
(0.96 ns).

What is open
------------

- The last global route ends 138 tracks over the adjusted capacity, all beside supply via stacks,
  while the router reports free tracks on every such edge; detailed routing finished with no
  violation. Detailed routing was started with this overflow.
- 3,761 hold buffers, most of them on the shift-mode tester inputs, which the shift constraints
  time from 0 against about 4 ns of clock latency.
- The kit's density deck fails Activ globally (31.9% against 35%) and Metal2 to Metal4 in some
  800 um windows of the core centre, on the M3 layout.
- The flow's own extraction shows -0.56 ns on 12 ``spi_mosi`` endpoints in M4; sign-off, which
  counts port budgets its own way, passes them.
