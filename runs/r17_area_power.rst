Area and power of release 1.0
=============================

Release 1.0 has 1,849,040 um² of standard cells and draws 75.8 mW on the sign-off workload
(typical corner, func mode, 115 MHz). This record says where both go, so that the changes of
release 1.1 can be measured against it line by line.

What was run
------------

``scripts/area_power.py`` ran on the build of the release run r15 (commit b41d4ff), with the same
arguments as ``make area-power``: the final netlist ``build/pnr/6_final.v``, the kit's typical
Liberty of the cells, pads and SRAMs for the areas, and sign-off's ``power/instances.tsv`` and
``report.json`` of ``build/signoff/full``. It ran a second time on the synthesized netlist
``build/synth/hornsea_ubr.v`` with the slow Liberty that synthesis reads, checked against
synthesis's own ``cells_by_unit.txt``. Each run takes about 30 seconds.

The script attributes every cell in three ways:

- **Unit.** A synthesized cell belongs to the unit whose instance path begins its name. A cell
  that the layout added (tree buffers, hold cells, repair buffers, the timing repair's ``remap``
  logic, tie and antenna cells, scan lockup latches, the slew ECO's buffers) is followed forward
  through other added cells to the synthesized cells, registers or macro pins that it drives.
  It goes to their unit where they all lie in one, and otherwise keeps a row of its own.
- **Structure.** A register belongs to its register group, its name without bit indexes and the
  ``$_DFF`` suffix. A combinational cell goes to the register group that its output reaches first
  through combinational cells only, counting clock gate enables, macro input pins and output pads
  as endpoints. Added buffers keep their own rows. A scan flop counts at the area of its plain
  twin, and the rest (sg13g2_sdfrbpq_1 at 63.504 um² against sg13g2_dfrbpq_1 at 48.9888 um²) makes
  the scan mux row.
- **Power group.** The clock network is every cell on a path from a clock port to a register's
  clock pin, with the tree's dummy loads. Flops are the registers and lockup latches. Pads and
  macros are separate, and logic is the rest.

Totals
------

The power groups equal sign-off's to the last digit, so the clock network here is the one that
sign-off counts. The area is 319.7 um² (0.017%) below sign-off's because sign-off takes each
cell's LEF outline and the kit's LEF and Liberty disagree on two cells: sg13g2_a22oi_1 is
10.8864 um² in the LEF and 10.8486 in the Liberty (14,986 cells, +566.5 um²), sg13g2_sdfrbpq_2 is
65.3184 against 72.576 (34 cells, -246.8 um²).

==================  ==============  ==============  ============
Figure              This record     Sign-off (r15)  Difference %
==================  ==============  ==============  ============
cell area (um²)     1,848,720.8124  1,849,040.5248  -0.017
power (mW)          75.8141         75.8141         +0.000
clock network (mW)  23.5537         23.5537         +0.000
sequential (mW)     48.6776         48.6776         +0.000
combinational (mW)  3.2752          3.2752          +0.000
macros (mW)         0.0206          0.0206          +0.000
pads (mW)           0.2870          0.2870          -0.000
==================  ==============  ==============  ============

On the synthesized netlist the script gives 86,794 cells and 3,863,960.5 um² with pads and
macros, exactly synthesis's own totals.

By unit
-------

Areas in um². The synthesis columns are the 1.0 synthesis netlist (slow Liberty), the others the
final netlist. Pads and macros are outside the area, and fillers have no power.

=============================  ======  =======  =========  =========  =========  ========  ======  ======  ======
Unit                           Cells   Cells    Registers  Area       Area       Added     Flops   Logic   Total
                               synth   final    final      synth      final      area      mW      mW      mW
=============================  ======  =======  =========  =========  =========  ========  ======  ======  ======
Lanes, four                    27,759  29,893   1,996      355,577    402,749    +47,172   9.468   5.014   14.482
Tap store                      11,296  16,073   2,256      197,641    270,610    +72,969   9.800   3.873   13.673
Tap file                       7,637   9,960    3,073      194,662    258,773    +64,111   0.368   0.456   0.825
Farrow interpolator            11,836  13,706   2,037      190,332    238,498    +48,166   9.701   4.103   13.803
Window file                    2,227   3,096    1,792      92,064     128,181    +36,117   0.097   0.101   0.198
Scheduler                      5,889   6,982    1,080      97,722     123,986    +26,264   5.200   1.697   6.897
Equalizer control              5,081   5,570    961        84,814     102,936    +18,122   4.508   1.119   5.627
Register file                  3,729   4,149    645        59,493     72,248     +12,755   3.152   0.829   3.981
Burst buffer                   1,742   2,989    430        32,797     52,832     +20,035   1.944   0.953   2.897
Symbol port                    1,543   1,794    364        28,118     35,468     +7,350    1.487   0.444   1.931
Slicer                         2,301   2,400    195        29,851     33,407     +3,556    0.863   0.205   1.068
Descriptor port                916     1,211    282        19,089     26,664     +7,575    0.508   0.165   0.673
Sample port                    852     1,150    264        17,735     24,892     +7,157    0.957   0.442   1.399
Core glue                      2,225   2,185    44         21,950     23,585     +1,635    0.207   0.156   0.363
SPI                            290     467      78         5,554      8,963      +3,409    0.064   0.047   0.111
BIST controller                335     360      64         5,478      6,621      +1,143    0.317   0.025   0.341
Equalizer glue                 851     579      0          7,639      4,576      -3,063    0.000   0.053   0.053
Top: reset syncs, muxes, glue  202     231      9          2,273      2,767      +494      0.036   0.088   0.123
Repair buffers, several units  -       2,632    0          -          21,143     +21,143   0.000   0.122   0.122
Clock tree, several units      -       475      0          -          9,043      +9,043    0.000   6.935   6.935
Other added, several units     -       70       0          -          777        +777      0.000   0.003   0.003
Pads and macros                83      83       0          -          -          -         0.000   0.308   0.308
Total                          86,794  106,055  15,570     1,442,787  1,848,721  +405,934  48.678  27.136  75.814
=============================  ======  =======  =========  =========  =========  ========  ======  ======  ======

The registers in the final column include the ten scan lockup latches, each counted with the unit
of the flop that it feeds. Logic power here includes the unit's share of the clock tree (see
Power below).

