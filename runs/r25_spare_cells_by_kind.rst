Release 1.3: spare cells in reach by kind
=========================================

Release 1.2 measured the 200 um reach from each cell to the nearest point of a whole cluster, a
row 81.6 um long, so a needed kind could stand up to 80 um beyond it (design review F7), and its
ECO found only single-drive gates 130 to 170 um from the count logic (F2, r22). For release 1.3
each kind must be within reach on its own, and the cluster carries stronger drives where r22
needed them. This record covers the mix, the cluster and its grid, the check, the trials and the
figures of the layout. All runs used the synthesized netlist of the 1.3 RTL (commit 34dac3c).

Mix and drive
-------------

A gate that leaves its cluster drives about 150 um of wire, 26 fF at the platform's 0.173 fF/um,
and a few pins, so about 30 fF. The slow-corner Liberty at 0.174 ns input slew gives:

===================  =========  =========  =========  =========  =========  =========
Cell                 x1, 30 fF  x2, 30 fF  x1, 60 fF  x2, 60 fF  x1 (um²)   x2 (um²)
===================  =========  =========  =========  =========  =========  =========
NAND2                0.329      0.222      0.533      0.338      7.26       10.89
NOR2                 0.394      0.259      0.666      0.397      7.26       10.89
AND2                 0.314      0.284      0.445      0.358      9.07       10.89
OR2                  0.335      0.329      0.448      0.401      9.07       10.89
A21OI (as NAND2)     0.418                 0.691                 9.07
O21AI (as NOR2)      0.476                 0.795                 9.07
===================  =========  =========  =========  =========  =========  =========

Times are in ns.
BUF4 and BUF8 drive 100 fF in 0.320 and 0.226 ns, and 150 fF in 0.374 and 0.255 ns. In r22 each
gate on the path cost 0.2 to 0.4 ns and the ECO closed with 21 ps to spare, so the double-drive
NAND2 and NOR2 (0.11 to 0.27 ns less a stage) are worth their 3.6 um² each. One of each stays
small for gates inside the cluster, where the double drive would only load the driver twice as
much. Both AND2 become double drive, since a mask takes every load of its net and the larger
AND2 has the same input load for 1.8 um² more. The BUF8 replaces the BUF4 that drove the wrap to
seven masks over two clusters. OR2 gains at most 0.05 ns and keeps its small drive, and a strong
inversion is at hand in the double-drive NAND2. To pay for them and for the denser grid, the
cluster has one inverter, one OR2 and one MUX2 instead of two, and no BUF1:

===================================  ======================  ======================
Figure                               Release 1.2             Release 1.3
===================================  ======================  ======================
Cells, ties                          19, 6                   15, 5
Spares and ties a cluster            308.4 um²               281.2 um²
Outline                              81.6 x 3.78 um          37.44 x 7.56 um
Gates for a tree (NAND2, NOR2,       6, all single drive     6, two double drive
A21OI, O21AI)
AND2 and MUX2 for masks              2 AND2, 2 MUX2          2 AND2 x2, 1 MUX2
===================================  ======================  ======================

The settings state the drive that every cluster must hold (``spare_drives``: NAND2, NOR2 and
AND2 of drive 2, a buffer of drive 8), and the floorplan check holds each cluster to it.

Cluster and grid
----------------

``flow/spares.tcl`` builds the cluster in two rows. The registers and the AND2 pair sit at
opposite ends of the two rows and the single kinds fill the middle, so every kind comes within
16 um of the centre. The grid is staggered as before, with points on the core's edges and a pitch
of 172.8 um in both directions (14 steps across the core). The coverage pass no longer samples
points: it follows the middle line of every row, where the cells' centres lie, keeps for each kind
the stretches that a spare of that kind reaches, and adds a cluster at the first gap that is left,
choosing among legal spots in 16 directions at four distances the one that closes the most gap
length. Clusters are held out of every wrapper strip and hard blockage. Since the clusters
no longer take the least crowded spot, where they stand does not depend on the placed logic.

