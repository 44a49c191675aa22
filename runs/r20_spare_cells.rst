Release 1.2: spare cells in the base layout
===========================================

Release 1.2 keeps the frozen RTL of release 1.1 and adds spare cells to its layout, so that a
later fix can be made in metal alone. This record covers the base layout with its spares: the
cluster, where the clusters go, the trials that decided when they go in, and the figures against
release 1.1 (r19). The metal-only change on this layout is r22, and the release run r23.

Cluster and grid
----------------

A cluster is one row of 19 spares (two inverters, two each of NAND2, NOR2, AND2, OR2 and MUX2,
one each of A21OI, O21AI and XNOR2, a weak and a strong buffer, and two registers with reset) with
five low ties and one high tie beside them, 81.6 um long. The specification gives the mix and the
reason for each cell (Floorplan, section Spare cells).

``flow/spares.tcl`` puts the clusters on a staggered grid (rows 200 um apart, clusters 400 um
apart along a row, alternate rows offset by 200 um). A grid point on a macro, its halo, the
keep-out, a bank gap or a wrapper strip moves to the nearest free row spot, and of the free spots
within 60 um of it the one with the least placed logic around it is taken. A coverage pass then
samples every row every 10 um and adds a cluster wherever a sample is more than 195 um from a
cluster. Every other row was sampled at first, which left a cell of the interpolator 202.2 um
from a cluster; the floorplan check caught it, and the sampling now takes every row and its end.

Inputs are tied low, the registers' reset pins high, and no spare output is connected. The spares
are fixed, and repair may not touch the spares that are not registers or their tie nets. The
floorplan check (``scripts/check_floorplan.py``) now also checks the mix of every cluster, that
each spare input sits on a tie of its own cluster of the right level and nothing else, that no
spare drives a net, the spare area against 1% to 2% of release 1.1's standard-cell area, and the
200 um reach from every standard cell to a whole cluster. Its test
(``scripts/test_check_floorplan.py``) gives it a floorplan with a one-cell cluster whose input is
wired to a flop, and the check fails on the mix, the tie, the area and the reach::

    FAIL spares: spare_000 does not hold the mix of the settings
    FAIL spares: spare_000_inv_1_0/A is not tied low by a tie of its cluster
    FAIL spares: 5 um2 of spares and ties is outside 17069 to 34137
    FAIL spares: stray is inf um from the nearest whole cluster

When the clusters go in
-----------------------

Each trial was judged at global route, after the clock tree, on the frozen 1.1 netlist. Overflow
is counted over the router's adjusted capacity at the first global route and after the repair at
global route.

==========================================================  ==========  ========  ==========
Trial                                                       Clusters    Overflow  Farthest
==========================================================  ==========  ========  ==========
Release 1.1, no spares (r18)                                -           10, 16    -
Fixed before global placement, nearest free spot            98          39, 43    190.2 um
After timing-driven placement, nearest free spot            98          19, 20    191.7 um
After timing-driven placement, least crowded spot           107         20, 16    202.2 um
The same, every row sampled                                 105         14, 16    193.6 um
==========================================================  ==========  ========  ==========

Placed ahead of global placement, the fixed clusters reshaped the placement of the centre, and
43 tracks over capacity lined up along a column of the centre where the register file and the
tap store's logic meet the tap file (the same column as in 1.1, r18). Placed after the
timing-driven placement, the logic keeps the global placement of release 1.1 and legalization
moves aside only the cells under each cluster. Taking, near each grid point, the spot with the
least logic around it moves the fewest cells. The last row is the base layout of release 1.2.
As in r18, counts at this level scatter by several tracks for small changes, so the choice rests
on the reason above and not on the count alone.

Result
------

On the base layout, from the flow's own reports in the working checkout (the release build's final
DEF has the same sha256), against the release 1.1 layout (r18, r19):

==========================================  ==================  ==================
Figure                                      Release 1.1         1.2 base layout
==========================================  ==================  ==================
Spare clusters, spares and ties             none                105, 27,815 um² and
                                                                4,572 um² (1.90%)
Farthest standard cell from a cluster       -                   194.7 um (a filler)
Utilization at placement, final             51.12%, 53.07%      51.65%, 53.70%
Overflow, first route and after repair      10, 16              14, 16
Detailed-route violations                   0                   0
Setup at the slow corner (flow)             +0.095 ns           +0.150 ns
Hold at the fast corner (flow)              +0.099 ns           +0.059 ns
Scan chains                                 1,845 and 1,846     1,845 and 1,846
==========================================  ==================  ==================

The chains are those of release 1.1 flop for flop, since they are stitched before the clusters go
in, and the scan chain table written from the base layout differs from 1.1's only in its count of
the 210 spare registers. The flow's hold figure is 40 ps lower than 1.1's and still positive at
every corner; its cause was not looked into.

What failed on the way: the first coverage pass left a cell 202.2 um from a cluster (above), and
the first placement's 43 tracks of overflow (table above). The sign-off figures of the base
layout are in the release run r23.