By structure
------------

Final netlist, the 30 largest of its 51 rows, by area. Register area is at the plain twin's size.

====================================  =====  =======  ======  =======  =======  ====  =====  ======
Structure                             Regs   Reg um²  Other   Other    Total    Area  Flops  Other
                                                      cells   um²      um²      %     mW     mW
====================================  =====  =======  ======  =======  =======  ====  =====  ======
Scan muxes (in 15,560 scan flops)     -      -        -       226,103  226,103  12.2  -      -
Tap file banks, working and seed      3,072  150,494  4,336   38,050   188,543  10.2  0.367  0.123
Lane multipliers, half products       768    37,623   14,746  147,869  185,492  10.0  3.617  0.685
Repair buffers                        -      -        18,606  144,862  144,862  7.8   -      1.061
Equalizer control, other registers    961    47,078   4,258   39,426   86,505   4.7   4.508  0.010
Farrow pipeline, other                720    35,281   4,819   47,625   82,906   4.5   3.597  0.512
Window file registers                 1,536  75,247   269     2,426    77,673   4.2   0.061  0.001
Scheduler descriptor queues           800    39,191   3,183   30,371   69,562   3.8   3.906  0.011
Farrow slot state                     664    32,529   2,556   23,099   55,628   3.0   2.993  0.066
Clock tree buffers                    -      -        3,229   52,549   52,549   2.8   -      23.237
Lane accumulate adders, tap update    288    14,116   3,616   36,506   50,622   2.7   1.386  0.190
FIFO storage                          720    35,272   1,732   13,915   49,187   2.7   2.372  0.023
Lane combine adders                   264    12,933   3,173   34,627   47,560   2.6   1.284  0.172
Lane operands and their mux trees     384    18,830   2,722   28,005   46,835   2.5   1.800  0.149
Macro read registers (dout)           640    31,353   1,213   12,702   44,054   2.4   2.721  0.003
Tap store staging words               512    25,082   1,883   17,464   42,546   2.3   2.115  0.001
Macro write data                      288    14,109   2,189   21,966   36,075   2.0   1.253  0.009
Tap store, other registers            380    18,616   1,679   15,693   34,309   1.9   1.722  0.001
Seed beat registers (seed_a, seed_b)  512    25,082   1,117   9,099    34,181   1.8   2.244  0.001
Scheduler, other registers            279    13,668   1,791   17,421   31,089   1.7   1.292  0.029
Slicer, other registers               195    9,553    1,968   19,019   28,572   1.5   0.863  0.064
Farrow skid buffers                   380    18,616   996     8,596    27,212   1.5   1.804  0.028
Register file, preamble bytes         384    18,812   1,004   7,903    26,714   1.4   1.904  0.001
Farrow sample history                 240    11,757   807     7,616    19,373   1.0   1.144  0.022
BIST collars                          240    11,757   777     7,614    19,372   1.0   1.187  0.000
Register file, event counters         192    9,406    733     6,490    15,896   0.9   0.948  0.000
Lane pipeline, other                  292    14,325   8       64       14,388   0.8   1.380  0.002
Hold cells                            -      -        1,219   13,691   13,691   0.7   -      0.027
Window file staging                   256    12,541   91      956      13,497   0.7   0.037  0.010
Tie cells                             -      -        1,294   9,391    9,391    0.5   -      0.000
====================================  =====  =======  ======  =======  =======  ====  =====  ======