The burst-buffer bands are strips from end to end. The middle of a band lies 208 um from its ends
and 187 to 191 um from the nearest rows beyond its macros, so a kind must stand within 9 to 13 um
in x of a middle cell. In a greedy search outside the flow, eight clusters per band still left
cells of the band's middle out of reach at 200 um, while four (one at each end and one over each
macro) reach every cell at 210 um. Cells inside a wrapper strip are therefore held to 210 um
(``spare_strip_reach``).

The check
---------

``check_spares`` in ``scripts/check_floorplan.py`` now measures, for each kind of the mix, the
distance from every standard cell's centre to the nearest point of the nearest unused spare of
that kind, and reports the farthest cell outside and inside the wrapper strips. A standard cell is
a placed core cell with a function: fillers, decaps, antenna diodes, ties and the spares do not
count. It also fails a cluster that lacks a drive of ``spare_drives`` and a cluster that overlaps a
wrapper strip. Its test gives it a second bad floorplan with three clusters of the mix: spare_001
lacks its XNOR2 and stands next to a cell whose other kinds are all within 20 um, and spare_002
has a single-drive NAND2 in place of the double one and stands in a strip::

    FAIL spares: no nand2 of drive 2 or more in 1 clusters, first spare_002
    FAIL spares: spare_002 lies in the wrapper strip strip
    FAIL spares: far_cell is 317.1 um from the nearest unused sg13g2_xnor2_1

and the test fails unless only the XNOR2 is out of reach of that cell. Three mutants of the check
(every spare counted as every kind, the drive limit lowered by one, the strip test removed) each
made ``scripts/test_check_floorplan.py`` exit 1. On the release 1.2 clusters placed on the same
netlist, the new check fails every kind, with the farthest cells 221.6 um (DFRBPQ) to 259.5 um
(INV) from a spare of the kind.

Trials
------

Cluster counts are from ``flow/spares.tcl`` alone on the stitched placement of the same netlist.
The first rows used a 16-cell mix with a BUF1; the last rows the final mix.

=====================================================================  ==========  ===============
Trial                                                                  Clusters    Result
=====================================================================  ==========  ===============
Two-row cluster on 1.2's grid (185 um, from half a pitch, shift 30)    149         band middles
                                                                                   unreached
A cluster must reach the gap's middle or an end                        142         band middles
                                                                                   unreached
Pitch 180 to 195 um, shift 0 or 10 um                                  143 to 149  band middles
                                                                                   unreached
Grid points on the core's edges, 186.1 um, shift 0                     147         band middles
                                                                                   unreached
Cells in wrapper strips held to 210 um                                 132         reached
Spots in 16 directions at four distances                               130         reached
Paired kinds at opposite ends of the two rows                          136         reached
Other pitches from 151.2 to 201.6 um in x and y                        121 to 130  reached
Pitch 172.8 x 172.8                                                    119         reached, 2.01%
The same, least crowded spot within 10, 20, 30 um                      124 to 129  reached, > 2%
Final mix (no BUF1), 172.8 um                                          119         reached, 1.96%
Final mix, 201.6, 186.1, 161.3 um                                      128 to 134  over 2%
Final mix, strip reach 200 or 205 um                                   132, 128    161 and 39 gaps
                                                                                   unreached
Final mix, clusters kept 5 or 10 um from the strips                    121, 124    1.99%, over 2%
Final mix, both copies of a kind in one row, 172.8 and 186.1 um        121, 134    reached
=====================================================================  ==========  ===============

The shift to the least crowded spot, which release 1.2 used to move fewer cells, is dropped:
even 10 um of it opened gaps that cost five more clusters. With the 16-cell mix the paired layout
cost six clusters at 186.1 um, but with the final mix it saves two at 172.8 um and seven at
186.1 um against both copies in one row. Every trial was judged by its cluster count and its
unreached gaps at the spares step. The chosen candidate went through ``make place`` and ``make
check-floorplan``, then ``make cts route`` at commit d2cf269, and the final commit, whose changes
only split the rows at the strips by their middle lines and shortened comments, through
``finish`` as well. Both gave the same clusters and the same route figures.

