=============================
Hornsea-UBR integration notes
=============================

Hornsea-UBR is delivered as a full die for an 80-lead wire-bonded QFN with an exposed pad. The die
is square and core-limited, 3,175.2 um on a side (see the specification, section Core and die
size), with seal ring and metal fill. It has 71 pads, of which 63 are bonded to leads and
the eight ground pads are down-bonded to the exposed pad.

The design has not been signed off. The README lists what is open, with the run that measured
each figure.

Hand-off views
==============

``make views`` builds the views from the last routed database into ``build/views``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - the full die with pad ring, bond pads, seal ring and metal fill, with the kit's cells and
       macros merged in
   * - LEF
     - abstract of the die with its pad pins and blockages
   * - Liberty
     - timing model of the chip at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners,
       each written in a session of its own, in func mode
   * - Netlist
     - routed Verilog netlist with the scan chains stitched
   * - SPEF
     - parasitics extracted by the router (sign-off extracts its own at each corner)
   * - SDC
     - one constraint set for each mode (func, shift, bist)
   * - Pad list and bond diagram
     - the tables below, and the lead-by-lead table taken from the placed pad ring
   * - Test-mode pin and register map
     - Interface specification, sections Test mode and Registers

Package and bonding
===================

The package has 20 leads on each side. Leads are numbered counter-clockwise seen from the top, with
lead 1 at the north end of the west side. Each edge of the die bonds to the side of the package
that it faces. Pads keep the floorplan's order along their edge, so the lead-by-lead table is
issued with the placed pad ring.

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
     - 2
     - VSS, IOVSS
   * - South
     - 21 to 40
     - 11
     - 9
     - VSS, IOVSS
   * - East
     - 41 to 60
     - 20
     - 0
     - VSS, IOVSS
   * - North
     - 61 to 80
     - 14
     - 6
     - VSS, IOVSS

The exposed pad carries VSS and IOVSS and must be soldered to board ground. Free leads are not
connected on the die.

Pad list
========

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. The supply pads are
``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``.
Signal levels are 3.3 V CMOS on IOVDD.

.. list-table::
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

Board connections
=================

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 15 25 20 40

   * - Supply
     - Voltage
     - Pads
     - Bonding
   * - VDD
     - 1.2 V (1.08 V to 1.32 V)
     - 4
     - leads, core supply
   * - IOVDD
     - 3.3 V (3.0 V to 3.6 V)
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

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Pin
     - Source
     - Note
   * - ``core_clk``
     - board oscillator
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
relation to each other.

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
2. Write BIST_CTRL[0] = 1.
3. Wait for STATUS[3] or for ``bist_done`` to rise.
4. Read BIST_FAIL0 and BIST_FAIL1 (one bit a macro) and, if wanted, the cycle count.
5. Reload the profiles in use and enable the channels again.

A session leaves all words of all macros at 0, so the profiles must be reloaded before a
channel carries traffic. The burst buffers need nothing. ``bist_done`` and ``bist_fail`` are
static after a session, so a tester or a board can read them directly. They stay until the next
start or ``rst_n``.

Scan test
=========

Scan test uses ``test_mode`` = 1 with the pins and clocking given in the Interface
specification, section Test mode. A tester needs no memory set-up for it, because the macros are
disabled in scan test and their read registers capture a bypass of the macro inputs.