The remaining 21 rows hold 67,671 um² together. Among them are the clock gates with their enables
(108 gates and 293 cells, 6,381 um², 0.192 mW), the repair's ``remap`` logic (720 cells,
7,267 um²) and the scan lockup latches (10 latches and 8 ties, 348 um²).

Hold and repair buffers by the register pins that they reach first:

==============  ==================  ======  ========
Added cells     Pins reached first  Cells   Area um²
==============  ==================  ======  ========
Repair buffers  data (D)            10,139  75,053
Repair buffers  reset               3,379   29,874
Repair buffers  scan enable         3,438   24,355
Repair buffers  macro pins          1,258   11,630
Repair buffers  other               392     3,949
Hold cells      macro pins          551     6,301
Hold cells      data (D)            418     4,908
Hold cells      scan data           233     2,230
Hold cells      other               17      253
==============  ==================  ======  ========

Of the repair buffers on data pins, the most feed the lane multipliers (1,957 cells, 12,746 um²),
the scheduler's queues (949, 8,687 um²) and the tap file banks (963, 6,216 um²).

Power
-----

============================  =========  ======  =====  ======
Unit                          Clock net  Flops   Logic  Total
                              mW         mW      mW     mW
============================  =========  ======  =====  ======
Lanes, four                   3.475      9.468   1.539  14.482
Farrow interpolator           3.140      9.701   0.962  13.803
Tap store                     3.864      9.800   0.009  13.673
Scheduler                     1.688      5.200   0.009  6.897
Equalizer control             1.108      4.508   0.010  5.627
Register file                 0.825      3.152   0.004  3.981
Burst buffer                  0.912      1.944   0.041  2.897
Symbol port                   0.439      1.487   0.005  1.931
Sample port                   0.352      0.957   0.090  1.399
Slicer                        0.135      0.863   0.070  1.068
Tap file                      0.317      0.368   0.140  0.825
Other units                   0.364      1.229   0.270  1.862
Clock tree, several units     6.935      -       -      6.935
Added buffers, several units  -          -       0.125  0.125
Pads and macros               -          -       -      0.308
Total                         23.554     48.678  3.275  75.814
============================  =========  ======  =====  ======

The clock network column holds the unit's clock gates and the tree buffers attributed to it. The
power table gives one figure an instance, so the share of a flop's power that its clock pin draws
cannot be separated from the rest, and the flops column holds both.

Where the area goes
-------------------

- **A1.** The scan muxes take 226,103 um² (12.2%): every one of the 15,560 flops is swapped to a
  scan flop, 14.5 um² larger than its plain twin.
