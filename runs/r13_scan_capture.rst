Scan capture into the memory read registers
===========================================

The netlist scan check (``make scan-check``) shifted random bits through the eight chains and
compared what came out, so it showed that every chain was whole but never took a capture clock.
With ``test_mode`` high each macro's read register captures a bypass of the macro's inputs
(Specification, section Memory read registers), and no check saw that bypass. The RTL bench runs
with ``test_mode`` low, and the mutation check lists the inverted bypass among its survivors
(r03, r06). We added one capture to the scan check.

The check
---------

The shift comparison is unchanged. After it the testbench takes one ``core_clk`` edge with
``scan_en`` low, then raises ``scan_en`` and unloads every chain for 1,945 cycles. ``test_mode``
and ``rst_n`` stay high from the first shift to the last unload, and the other clock inputs stay
low. Each read-register bit is compared with the bypass that the wrapper's RTL defines, computed
from the pattern that was shifted in::

    bypass[k] = write data[k] ^ {macro enable, write enable, read enable, address}[k]

Bits above the control bits take the write data alone. The other flops' captured values are not
compared. The testbench prints how many unloaded bits are unknown, but that count is not judged.

``scan_chains.py`` writes the capture map that the testbench reads. For every bit of every macro
it gives the chain positions of three flops:

- the read register, found as the one flop that captures the macro's ``A_DOUT`` bit,
- the write-data register, traced from ``A_DIN`` back through buffers,
- the control register, traced from ``A_ADDR``, ``A_REN`` or ``A_WEN`` in the same way.

The macro enable is the exception. ``A_MEN`` is held low in test mode, so the enable register is
found by its name (``men_q`` in the burst-buffer wrappers, ``macro_men_a`` and ``macro_men_b`` of
the tap store). The script then confirms that this register reaches ``A_MEN``. A trace that ends
anywhere but at the Q pin of a scan flop, or passes an odd number of inverters, stops the script.

=======================  ======  ====================  ========================  ==========
Macros                   Count   Read bits each        Control bits folded in    Bits
=======================  ======  ====================  ========================  ==========
Burst buffer, 256x32     4       32                    11                        128
Tap store, 512x64        8       64                    12                        512
All                      12                                                      640
=======================  ======  ====================  ========================  ==========

Run on the signed-off netlist
-----------------------------

Run r13a used the final netlist of the r07 build, made from commit a2805f4. Its SHA-256 is
``ed9fff15013a63c43551c587a0b2b844f1fea031f4d3d16440ec17a31e72eb97``::

    make scan-check NETLIST=<r07 build>/pnr/6_final.v

It passed. Lines from the script and the simulation log::

    scan trace: 15560 of 15560 scan flops in 8 chains, spread 0
    capture map: 640 read-register bits of 12 macros, 140 with a control bit folded in
    scan shift passed: 15688 bits over 8 chains in 3906 cycles
    capture: 0 of 15560 unloaded bits unknown (not judged)
    scan capture passed: 640 read-register bits compared over 12 macros, all equal to their bypass (344 ones)

==========================================  ===========  ===========
``make scan-check`` on the r07 netlist      Before       r13a
==========================================  ===========  ===========
Shift bits compared                         15,688       15,688
Read-register bits compared after capture   0            640
Core clock cycles simulated                 3,906        5,852
Wall time                                   12.0 s       11.3 s
==========================================  ===========  ===========

The 1,946 added cycles made no measurable difference to the wall time of one run each.

Runs on broken netlists
-----------------------

``break_netlist.py --invert-bypass WRAPPER BIT`` finds the gate in front of the read register's D
pin and puts an inverter on the one input whose cone holds the write-data register. The macro's
read path is left as it was. We ran it twice on the r07 netlist. These runs were a one-off and are
not part of ``make scan-check``. ``MODELS`` below stands for the cell models of the Makefile's
``CELL_MODELS``::

    python3 scripts/break_netlist.py --netlist <r07 build>/pnr/6_final.v --models MODELS \
      --out build/broken/bypass/6_final.v --invert-bypass 'u_core.u_tap_store.g_store[2].u_sram_b' 5
    make scan-check NETLIST=build/broken/bypass/6_final.v NETLIST_CHECK_DIR=build/broken/bypass/check

In r13b (tap store B of channel 2, bit 5, a bit with an address bit folded in) the inverter sat
between the XOR of the bypass and the read register's AND-OR-invert gate::

    bypass into \u_core.u_tap_store.g_store[2].u_sram_b.dout[5]$_DFF_PN0_ inverted at pin B1 of \u_core.u_tap_store.g_store[2].u_sram_b._291_
    scan shift passed: 15688 bits over 8 chains in 3906 cycles
    macro 9 bit 5: u_core.u_tap_store.g_store[2].u_sram_b.dout[5]$_DFF_PN0_ captured 1, bypass 0 expected (chain 0 flop 1183)
    FATAL: tests/netlist/scan_shift_tb.sv:218: scan capture failed: 1 of 640 read-register bits differ from their bypass
    make: *** [Makefile:105: scan-check] Error 1

In r13c (burst buffer 1, bit 20, write data alone) the inverter sat on ``din_q[20]`` at the same
gate::

    bypass into \u_core.u_burst_buffer.g_ring[1].u_sram.dout[20]$_DFF_PN0_ inverted at pin B1 of \u_core.u_burst_buffer.g_ring[1].u_sram._303_
    macro 1 bit 20: u_core.u_burst_buffer.g_ring[1].u_sram.dout[20]$_DFF_PN0_ captured 1, bypass 0 expected (chain 5 flop 325)
    FATAL: tests/netlist/scan_shift_tb.sv:218: scan capture failed: 1 of 640 read-register bits differ from their bypass

Both runs passed the shift comparison and failed on the one broken bit. The check runs on the
netlist only, so the RTL mutants of the bypass are not touched by it (the mutation check was not
run again).

Not checked
-----------

- The captured values of the 14,920 flops that are not read registers. None of the 15,560
  unloaded bits was unknown in r13a, but the check does not judge that.
- That the macros are disabled in test mode. ``A_MEN`` and ``A_BIST_MEN`` are not observed.
- Every read-register bit sees one random pattern (seed 1), in which 344 of the 640 expected bits
  are 1. An inverted bypass bit always fails. A bit stuck at one value, or a bypass that takes the
  wrong register, fails only where the pattern gives the other value.
- No chain of the r07 netlist has an inverter between flops, so every entry of the capture map
  carries no inversion and that case has not run.
- The enable registers are found by their synthesized names. A renamed register stops the script
  instead of passing.
- The simulation has no cell delays. Capture timing is left to sign-off's timing in shift mode.
- The full sign-off run was not repeated, and no new layout was built.
