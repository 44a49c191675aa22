Seven faults at the pins of release 1.4
=======================================

Seven faults were reported at the pins of release 1.4 (commit 3958aae). Each mend below was made in
the RTL, and each fault has a run of the fault bench (``tb/hornsea_ubr_faults_tb.sv``, ``make
fault-bench``, also an extra bench of sign-off) that was written from the Interface specification
and the fault report, not from the RTL. Every run was seen to fail on the RTL before its mend and
to pass after it.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Run
     - On the release 1.4 RTL
     - Mend
   * - spi_reset
     - ``pulse after the command byte: MU reads 0x00, expected 0x02``; ``profile 0 of channel 0
       rewritten by the cut transfer, 45 of 64 bytes changed (all zero)``; the same at all five
       pulse points, 18 errors
     - A kit flop with asynchronous set and reset (``ubr_set_reset_flag``) that ``spi_cs_n`` high
       sets and ``rst_n`` clears while ``spi_cs_n`` is low holds the SPI reset after ``rst_n``
       until ``spi_cs_n`` has been high, so the release always comes at a fall of ``spi_cs_n``
   * - bist_inflight
     - ``274 symbols of 16'h0000 from the macros' test contents``; ``OVERRUN[2] reads 0, expected
       1 for the cut burst``; ``profile 22 of channel 2 written after the session``; 27 errors
     - A session start truncates every burst that still needs a sample from its ring, through
       the interpolator's truncation path (OVERRUN, filler), shows the equalizer only the samples
       it has read, and discards write-backs requested during the session
   * - bist_enable
     - ``8 symbols from a descriptor sent during the session``; ``DESC_DROP[0] reads 0, expected
       1``; ``NO_DESC[0] reads 1, expected 0``
     - The enables reach the core masked from the start pulse to the session's end
   * - fifo_cut
     - ``write-back count reads 0x22 after B, expected 0x21``; ``burst D that output nothing was
       written back``
     - A burst cut by a full symbol FIFO is neither written back nor kept
   * - close_frames
     - ``burst Y: channel 0 burst 1 output no symbol``; ``OVERRUN[0] reads 1, expected 0``
     - A strobe is refused only when the seed bank is full; a strobe during the previous seed's
       beats is seeded after them (SEED_LAT 7 and 8 in the run)
   * - aligned
     - ``channel 0 takes 22.546 core cycles a symbol over 18 bursts, limit 22.500``; ``delay from
       last input word to last symbol moves from 65 to 214 cycles``
     - See below
   * - bist_wrap
     - on the first mend of bist_inflight: ``payload 225: burst went on after the session, 225
       symbols``, ``OVERRUN[0] reads 0``, ``profile 20 written after the session``
     - The cut is decided by the equalizer's full read count, not the ring's 9-bit count
       (design review J1)
   * - bist_last_read
     - on the second mend: a whole burst counted in OVERRUN when the session started within a
       few cycles of its end (design review J2)
     - A head slot that the equalizer frees in the same cycle is not cut

Burst boundary
--------------

Cycle traces of four channels framed in the same round at 8.696 ns, with back-to-back 96 + 16
bursts, showed the lanes idle for 29 cycles at one boundary and about 28 a round, against 20 of
slack (2,516 - 2,496). Channel 0's last job issued, then its write-back, start and three zero
shifts followed, and the sample reads came last. The three sample shifts took 26 cycles because
all four channels were priming at once on one read port with two samples staged a channel.
Priming after the start was the main cost, and the write-back queue only staggered the starts.

