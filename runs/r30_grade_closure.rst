Closure at the 122.88 MHz grade
===============================

The layout of release 1.4 is the flow of record r29 with the clock gates padded again (commit
3f7e0c4). ``make finish`` built it in about 25 minutes. The first run of r32 built the same layout
from a fresh checkout of 01f693a: its final DEF has the same sha256 as the candidate's. The
figures below are the flow's own, and the last column is sign-off's and the memory-path script's
on that run.

Timing by class
---------------

==========================================  =============  =============  =============
Flow, final extraction, slow corner         Unpadded       Padded         Sign-off r32
==========================================  =============  =============  =============
Setup, func and bist (8.138 ns)             +0.352 ns      +0.434 ns      +0.433 ns
Hold, fast corner                           +0.098 ns      +0.110 ns      +0.110 ns
Shift setup and hold (40 ns)                +14.53, +0.11  +14.26, +0.12  +14.26, +0.12
Memory-path margin                          0.787 ns       0.687 ns       0.687 ns
Failing endpoints at the start of the tree  335            38             -
Routing violations after detailed routing   0              0              0
==========================================  =============  =============  =============

The ECO stage buffered 4 nets near their slew limit on the routed database and left 0 routing
violations. The worst setup path of the flow at route is the register file's read mux, from the
BIST controller's state (``u_bist_ctrl.state[0]`` to ``u_regs.spi_rdata[2]``, +0.43 ns). Its NAND3B
and the inverter behind it take 0.99 and 1.02 ns, because the decoded state runs to the register
file's read mux across the core on drive-1 and drive-2 cells, which the final sizing left small
while the path met. It replaces the path that release 1.3 lost 0.13 ns on when the band clusters
came in (r25), which was not traced then and cannot be rebuilt now without that layout. The SPI
input paths (``spi_mosi`` to the address register, +0.44 ns) are next; they do not follow the
core period.

Global-route overflow
---------------------

Global routing ends 32 tracks over the router's adjusted capacity at its first route, 39 after
the repair at global route and 33 at the last, against 3 and 6 in release 1.3. Every edge is over
by one or two tracks and has free tracks left, and detailed routing finishes with no violation.
The edges are horizontal and lie in columns: most columns are those of the TopMetal1 straps, where
each rail meets the strap in a via stack through Metal2 to Metal5, one a row. They lie in the
centre east of the tap file, between the tap file, the tap store's staging and write logic and
the lanes, where the nets are the tap file's seed registers and gated clocks, the tap store's
logic and repair buffers. Timing-driven placement packs that region tighter at the grade, and the
tree stage's repair adds its buffers there.

Each attempt below changed one thing and was judged at the first global route of the route stage,
with timing loaded as the flow has it. An approximate global route without timing read 29, 19
and 15 tracks on three of these layouts, so only the route stage's own figure is given.

=============================================  ===================================  ==========
Attempt                                        Reason                               First route
=============================================  ===================================  ==========
Release 1.3 flow at the grade                  -                                    32
Clock gates padded by four sites               the gates' nets in the congested     32
                                               columns; r18 found the same cure
Tap-file cells padded by one site              the tap file's nets lead the         38
                                               congested edges
One via column a rail stack                    the stacks take the columns'         36
                                               capacity
TopMetal straps at twice the pitch             half the stacks                      46
=============================================  ===================================  ==========

Halving the straps moved the overflow onto the straps that were left, which confirms that the
stacks set where it falls, but the demand of the region sets how much. The padded layout is kept
for its timing. The target of no more than 6 tracks is missed by three different attempts and
stays open in signoff/pending with 32 tracks at the first route as the best figure.

Other classes
-------------

On the first run of r32: every standard cell within 200 um of a spare of each kind (farthest
198.6 um), 113 clusters and 31,779 um² of spares and ties (1.86% of release 1.1's cell
area) with the double drives in every cluster; eight chains of 1,845 and 1,846 flops, with shift,
capture and gated capture passing; the reset check; slew, capacitance and fanout 28 of 28; DRC 0
markers and LVS 25 of 25; utilization 51.72% at placement and 53.93% final, in the outline of
release 1.3 (die 9,890,773 um²). IR drop was measured by a partial run on the same layout once
power was taken at the grade: 0.398% worst, against 3%.
