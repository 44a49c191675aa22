Release 1.2: the metal-only change on the base layout
=====================================================

The write-back count of a profile stops at 255 (RTL patch in r21). This record covers the layout
change: how its nets are found, how it is built from spares, the trials that took its timing from
-2.77 ns to +0.021 ns, and its checks in the working checkout. The release run is r23.

Finding the nets
----------------

The stage (``make eco-layout``) first runs ``eco/count_function.py`` on the finished base netlist.
It traces each bit of ``status_count`` from its ``slot_status`` register back through buffers and
inverters to the gate that computes it, and simulates the 361 gates behind those eight gates on
4,096 random patterns, biased in blocks so that record compares come out equal. From the count it
derives the bits of ``match_count`` and their carries, and finds the earliest net of each of bits 2
to 7 and the carry into bit 7, each on exactly one net::

    count_function: bit 7 of the value incremented on u_core.u_tap_store._04325_ (true), 1 nets match
    count_function: the carry into bit 7 on u_core.u_tap_store._04527_ (true), 1 nets match

``eco/eco1.tcl`` then traces the eight count bits again in the database and stops unless they
agree. Loads inside the increment's own logic keep the old value: in the first form, moving every
load of bit 0 also moved the gate that computes bit 1, and the equivalence check rejected the
netlist for a loop through the new gates (design review F1).

The change
----------

On the release base layout the change uses 17 spares of two clusters (053 and 062, 130 to 170 um
from the increment's gates) and routes 40 nets again:

* a tree of NAND2, NOR2, O21AI (as NOR2), A21OI (as NAND2) and OR2 in cluster 053 detects the wrap
  from the eight bits of ``match_count`` (bits 0 and 1 from the count's own nets), and the
  cluster's BUF4 drives the inverted wrap;
* one NOR2 of ``match_count[7]`` and its carry takes the loads of the top bit;
* six masks (AND2, or MUX2 with the bit on its select) on the inverted bits and one OR2, fed by an
  inverter beside it, on the true bit take the other loads.

Detailed routing ends with 0 violations and the antenna check with 0 violations, so no diode is
needed.

Timing trials
-------------

The base layout leaves about 0.84 ns of setup slack on the increment's path at the slow corner.
Each trial was timed on OpenROAD's extraction of the finished ECO layout, func mode, slow corner:

=========================================================================  ==========
Mapping                                                                    Setup (ns)
=========================================================================  ==========
Wrap from the count bits (three levels), gates taken cluster by cluster    -2.772
Wrap from ``match_count[7]`` and its carry, one NAND2, masks of MUX2       -1.104
The same with the BUF4 on the inverted wrap, masks beside their loads      -0.488
Wrap from the eight bits of ``match_count`` in a tree                      -0.263
The two low bits as their carry                                            -0.214
Top bit as one NOR2, beside the tree's gate on the same input              -0.071
Low bits from the count's nets, tree split over two clusters               -0.316
The tree in one cluster                                                    -0.061
MUX2 masks with the bit on the select and the wrap on a data pin           -0.037
The true bit's wrap from an inverter beside its mask                       +0.021
=========================================================================  ==========

Two causes set the figures: the ``match_count`` nets and the low carries are driven by weak
NOR4 and OR4 gates, and a tap on them 130 um away slowed the increment's carries by up to 0.45 ns;
and every extra gate on the path costs 0.2 to 0.4 ns because the spares are the smallest drive
strengths. The last form leaves +0.021 ns, so the change has no margin left at the slow corner.

Checks in the working checkout
------------------------------

The stage was run with ``make eco-synth eco-layout eco-views`` on the release base layout (the
base's final DEF has the same sha256 as the release build's), and then:

* sign-off on the ECO configuration, ``--only frozen,structure,equiv,crossings,slack,electrical,
  antenna,routing,goals`` at four jobs: every check passed but goals, which failed only on the
  bench figures and the die area that a partial run does not measure. Its own four goals passed:

  ============================================  ======
  Figure                                        Value
  ============================================  ======
  cells_added, cells_removed, cells_moved,      0
  cells_resized
  nets_rerouted                                 45
  setup_slack_ns (func, slow corner)            +0.022
  hold_slack_ns (func, fast corner)             +0.060
  router_violations                             0
  ============================================  ======

  ``frozen`` passed 11 of 11 items: placement, base layers, clock tree, ports, pins, pin order,
  outline, and the TopVia1, TopMetal1, TopVia2 and TopMetal2 wiring unchanged.
* the equivalence job (``tools/equivalence_job.py``) on the ECO netlist against the synthesis of
  the patched RTL, and that synthesis against the patched RTL: both proved equivalent.
* the project's scan and reset checks on the ECO netlist::

      scan shift passed: 14900 bits over 8 chains in 3708 cycles
      scan capture passed: 640 read-register bits compared over 12 macros, all equal to their bypass (361 ones)
      reset check passed: 6 control outputs known for 400 core cycles

* the scan chain table written from the ECO netlist, which equals the one from the base layout.

Not run here: the bench, gate-level simulation, DRC, LVS, power and IR of the ECO layout, the
memory-path check and the views' read-back, which the release run r23 covers.
