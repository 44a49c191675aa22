Test-mode map and read-back of the hand-off views
=================================================

We read the views of the signed-off build (r07) back in the tools that their users would run, and
we traced the scan chains of its final netlist into the Interface specification. Nothing in the
layout or the RTL changed. All figures below come from that build, with ``R`` standing for its
folder::

    make scan-map NETLIST=$R/build/pnr/6_final.v
    make views-check VIEW_DIR=$R/build/views VIEW_FLOW_GDS=$R/build/pnr/6_final.gds \
        VIEW_SIGNOFF_REPORT=$R/build/signoff/full/report.json

``make views-check`` took 2 min 39 s and passed. Its logs are in ``build/views_check``.

Scan chains
-----------

``scripts/scan_chains.py`` now follows every flop's clock back to its pad or test clock mux and
fails a chain that changes domain without exactly one lockup latch. It also fails a clock gate whose
test enable does not come from ``test_mode``. The table in ``doc/scan_chains.rst`` is traced from
the final netlist with sha256 ``ed9fff15013a63c4...``::

    chain 0: 1945 flops, 1 lockup latches, domains core_clk sample_clk
    chain 4: 1945 flops, 3 lockup latches, domains mac_clk core_clk sample_clk spi_sclk
    chain 5: 1945 flops, 2 lockup latches, domains mac_clk core_clk spi_sclk
    scan trace: 15560 of 15560 scan flops in 8 chains, spread 0

Eight lockup latches sit on five chains, and chains 1, 2 and 6 stay in ``core_clk``. This matches
the placement log of the build, which stitched 8 latches. The netlist holds no flop without scan,
108 clock gates with their test enable on ``test_mode`` and the 12 macros.

Read-back
---------

=====================  ======================  ========================================================
View                   Read by                 Result
=====================  ======================  ========================================================
abstract LEF           router, in a wrapper    block 3,175.2 um square, 55 signal and 4 supply pins,
                                               every wrapper port on a pin of the same name
netlist                router                  108,200 instances (12 macros, 71 pads), 55 ports
Liberty, slow, fast    OpenSTA, in a wrapper   every port budget met (table below)
netlist, SPEF, SDC     OpenSTA                 read and timed in func, shift and bist, 0 unannotated
                                               drivers
GDS                    KLayout, sha256         one top cell ``hornsea_ubr``, extent equal to the LEF,
                                               59 of 59 pin labels inside the LEF pins, and the same bytes
                                               as the flow's GDS and as the GDS that sign-off read
=====================  ======================  ========================================================

From the logs::

    views: abstract signal pins 55
    views: wrapper ports on abstract pins 55
    views: netlist instances 108200 by class CORE_ANTENNACELL 9 CORE 108108 BLOCK 12 PAD_OUTPUT 24 PAD_INPUT 31 PAD_POWER 16
    views: func on the netlist and parasitics, worst setup -0.617 ns, worst hold 0.302 ns
    views: shift on the netlist and parasitics, worst setup 15.347 ns, worst hold 0.206 ns
    views: GDS labels inside abstract pins 59 of 59, by layer {'67/25': 55, '134/25': 4}
    views: sign-off input GDS sha256 ace56129c99f93cbd1bc42fd42b98408e97df07839836e605a859da6334b1d9a same

The SPEF names the 55 bond pads (``IO_BOND_*``) on the port nets, and the netlist leaves them out
as cells without logic, so OpenSTA warns 55 times that an instance is missing (warning 1648) and 110
times that a net is missing (warning 1650). Every driver is still annotated.

The flat func and bist timing reads -0.617 ns on ``u_spi.address[0]``, fed from ``spi_mosi``. The
hand-off SPEF is the router's extraction, and on it this path reads negative, as r06 found in the
router (-0.87 ns). Sign-off extracts the layout itself and passes it (+0.207 ns worst setup in r07).
``views-check`` reports this slack and does not judge it. Its flat hold figures are taken at the
slow corner only.

Port timing against the specification
-------------------------------------

The wrapper times the Liberty views with the clocks of the specification, propagated, the port
budgets of the Interface specification as input and output delays, the board of the functional
constraints (``sg13g2_buf_4`` drivers, 10 pF loads) and no clock uncertainty. The slack includes
the board driver on both the data and the clock pins. The pin figures subtract it. A library setup
or hold value is taken from the worst path's report, and a clock-to-out is its arrival less the
clock driver's delay.

=================  ============================  ====================  ====================  ==========
Ports              Budget                        Slow: view, slack     Fast: view, slack     Pin margin
                                                 (ns)                  (ns)                  slow (ns)
=================  ============================  ====================  ====================  ==========
sample inputs      setup, change by 6.0 ns       setup 5.905, +0.556   setup 2.446, +3.873   0.302
sample inputs      hold, change from 1.0 ns      hold -1.445, +2.391   hold -0.604, +1.585   2.445
descriptor inputs  setup, 11 ns input delay      setup 7.853, +5.814   setup 3.305, +10.221  5.561
descriptor inputs  hold, 2 ns                    hold -1.445, +3.391   hold -0.612, +2.592   3.445
MAC outputs        at most 12 ns after the edge  7.493, +2.466         3.221, +7.947         4.507
MAC outputs        no earlier than the edge      6.362, +8.350         2.507, +3.319         6.362
SPI inputs         setup, 20 ns after the fall   setup 4.439, +0.814   setup 1.923, +3.189   0.561
SPI inputs         hold, from the fall           hold -1.271, +26.217  hold -0.568, +25.549  26.271
``spi_miso``       at most 25 ns                 7.918, +15.041        3.358, +20.810        17.082
``spi_miso``       no earlier than the edge      7.193, +9.181         2.829, +3.641         7.193
=================  ============================  ====================  ====================  ==========