Result
------

From the flow's reports (``make place check-floorplan cts route finish`` at commit c652697,
20 minutes), against release 1.2's clusters placed and routed by the same flow
(``make place check-floorplan cts route`` at 34dac3c) on the same netlist. The 1.2 distances are
the new check's, run on that placement with the 1.2 mix:

==========================================  ==================  ==================
Figure                                      1.2 clusters        1.3 clusters
==========================================  ==================  ==================
Clusters, spares and ties                   105, 32,387 um²     119, 33,467 um²
                                            (1.90%)             (1.96%)
Farthest cell from a kind, outside strips   219.9 to 259.5 um   182.5 to 198.8 um
Farthest cell from a kind, inside strips    221.6 to 235.5 um   198.4 to 207.3 um
Overflow, first route and after repair      9, 10               7, 10
Detailed-route violations                   0                   0
Setup at the slow corner (route, func)      +0.224 ns           +0.257 ns
Hold at the fast corner (route, func)       +0.104 ns           +0.116 ns
Memory read slack (route, func)             0.569 ns            0.736 ns
Setup, hold, memory read (final, func)      not run             +0.252, +0.099,
                                                                0.738 ns
==========================================  ==================  ==================

Shift and bist modes have positive slack at route in both runs, and at final in the 1.3 run. On
the final layout (``check_floorplan.py --final``) the farthest cells are 199.1 um outside the
strips (INV) and 207.3 um inside (INV, in the band of ``g_ring[0]`` and ``g_ring[1]``), and the
check passes.

No cluster lies in a wrapper strip. 25 clusters touch a strip from outside: 18 lie in the
60 um bands between the tap-store strips, 0.3 to 3.0 um from a strip's long side, and 7 at the
ends of the burst-buffer bands and of one tap-store strip. 30 more stand at a macro's halo,
beside its ends or on the side away from its pins: north and south of the burst buffers, and
facing the centre from the tap-store rows. 47 clusters lie in soft-blocked channels (the
tap-store bands, the band ends and the bank-gap mouths), where release 1.2 put clusters too.

The memory read slack is larger mainly because the tree clocks the read registers later than the
macros (at ``g_store[3].u_sram_a`` 0.17 ns against 0.01 ns in the 1.2 run); the spares were not
shown to cause either figure.

Not done here: sign-off, the memory-path check on sign-off's parasitics, and the ECO of release
1.2, whose script names the 1.2 masters (BUF4, AND2 and OR2 of single drive) and would not find
them in this mix.

Reach inside the burst-buffer bands
-----------------------------------

The 210 um reach for cells inside the wrapper strips (``spare_strip_reach``) is gone. Every
standard cell is now held to ``spare_reach`` (200 um), both by the coverage pass of
``flow/spares.tcl`` and by ``check_spares``. To reach the middles of the two burst-buffer bands,
each band gets one cluster at its middle inside the strips, placed right after the grid. The
coverage pass holds every strip as before, and tries spots in the burst-buffer strips only where
no spot outside the strips reaches a gap's middle. No cluster goes into a tap-store strip. The
check now fails a cluster that overlaps a tap-store strip (or a strip whose macro it cannot find),
lists clusters in burst-buffer strips, and holds every cell to 200 um. 

We tried the rows beyond the macros first, as proposed. The middle row of each band lies
190.89 um from the first free double row on either side, so a kind in the row next to the macro
must come within 9.1 um in x of the band's middle and a kind in the far row within 5.3 um. One
cluster north and one south, centred near the middle, reach the middle only for the kinds that
stand in the middle of their near row. The two AND2 stand at the ends of the cluster, and the
south rows of both bands already hold a grid cluster, so the south cluster could not be centred.
Every trial of this kind left gaps at 200 um and went over 2%:

