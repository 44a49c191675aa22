Pad list, bond diagram and ground bounce
========================================

The integration notes lacked the lead-by-lead pad list and any bond diagram. Two scripts now make
both from the placed pad ring: ``make pad-list`` (``scripts/pad_list.py``) and
``make bond-diagram`` (``scripts/bond_diagram.py``). They ran on the final DEF and netlist of a
build of commit a2805f4, the build that r07 signed off. The pad ring comes from the floorplan
stage alone, and the placed DEF of the same build gives the same pad list, byte for byte.

What the scripts check
----------------------

The pad list takes the pad cells, their bond pads and their nets from the DEF and the ports from
the netlist. It fails when:

* a port of the netlist has no pad, or a pad has no port or supply,
* a supply pad's bond pad sits on another supply net than its cell gives,
* the supply pads are not four each of VDD, VSS, IOVDD and IOVSS, or an edge has fewer than two,
* a signal sits on another edge than the integration notes give (section Pad list),
* a side of the package needs more than 20 leads.

Each side's bonded pads keep their order and take the leads with the least sum of squared
offsets between bond pad and lead (0.4 mm pitch). The ground pads are down-bonded.

The bond diagram uses the same pad data in a generic 10 mm QFN (outline in the integration notes,
section Package and bonding) and fails on a wire longer than 4.5 mm, an angle to the edge normal
over 45 degrees, any two wires that cross, or neighbouring wires closer than 50 um. Nothing is
written when a check fails. ``scripts/test_bond_diagram.py``, which CI now runs, feeds the checks
a crossing pair, a 30 um gap and a wide fan, and it passes (4 of 4). With the crossing test
disabled by hand it reported ``not caught: crossing`` and exit 1.

Results
-------

::

    pad list: 71 pads, 55 signals, 16 supplies, 63 leads, 8 down-bonds
    bond diagram: 63 wires to leads, 8 down-bonds
    bond diagram: longest 4.24 mm (sym_last (lead 41)), largest angle 42.7 deg (IOVSS (east down-bond))
    bond diagram: least gap 86 um (sym_last (lead 41) and sym_valid (lead 42))
    bond diagram: 0 crossings
    bond diagram: pass

============================  ===========  ==========================================
Wire figure                   Limit        Final layout
============================  ===========  ==========================================
Longest wire                  4.5 mm       4.24 mm, ``sym_last`` (lead 41)
Shortest wire to a lead       none         3.12 mm, at the middle of each side
Largest angle                 45 deg       42.7 deg, east down-bonds and ``sym_last``
Crossings                     none         none
Least gap between neighbours  50 um        86 um, ``sym_last`` and ``sym_valid``
============================  ===========  ==========================================

The east side sets every extreme. Its 20 outputs sit 112 um apart between 666 and 2,799 um on the
die and fan out to all 20 leads, which span 7.6 mm. Free leads are 1 and 20 on the west, 21 to 24
and 36 to 40 on the south and 61 to 63 and 78 to 80 on the north.

Failing runs
------------

The pad list was seen to fail on three changed copies of the final DEF made under ``build/``, and
the bond diagram on tighter limits.

``sym_data[0]`` and ``spi_mosi`` swapped with their bond pads between the east and south edges
(``make pad-list PAD_DEF=build/fail/swapped.def``)::

    pad list: FAIL port spi_mosi is on the east edge, the specification gives south
    pad list: FAIL port sym_data[0] is on the south edge, the specification gives east
    make: *** [Makefile:146: pad-list] Error 1

The south VDD pad's cell changed to ``sg13g2_IOPadIOVdd`` (script run directly)::

    pad list: FAIL bond pad of u_pad_vdd_south is on VDD, not IOVDD
    pad list: FAIL 3 VDD pads, the specification gives 4
    pad list: FAIL 5 IOVDD pads, the specification gives 4

The ``rst_n`` pad cell deleted (script run directly)::

    pad list: FAIL port rst_n of the netlist has no pad

Tighter limits on the final layout (``BOND_LIMITS="--max-angle 40 --max-length 4.0
--min-spacing 90"``), after which the committed picture and table were unchanged::

    bond diagram: FAIL wire of sym_last (lead 41) is 4.24 mm long, limit 4.00 mm
    bond diagram: FAIL wire of IOVSS (east down-bond) leaves at 42.7 deg, limit 40.0 deg
    bond diagram: FAIL wires of sym_last (lead 41) and sym_valid (lead 42) are 86 um apart, limit 90 um
    make: *** [Makefile:150: bond-diagram] Error 1

Ground bounce on the east edge
------------------------------

The estimate is in the integration notes, section Ground bounce on the east edge. The kit's typical
I/O Liberty gives ``sg13g2_IOPadOut16mA`` a fall time of 2.26 ns at 10 pF (``fall_transition``,
interpolated between 9 and 12 pF). Twenty outputs then draw 233 mA at 206 mA/ns, and the east
IOVSS down-bond (0.82 mm in the plane, 1.12 mm with the loop, 1.12 nH at 1 nH/mm) gives about
0.23 V. This is hand arithmetic on stated assumptions, not a simulation.

Not checked
-----------

* The package outline, wire diameter, loop allowance and limits are assumptions, not a chosen
  package's drawing or an assembly house's rules.
* Wire lengths are in the plane, and loop height and wire sag were not modelled.
* The ground bounce was not simulated, and the IOVDD side of the rising edges was not estimated.
* The same Liberty gives the output pad's pin a ``max_capacitance`` of 4.21 pF, well under the
  10 pF load that the notes and the func constraints give. This was noted and not pursued here.
