Release run 1.6
===============

Release 1.5's core ring broke the kit's rule TM2.bR (SG13G2 Layout Rules, section TopMetal2): a
TopMetal2 line wider than 5 um needs 5 um of space to the TopMetal2 beside it over a parallel run
of more than 50 um. The ring's VDD and VSS bands are 10 um wide, and on the north and south sides,
where they are TopMetal2, they ran 3 um apart along the whole core. Sign-off passed DRC on that
layout (r35).

Why sign-off did not see it
---------------------------

Sign-off runs the kit's deck with its recommended rules, TM2.bR among them (``RECOMMENDED enabled:
true`` and ``Executing rule TM2.bR`` in its log). The deck checks the rule as the separation
between the drawn layer and a copy of it sized down and up by 2.5 um, with KLayout's default
shielding. The copy's edges lie on the drawn edges and shield each pair of facing edges, so the
check reports nothing between two plain wide bars. We ran the kit's TopMetal2 table alone on two
10 um bars, 2,000 um long and 3 um apart, and it gave no marker; the same separation without
shielding gave two. On the GDS of release 1.5, rebuilt from commit c0a3dbb, the kit's table gave no
marker either.

Sign-off now runs an own KLayout rule, ``signoff/topmetal2_space.drc`` in ``decks.own``. It takes
the space of the whole TopMetal2 layer, 5 um over a run of more than 50 um, wherever the gap
touches a line wider than 5 um. On small test layouts it marked a 10 um bar 3 um from another
10 um bar or from a 3 um bar over 200 um, and left unmarked two 4 um bars 3 um apart, a run of
40 um and a space of exactly 5 um. On the rebuilt release 1.5 layout, ``signoff run --only drc``
gave::

    FAIL  drc          4 of 5 items passed, 3429 s
            fail own/topmetal2_space/TM2.bR: 2 of 'TopMetal2 space beside a line wider than 5 um, over a run of more than 50 um, is 5 um' at (1572.48, 345.38) in hornsea_ubr, (1572.48, 2799.58) in hornsea_ubr

Each marker spans its side of the ring, from x = 342.88 to 2,802.08 um, in the 3 um gap.

Fix
---

The bands now stand 5 um apart (``ring_spacing`` in ``flow/settings.tcl``), and the ring takes
31 um of the 40 um between the core and the pads. The grid inside the core is unchanged. The new
power-grid database still led the timing-driven placement to another result (90,171 components
in the placed DEF against 89,676 on the rebuilt release 1.5), so the layout is a new one. The chains
were stitched in another order and the scan chain table was written again from this layout before
the release commit.

Release run
-----------

The release run was ``make signoff SIGNOFF_FLAGS=--record`` in a fresh checkout of commit 3a92c41
placed beside the locked limits, bench and cases, with an empty ``build/``, followed by ``make
grade-bench`` in the same checkout. It ran from 04:48 to 06:43 by the machine's clock, with the
``--only drc`` run above beside it for its first 50 minutes. The final netlist and SPEF were built
again later in the same folder by a second ``make`` and came out byte for byte the same as the
views that the release run wrote.

::

    PASS  drc          4 of 4 items passed, 4207 s
    PASS  lvs          25 of 25 items passed, 4616 s
    PASS  mutants      2 of 2 items passed, 4821 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
            note: control: 80.0% by the design's own bench alone, which is what binds at a release
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS hornsea_ubr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The drc check lists ``own/topmetal2_space`` among its items (``1 rules ran``), with no marker.

Every own check passed except the soft-reset assertion:

* scan shift (15,079 bits over 8 chains), capture (640 read-register bits) and gated capture
  (422 gates, 10,887 registers);
* the reset check (6 control outputs known for 400 core cycles);
* memory paths, 0.665 ns in func and bist;
* the final floorplan and spare rules (113 clusters, 31,779 um², farthest cell 199.1 um);
* the views' read-back;
* the generated pad list, bond diagram and scan chain table, equal to the committed ones.

