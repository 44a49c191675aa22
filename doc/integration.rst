=============================
Hornsea-UBR integration notes
=============================

Hornsea-UBR is delivered as a full die for an 80-lead wire-bonded QFN with an exposed pad. The die
is square and core-limited (see the specification, section Core and die size), with seal ring and
metal fill. It has 71 pads, of which 63 are bonded to leads and the eight ground pads are
down-bonded to the exposed pad.

The design is released as release 1.6 (commit 3a92c41), the 122.88 MHz grade with the mends of
release 1.5 and the core ring's bands 5 um apart, so that the ring meets the kit's TopMetal2 rule
TM2.bR. Its release run r36 rebuilt everything from a fresh checkout, and the figures below come
from that build (run record Release run 1.6). It passed sign-off, but the soft-reset assertion and
the mutant bar of the locked bench alone are missed, so it is not signed off. Release 1.3
(a37feda) was the last release signed off, and its core ring, like that of every release before
1.6, breaks TM2.bR. Release 1.6 has the pins, pads and modes of release 1.3, with the function
that the Interface specification states. The core clock may run at up to 122.88 MHz (8.138 ns) in
func and bist; 115 MHz is the specification's clock, and the other clocks and every port budget
are unchanged. The clock gates take their test enable from ``scan_en`` (section Scan test below),
and the write-back count stops at 255 (Interface specification, section Profiles and staging).

.. list-table:: Figures of the release build
   :header-rows: 1
   :widths: 28 47 25

   * - Item
     - Value
     - Source
   * - Die
     - 3,144.96 um square (9.89 mm²), with seal ring and fill
     - floorplan; sign-off goals, r36
   * - Core
     - 2,419.2 um square (5.85 mm²), 54.0% utilized
     - floorplan check, r36
   * - Pads
     - 71: 55 signal pads, 16 supply pads
     - pad list, r36
   * - Leads
     - 63 of 80 used, 8 ground pads down-bonded
     - pad list, r36
   * - Core clock
     - up to 122.88 MHz in func and bist, worst setup slack +0.205 ns at 8.138 ns (slow
       corner), worst hold slack +0.099 ns (fast corner); scan shift at 25 MHz
     - sign-off slack, r36
   * - Power
     - 38.4 mW at 122.88 MHz on the workload run, typical corner, 13.6 mW of it in the clock
       network (35.9 mW at 115 MHz in release 1.3)
     - sign-off power, r36
   * - Static IR drop
     - 0.40% on VDD and 0.29% on VSS, at most 3% a rail
     - sign-off ir, r36
   * - BIST session
     - 5,133 core cycles (41.8 us at 122.88 MHz, 44.6 us at 115 MHz); the netlist session
       passes at 115 MHz
     - bench bist run and sign-off gatesim, r36
   * - Spare cells
     - 113 clusters of 15 spares, every standard cell within 200 um of each kind
     - floorplan check, r36

Supplies
========

.. list-table::
   :header-rows: 1
   :widths: 12 30 10 48

   * - Supply
     - Voltage
     - Pads
     - Bonding
   * - VDD
     - 1.2 V nominal, 1.08 V to 1.32 V at the corners
     - 4
     - leads, core supply
   * - IOVDD
     - 3.3 V, 3.0 V to 3.6 V at the corners
     - 4
     - leads, pad ring supply
   * - VSS
     - 0 V
     - 4
     - exposed pad
   * - IOVSS
     - 0 V
     - 4
     - exposed pad

The exposed pad carries VSS and IOVSS and must be soldered to board ground. Signal levels are 3.3 V
CMOS on IOVDD.

Hand-off views
==============

``make views`` writes the views into ``build/views``, and ``make views-check`` reads each one back
(runs/r14); ``make signoff`` runs both. Users of the views should note:

* The hand-off SDC files do not set propagated clocks. The Liberty views count the chip's own
  clock trees, so a timer that reads them with ideal clocks subtracts those trees once more; set
  the clocks propagated.
