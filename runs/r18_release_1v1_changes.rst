Release 1.1: area and power changes
===================================

Release 1.1 keeps the function, pins, modes, clocks and targets of release 1.0 and recovers
standard-cell area and power. Record r17 showed where both go on the 1.0 layout. This record
gives each change with the line of r17 that it acts on, the runs that it moved, and the trials
of the flow and the outline that followed. The 1.1 release run is r19.

RTL changes
-----------

Three changes were made, each reviewed before or beside its RTL (design review rows E1 to E7):

* **Clock gates on idle banks** (r17 lines P1 and P2: 10,706 ungated flops drew 48.2 mW, a flop
  behind a gate about 0.1 uW). Every bank of about 8 bits or more that loads only on an enable
  now stands behind ``ubr_clock_gate`` with the test enable on ``test_mode``, as the tap and window
  files already did. The enable is the RTL condition under which the bank loaded before, so the
  registers keep their names, values and load cycles. Synthesis has 415 clock gates against 108.
  Pipelines, read registers, pulses, synchronizers and Gray pointers keep the plain clock.
* **Three real products in the lanes** (line A2: the lanes' multipliers and half-product
  registers were 185,492 um²). Each lane forms ``c(a+b)``, ``a(d-c)`` and ``b(c+d)`` in one stage
  as three 33-bit words instead of eight 24-bit half products, with the same four-stage depth.
* **No seed beat registers** (line A6: ``seed_a`` and ``seed_b``, 512 flops, 34,181 um²). The tap
  registers take each beat from the macro's read register. The interpolator keeps its 1.0 timing
  through a delayed valid and a gated 28-bit offset word a channel (row E2).

Synthesis of 1.0 and of the 1.1 freeze, by unit (cells, registers, area including the macros of
the tap store and burst buffer):

==================================  =======  =======  =======  =======  ==========  ==========  =========
Unit                                Cells    Cells    Regs     Regs     um² 1.0     um² 1.1     Change
==================================  =======  =======  =======  =======  ==========  ==========  =========
Lanes, four                         27,759   24,162   1,996    1,624    355,577     301,700     -53,877
Tap store                           11,304   8,606    2,256    1,732    1,398,460   1,356,192   -42,267
Interpolator                        11,836   10,215   2,036    2,036    190,332     176,882     -13,450
Equalizer control                   5,081    3,832    961      961      84,814      74,557      -10,257
Register file                       3,729    2,879    645      645      59,493      53,645      -5,848
Symbol port                         1,543    800      364      364      28,118      22,384      -5,735
Descriptor port                     916      337      282      282      19,089      14,413      -4,675
Scheduler                           5,889    5,422    1,079    1,079    97,722      93,159      -4,564
Core glue                           2,225    2,231    44       144      21,950      26,657      +4,707
Sample port                         852      400      262      262      17,735      14,382      -3,352
Slicer                              2,301    1,977    195      195      29,850      27,168      -2,683
Burst buffer wrappers               1,746    1,452    429      429      230,751     228,352     -2,400
Tap and window files                9,864    9,935    4,864    4,864    286,726     287,540     +815
Rest: top, pads, BIST, SPI, glue    1,749    1,650    147      147      1,043,344   1,042,650   -693
Total                               86,794   73,898   15,560   14,764   3,863,960   3,719,682   -144,279
==================================  =======  =======  =======  =======  ==========  ==========  =========

Without pads and macros, the synthesized standard cells fell from 1,442,787 to 1,298,509 um²
(-10.0%). The gates took the enable multiplexers away, so the gated units shrank although their
register counts stayed. The core glue grew by the interpolator's offset words.

Checks on the frozen RTL
------------------------

