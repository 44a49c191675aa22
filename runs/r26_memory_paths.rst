Memory-path margin of releases 1.2 and 1.3
==========================================

The memory-path margin fell from 0.721 ns in release 1.1 (r19) to 0.628 ns on the base layout of
release 1.2 (r23). The two layouts share the netlist and every flow script except the spare
clusters. We rebuilt release 1.1 from commit f8bae6e (``make synth floorplan place cts route
finish``, 26 minutes) and compared it with the routed 1.2 base layout. The rebuilt netlist has the
same sha256 as the 1.2 synthesis, and the flow's final report reads 0.721 and 0.628 ns on the two
layouts, the r19 and r23 figures. Sign-off's own parasitics of those runs were not kept, so the
comparison below is timed on the flow's final extraction (``6_final_rcx.spef``, sign-off's
extractor). ``make memory-check`` reads 0.765 and 0.686 ns on those files. It reads the SPEF as
written, while the flow's report scales capacitance by 1.12 at the slow corner as sign-off's RC
corner does. That is the likely cause of the 44 and 58 ps between the two, but it was not checked.

Where the margin went
---------------------

``make memory-check`` on the flow's extraction, worst setup slack out of each tap-store macro at the
slow corner in ns (func and bist gave the same value). Paths into the macros keep over 4 ns, and the
burst buffers over 2.2 ns out, in both layouts.

=================  =========  =========  =======
Macro              1.1        1.2        Change
=================  =========  =========  =======
tap store 0 A      0.961      0.862      -0.099
tap store 0 B      1.209      1.088      -0.121
tap store 1 A      0.800      0.735      -0.065
tap store 1 B      1.161      1.256      +0.095
tap store 2 A      0.823      0.860      +0.037
tap store 2 B      1.217      1.173      -0.044
tap store 3 A      **0.765**  **0.686**  -0.079
tap store 3 B      1.154      0.951      -0.203
=================  =========  =========  =======

The worst path leaves tap store A of channel 3 in both layouts. Its data part is the same to 15 ps
(clock to output 6.78 ns, a buf_1 at the pin driving about 500 um of wire, the bypass gate and an
inverter beside the register). The clock is what changed:

=========================================  ====================  ====================
Worst read path, tap store 3 A             1.1 (``dout[6]``)     1.2 (``dout[0]``)
=========================================  ====================  ====================
A_CLK arrival (launch, late)               2.039 ns              2.693 ns
Register clock arrival (capture, early)    2.076 ns              2.500 ns
Capture less launch, after pessimism       +0.168 ns             +0.071 ns
Data from A_CLK to D                       7.514 ns              7.499 ns
Slack                                      0.765 ns              0.686 ns
=========================================  ====================  ====================

Cause
-----

No spare cluster stands in a wrapper strip, every wrapper group member is inside its region in both
layouts, and 621 of the 640 read registers keep their site. The clusters did change the clock tree.
They moved 2,715 registers aside by up to 18 um, and the tree builder built a different tree from
the same sinks, with latencies of 2.45 to 3.08 ns against 2.07 to 2.99 ns. The macro clock rule in
``flow/cts.tcl`` hangs each macro's clock buffer on the net two buffer levels above its nearest read
register and skipped any net that already drove eight loads. For tap store 3 A the natural net,
266 um from the pin and feeding 48 of its 64 read registers, was full. The rule then took a net
703 um away that fed only the latest 16 registers, so the macro's lead over the others fell to 0.06
to 0.14 ns. Tap stores 3 B, 1 A and 0 A show the same pattern.

The same bits are the worst in both releases for a second reason. The timing-driven placement puts a
buffer outside the wrapper group on 54 read data nets (bits 0 to 11 of each tap store A, and three
bits of tap stores 0 B and 3 B). The move of the read registers to their pins in ``flow/place.tcl``
skipped every peer outside the group, so neither the bypass gate nor the register of those bits
moved, and they stood 200 to 570 um from their pins. Without those bits the worst read slack of the
tap stores is 1.161 ns on 1.1 and 1.173 ns on 1.2.

The flow's hold, 40 ps lower in 1.2, is not on these paths. It is on the burst buffers' write data
registers, whose clock gate sits behind a different tree buffer in 1.2 (0.40 ns from launch to
capture against 0.22 ns).

Fix
---

Both causes are fixed in the flow (commit 0a944e1):

* Buffers that the placement leaves on a wrapper's nets join the wrapper's group before the
  registers are moved, and the move follows the read cone through them for up to three gates.
* A full clock net hands the macro's clock buffer to its own parent, which still feeds the same read
  registers, instead of letting a far net win.

On the release 1.3 RTL with the 1.2 spare placement, the flow's read margin at route went from
0.569 to 0.934 ns, and the global-route overflow from 9 and 10 tracks to 4 and 8:

==========================================  ===========  ===========
Flow, route stage, slow corner              Before fix   After fix
==========================================  ===========  ===========
Memory read margin (flow report)            0.569 ns     0.934 ns
Setup, func                                 +0.224 ns    +0.246 ns
Hold, func, fast corner                     +0.104 ns    +0.100 ns
Global-route overflow, first and final      9, 10        4, 8
Registers moved to the macro pins           1,426        2,024
==========================================  ===========  ===========

The release figure is in the record of the release run.

Not checked
-----------

- Sign-off's parasitics of r19 and r23 were not kept, so the comparison of 1.1 and 1.2 rests on the
  flow's extraction and the project's own script.
- Each fix was not built alone. The two went into one trial, so their shares of the 365 ps are not
  known.
- The 1.1 rebuild was made once. That the tree differs because of the clusters alone rests on the
  flow scripts of 1.1 and 1.2 differing only by the spares.