* The timing views are written in func mode. ``bist_done`` and ``bist_fail`` change once at the
  end of a session and have a clock-to-out above a core period; their bound of two core periods is
  in ``func.sdc`` and must be carried over by hand.
* ``rst_n`` appears in the views with setup checks against the four clocks; it is asynchronous,
  as the Interface specification states.
* The abstract LEF covers the die with obstructions on the routing layers, its 70 um pin squares
  included, because the die is bonded and not routed to.

.. list-table::
   :header-rows: 1
   :widths: 20 52 28

   * - View
     - Contents
     - Check
   * - GDS
     - the full die with pad ring, bond pads, seal ring and metal fill, with the kit's cells and
       macros merged in
     - ``make views-check`` (runs/r14)
   * - LEF
     - abstract of the die with its pad pins and blockages
     - ``make views-check`` (runs/r14)
   * - Liberty
     - timing model of the chip at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners,
       each written in a session of its own, in func mode
     - ``make views-check`` (runs/r14)
   * - Netlist
     - routed Verilog netlist with the scan chains stitched
     - ``make views-check`` (runs/r14)
   * - SPEF
     - parasitics of the router's extraction at nominal capacitance, without the 55 nets between
       ports and pads, which carry the pad pins' capacitance alone; sign-off's slow and fast
       corners scale the capacitance by 1.12 and 0.88, as the Liberty views do
     - ``make views-check`` (runs/r14)
   * - SDC
     - one constraint set for each mode (func, shift, bist)
     - ``make views-check`` (runs/r14)
   * - Pad list and bond diagram
     - the lead-by-lead table, the bond diagram and the wire table below, taken from the final
       layout's DEF
     - ``make pad-list`` and ``make bond-diagram`` (sections Pad list and Package and bonding)
   * - Test-mode pin and register map
     - Interface specification, sections Test mode and Registers
     - none (a document)

Package and bonding
===================

The specification names no package drawing, so the bond diagram assumes the generic 80-lead QFN
below, with 20 leads on each side. Each edge of the die bonds to the side of the package that it
faces, with the die centred on the exposed pad.

.. list-table:: Package outline assumed
   :header-rows: 1
   :widths: 45 55

   * - Dimension
     - Value
   * - Body
     - 10.0 mm square
   * - Lead pitch, width
     - 0.4 mm, 0.2 mm
   * - Lead inner tips
     - 4.5 mm from the package centre (leads 0.5 mm long)
   * - Wire landing on a lead
     - 0.1 mm outward from its inner tip, 4.6 mm from the centre
   * - Exposed pad
     - 7.0 mm square
   * - Down-bond landing on the exposed pad
     - 0.5 mm outside the die edge
   * - Bond wire
     - 25 um gold

Leads are numbered counter-clockwise seen from the top, with lead 1 at the north end of the west
side. Pads keep the floorplan's order along their edge. On a side with free leads, the bonded pads
take the leads that give the least sum of squared offsets between bond pad and lead, so the free
leads fall at the ends of the side. Free leads are not connected on the die.

.. list-table:: Leads used
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Side
     - Leads
     - Used
     - Free
     - Down-bonded pads
   * - West
     - 1 to 20
     - 18
     - 1, 20
     - VSS, IOVSS
   * - South
     - 21 to 40
     - 11
     - 21 to 24, 36 to 40
     - VSS, IOVSS
   * - East
     - 41 to 60
     - 20
     - none
     - VSS, IOVSS
   * - North
     - 61 to 80
     - 14
     - 61 to 63, 78 to 80
     - VSS, IOVSS

Bond diagram
------------

.. figure:: bond_diagram.png
   :width: 100%

   The die in the assumed package, drawn by ``make bond-diagram`` from the final layout's DEF.
   Wires to leads are red, down-bonds to the exposed pad blue, and free leads are marked nc.

Wire lengths are measured in the plane from the bond-pad centre to the landing point, so the loop
adds to them. A wire's angle is taken to the normal of the die edge that its pad sits on. A
down-bond leaves in the mean direction of the wires beside it, so it crosses neither of them.
``make bond-diagram`` fails when the drawing breaks one of these limits (``BOND_LIMITS`` can
tighten them).