``make test`` (sign-off's lock, design, bench, coverage and mutants checks):

==============================  =============  =============
Figure                          1.0 (r15)      1.1 freeze
==============================  =============  =============
Bench runs                      18 of 18       18 of 18
Symbol cycles                   22.49          22.49
Largest seed latency            8              7
BIST session                    5,133          5,133
Line coverage                   97.5%          97.5%
Branch coverage                 96.8%          96.7%
Mutants, full draw              27 of 30       27 of 30
Mutants, control draw           14 of 20       16 of 20
==============================  =============  =============

The workload runs cycle for cycle as in 1.0 with the new lanes alone. Equivalence of the
synthesized netlist to the RTL passes (``make equivalence``). One new survivor comes from the
gating: the record bank's gate repeats the condition ``seed_index == 1`` of its next-state logic,
so that condition stuck at 1 changes a record only when another record event of the channel
falls on seed beat 0, 2 or 3, which the locked bench never drives. The other survivors are those
of 1.0.

The keep and soft-reset sweeps depend on the cycle timing of the equalizer and the tap store
(r12), and the seed path now runs a cycle shorter. ``make bench-probes`` shows that both still
cross their windows. Soft reset met write cycles 1 to 4 of the commit once each and fell outside
a write four times. The keep sweep took the seed for commits starting 6 cycles before to 1 cycle
after the burst's end, and kept the taps where the commit started 6 cycles after it::

    PROBE soft reset met write cycles 1 to 4: 1 1 1 1 times, outside a write 4 times
    PROBE keep: channel 0, cycles from the burst's end: seed read -97, commit start 1, commit done 5, seed bank move 9, seed taken
    PROBE keep: channel 0, cycles from the burst's end: seed read -97, commit start 6, commit done 10, seed bank move 6, taps kept

Flow trials for area
--------------------

Each was judged at placement and global route on one netlist, against the same flow without it:

* **Synthesis buffers taken out before placement.** 7,840 um² less at placement, but 28,000 um²
  more after routing, and global routing overflowed (8 and 10 tracks). Not kept.
* **Tie cells shared within 36 um**, at most eight pins each. Tie cells fell from 1,302 to 325 and
  the final layout of the 1.0 netlist from 1,849,041 to 1,845,377 um². Nearly every tie cell sits
  on an SRAM bit-mask pin, where the router warns that a shared tie holds too many pins or too much
  wire. Not kept.
* **Timing-driven placement that keeps none of its own buffers.** 3,300 um² less at placement,
  because repair after placement then adds about as many. Not kept.

The layout's additions over synthesis are scan muxes (14.5 um² a flop), repair buffers, most of
them on high-fanout nets (reset, scan enable, the operand selects), the clock tree and hold cells
(r17 line A4). None of these trials moved them by more than 0.3%.

Outline
-------

The core derived at 52% from the frozen RTL is 2,384.6 um, 2,388.96 um on the floorplan grid.
At that side global routing ended far over capacity along both tap-store bands, where the placer
had filled the bands around the macro pins. A core one grid step larger routes with the bands
clear. Overflow is counted over the router's adjusted capacity before detailed routing (first
global route, and the last one after repair):

================================================  ==========  ===========
Trial                                             Core (um)   Overflow
================================================  ==========  ===========
Tie cells shared                                  2,388.96    -, 721
One tie cell a pin                                2,388.96    -, 1,148
Seed beat registers restored                      2,388.96    -, 999
Placement density 0.50                            2,388.96    1,149, 1,199
Core one step larger                              2,419.2     10, 16
Placement density 0.52                            2,419.2     38, 35
Routability-driven first placement                2,419.2     10, 16
Burst-buffer bands 130 um                         2,419.2     12, 16
Gap mouth blockages 160 um deep                   2,419.2     19, 27
Placement density 0.58                            2,419.2     36, 47
Clock gates padded, first placement only          2,419.2     6, 1
Clock gates padded, bands 130 um                  2,419.2     7, 28
Clock gates padded by six sites                   2,419.2     26, 34
Clock gates padded by eight sites                 2,419.2     13, 19
Clock gates padded in every stage                 2,419.2     2, 3
================================================  ==========  ===========

At 2,419.2 um the last tracks over capacity sat in two places: the east edge of the burst-buffer
bands, where their wires leave for the interpolator, and a column in the centre where the
register file and the tap store's logic meet the tap file. Most nets there were clock nets. The
release 1.1 netlist has 415 clock gates against 108, each with a gated clock net and the net of its
tree, and the placer had packed them around the register file and the tap store. Keeping four
sites free beside each gate in every placement stage left 2 tracks over at the first global
route and 3 at the last, one track each, all in the centre. The trials at this level scatter by
tens of tracks for small changes (padding of six or eight sites, wider bands, deeper mouth
blockages, another density), so no setting was chosen for a count alone.

The padded layout was taken to the end and failed the memory-path margin: the tree fed the clock
buffer of tap-store macro B of channel 2 from a net far from its pin, its clock came 0.6 ns after
its read registers' (3.085 against 2.480 ns), and its read path kept 0.399 ns against the 0.5 ns
asked. A release run of that commit was stopped. Without the padding the same flow keeps 0.721 ns,
so the padding was taken out again and the core of 2,419.2 um without it is the release layout
(r19). Global routing there ends 10 tracks over at the first route and 16 after the repair at
global route, one track in each gcell, and detailed routing finishes with no violation. The target
of no overflow before detailed routing is missed by these 16 tracks and stays open with this
figure (signoff/pending, README).

Result
------

The release run r19 measured, against release 1.0: standard-cell area 1,706,871 um² against
1,849,040 (-7.7%, target -15%, missed), workload power 35.7 mW against 75.8 (-53%, target -10%,
met), a die of 3,144.96 um against 3,175.2, and every target of release 1.0 met but the overflow
above. ``make area-power`` on that build gives the breakdown of r17's kind.

The area is limited by what the specification asks for and by what layout adds to it. The 14,764
scan flops hold 63.5 um² each, 14.5 um² of it the scan mux, and most of them are the banks that
the specification requires: 3,072 in the tap registers, 1,792 in the window file, 800 in the
descriptor queues, 720 in the FIFOs, 640 read registers and 512 staging bits. Layout adds the scan
muxes (214,796 um²), repair buffers (138,199 um², 59,846 of it the buffer trees of the reset and
scan-enable nets), a clock tree that grew by 12,000 um² with the gates, and the hold cells.
