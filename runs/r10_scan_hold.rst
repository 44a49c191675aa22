Hold buffers on the scan paths
==============================

The r07 layout carried 5,031 hold cells. We traced each one to the pin it pads and timed the
clock arrival at both ends of every scan hop (shift mode, fast corner, the router's parasitics of
r07), grouping the hops by whether both flops sit behind the same clock gate.

Cause
-----

3,495 of the hold cells sat on scan data inputs (SCD). Almost all of them were on hops between
two clock-gate groups of the tap and window files:

=============  ===============  ======  ========  ==========  ====================
Flops          Hop              Hops    Buffered  Hold cells  Largest skew (ns)
=============  ===============  ======  ========  ==========  ====================
tap file       between gates    2,781   914       1,229       0.066
tap file       same gate        291     0         0           0.019
window file    between gates    1,218   974       1,479       0.077
window file    same gate        573     2         2           0.037
lanes          between gates    121     92        129         0.072
lanes          same gate        1,873   83        117         0.093
other          between gates    259     98        122         0.073
other          same gate        8,428   307       417         0.087
=============  ===============  ======  ========  ==========  ====================

The tap file has 96 clock gates (a working and a seed bank of each tap of each channel, 32 flops
each) and the window file 12. Their flops are spread over the lane array, and the chains were cut
by location alone, so a chain changed gate group every few flops there. Each gate adds its own
delay ahead of its subtree, which the tree builder balances only coarsely, so a hop between two
groups saw up to 80 ps of skew at the fast corner. Against the flop's clock-to-output, the 50 ps
hold uncertainty and the flow's 0.1 ns hold margin, about three quarters of those hops needed
padding. Hops inside one gate group saw at most 37 ps and needed none. The tester inputs timed from
0 ns were not the cause: the 16 scan data inputs fed by a scan-in pad or a lockup latch carried
43 hold cells between them.

Fix
---

``flow/scan_stitch.tcl`` now takes each clock-gate group in turn within a chain's stripe and
domain, ordered by the group's mean height, and sweeps each group in rows as before. A chain then
changes gate group once per group instead of every few flops. The longer hops between groups
pulled lane cells out of the centre while the timing-driven placement could still move them, so
the chains are stitched after that placement (r09). Chain lengths stay equal (8 x 1,945 flops)
and lockup latches stay where domains change. No lockup latch is added between gate groups: with
the hops reduced to one per group, their skew is padded by a few cells, where a lockup latch on
each would cost more cells than it saves.

Result
------

The same analysis on the release layout (shift mode, fast corner, parasitics from sign-off's
extractor at the fast corner's capacitance; the layout of the release run, built from the same
commit in a trial folder first):

=============  ===============  ======  ========  ==========
Flops          Hop              Hops    Buffered  Hold cells
=============  ===============  ======  ========  ==========
tap file       between gates    134     9         10
tap file       same gate        2,936   0         0
window file    between gates    32      4         5
window file    same gate        1,758   0         0
lanes          all              1,996   23        28
other          all              8,686   145       164
=============  ===============  ======  ========  ==========

Hold cells on scan data inputs fell from 3,495 to 244, and hold cells of every kind from 5,031 to
1,219.

=================================  ==============  ==============
Cells of the final layout          r07             release
=================================  ==============  ==============
standard cells                     108,117         105,972
hold cells                         5,031           1,219
delay cells among them             1,209           541
repair, fanout and slew buffers    17,325          18,439
clock-tree buffers                 2,728           3,229
=================================  ==============  ==============

The repair buffers grew because the flow now repairs each corner at sign-off's capacitance (r08).
The clock tree has 501 more buffers: its sinks moved with the blocked south strip and outer gaps
(r09). A first build of the tree at the slow corner's capacitance had cut its leaf clusters from
eight sinks to four (4,485 buffers), so the tree is now built on the nominal wire values and only
the repair after it sees the corners. Synthesis of the final RTL adds 478 cells (r11, r12).

Sign-off of the release run (r15) gives the power and hold of the release layout:

=====================================  ==============  ==============
Figure (sign-off)                      r07             release (r15)
=====================================  ==============  ==============
power, func workload, typical corner   73.8 mW         75.8 mW
of it in the clock network             21.6 mW         23.6 mW
hold slack, fast corner, func and bist +0.110 ns       +0.096 ns
hold slack, fast corner, shift         +0.112 ns       +0.116 ns
=====================================  ==============  ==============

Hold is met in every mode at the fast corner. Power rose by 2 mW, most of it in the clock network
with its 501 more tree buffers. Most of the hold cells that went sat on scan paths, which switch
only in shift mode, so their removal saves little in the functional workload.