.. list-table:: Limits of the bond diagram
   :header-rows: 1
   :widths: 40 20 40

   * - Limit
     - Bound
     - Drawing (releases 1.1 to 1.3)
   * - Longest wire
     - 4.5 mm
     - 4.26 mm, ``sym_last`` (lead 41)
   * - Largest angle to the edge normal
     - 45 deg
     - 42.7 deg, the east IOVSS down-bond and ``sym_last``
   * - Crossing wires
     - none
     - none
   * - Least gap between neighbouring wires
     - 50 um (two wire diameters)
     - 85 um, ``sym_last`` and ``sym_valid``, at the pad end

The gap is the least distance between two neighbouring wires in the plane. The wires fan out from
the die, so it falls at the pad end. The east edge has the narrowest pad pitch (112 um) and the
widest fan, and it sets all three figures.

The wire table lists every wire in lead order, with the gap to the next wire along its edge.

.. include:: bond_wires.rst

Pad list
========

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. The supply pads are
``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``.

.. list-table:: Signals by edge
   :header-rows: 1
   :widths: 12 58 30

   * - Edge
     - Pads
     - Direction
   * - West
     - ``sample_data[9:0]``, ``sample_tag[1:0]``, ``sample_frame``, ``sample_clk``,
       ``core_clk``
     - 15 inputs
   * - West
     - VDD x2, IOVDD, VSS, IOVSS
     - supplies
   * - East
     - ``sym_data[15:0]``, ``sym_tag[1:0]``, ``sym_valid``, ``sym_last``
     - 20 outputs
   * - East
     - VSS, IOVSS, at the south end beside the keep-out
     - supplies
   * - North
     - ``desc_data[7:0]``, ``desc_valid``, ``mac_clk``
     - 10 inputs
   * - North
     - ``desc_ready``
     - 1 output
   * - North
     - VDD, IOVDD x2, VSS, IOVSS
     - supplies
   * - South
     - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``rst_n``, ``test_mode``, ``scan_en``
     - 6 inputs
   * - South
     - ``spi_miso``, ``bist_done``, ``bist_fail``
     - 3 outputs
   * - South
     - VDD, IOVDD, VSS, IOVSS
     - supplies

The east edge has no VDD or IOVDD pad. Its 20 output drivers take IOVDD through the pad ring
from the north and south edges.

The table below is generated by ``make pad-list`` from the placed pad ring in the final layout's
DEF and the port list of the final netlist. Coordinates are in um from the die's lower-left
corner. The target fails when a port of the netlist has no pad, a pad has no port or supply, a
signal sits on another edge than the table above gives, the supply pads are not four of each kind
or an edge has fewer than two of them, or a side needs more than 20 leads.

.. include:: pad_list.rst

Ground bounce on the east edge
==============================

This is an estimate, not a simulation. The twenty ``sym_*`` outputs share the east IOVSS pad, so
when they all fall at once into 10 pF their load current returns through that pad's down-bond.

.. list-table:: Ground bounce estimate
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Value
     - Basis
   * - Output fall time, 10% to 90%, at 10 pF
     - 2.26 ns
     - see below
   * - Slew of one output
     - 0.8 x 3.3 V / 2.26 ns = 1.17 V/ns
     -
   * - Current of one output, C dV/dt
     - 10 pF x 1.17 V/ns = 11.7 mA
     -
   * - Current of twenty outputs
     - 233 mA
     -
   * - Rate of rise
     - 233 mA / 1.13 ns = 206 mA/ns
     - the current peaks within half the edge
   * - Down-bond of the east IOVSS pad
     - 0.82 mm in the plane, 1.12 mm with 0.3 mm for the loop and the drop to the exposed pad
     - bond diagram (releases 1.1 to 1.3)
   * - Inductance
     - 1 nH/mm x 1.12 mm = 1.12 nH
     - 1 nH/mm for a 25 um gold wire
   * - Ground bounce, L di/dt
     - 1.12 nH x 206 mA/ns = 0.23 V
     -