The equalizer now passes the sample supply on to the pending burst at the burst's last sample
shift, reads its first samples and primes its window while the last job drains and the write-back
runs, and reads the window positions that still hold the burst before as zeros for a burst's
first three symbols instead of shifting zeros in.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.4
     - Release 1.5 RTL
   * - Aligned case, 30 bursts, 8.696 ns, cycles a symbol
     - 22.56
     - 22.46
   * - Aligned case, lag from last sample to last symbol
     - 124 to 432 cycles (+10.7 a burst)
     - 121 to 131 cycles
   * - Lane cycles lost at the boundaries of a round
     - about 28
     - about 10
   * - Fault bench aligned run (18 bursts)
     - 22.546, delay spread 149 cycles
     - 22.465, spread 11 (bound 16)
   * - Locked workload run, 8.696 ns
     - 22.49
     - 22.48

Ten cycles of slack a round remain at 115 MHz. The rest of the boundary cost is the two-deep
staging a channel on one read port and the write-back of one channel at a time.

Soft-reset assertion
--------------------

``make soft-reset-check`` times the paths from the soft-reset register through the clear arcs of
the registers that the data-path reset clears into every register that it keeps, at the slow and
fast corners. On the release 1.4 layout rebuilt from 28d03ce (flow parasitics)::

    FAIL slow setup: slack -3.864 ns at u_core.u_burst_buffer.g_ring[3].u_sram.addr_q[3]$_DFF_PN0_/D
    ok   fast hold: worst slack 1.378 ns at u_core.u_tap_store.g_store[3].u_sram_b.u_macro/A_DIN[51]
    soft reset assertion slow: 11424 registers cleared, 2008 kept registers timed, 1 failures

The path takes 2.6 ns of clock latency, 0.4 ns from the soft-reset register, 1.3 ns through the
reset synchronizer and its bypass mux, 3.3 ns through the reset tree, which repair has strung out
because its release has a whole period, and then 5.8 ns of functional logic from the cleared
equalizer symbol counter to the burst-buffer address register. That logic is a near-critical
functional path, so even a tree of 1.5 ns leaves about -2 ns. The misses fall in 28 groups of kept
registers: the burst-buffer and tap-store wrappers, the tap file's banks, which have no reset, the
staging buffer, SEED_LAT, the scheduler's queues, the interpolator's skid buffers and the symbol
FIFO (-1.0 ns). Meeting them would take a change of the RTL that holds every kept register's
loads off from the cycle before the assertion until the release, at each of these groups, with a
proof that the hold covers every path; that was not made. The check stays in the own checks and
fails, and signoff/pending lists it with the release layout's figure.

Lowest core clock
-----------------

A probe bound into the bench counted the words that the skid buffers and the sample FIFO drop. In
the locked runs the last lost word was at 87.25 MHz (workload), 86.75 (overload) and 86.25
(strobes). In generated cases with four channels framed together and the skip falling from 3 to 0
at each frame, words were lost up to 103.5 MHz and none from 104 MHz, for bursts of 96 + 16,
32 + 24 and 8 + 8 symbols; frames spread by one sample lost none from 100 MHz. The FIFO lost no
word in any run. The specification now gives 105 MHz as the lowest core clock, with the
derivation under Lane and buffer budget. The generated cases and the probe were not committed.

Trial layouts
-------------

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - RTL
     - Setup
     - Hold
     - Memory
     - Overflow
     - Soft reset
     - Routing
   * - 1.4, rebuilt
     - +0.434
     - +0.110
     - 0.687
     - 32, 33 (r32)
     - -4.224
     - 0
   * - Faults 1, 2, 3, 5, 6
     - +0.063
     - +0.113
     - 0.727
     - -
     - -6.770
     - 0
   * - All seven, first merge
     - +0.142
     - +0.090
     - 0.592
     - 19, 13
     - -4.248
     - 0
   * - All seven, with J2 mended
     - +0.154
     - +0.097
     - 0.699
     - 1, 2
     - -5.959
     - 0

Slack and memory margin are the flow's final figures in ns, the soft reset figure is the flow's
report at the slow corner, and overflow is in tracks at the first and last global route.

Not run or not measured: the seed latency of two strobes two cycles apart with a write-back slot
before the first (design review J3), and a case with back-to-back bursts under 16 symbols with
skip changes, which disagrees with the chip and is not traced (J6).