- **A2.** The lanes take 402,749 um² (21.8%). The multipliers are the largest part: 14,746 cells
  and 147,869 um² of logic in front of 768 half-product registers (185,492 um² with them). The
  combine adders (47,560), the accumulate adders with the tap update (50,622) and the operand
  registers with their mux trees (46,835) follow.
- **A3.** The tap file banks take 188,543 um² (10.2%): 3,072 working and seed flops at 150,494
  and 38,050 of load logic. The window file's registers and staging add 91,170 um².
- **A4.** The layout adds 405,934 um² to the 1,442,787 of synthesis (28%). Besides the scan
  muxes, repair buffers take 144,862 um² (7.8%, 18,606 cells), the clock tree 52,549 (3,229
  buffers), hold cells 13,691 (1,219), tie cells at the macro pins 9,391 and the repair's
  ``remap`` logic 7,267. These rows add up to more than the growth, because the layout also
  removed about 5,300 of the synthesized buffers and inverters and resized other cells.
- **A5.** Of the repair buffers, 75,053 um² sit on data paths and 54,229 um² on the reset and
  scan enable trees, which fan out to the reset and scan enable pins of the flops.
- **A6.** Flop storage that is not a pipeline: the scheduler's descriptor queues (69,562 um²),
  the FIFO storage of the three ports (49,187), the tap store's staging words (42,546) and seed
  beats (34,181), the macro read registers (44,054), the interpolator's skid buffers (27,212) and
  history (19,373) and the register file's preamble bytes (26,714), about 312,800 um² together.
- **A7.** The tap store grows most in the layout (+72,969 um²): its 2,256 flops take their scan
  muxes, and the macro tie cells and the buffers into the 8 macros' pins are added there.

Where the power goes
--------------------

- **P1.** The flops draw 48.68 mW (64%). An ungated flop draws about 5 uW, nearly the same in
  groups of very different use (the equalizer control 4.69, the scheduler's queues 4.88 and the
  preamble bytes 4.96 uW a flop), while a tap file bank flop behind its clock gate draws 0.12 uW (0.367 mW for 3,072). The
  10,706 flops outside the tap and window files' 108 gates draw 48.2 mW.
- **P2.** The clock network draws 23.55 mW (31%), nearly all of it in the 3,229 tree buffers
  (23.24 mW). 6.94 mW of it is in tree buffers that drive more than one unit. The clock gates
  draw 0.19 mW.
- **P3.** By unit, the lanes (14.48 mW), the interpolator (13.80) and the tap store (13.67) draw
  55% of the power. Flops and their share of the tree make 89% of the lanes' power, 93% of the
  interpolator's and nearly all of the tap store's.
- **P4.** Logic draws 3.28 mW (4%), 1.54 mW of it in the lanes and 0.96 mW in the interpolator.
  The workload's activity comes from a simulation without cell delays, so glitches are left out,
  and this figure is a lower bound.
- **P5.** Pads draw 0.29 mW and the 12 macros 0.02 mW, the latter only what their Liberty states.

What it cannot tell
-------------------

- 3,177 added cells drive several units or none and keep rows of their own: 475 tree buffers
  (9,043 um², 6.94 mW), 2,632 repair buffers (21,143 um², two thirds of them on the reset and
  scan enable trees) and 70 hold, remap, antenna and lockup cells.
- 13,476 logic cells reach more than one register group at the same depth and go to the group
  with most of the paths. For 4,321 of them (35,681 um²) that group holds under half of the paths,
  so shared logic such as read muxes that feed both lane operands and write-back words lands in
  one row only.
- The flops' clock-pin power is not separated, and the scan mux's power stays with its flop.
- The script was seen to fail on bad input: on an ``instances.tsv`` cut in the middle of a line
  (``cannot parse 'rebuffer2562\tsg13g2_buf_4'``), on one cut after whole lines (106,045 instances
  with no power line), on a copy with one tree buffer's power raised a hundredfold (power
  +2.327%, over 0.1%) and with the pad and SRAM Liberty left out (no Liberty cell). It exited 1
  each time, and ``make area-power`` failed on the cut file and left the earlier table in place.