The fall time is taken from the kit's I/O Liberty at the typical corner
(``sg13g2_io_typ_1p2V_3p3V_25C``), cell ``sg13g2_IOPadOut16mA``, pin ``pad``, table
``fall_transition`` of the arc from ``c2p``. At an input transition of 0.1 ns it gives 2.066 ns at
9 pF and 2.662 ns at 12 pF, and we interpolate linearly to 10 pF. The rising edge takes
2.45 ns. Note that the same Liberty gives the pin a ``max_capacitance`` of 4.21 pF, although
its tables reach 15 pF.

The estimate sends all the current through the east pad. In the die the IOVSS ring also carries
part of it to the IOVSS pads of the other edges, so the real bounce should be lower. Mutual inductance between the down-bonds and the path from
the exposed pad to board ground are not included. The bounce appears on the east outputs that stay
low, and through the ring it shifts the input thresholds of the other edges a little. The supply
side of the rising edge was not estimated, because the resistance of the IOVDD ring between the
north and south pads and the east drivers has not been extracted.

The bounce would be reduced by:

* a second down-bond on the east IOVSS pad, if the assembly house allows two wires on a 70 um pad
  (about half the inductance),
* landing the east down-bonds closer to the die edge,
* series resistors at the ``sym_*`` outputs on the board, which slow the edges,
* another IOVSS pad on the east edge in a later revision (the pads are fixed on this die).

