Release 1.3: RTL changes and their failing cases
================================================

Release 1.3 is the next full build after the metal-only change of release 1.2. Its RTL takes three
changes, each with a check that fails without it:

#. The profile's write-back count stops at 255 in the RTL, the model and the bench (commit 3f4cc96),
   as release 1.2 made it in metal. The patch, its configuration and its make targets left the
   repository (b710937). Release 1.2 is still built from e5a5657.
#. Every clock gate takes its test enable from ``scan_en`` instead of ``test_mode`` (34dac3c), so
   scan capture observes the gates' enables (design review E7).
#. Two bench cases for two bursts in flight on one profile (design review E5 and F5).

The change to ``scan_en`` touches 19 modules. Fourteen of them lost their ``test_mode`` input,
which had served only their clock gates. The bench passed unchanged on the new RTL (18 of 18 items,
``--only lock,design,bench``), the netlist placed from it was proved equal to the RTL by
``make equivalence``, and the early sign-off checks passed.

Scan capture through the clock gates
------------------------------------

``make scan-check`` gained a third case. The chain tracer follows each gate's output through the
clock tree to the registers it clocks and writes that map with a small probe module, which reads
each gate's enable and each gated register's D at the capture edge. A register whose enable was
low must unload its shifted value, and one whose enable was high must unload that D. The case also
fails on an unknown enable, when no gate is low or none is high, and when no register behind a low
enable had a D unlike its shifted value. The result is read back through the chains.

=======================  ===========  ============  ====================  ====================  ========
Netlist                  Test enable  Gates low,    Behind a low enable   Behind a high enable  Result
                                      high          (D unlike)            (D unlike)
=======================  ===========  ============  ====================  ====================  ========
1.2 base, routed         test_mode    367, 48       8,547                 2,182                 fails
1.3, placed              scan_en      351, 64       8,581 (3,686)         2,148 (848)           passes
1.3, routed trial        scan_en      351, 64       8,581 (3,686)         2,148 (848)           passes
=======================  ===========  ============  ====================  ====================  ========

On the 1.2 netlist the shift and the read-register capture pass and the new case fails::

    gate u_core.g_offset[0].u_offset_gate.u_cell enable 0: u_core.seed_offset[0]$_DFF_PN0_ holds 0
      after capture, 1 expected (D 0, shifted 1)
    scan gated capture failed: 3807 of 8547 registers behind a low enable did not keep their shifted
      value, 0 of 2182 behind a high enable did not load D

Edited copies of the 1.3 placed netlist showed the other failures once: every enable tied high,
one enable left open, every gated register's D tied to its Q, and one gate's test enable left open.
No read register is behind a gate, so the 640 read-register expectations are unchanged. The check
takes about 35 s.

Two bursts in flight on one profile
-----------------------------------

A new generated case, ``counts``, is played in the profiles run after a soft reset, from a fixed
phase of ``core_clk`` (a ``sample_clk`` edge 5.268 ns after a ``core_clk`` edge). Channels 0 to 2
keep the lanes busy with 96 + 16 symbol bursts. Channel 0's profile is committed at count 0xFF,
and its second burst is seeded 96 cycles before the first write-back (F5). Channel 3 runs four pairs
of 8 + 8 symbol bursts, each on its own profile from count 0, with the pairs placed one sample at a
time so that the first write-back is requested 1 to 3 cycles after the second seed read starts
(E5). The offsets below were read with a temporary probe of the tap store that is not in the
repository.

=========  ===========  ====================  ===========  ===========
Profile    First frame  Write-back requested  Count, 1.3   Count, 1.0
=========  ===========  ====================  ===========  ===========
93         51           +1                    2            1
94         127          +3                    2            1
95         215          +2                    2            1
96         293          +3                    2            1
=========  ===========  ====================  ===========  ===========

On the 1.0 RTL, pairs placed at +5, +6, +7 or -4 kept a count of 2, so the failure follows the
window. The profiles run on each RTL:

=====================================  =====================  ===========================================
RTL                                    Profiles run           Failing check
=====================================  =====================  ===========================================
1.3                                    BENCH PASS             none
1.0 (b41d4ff)                          BENCH FAIL, 5 errors   profiles 93 to 96: "2 bursts in flight
                                                              together from count 0 leave 1, expected 2,
                                                              so the count carried into the later burst
                                                              was lost"; profile 90 leaves 0x01
1.1 (f8bae6e)                          BENCH FAIL, 1 error    profile 90 leaves 0x01, expected 0xff
1.3 with the carried count wrapping    BENCH FAIL, 1 error    profile 90 leaves 0x01, expected 0xff
=====================================  =====================  ===========================================

The profiles run simulates 679 us instead of 481 us and takes about 1.3 s more, and sign-off's
total for the twelve runs went from 77 s to 82 s on a loaded machine.

Not checked
-----------

- The E5 offsets are not checked at the pins. Of eight other start phases, only one more gave the
  +1 offset, so a retiming of the sample port, the equalizer or the tap store can move the pairs out
  of the window without any check failing.
- The gated capture case judges one capture of one random pattern. The seven lockup latches whose
  clock comes from a gate are not judged, and the simulation has no timing.