=====================================================================  ==========  ============  ==========
Trial (``flow/spares.tcl`` on the stitched placement)                  Clusters    Area          Unreached
=====================================================================  ==========  ============  ==========
Clusters of c652697, measured at 200 um inside the strips              119         33,467 um²    878 gaps
Rows beyond: spots with one copy of the kind straight north or south   132         37,123 um²    136 gaps
Rows beyond: N +8 um and S -8 um of the middle, then coverage          127         35,717 um²    154 gaps
Rows beyond: N -8 um and S +8 um                                       134         37,685 um²    168 gaps
Rows beyond: near-row kinds centred (N +3.3, S -2.2 um), or N and S 0  129         36,279 um²    118 gaps
Strips allowed where no spot outside reaches, with the spots above     125         35,154 um²    0
Strips allowed where no spot outside reaches                           124         34,873 um²    0
One cluster at each band's middle in the strips, then coverage         113         31,779 um²    0
=====================================================================  ==========  ============  ==========

Gaps are counted as pieces of a row's middle line, per kind, that no spare of the kind reaches.
The first row was counted with a small model of the coverage pass outside the flow, the others
are the counts that ``flow/spares.tcl`` reported. An exact cover of the gaps by spots outside the
strips was set up as an integer program but did not finish within five minutes, so a minimum for
the rows beyond the macros is not known. The last row was chosen, and with it the coverage pass
adds a single cluster (beside the keep-out).

The test in ``scripts/test_check_floorplan.py`` now has a tap-store macro and a burst-buffer
macro with their strips. spare_002 stands in the tap store's strip, spare_003 in the burst
buffer's, and a cell in the burst buffer's strip stands 205 um west of spare_003. The test fails
unless the check reports::

    FAIL spares: spare_002 lies in the wrapper strip tap_pins
    FAIL spares: band_cell is 205.0 um from the nearest unused sg13g2_inv_1

and no failure names spare_003 in a strip. On the current check it passes with ``check_floorplan.py
caught every fault of the bad floorplans``. Three mutants of the check each made it exit 1: every
strip held (spare_003 failed), no strip held (spare_002 missed), and the reach raised by 10 um
(band_cell missed).

From ``make place check-floorplan cts route`` at commit 24084f4 (8 minutes), against the
figures of the section above (commit c652697):

==========================================  ==================  ==================
Figure                                      c652697             24084f4
==========================================  ==================  ==================
Clusters (grid, bands, coverage)            119 (110, 0, 9)     113 (110, 2, 1)
Spares and ties                             33,467 um² (1.96%)  31,779 um² (1.86%)
Farthest cell from a kind, all cells        207.3 um (INV)      199.1 um (INV)
Overflow, first route and after repair      7, 10               3, 6
Detailed-route violations                   0                   0
Setup at the slow corner (route, func)      +0.257 ns           +0.112 ns
Hold at the fast corner (route, func)       +0.116 ns           +0.103 ns
Memory read slack (route, func)             0.736 ns            0.985 ns
Burst-buffer read slack (route, func)       not listed          2.225 to 2.632 ns
Shift mode, setup and hold (route)          positive            +16.195, +0.101 ns
==========================================  ==================  ==================

The band clusters are spare_016 and spare_017, each at x 672.48 to 709.92 um across the two
strips of its band (bottom at 1413.72 and 1871.10 um). Per kind, the farthest cells after placement are:
INV 199.1, NAND2 198.8, A21OI, NOR2 and OR2 198.6, O21AI 198.4, NAND2 x2 and NOR2 x2 198.3,
XNOR2 197.7, MUX2 197.4, BUF8 196.7, AND2 x2 182.8 and DFRBPQ 182.5 um. The check passes.

The setup slack at route fell from +0.257 to +0.112 ns (it was +0.114 ns after the tree). The
path that sets it was not looked at, and c652697 was not rerun beside it, so the spares were not shown
to cause it. Not done here: ``finish``, sign-off and the check on the final layout.