Board connections
=================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Pin
     - Source
     - Note
   * - ``core_clk``
     - board oscillator, up to 122.88 MHz for a part of release 1.4 or later (115 MHz the specification's)
     - carries ``scan_clk`` from the tester in scan test
   * - ``sample_clk``
     - the down-converter, forwarded with the sample bus
     - the bus is captured on its rising edge
   * - ``mac_clk``
     - the MAC
     - descriptor and symbol ports
   * - ``spi_sclk``
     - the host
     - runs only during transfers

The frequencies are in the Interface specification, section Ports. The four clocks need no phase
relation to each other. A headend that derives every clock from the 10.24 MHz DOCSIS master clock
can run the core at 122.88 MHz, its twelfth multiple, where a channel's symbol takes 24 core cycles.
The chip's function does not depend on that relation, but the bench runs that check it at that
clock are listed under Not checked.

Outputs and loads
-----------------

* Outputs drive at most 10 pF through 16 mA pads.
* ``spi_miso`` is always driven, not released with ``spi_cs_n``. A board that shares the MISO line
  with other devices needs a buffer that the chip select enables.
* The symbol port has no back-pressure. If ``mac_clk`` stops, bursts in progress are cut and
  counted, and a filler symbol closes each of them.
* ``test_mode`` and ``scan_en`` are tied low on a board in normal use.

Reset and start-up
==================

``rst_n`` asserts asynchronously, so no clock is needed to enter reset. Each domain leaves reset
through a two-stage synchronizer on its own clock, so ``rst_n`` is released only once
``core_clk``, ``sample_clk`` and ``mac_clk`` run. After the release the host brings the chip up in
this order:

1. Write MU, TRAIN_THRESH and the PREAMBLE bytes.
2. Load the profiles that the channels will use (the tap store holds nothing valid after
   power-up).
3. Read FRAME_CNT of each channel and pass it to the MAC, which numbers its descriptors from it.
4. Write CTRL with the channel enables.

The procedures for loading and reading profiles are in the Interface specification, section
Profiles and staging.

To clear the data path without losing the configuration, the host sets CTRL[0] with the enables
unchanged, waits for STATUS[0] = 1 and writes CTRL with bit 0 cleared and the enables it wants.
Frames keep being counted during soft reset, so the MAC goes on numbering descriptors as before,
but the descriptors queued at that time are lost.

A ``rst_n`` in the middle of traffic can stop a tap-store write half done. After such a reset the
host reloads the profiles in use, and it starts the sequence above again in any case, because
``rst_n`` clears the registers and the frame counters.

Memory BIST
===========

A session tests all twelve macros at once at the core clock, within the budget of the
specification, section BIST cycle count (about 52 us at most). The host runs it as follows:

1. Write CTRL[7:4] = 0 to disable all channels. A start is ignored otherwise.
2. Write BIST_CTRL[0] = 1. The start cuts every burst in flight that still needs a sample. A cut
   burst is counted in OVERRUN and closed by a filler if it has output a symbol. A burst that has
   already read all of its samples completes. No burst in flight at the start is written back
   (Interface specification, section Requests that meet).
3. Wait for STATUS[3] or for ``bist_done`` to rise.
4. Read BIST_FAIL0 and BIST_FAIL1 (one bit a macro) and, if wanted, the cycle count.
5. Reload the profiles in use and enable the channels again.

A session leaves all words of all macros at 0, so the profiles must be reloaded before a channel
carries traffic. ``bist_done`` and ``bist_fail`` are static after a session and stay until the next
start or ``rst_n``, so a tester or a board can read them directly.

Scan test
=========

Scan test uses ``test_mode`` = 1, with eight chains entering on ``sample_data[7:0]`` and leaving on
``sym_data[7:0]``, clocked by ``scan_clk`` on ``core_clk``. The pin and register map is in the
Interface specification, section Test mode. A tester needs no memory set-up, because the macros
are disabled in scan test and their read registers capture a bypass of the macro inputs.

From release 1.3 the clock gates take their test enable from ``scan_en``. In capture a register
behind a gate loads only when the gate's functional enable is 1 and otherwise keeps its shifted
value, so a pattern generator must model the gates. Releases 1.0 to 1.2 opened every gate in
capture.

Spare cells and metal-only changes
==================================

The base layers of releases 1.3 to 1.6 carry 113 clusters of spare cells (the specification,
section Spare cells, gives the mix and where they stand), so a later fix can be made by changing metal
alone. Every standard cell lies within 200 um of a spare of each kind, and every cluster holds a
double-drive NAND2, NOR2 and AND2 and an eight-fold buffer. Release 1.2 was such a change on the
release 1.2 base layout. Releases 1.3 to 1.6 carry that change in their RTL, so none of their
spares is used.

A register that a later change builds from a spare register is on no scan chain.

Not checked
===========

* The kit's extra DRC rules were off in sign-off, as they are for a design of this size.
* The fill-to-fill spacing and minimum fill width rules, which only the extra deck holds, are met
  by the way the fill is laid and were checked on one clip of the layout only.
* Antenna rules were checked in sign-off. The kit's deck with the stricter driver rule (joins by a
  higher metal not counted as a driver) ran outside sign-off on a GDS of the release 1.3 DEF and
  found 0 markers (run record Release run 1.3); it was not run on releases 1.4 to 1.6.
* The kit's deck checks the wide-line spaces of every metal (M1.e, M1.f, Mn.e, Mn.f, TM2.bR)
  shielded against a sized copy of the layer, which hides every pair of plain wide bars. Sign-off
  runs an own rule for TM2.bR (run record Release run 1.6); the others rest on the kit's deck.
* Scan capture is checked with one random pattern (``make scan-check``), and no ATPG pattern set
  has been made.
* The bench places four pairs of bursts so that a write-back is requested one to three cycles
  after a seed read of its profile (design review E5). The bench probes check that the pairs stay
  in that window at 115 MHz, but sign-off's bench does not, and at 122.88 MHz none of the four
  stays in it (run record Function at the 122.88 MHz grade).
* At 122.88 MHz five of the twelve bench runs and the netlist BIST session fail on the bench's own
  timing, which is set in nanoseconds for 115 MHz, or because the overload case no longer
  overloads the lanes; copies of the bench with that timing moved pass (same record). The BIST
  session itself is the same 5,133 cycles at both clocks.
* The package outline, the wire limits and the ground bounce above are assumptions and an
  estimate. They have not been checked against an assembly house's rules or a package model.
