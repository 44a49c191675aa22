Trial at the 122.88 MHz grade
=============================

Release 1.4 times the core at 8.138 ns in ``func`` and ``bist`` and keeps the 0.261 ns setup
uncertainty of the 115 MHz clock. The first trial took the release 1.3 RTL and flow (commit
91d076e) with only the constraints changed (42a8cc4): every crossing and the ``rst_n`` bound at one
grade period, the BIST status outputs at two. We ran ``make place`` and ``make cts`` on it, read the
worst paths by unit, and changed the RTL and the flow where the paths showed a cause.

Synthesis and placement
-----------------------

Synthesis gave 75,087 cells against 74,333 at 8.696 ns, with the same 14,764 registers. Its slack,
taken on ideal clocks with wires estimated by fan-out, was -2.25 ns against -2.14 ns at 8.696 ns,
so it says little about either clock. After placement, timing-driven placement and repair, the
flow's report read +0.322 ns at the slow corner (ideal clocks), well within 5% of the period, so
the trial went on to the tree.

``make paths-by-unit`` gives the worst path of each pair of units on the placed database
(``flow/paths_by_unit.tcl``, func at the slow corner, endpoints below 1.5 ns):

=============================================  ========  =========  =========================================
Start and end unit                             Worst ns  Endpoints  Worst path
=============================================  ========  =========  =========================================
memory macro to tap-store read registers       +0.322    512        tap store 1 A, ``A_DOUT[0]`` to ``dout[0]``
lanes to lanes                                 +0.456    419        ``right_i[1]`` to ``product_n[31]``
equalizer control to equalizer control         +0.459    28         ``hold[0][1]`` to ``op[13]``
sample port to tap store                       +0.487    491        FIFO ``rd_binary[0]`` to ``record_count``
sample port to scheduler                       +0.510    1,826      FIFO ``rd_binary[0]`` to ``queue``
equalizer control to burst buffers             +0.551    31         ``current_last`` to ``addr_q[6]``
register file to register file                 +0.603    6          ``stage_ptr[1]`` to ``spi_rdata[5]``
pins to SPI (``spi_mosi``, SPI clock)          +0.633    27         ``spi_mosi`` to ``address[5]``
interpolator to interpolator                   +0.646    159        ``stage_chan[1]`` to ``ev_overrun[3]``
slicer to slicer                               +0.699    1          ``output_i[0]`` to ``result_over``
lanes to slicer                                +0.864    30         ``partial_i[4]`` to ``output_i[1]``
BIST controller to tap store                   +1.112    5          ``bist_bus[13]`` to ``write_b[46]``
equalizer control to lanes (operand muxes)     +1.244    11         ``op[17]`` to ``left_i[0]``
=============================================  ========  =========  =========================================

The lane arithmetic, the operand mux trees, the slicer, the tap store's seed and write paths, the
collars and the port registers all kept 0.45 ns or more, so none of them needed a pipeline stage or
a shallower structure. The read paths out of the tap-store macros were the worst. After the tree
the flow read +0.133 ns overall and 0.353 ns of memory-path margin, under the 0.5 ns asked.

Read path after the macro
-------------------------

The worst read path after the tree (tap store 1 A, ``dout[0]``):

==========================================  =========
Step                                        ns
==========================================  =========
Macro clock to ``A_DOUT[0]``                6.78
Inverter pair added by repair               0.29
Bypass (NOR2B then A21O)                    0.40
Register setup (``sdfrbpq_1``)              0.32
Capture less launch, after pessimism        +0.26
Slack against 8.138 - 0.261 ns              0.35
==========================================  =========

Three causes showed.

* The bypass that synthesis built took two gates, 0.40 ns, where the specification allows one
  cell. The RTL now puts it on one kit mux behind a wrapper, ``ubr_bypass_mux``, in both SRAM
  wrappers (df266b4). The mux takes 0.20 ns.
* Repair at placement had sized the inverters and gates up (0.14 ns for the pair), and the tree
  stage sized them down again because the path met. The flow now gives the 640 read registers the
  0.5 ns margin as extra setup uncertainty in its own timing (``flow/memory_margin.tcl``, sourced
  before each repair), so repair keeps the margin. Sign-off reads the constraints alone.
* The macro clock rule of release 1.3 fed each macro's clock buffer from the net two levels above
  its nearest read register. Timed on the release 1.3 layout, the A macros of the tap store were
  clocked 37 to 85 ps after their earliest read register. A rule that climbed until the macro's
  arrival led by 0.2 ns reached leads of 0.21 to 0.41 ns, but the margin only rose to 0.304 ns:
  the paths diverge near the root, and 5% OCV on the long unshared branches took most of the lead.
  ``flow/cts.tcl`` now times each macro's read paths with the margin in, climbs one level at a time
  for the macros short of 0.2 ns, up to eight levels, and keeps for each macro the level that gave
  the most slack (5fd3c46).

==============================================  ==========  ========  ================
Trial (tree stage, slow corner)                 Setup ns    Read ns   Failing at start
==============================================  ==========  ========  ================
Release 1.3 RTL and flow                        +0.133      0.353     8
Macro lead by arrival                           +0.030      0.304     -
Bypass mux, margin in repair, lead by arrival   +0.009      0.379     -
Bypass mux, margin in repair, lead by slack     +0.001      0.718     335
Same, clock gates padded (below)                +0.123      0.687     38
==============================================  ==========  ========  ================

The setup figure of the last four rows is the ``rst_n`` bound and the SPI input path, which the
route stage repairs. The tree stage began with 335 failing endpoints in the fourth row: the enables
of the window file's clock gates (-0.877 ns), the tap store's record counts and the scheduler's
queues, all fed from the sample FIFO's read side. Repair added 3,558 buffers and resized 16,301
cells to close them. With four sites kept free beside every clock gate, as release 1.1 had tried
in record r18, the gates' enables met better and the stage began with 38 (r30).

Cycle counts are unchanged. The bypass mux moves no register, so seed latency stays 7 cycles and
``make bench-probes`` at 8.696 ns still places the counts case's four E5 pairs in their window.

Not done
--------

The sample FIFO's read side fans out to 1,826 scheduler and 491 tap-store endpoints, with 0.49 to
0.51 ns at placement. No pipeline stage was added there, because routed timing met at the grade.
