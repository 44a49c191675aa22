First synthesis at full size
============================

The first synthesis of the whole chip, with four lanes, ran on the RTL of the first full
integration (``make synth``, slow corner Liberty, technology LEF, registers kept). A later run on
the RTL as committed with this record gave the table below.

=============================================  ========  =========  ==========
Unit                                           Cells     Registers  Area (um²)
=============================================  ========  =========  ==========
Lanes, four (``g_lane.u_lane``)                27,709    1,996      356,695
Farrow interpolator, skid buffers              11,877    2,036      191,284
Tap store, staging, eight macro wrappers       11,281    2,256      1,398,776
Tap file, two banks                            7,595     3,072      194,620
Scheduler and descriptor queues                5,855     1,079      96,796
Equalizer control                              5,067     959        84,943
Register file                                  3,744     645        59,590
Slicer                                         2,304     195        29,767
Core glue                                      2,248     44         22,405
Window file                                    2,231     1,792      92,066
Symbol port                                    1,532     364        27,969
Burst buffer, four macro wrappers              1,218     254        219,639
Descriptor port                                916       282        19,156
Sample port                                    859       262        17,784
Equalizer glue                                 813       0          7,370
BIST controller                                328       64         5,455
SPI                                            290       75         5,543
Pads, muxes, reset synchronizers, top          257       8          1,024,580
Total                                          86,124    15,383     3,854,437
=============================================  ========  =========  ==========

The plan expected about 33,000 cells. The lanes alone take 27,700 against the 13,000 planned,
because each lane carries four real 16 x 16 multipliers, split in two halves to meet the clock,
and the kit has no full-adder cell. The tap file holds 3,072 bank flops by its size alone. The
interpolator keeps a two-burst slot state per channel for the overlap rule. We took these counts
as the design's size and corrected the specification (Core and die size). The count is within the
sign-off ceiling of 1.5 times the locked 66,000 cells.

Lane count
----------

Three lanes are rejected by throughput (Lane and buffer budget in the specification). A unit
simulation of the equalizer with three lanes fell behind on back-to-back 96 + 16 symbol bursts and
dropped strobes with the seed bank full. That simulation is not part of the repository. Four and five lanes both sustain the workload. Five lanes add
about 6,900 cells and move the count further from 33,000, so ``LANES`` is 4.

Timing estimate
---------------

Synthesis timed on estimated wires reported a worst core_clk slack of -2.27 ns (lane half
products and the update path). Placement with repair takes the same paths to positive slack, so
these were left to the layout (see the placement record).