Every budget holds at both corners. The views differ from the specification in these places:

- With the functional constraints' setup uncertainty the SPI inputs miss at the slow corner, by
  0.814 - 1.5 = -0.686 ns (arithmetic, not a timer run). The Liberty view is written from the
  router's extraction, on which the flat ``spi_mosi`` path also fails (-0.617 ns above), while
  sign-off reads no path below +0.207 ns.
  The sample inputs keep 0.189 ns and the MAC outputs 1.733 ns with their uncertainties.
- ``bist_done`` and ``bist_fail`` are static in the specification, with no budget. The view gives
  10.223 ns clock-to-out from ``core_clk`` at the slow corner, more than a core period. The
  functional constraints allow two core periods with ``set_max_delay -to``, which the view leaves
  out because it keeps no exception with ``-to`` (the router's log says so when it writes the view).
  The wrapper sets the same bound, and the outputs keep 5.128 ns.
- ``rst_n`` is asynchronous in the specification, but the view gives it setup checks against all
  four clock pins (3.57 ns to ``core_clk``, 4.24 to ``sample_clk``, 4.35 to ``mac_clk`` and 4.39 to
  ``spi_sclk`` at the slow corner, first table entries). They stand for the recovery checks of the
  reset synchronizers and of the SPI logic. The wrapper leaves ``rst_n`` unconstrained, and the
  timer lists it as the one unconstrained endpoint.
- ``test_mode`` and ``scan_en`` have no arcs, as the static pins of the specification.
- Each view carries its internal clock tree (1.5 ns on ``sample_clk``, slow). With ideal clocks
  the timer subtracts it from the capture time: a probe with ideal clocks read -2.977 ns on the
  sample inputs instead of +0.556. A user must propagate the clocks, and the hand-off constraints
  do not set that (the flow sets it after reading them).

Checks seen to fail
-------------------

==============================================================  ================================================
Bad input                                                       Result
==============================================================  ================================================
netlist with ``scan_lockup_3_1`` removed and its net joined     ``scan trace failed: chain 3 crosses from mac_clk
                                                                to core_clk before flop 8 through 0 lockup
                                                                latches``, exit 1, no table written
LEF with pin ``spi_miso`` renamed (``make views-check``)        ``wrapper ports without a pin of the abstract:
                                                                spi_miso``, make stops with error 2
slow Liberty with 1 ns added to every setup of ``sample_data``  ``port budgets missed: sample_inputs max``
                                                                (slack -0.444 ns), exit 1
sign-off's ``drc/density.gds`` given as the flow's GDS          ``flow GDS sha256 c35a8400... DIFFERENT``, exit 1
==============================================================  ================================================

Not checked
-----------

- No KLayout XOR was run. The GDS files that sign-off wrote (``drc/checked.gds``,
  ``drc/density.gds``, ``lvs/extracted.gds``) have other checksums and were not compared. The
  hand-off GDS matches by checksum the GDS that sign-off read.
- The abstract's Metal5 obstruction covers its own signal pins (70 um squares on Metal5), so a
  router at the next level could not reach them. It was left as written.
- There is no typical-corner Liberty view, and no timing view of the shift and bist modes.
- The netlist scan shift simulation (``make scan-check``) was not run again. Its chain tracing was
  run as part of ``make scan-map``.
- The flat timing of the views was not compared path by path with sign-off's.

Release run
-----------

``make signoff`` now ends with ``make views-check``, so the release run r15 read its own views back
after sign-off. It passed. Lines from the logs::

    views: abstract hornsea_ubr 3175.200 x 3175.200 um, class BLOCK
    views: wrapper ports on abstract pins 55
    views: netlist instances 106055 by class CORE_ANTENNACELL 10 CORE 105962 BLOCK 12 PAD_OUTPUT 24 PAD_INPUT 31 PAD_POWER 16
    views: slow sample_inputs max paths 13 worst slack 2.078 ns at sample_data[6]
    views: slow spi_inputs max paths 2 worst slack 1.953 ns at spi_mosi
    views: slow mac_outputs max paths 21 worst slack 4.517 ns at desc_ready
    views: fast sample_inputs min paths 13 worst slack 1.554 ns at sample_data[2]
    views: fast desc_inputs min paths 9 worst slack 2.489 ns at desc_data[2]
    views: func on the netlist and parasitics, worst setup 0.407 ns, worst hold 0.343 ns
    views: shift on the netlist and parasitics, worst setup 16.306 ns, worst hold 0.368 ns
    views: GDS labels inside abstract pins 59 of 59, by layer {'67/25': 55, '134/25': 4}
    views: sign-off input GDS sha256 48cc58c2af5c690f6953c2901d9fe3da49608633cee053f7dda4cf76590de01f same

Every port budget is met at both corners. The flat timing of the netlist with its SPEF no longer
reads the -0.617 ns on ``spi_mosi`` above: the SPEF now leaves out the nets between the ports and
their pads, as sign-off's does (r08). It reads the SPEF at its nominal capacitance with the slow
libraries, so its +0.407 ns is not sign-off's +0.442 ns at the slow corner's maximum RC; the
Liberty views carry the corners' capacitance. No GDS was compared by XOR.
