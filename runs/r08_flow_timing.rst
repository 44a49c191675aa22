Flow timing against sign-off
============================

The flow's own reports read func setup -0.87 ns on twelve ``spi_mosi`` endpoints of r07, where
sign-off read +0.207 ns on the same database, so its placement and global-route figures were no
guide to sign-off. We timed the same paths both ways and compared them step by step.

Causes
------

Three differences were found, largest first.

1. **Nets between the ports and their pads.** Such a net is only the bond pad's and the pad pin's
   shapes. The router's extraction gave each of them 1.62 pF of wire (0.38 pF at the port, 0.93 pF
   at the pad pin and 0.31 pF at the bond pad), so the port's driving cell saw 1.85 pF where sign-off, whose
   extraction leaves these 55 nets out, saw the pad pins' 0.19 to 0.24 pF alone. The input pad
   then took 2.33 ns instead of 0.82 ns, on data and on clock ports alike. On the worst path::

       flow (r07 5_route)                           sign-off (r07b)
       1.81  46.81 v spi_mosi (in)                  0.25  45.25 v spi_mosi (in)
       2.33  49.14 v u_pad_spi_mosi.u_cell/p2c      0.82  46.06 v u_pad_spi_mosi.u_cell/p2c
       1.88  51.88 ^ spi_sclk (in)                  0.22  50.22 ^ spi_sclk (in)
            -0.87  slack (VIOLATED)                      0.62  slack (MET)

   The data side lost 3.08 ns and the clock side 1.67 ns, which is the whole difference of
   1.49 ns. The placement and tree stages, which estimate these nets from the pin positions, read
   0.25 ns at the port, as sign-off does.

2. **Capacitance of the corners.** Sign-off times the slow corner on maximum RC and the fast
   corner on minimum RC: its SPEF files carry ``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF``. The
   flow timed and repaired both corners on the nominal extraction, so it read setup about 0.18 ns
   better than sign-off on the worst core path and hold at the fast corner slightly better.

3. **Extractor and Liberty.** Sign-off extracts with OpenROAD's extractor and the kit's rules, and
   reads the platform's standard-cell Liberty; the router's own extraction and the kit's newer
   Liberty release differ from these by a few tens of picoseconds on long paths.

With sign-off's own SPEF files read into the flow's timing session (all three modes, both
corners), the flow's worst setup and hold matched sign-off's figures of r07b within 1 ps in 11 of
the 12 scenes; the twelfth is explained below. So the timers agree, and the differences are in
what the flow feeds them.

Fixes
-----

- ``flow/pad_nets.tcl``: after each extraction the flow rereads the port-to-pad nets with their
  capacitance taken off, and the hand-off SPEF leaves them out, as sign-off's does.
- ``flow/rc_corners.tcl``: the platform's wire values for estimates, and every extracted SPEF, are
  scaled by 1.12 in the slow scenes and 0.88 in the fast scenes, in the tree, routing, ECO, report
  and view stages. Every repair step loads all three modes at both corners, so it repairs the
  same scenarios that sign-off judges (a probe showed the worst slack of the session to be the
  worst over all six scenes, whichever mode is current).
- ``flow/settings.tcl``: standard cells are timed from the platform's Liberty, which sign-off
  reads.
- ``flow/extract.tcl`` and ``flow/timing.tcl``: the final layout is extracted with sign-off's
  extractor, rules and via resistances, and timed in every mode at both corners
  (``build/pnr/6_final_<mode>.slack``). The router's extraction stays in use for repairs.

First layout after the change
-----------------------------

The first layout with items 1 and 3 of the fixes (run c1, before the corner scaling) was timed by
the flow on its final database and by ``signoff run --only slack`` on the same DEF. The RC-corner
column is the same flow report repeated with the corner scaling of item 2:

======  ======  =====  =====================  ===================  =========
Mode    Corner  Check  Flow, nominal RC (ns)  Flow, RC corner (ns)  Sign-off
======  ======  =====  =====================  ===================  =========
func    slow    setup  0.576                  0.401                0.400
func    slow    hold   0.304                  0.316                0.316
func    fast    setup  2.313                  2.304                2.303
func    fast    hold   0.096                  0.091                0.091
shift   slow    setup  16.222                 16.127               16.185
shift   slow    hold   0.402                  0.397                0.397
shift   fast    setup  17.652                 17.700               17.720
shift   fast    hold   0.107                  0.110                0.110
bist    all            as func                as func              as func
======  ======  =====  =====================  ===================  =========

Every scene agrees within 1 ps but two in shift mode. Both are the same path, from the lockup
latch ``scan_lockup_5_5`` (launched on the falling edge) to ``u_sample_reset_sync.stage1/SCD``.
Arrival and required times agree to 0.4 ps; the two timers credit a different clock reconvergence
pessimism on the common clock path of a falling-edge launch and a rising-edge capture::

    flow                                          sign-off
    24.2790   data arrival time                   24.2786   data arrival time
     0.0698   clock reconvergence pessimism        0.1272   clock reconvergence pessimism
    16.1272   slack (MET)                         16.1849   slack (MET)

The flow's figure is the more pessimistic of the two, by 58 ps at the slow corner and 20 ps at
the fast corner, on a path with 16 ns of slack. This difference is left as it is.

Release layout
--------------

The flow's final report (``build/pnr/6_final_<mode>.slack``, ``make finish``) and sign-off's slack
check of the release run r15, on the same database:

======  ======  =====  ==============  ==============  ==========
Mode    Corner  Check  Flow (ns)       Sign-off (ns)   Difference
======  ======  =====  ==============  ==============  ==========
func    slow    setup  0.442           0.442           0
func    slow    hold   0.354           0.353           +0.001
func    fast    setup  2.248           2.248           0
func    fast    hold   0.096           0.096           0
shift   slow    setup  16.084          16.140          -0.056
shift   slow    hold   0.360           0.359           +0.001
shift   fast    setup  17.677          17.697          -0.020
shift   fast    hold   0.116           0.116           0
bist    all            as func         as func         as func
======  ======  =====  ==============  ==============  ==========

Ten of the twelve scenes agree within 1 ps. The two shift setup figures come again from a lockup
latch, ``scan_lockup_5_4`` into ``u_core.u_burst_buffer.g_ring[1].u_sram.din_q[4]/SCD``, with the
same arrival time in both reports (24.41 ns) and a clock reconvergence credit of 0.09 ns in the
flow against 0.151 ns at sign-off. The difference of 56 ps at the slow corner is over the 50 ps
that the flow is held to; it stays as it is, since it lies in the timers' treatment of a
falling-edge latch launch, makes the flow the more pessimistic of the two, and sits on a path
with 16 ns of slack.

On the first release candidate (rc1 in r09) the router's own extraction, with the port-to-pad nets
cleared and the corners' capacitance, read every scene within 8 ps of sign-off but the shift setup
at the fast corner, which it read 51 ps better. The final report therefore stays on sign-off's
extractor.
