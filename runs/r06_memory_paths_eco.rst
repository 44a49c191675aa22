Memory paths, the slew ECO stage and RTL freeze
===============================================

After the first sign-off run (r05) four items stood open that the layout and the RTL could mend:
the memory-path margin, the slew misses, the ECO that only ran from sign-off's parasitics, and
the fill. This record covers the first three and the runs that decided them. Figures are
sign-off's unless the router is named.

Memory paths
------------

The own check read 0.237 ns of setup slack into burst buffer 3 on r05. The worst path ran from
the equalizer's control registers through its sample-read arbitration (eight levels) and the
burst buffer's write/read mux straight into ``A_ADDR``, against the macro's setup time of
0.52 ns::

    Startpoint: u_core.u_equalizer.u_control.current_last[2][1]$_DFFE_PN0P_
    Endpoint: u_core.u_burst_buffer.g_ring[3].u_sram.u_macro
      ... remap25970/X (sg13g2_a21o_1)  11.024
      ... u_macro/A_ADDR[7]             11.165   data arrival time
                                        0.522    library setup time
                                        0.237    slack (MET)

Each 256x32 wrapper now registers address, control and write data, so the macro's inputs leave a
register and a read returns three cycles after its grant instead of two (design review D8). The
bench passes every run with the longer read; the throughput figure moved from 22.47 to 22.49
cycles a symbol against the limit of 22.5.

The read side of tap store A of channel 3 read 0.442 ns: one read register sat about 500 um along
its wrapper strip, with a repair buffer on its data pin. The placement stage now moves every
register that takes a macro output through its bypass gate, or drives a macro input, to the
pin's x before legalization (1,270 cells).

=========================================  ===========  ===========
Memory-path setup slack (own check, func)  r05          after
=========================================  ===========  ===========
into the burst buffers, worst              0.237 ns     5.2 ns
out of the tap store, worst                0.442 ns     0.695 ns
worst of all 24 directions                 0.237 ns     0.695 ns
=========================================  ===========  ===========

Slew ECO
--------

The ECO stage read sign-off's parasitics of the layout before it, so a clean build could not run
it. It now extracts the routed database itself and buffers every pin within 15% of its slew limit,
since sign-off reads long wires up to 10% above the router. The first layout after the change
passed electrical except for one net: the test enable of the window file's twelve clock gates, a
``sg13g2_buf_1`` across about 1,700 um, read 2.525 ns against 2.507 in every mode. The router
held the net constant by the modes' case analysis and saw no slew there at all. The ECO now reads
slews with ``test_mode`` and ``scan_en`` free, buffers that net and a second one, and sign-off
electrical passes.

Tester input window
-------------------

The router's own timing reads the worst functional setup path at -0.87 ns where sign-off reads
+0.2 ns. The path is ``spi_mosi`` into the SPI address register, which carries 2.2 ns of hold
delay cells that shift mode's tester inputs (minimum input delay 0 ns) ask for at the fast corner.
A trial with a minimum tester input delay of 5 ns took the router's figure to +0.415 ns, but
sign-off's port budget for shift holds the inputs to a window from 0 to 10 ns (sdc check failed on
[5, 10] ns), so the trial was taken back. Sign-off times the path with its delay cells and passes.

Runs
----

====  ========================================  ===========  ==========  ==========  =========
Run   Layout                                    Setup ns     Hold ns     Electrical  Memory
====  ========================================  ===========  ==========  ==========  =========
r05   before this record                        +0.094       +0.089      4 pins      0.237 ns
s5    registered inputs, tester window 5 ns     +0.600       +0.086      pass        0.579 ns
s6    tester window 0 ns again                  pass         pass        14 pins     -
s7    ECO with case analysis lifted             +0.207       +0.110      pass        0.695 ns
====  ========================================  ===========  ==========  ==========  =========

s5 failed sdc (the tester window), s6 failed electrical on the clock-gate test enables. s7 passed
every layout check that it ran (placement, grid, routing, antenna, parasitics, corners, slack in
63 of 63 items, clocks, sdc, constraints, exceptions, crossings, structure); DRC and LVS were not
part of it.

Mutants
-------

The new RTL moved one draw of the mutant check: the valid pipeline of the burst buffer's read
return now has three stages, and its drawn mutant (the last stage loses its reset) survives where
the old draw was caught, so the check read 25 of 30 against 26. The lost reset is cleared by the
stage before it at the first clock edge of any reset, and every reset lasts at least two edges,
so no bench can show it. The bench gained two passes instead: twelve short ``rst_n`` pulses in
traffic (a pulse that spans no core clock edge) and eight stops of ``core_clk`` with the sample
bus running, checked against the frames of the 16 words that the sample FIFO holds. The second
catches the survivor in the sample FIFO's read-pointer synchronizer (inverted, it makes the FIFO
full at 13, 15, 17 or 19 words). The check then read 26 of 30 and 14 of 20, bench time 20.9 s.
Survivors, each without a test that reaches it:

- ``keep_allowed`` kept after a commit to the last burst's profile: the commit must complete in
  the few cycles between the end of a burst and the move of the channel's pending seed, which
  nothing at the pins fixes.
- ``slot_reported`` and the last ``read_valid`` stage losing their reset: each is rewritten before
  it is read after any reset.
- One bit of a tap-store read register's test-mode bypass inverted: the bypass is seen only through
  the scan chains, which the RTL does not have.