::

    FAIL slow setup: slack -5.131 ns at u_core.u_burst_buffer.g_ring[0].u_sram.addr_q[7]$_DFF_PN0_/D
    ok   fast hold: worst slack 1.155 ns at u_core.u_tap_store.g_store[1].u_sram_b.u_macro/A_DIN[3]
    soft reset assertion slow: 11596 registers cleared, 2016 kept registers timed, 1 failures

Record r34 gives the cause, and the row soft_reset_assertion in signoff/pending lists it.

``make grade-bench`` gave the result of releases 1.4 and 1.5 (record r31): seven of the twelve
runs pass at 8.138 ns with 24.00 cycles a symbol and a seed latency of 7, and bist, resets,
profiles, overload and keep fail on the bench's own timing, as does the bist run on the final
netlist, whose session counts 5,133 cycles. The counts case places 0 of its E5 pairs in their
window.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.5 (r35)
     - Release 1.6 (r36)
   * - TM2.bR markers (own rule)
     - 2 (on the layout rebuilt from c0a3dbb)
     - 0
   * - Setup / hold at 8.138 ns
     - +0.154 / +0.097 ns
     - +0.205 / +0.099 ns
   * - Scan shift setup / hold
     - +13.54 / +0.119 ns
     - +14.20 / +0.109 ns
   * - Memory-path margin
     - 0.699 ns
     - 0.665 ns
   * - Global-route overflow, first and last route
     - 1, 2
     - 1, 0
   * - Power (clock), workload at 8.138 ns
     - 39.19 (14.26) mW
     - 38.35 (13.59) mW
   * - IR drop VDD / VSS
     - 0.41% / 0.30%
     - 0.40% / 0.29%
   * - Standard-cell area
     - 1,777,390 um²
     - 1,763,277 um²
   * - Utilization at placement (final)
     - 52.06% (54.27%)
     - 52.17% (54.03%)
   * - Coverage, lines and branches
     - 98.0% / 97.6%
     - 98.0% / 97.6%
   * - Mutants, all and control (locked bench alone)
     - 27/30, 16/20 (25/30, 16/20)
     - 26/30, 16/20 (25/30, 16/20)
   * - RTL compare points on random cycles
     - 417 of 47,172
     - 419 of 47,184
   * - Soft-reset assertion, slow setup / fast hold
     - -5.957 / +1.541 ns
     - -5.131 / +1.155 ns

Unchanged: 75,603 cells at synthesis (70,839 by sign-off's count), DRC 0 markers, LVS 25 of 25,
electrical 28 of 28, die 9,890,773 um², router violations 0, the bench's 22.48 cycles a symbol,
seed latency 7 and BIST session of 5,133 cycles, and chains of 1,867 and 1,868 flops.

The survivors are 2, 7, 19 and 22 over all modules and 92, 94, 98 and 105 in control logic.
Survivor 22 is the BIST controller's command constant of record r27 (``rtl/ubr_bist_ctrl.sv:145``),
which sign-off sets aside when its analysis finishes in time. It did not survive in r35 and
survived here, so the full figure is 26 of 30 (86.7%) against 27. The random-cycle compare points are
419 against the bound of 418 that the README keeps from release 1.1. The synthesized netlist is
byte for byte that of release 1.5, so the two extra points come with the layout's changes to the
final netlist. They were not traced further (record r33 gives the kind of point).

The kit's deck uses the same shielded form for the wide-line spaces of Metal1 to Metal5 (M1.e,
M1.f, Mn.e and Mn.f), so those rules cannot see plain wide bars either. The router keeps the
technology LEF's spacing, but no check here holds the layout to those rules.

Not run: the kit's extra DRC rules, the stricter antenna deck, a GDS XOR, and sign-off at the
``--release`` bars, under which the locked bench's mutant figure fails.
