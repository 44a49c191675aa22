=========================
Hornsea-UBR specification
=========================

Hornsea-UBR is a four-channel DOCSIS 2.0 A-TDMA upstream burst receiver. It sits between a
cable headend's upstream down-converter and its MAC. The down-converter sends the complex
baseband of four channels, at two samples a symbol, on one 10-bit sample bus. For each burst
the MAC sends a descriptor that names the modem's profile, the modulation and the preamble and
payload lengths. The chip resamples each burst to the timing offset stored for that modem, seeds
a 12-tap T/2-spaced equalizer with the modem's stored taps, trains it by LMS over the known
preamble and returns the payload as 8-bit soft symbols to the MAC. The adapted taps are written
back to the modem's profile at the end of a trained burst. A host configures the chip and reads
its counters over SPI.

The chip is one flat level, ``hornsea_ubr``, in IHP SG13G2. The core runs at 115 MHz at the slow
corner. Each channel carries 5.12 Msym/s, so a channel delivers one symbol every 22.46 core
cycles. The design holds about 74,000 cells with four lanes (86,000 in release 1.0), twelve SRAM
macros and 71 pads in an 80-lead QFN.

This specification describes release 1.6, which is the RTL of release 1.5 timed for up to
122.88 MHz, with the core ring of section Power. At 122.88 MHz a channel delivers one symbol every
24 core cycles. A figure that follows from the core period is given at both clocks (section
Clocks).

What is seen at the pins and registers is specified in the Interface specification.

Overview
========

Samples enter on the west edge and equalized symbols leave on the east edge. Descriptors arrive
on the north edge, and SPI, reset and test pins sit on the south edge.

A burst takes this path through the chip:

* The sample port captures the bus in the ``sample_clk`` domain and writes an asynchronous FIFO
  into the core domain.
* The channel split reads that FIFO whenever it holds a word and sorts the words into a skid
  buffer per channel. A framed word leaving the FIFO is the start-of-burst strobe.
* The scheduler pairs the strobe with the channel's queued descriptor and reads the modem's
  profile from the tap store into the channel's tap registers.
* The shared Farrow interpolator resamples the burst by the profile's timing offset, applies its
  gain and writes the result into the channel's burst buffer.
* The equalizer reads the burst buffer into a window file per channel and runs filter and update
  jobs of all channels on four shared multiply-accumulate lanes. The slicer forms the training
  error over the preamble and the soft symbols of the payload.
* Payload symbols cross to the ``mac_clk`` domain through the symbol FIFO and leave on the
  symbol port.
* At the end of a trained burst the adapted taps go back to the tap store.

The host reaches the register file through the SPI port. One BIST controller tests all twelve
macros through a collar at each.

.. list-table:: Units
   :header-rows: 1
   :widths: 35 30 35

   * - Unit
     - Module
     - Domain
   * - Sample capture and sample FIFO write side
     - ``ubr_sample_port``
     - ``sample_clk``
   * - Channel split, Farrow interpolator, gain
     - ``ubr_farrow``
     - core
   * - Burst buffers (4 x 256x32 SRAM)
     - ``ubr_burst_buffer``
     - core
   * - Scheduler and descriptor queues
     - ``ubr_scheduler``
     - core
   * - Tap store (8 x 512x64 SRAM), staging buffer
     - ``ubr_tap_store``
     - core
   * - Equalizer control, tap file, window file, lanes, slicer
     - ``ubr_equalizer`` and the units inside it
     - core
   * - Descriptor receive and descriptor FIFO write side
     - ``ubr_desc_port``
     - ``mac_clk``
   * - Symbol FIFO read side and output registers
     - ``ubr_symbol_port``
     - ``mac_clk``
   * - SPI shift logic
     - ``ubr_spi``
     - ``spi_clk``
   * - Register file and counters
     - ``ubr_regs``
     - core
   * - BIST controller and collars
     - ``ubr_bist_ctrl``, ``ubr_bist_collar``
     - core

Macros, clock gates, synchronizers, clock and reset muxes and pads stand behind wrappers
(``ubr_sram_256x32``, ``ubr_sram_512x64``, ``ubr_clock_gate``, ``ubr_sync``,
``ubr_async_fifo``, ``ubr_clock_mux``, ``ubr_reset_sync`` and the pad wrappers).

Data path
=========

The arithmetic in this section is bit-exact. The reference model in ``model/`` implements it and
generates the bench cases from it. The symbol ``>>>`` is an arithmetic right shift (floor
division by a power of two), and ``sat16`` clamps to -32768..32767. Intermediate values are kept
at full width, so nothing wraps before a saturation.

Sample port
-----------

The sample domain registers the bus at the pads and writes each word, with its tag and frame bit,
into an asynchronous FIFO of 16 words of 13 bits with Gray-coded pointers. The port has no
back-pressure. Four channels at full rate fill each ``sample_clk`` cycle (81.92 M words/s), and
the core reads up to 115 M words/s (122.88 M at the grade), so the FIFO stays nearly empty. The
bus format is given in the Interface specification, section Sample bus.

Full is checked on the write side, and a word never overwrites one that the core has not read.
If ``core_clk`` stops while ``sample_clk`` runs, the FIFO fills with the oldest 16 unread words
and the words that arrive while it is full are lost. When ``core_clk`` runs again, the core reads
the held words in their order.

Channel split
-------------

The core reads the sample FIFO in each cycle that it holds a word. Each word goes into an 8-word
skid buffer of its channel. A channel's words wait there while the interpolator waits for that
channel's offset word from the tap store (at most about three words), and the other channels go
on. The cycle in which a framed word is read from the FIFO is the strobe cycle (cycle 0) for the
seed-latency budget.

The frame counter ``F[c]`` of each channel counts framed words as they leave the FIFO. It counts
during soft reset and while the channel is disabled, and only ``rst_n`` clears it.

Interpolator
------------

One cubic Farrow interpolator serves all four channels. It produces one real output a cycle, so
57.5 M complex samples/s (61.44 M at the grade) against the 40.96 M that four channels need. For
each channel it keeps the last three input samples at all times, so the first output of a burst
has its history. The history is cleared to 0 by ``rst_n`` and by soft reset.

The framed sample of a burst is ``x[0]``, earlier samples are ``x[-1]``, ``x[-2]`` and later
ones ``x[1]``, ``x[2]`` and so on. Inputs are 10-bit signed. The profile gives the skip ``s``
(0 to 3), the fraction ``m`` (0 to 255, mu = m/256) and the gain ``G`` (12-bit unsigned).
Output ``n`` (n = 0, 1, 2, ...) uses ``a = x[n+s-1]``, ``b = x[n+s]``, ``c = x[n+s+1]`` and
``d = x[n+s+2]``, on I and Q separately::

    k3 = -a + 3b - 3c + d
    k2 = 3a - 6b + 3c
    k1 = -2a - 3b + 6c - d
    k0 = 6b
    t  = k3
    t  = ((t * m) >>> 8) + k2
    t  = ((t * m) >>> 8) + k1
    t  = ((t * m) >>> 8) + k0
    z  = sat16((t * G) >>> 10)

The value ``t`` is about six times the interpolated sample. With ``G`` = 2731 a full-scale input
of +-512 gives about +-8192 at ``z``.

A burst of ``K = P + L`` symbols (preamble ``P``, payload ``L``) has outputs n = 0 to 2K+3, that
is 2K samples and a tail of four for the equalizer. Its input therefore runs from its frame to
``x[2K+5+s]``.

A channel's next frame normally arrives while the previous burst still takes the input for its
tail, because the down-converter frames bursts back to back. Input words then feed both bursts,
the old one until its tail is complete and the new one from its frame. A frame that arrives
before the newest burst of its channel has received its own 2K input samples (``x[0]`` to
``x[2K-1]``) falls inside that burst and truncates it. The sample path feeds at most two bursts
of a channel. Both cases are described under Scheduler.

Burst buffer
------------

Each channel has one RM_IHPSG13_1P_256x32 as a ring of 256 complex samples (128 symbols). Output
``z[n]`` is stored as ``{Q[15:0], I[15:0]}``. The bursts of a channel are contiguous in the ring,
so the next burst's base is ``base + 2K + 4`` (mod 256). The ring lets the equalizer fall behind
during training and catch up on the payload (see Lane and buffer budget).

The macro is single-ported, so interpolator writes and equalizer reads share it. The wrapper
registers the macro's address, control and write data, so the arbitration in front of it stays
out of the macro's setup time, and an access reaches the macro one cycle after its grant. Read
data is registered at the macro pins and reaches the equalizer three cycles after the granted
request.

When the interpolator must write a sample and the ring is full, the burst is truncated. The
interpolator stops writing it, ``OVERRUN[c]`` counts it, and the equalizer ends the burst after
the last symbol whose samples are in the ring.

Window and tap files
--------------------

The window file holds, per channel, the 12 most recent samples of the burst (12 x 32 bits). It
shifts by two samples a symbol. It is not cleared at the start of a burst: for the burst's first
three symbols the lanes read the positions that still hold the burst before as zeros, so
``z[n]`` = 0 for n < 0. The first samples of a burst are shifted in while the last jobs of the
burst before drain (see Lane and buffer budget).

The tap file holds, per channel, a working bank and a seed bank of 12 complex taps of 16 + 16
bits. Together they are the channel's tap registers. A seed goes into the working bank when the
channel's equalizer is idle (no burst in progress, no write-back pending), and into the seed bank
while the previous burst of that channel is still being equalized. The seed bank moves into the
working bank when the equalizer reaches the new burst. The keep rule under Tap store decides
whether the adapted working taps are kept instead. A strobe on a channel whose seed bank is full
is dropped after pairing and counted in ``OVERRUN[c]``.

The banks stand behind clock gates (``ubr_clock_gate``, test enable on ``scan_en``).
Each lane reads any channel's taps and samples through a (channel x tap) mux tree on each operand
port. We follow the reasoning of "A Design Study of a 0.25-um Video Signal Processor" (Dutta,
O'Connor, Wolf and Wolfe, IEEE Transactions on Circuits and Systems for Video Technology, 1998),
sections III-B and III-C, which prefers local registers read through multiplexer trees to a
register file with many ports.

Lanes
-----

``LANES`` complex multiply-accumulate lanes are shared by all channels. Four are built (see Lane
and buffer budget). Lane ``l`` takes taps and samples ``l``, ``l+LANES``, ``l+2*LANES``. A job is
one channel and one symbol and takes ceil(12/LANES) cycles, which is three with four lanes. During
the preamble an update job of the same length follows each filter job. The same multipliers serve
the filter product ``w*x`` and the update product ``e*conj(x)``. Jobs of different channels
interleave, which hides the loop from filter through error to update (about 15 cycles). The
update of symbol ``k`` completes before symbol ``k+1`` of the same channel is filtered.

A lane has four stages: operands, products, combine and accumulate. The complex product takes
three real products of 16 x 17 bits, ``k = c(a+b)``, ``m = a(d-c)`` and ``n = b(c+d)``, where
``a``, ``b`` are the tap's (or the error's) I and Q and ``c``, ``d`` the sample's. The filter takes
``k - n`` and ``k + m``. The update swaps the two sample sums and the signs of ``m`` and ``n``,
which gives ``e*conj(x)``. Every product and result fits 33 bits, so the arithmetic is exact.

Taps ``w[j]``, j = 0 to 11, are complex 16-bit signed values with unity at 8192. Symbol ``k``
(k = 0 to K-1) uses ``x[j] = z[2k + j - 6]``::

    accI = sum_j (wI[j]*xI[j] - wQ[j]*xQ[j])
    accQ = sum_j (wI[j]*xQ[j] + wQ[j]*xI[j])
    yI   = sat16(accI >>> 13)
    yQ   = sat16(accQ >>> 13)

The sums are exact (at least 37 bits). Symbol ``k`` needs ``z[0]`` to ``z[2k+5]``, so the last
symbol needs the four tail samples.

Slicer
------

During the preamble (``k < P``) the known symbol is ``q = superstring[offset + k]``, a 2-bit value
from the 192-symbol QPSK superstring held in the PREAMBLE registers. Bit 0 of ``q`` set means I is
negative and bit 1 set means Q is negative, so the reference is ``d = (+-4096, +-4096)``. The
error and the tap update are::

    eI = sat16(dI - yI)
    eQ = sat16(dQ - yQ)
    for j = 0 to 11:
        pI    = eI*xI[j] + eQ*xQ[j]
        pQ    = eQ*xI[j] - eI*xQ[j]
        wI[j] = sat16(wI[j] + (pI >>> (15 + MU)))
        wQ[j] = sat16(wQ[j] + (pQ >>> (15 + MU)))

``MU`` is the MU register. The burst is untrained if, over its last min(8, P) preamble symbols,
``max(|eI|, |eQ|)`` exceeds 32 x TRAIN_THRESH for any symbol. An untrained burst is counted in
``UNTRAINED[c]`` and is not written back. A burst with P = 0 is treated as untrained but is not
counted. Preamble symbols are not output.

During the payload (``k >= P``) the taps are held. The soft outputs are::

    softI = clamp(yI >>> S, -127, 127)
    softQ = clamp(yQ >>> S, -127, 127)

with the shift ``S`` of the burst's modulation:

.. list-table:: Soft-output shift and nominal levels
   :header-rows: 1
   :widths: 15 10 75

   * - Modulation
     - S
     - Nominal levels of y
   * - QPSK
     - 8
     - +-4096
   * - 8-QAM
     - 7
     - I in {+-2048, +-6144}, Q in {+-2048}
   * - 16-QAM
     - 7
     - {+-2048, +-6144}
   * - 32-QAM
     - 6
     - cross of {+-1024, +-3072, +-5120} without the four corners
   * - 64-QAM
     - 6
     - {+-1024, +-3072, +-5120, +-7168}

The code -128 never occurs in a payload symbol, which leaves it free for the filler symbol.

Symbol port
-----------

Symbols are written in the core domain into an asynchronous FIFO of 16 words of 19 bits
(``{last, tag[1:0], data[15:0]}``) and read in the ``mac_clk`` domain. The lanes produce at most
115/3 = 38.3 M symbols/s against the port's 40.96 M, so the FIFO fills only when ``mac_clk``
stops or slows. At the grade the peak is 122.88/3 = 40.96 M symbols/s, equal to the port's rate,
so this still holds but with no rate to spare. Full is checked on the write side, and the
equalizer does not write a full FIFO.

When a symbol of channel ``c`` meets a full FIFO, that symbol and the rest of its burst are
dropped and ``SYM_DROP[c]`` counts the burst. The equalizer closes a burst cut in this way, or by
a buffer overrun, a truncating frame or soft reset, with a filler symbol. The filler's format and
its place in the symbol stream are given in the Interface specification, section Symbol port.

Each channel has an open-burst flag, set by the burst's first output symbol and cleared by its
last symbol or its filler. The equalizer keeps a pending filler per channel and writes it when the
FIFO has room, ahead of that channel's next burst. The flags survive soft reset, so a filler for a
burst cut by soft reset is sent after soft reset ends. Only ``rst_n`` clears them.

Tap store
---------

Each channel has two RM_IHPSG13_1P_512x64 macros, A and B. Profile ``p`` occupies words 4p to
4p+3 of each, which gives 128 profiles of eight words. The word layout is given in the Interface
specification, section Profiles and staging.

* **Seed read.** Words 0 to 3 of A and B are read in parallel, word 0 first, so the offset word
  reaches the interpolator first.
* **Write-back.** At the end of a trained burst that was not cut the equalizer writes A words 0 to 3 and B words 1
  to 3. B word 1, the status word, has adapted = 1, the write-back count incremented and the
  valid bit copied from the seed's status word. From release 1.2 the count stops at 255, so a
  profile that has adapted many times never reads as fresh (by metal in 1.2, in the RTL from
  1.3). Releases 1.0 and 1.1 wrap it to 0.
  The offset word is not written.
* **Commit and fetch.** The host fills a 64-byte staging buffer over SPI. A commit writes its
  eight words into one profile of one channel in a single slot of four consecutive cycles (A and
  B in parallel), so a seed never mixes old and new words. A fetch reads a profile into the
  staging buffer.

A write-back requested during a BIST session is discarded, as a cancelled one is, so none lands
after the session.

The accesses to one channel's macros are ordered by priority: seed reads first, then
write-backs, then commits and fetches. A write-back or commit slot is not interrupted once
started. A commit waits for at most one write-back before it runs.

A commit to a profile that is in flight on that channel (seeded and not yet written back)
cancels that burst's write-back and the keep rule for it. The equalizer still completes the
write-back handshake, and the tap store discards it.

**Keep rule.** When the equalizer moves the seed bank into the working bank, the working taps are
kept and the seed is discarded if all of these hold:

* the new burst uses the same profile as the burst just finished,
* that burst was written back,
* no commit to that profile came after the new burst's seed read.

The seed read of the new burst came before that write-back, so its seed is stale. Keeping the
working taps gives the same result as seeding from the written-back profile.

Soft reset waits for a tap-store write in progress, as described under Resets.

Descriptor port
---------------

The ``mac_clk`` domain assembles descriptor bytes into 56-bit descriptors and writes them into an
asynchronous FIFO to the core. ``desc_ready`` is low while that FIFO is full and while any domain
behind the port is in reset, soft reset included. The format and the handshake are given in the
Interface specification, section Descriptor port.

Scheduler
---------

The scheduler checks each descriptor from the descriptor FIFO and places a valid one in its
channel's four-deep queue. It drops and counts a descriptor that is invalid, that finds its queue
full or whose channel is disabled. A full queue therefore does not hold up the other channels.
The host can flush a channel's queue through the FLUSH register.

Descriptors pair with frames by sequence number, by the rule in the Interface specification,
section Descriptor pairing. On a strobe the scheduler compares the frame number with all four
queue entries of the channel at once, so discarding overdue entries costs no cycles. It then
starts the seed read (see Seed-latency budget), announces the burst to the equalizer and keeps
the profile of each burst in flight for the commit rule. It records the largest seed latency of
each channel in ``SEED_LAT[c]``.

A burst is truncated, counted in ``OVERRUN[c]`` and closed with a filler where it had output
symbols in three cases:

* the ring is full when the interpolator must write one of its samples,
* a frame arrives on its channel before the burst has received its own 2K input samples,
* a BIST session starts while the burst still needs a sample from its ring.

A strobe is dropped only when its channel's seed bank is full. A burst accepted while the previous
seed of its channel is still arriving is given to the interpolator at once, and to the equalizer in
the cycle after that seed's fourth beat. Its seed is read as soon as the previous one has issued
its four reads, into the seed bank.

A strobe that finds its channel's seed bank full pops its descriptor as usual and is then
dropped and counted in ``OVERRUN[c]``. It produces no symbols. This is also the outcome of a frame
that arrives while two bursts of its channel still take input, since the newer of them holds the
seed bank, and the oldest burst then completes.

Clocks, resets and modes
========================

Clocks
------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 15 15 15 55

   * - SDC name
     - Port
     - Period
     - Domain
   * - ``core_clk``
     - ``core_clk``
     - 8.138 ns (8.696 ns at 115 MHz)
     - everything not listed below
   * - ``sample_clk``
     - ``sample_clk``
     - 12.207 ns
     - pad capture and sample FIFO write side
   * - ``mac_clk``
     - ``mac_clk``
     - 24.414 ns
     - descriptor receive and symbol FIFO read side
   * - ``spi_clk``
     - ``spi_sclk``
     - 50 ns
     - SPI shift logic
   * - ``scan_clk``
     - ``core_clk``
     - 40 ns
     - every register, in shift mode only

The specification's core clock is 115 MHz (8.696 ns). Release 1.4 is the 122.88 MHz grade
(8.138 ns), twelve times the 10.24 MHz DOCSIS master clock, and the core may run at any clock from
105 MHz up to that. Below 105 MHz the interpolator's skid buffers can drop sample words (see Lane
and buffer budget). The ``func`` and ``bist`` constraints time ``core_clk`` at 8.138 ns. The testbench still
runs the core at 8.696 ns, and the throughput goal of 22.5 cycles a symbol stays the line rate at
115 MHz. Scan shift stays at 25 MHz (40 ns), so ``scan_en`` and the other tester inputs keep
their shift timing, and in ``func`` and ``bist`` ``scan_en`` is held at 0. The sample, MAC and SPI
clocks are unchanged.

The four functional clocks are asynchronous to each other. The setup uncertainty of ``core_clk``
stays at the 0.261 ns of the 115 MHz clock, which is 3% of 8.696 ns and 3.2% of 8.138 ns. The
other clocks keep 3% of their periods. Hold uncertainty is 50 ps and on-chip variation is 5%.
Crossings go through ``ubr_sync`` (two stages) or an asynchronous FIFO with Gray pointers.

Every crossing is between the core and one of the other three clocks, and its delay is bounded by
the shorter period of the pair, which is always the core's. The bits of a Gray pointer then reach
the capture side within one edge of each other. The bounds below follow from the core period and
are timed at the grade.

.. list-table:: Bounds from the core period
   :header-rows: 1
   :widths: 46 18 18 18

   * - Paths
     - Bound
     - 115 MHz
     - Grade
   * - Crossings between the core and the sample, MAC and SPI clocks, both ways, without clock
       latency
     - one core period
     - 8.696 ns
     - 8.138 ns
   * - ``rst_n`` to the reset synchronizers and the SPI resets
     - one core period
     - 8.696 ns
     - 8.138 ns
   * - ``bist_done`` and ``bist_fail`` to their pins, static after a session
     - two core periods
     - 17.392 ns
     - 16.276 ns

Clock gating
------------

A register bank that loads only on an enable stands behind a clock gate (``ubr_clock_gate``
around ``sg13g2_slgcp_1``), with that enable on the gate and the test enable on ``scan_en``.
The gate's enable is the condition under which the bank loaded without the gate, so every bank
loads the same value on the same edge. Registers that load in nearly every cycle (pipelines,
read registers, the burst buffers' address and control registers, sample capture, the symbol
output registers), pulses and one-bit flags, synchronizers and Gray pointers keep the plain
clock. A FIFO entry is gated on its own write clock. Release 1.1 has the gated banks below, 415
gates in all at synthesis.

.. list-table:: Gated register banks
   :header-rows: 1
   :widths: 28 50 22

   * - Unit
     - Banks
     - Gates
   * - Tap file, window file
     - working and seed banks, window and staging registers
     - 108
   * - Tap store
     - staging bytes, write data, macro addresses, profile records, slot state, command
     - 81
   * - Scheduler
     - descriptor queues, descriptor and burst registers, bases, waiting profiles, latency
     - 22
   * - Interpolator
     - skid entries, histories, slot fields, stage and job banks, result
     - 55
   * - Equalizer control, slicer
     - per-channel burst fields and counters, training error
     - 24
   * - Register file, SPI, BIST controller
     - preamble bytes, event counters, profile command, staging data, read data, SPI request
       and waiting slot, BIST cycle count and fail bits
     - 80
   * - FIFOs and ports, burst buffers, core
     - FIFO entries, descriptor assembly, burst-buffer write data, interpolator offset words
     - 45

SPI register accesses reach the core through a four-phase request and acknowledge handshake.
The SPI domain holds a completed write (address, data and request) in registers that only
``rst_n`` resets, until the core acknowledges it. Raising ``spi_cs_n`` therefore resets the shift
logic without touching a write that the core has not yet taken. The core needs about four cycles
to take a request, so a write is complete long before the next byte can arrive. A new write that
finds the previous one unacknowledged waits for it.

Resets
------

.. list-table:: Resets
   :header-rows: 1
   :widths: 18 22 32 28

   * - Reset
     - Source
     - Resets
     - Release
   * - Chip reset
     - ``rst_n`` low
     - every domain
     - asynchronous assert, synchronous release per domain through ``ubr_reset_sync``
   * - SPI reset
     - ``rst_n`` low or ``spi_cs_n`` high, and after ``rst_n`` until ``spi_cs_n`` has been high
     - SPI shift logic (bit counter, shift register, MISO)
     - at the fall of ``spi_cs_n`` with SCK low, so no SCK edge is needed to leave it
   * - Soft reset
     - CTRL[0]
     - core data path (interpolator, skid buffers, burst buffer pointers, scheduler queues,
       equalizer, slicer)
     - when CTRL[0] is cleared, through a synchronizer

Soft reset keeps the registers, counters, frame counters, open-burst flags, the held SPI write and
the BIST controller. The asynchronous FIFOs are never reset from one side. The core side goes on
reading the sample and descriptor FIFOs during soft reset and discards what it reads, counting the
frames, and the symbol FIFO drains to the port.

Soft reset does not cut a tap-store write. When CTRL[0] is set while a write-back or commit slot
runs, soft reset takes effect after the slot's four cycles. No new write starts while it is
pending. A commit that is requested before or during soft reset is kept and runs after soft reset
ends. The data-path reset is asserted once soft reset is pending and no tap-store write runs, and
it is held until CTRL[0] is cleared. STATUS[0] shows when it is in effect.

After ``rst_n`` a flag also holds the SPI reset. It is a kit flop with asynchronous set and reset
(``ubr_set_reset_flag``) whose data input holds its own output. ``spi_cs_n`` high sets it, and
``rst_n`` clears it while ``spi_cs_n`` is low. A ``rst_n`` that rises inside a transfer, at any
SCK phase, therefore leaves the SPI logic in reset until the next fall of ``spi_cs_n``. The flag
needs no clock and adds no minimum ``spi_cs_n`` high time.

With ``test_mode`` high all resets come straight from ``rst_n`` through a mux in
``ubr_reset_sync``, and soft reset is gated off, so shifting never resets a register.

The outcome of each reset at the ports is given in the Interface specification, section Resets.

Modes
-----

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 14 14 60

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - the four functional clocks
   * - ``shift``
     - 1
     - 1 (shift), 0 (capture)
     - ``scan_clk`` on ``core_clk``, and the other domains take it through ``ubr_clock_mux``
   * - ``bist``
     - 0
     - 0
     - as ``func``, with the macros' ``A_BIST_EN`` at 1

In the ``shift`` constraints ``test_mode`` is set to 1 and ``scan_en`` has no case value. Timing
therefore covers both the shift paths and the capture paths (``scan_en`` = 0), across all domains
on ``scan_clk`` and through the macros' bypass paths, with the clock gates' enables timed as in
capture. In ``func`` and ``bist`` ``scan_en`` is held at 0, so the gates' test enables are
constant. Hold is fixed in this mode at the slow and
fast corners, because a capture race between two clock trees would fail good parts on the tester.
The ``bist`` constraints time the BIST controller's paths at 8.138 ns, as ``func`` does.

Test
====

Scan
----

The design is fully scanned, with clock gates that have a test enable (``sg13g2_slgcp_1``).
From release 1.3 every gate's test enable is ``scan_en``. In shift every gate is open, so the
chains shift through gated registers. In capture each gate follows its functional enable, so a
pattern observes the enable logic: a register whose gate is closed keeps its shifted value.
Releases 1.0 to 1.2 tied the test enable to ``test_mode``, which opened every gate in capture
too and left the enables untested.
There are eight chains of about 1,100 flops each (estimate), within 1% of each other in length.
The chains enter on ``sample_data[7:0]`` and leave on ``sym_data[7:0]`` while ``test_mode`` is 1
(pin map in the Interface specification, section Test mode). Flops are swapped for scan flops
after the floorplan, and the chains are stitched by location after global placement. A chain
crosses from one clock domain to another only through a lockup latch, and no chain ends on the
first stage of a synchronizer.

Memory read registers
---------------------

The read data of each macro is registered at the macro pins in the cycle it appears. With
``test_mode`` high these registers capture a bypass of the macro's inputs (the write data with the
address folded in), and the macros are disabled, so no flop captures an unknown value. From
release 1.4 the bypass is one kit mux a bit (``ubr_bypass_mux``), so the read path holds a
single gate between the macro pin and its register.

Memory BIST
-----------

One controller drives a 16-bit command bus (address, operation, data bit) to a collar at each of
the twelve macros. The collar drives the macro's BIST pins and compares its read data locally,
with a sticky fail bit. The controller runs March C- on all twelve macros at once::

    up-or-down (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up-or-down (r0)

The 256-word collars hold ``A_BIST_MEN`` low while address bit 8 is set, so they do not revisit
cells of the 512-word sweep. ``A_BIST_EN`` changes only with the macro idle in the cycle before
and the cycle after, as the macro's datasheet requires. A session starts from SPI with all
channels disabled, and from the start until the session ends the core sees every channel
disabled, whatever is written to CTRL[7:4] meanwhile. A start truncates every burst that still
needs a sample from its ring: the interpolator shows the equalizer only the samples that it has
already read, so no symbol is computed from the macros' test contents (see Scheduler and Tap
store). Results are read per macro over SPI and on the ``bist_done`` and ``bist_fail``
pins, which are static after a session. A session leaves all words of all macros at 0, so the
tap store must be reloaded after it.

Floorplan
=========

The die is square and core-limited. The core is 2,419.2 um square and the die 3,144.96 um (see
Core and die size). Release 1.0 had a core of 2,449.44 um and a die of 3,175.2 um. Pads are
80 x 180 um, with 70 um bond pads outside them and the seal ring beyond. Signal ports sit on the bond pads' Metal5, supply ports on their TopMetal2.

Tap store rows
--------------

The eight 512x64 macros (784.48 x 191.34 um) stand in four rows, one channel a row, with A and B
300 um apart. A row is therefore 1,869 um wide. The rows pair up facing each other:

* channel 0 (R0, pins down) over channel 1 (MX, pins up) at the north edge,
* channel 2 (R0, pins down) over channel 3 (MX, pins up), 150 um above the south edge and ending
  40 um west of the keep-out.

The north pair is placed in the same columns as the south pair. Each pair's pins face a 150 um band
between its rows. The band holds the pair's read registers, staging buffer and write data,
address registers and BIST collars. Each macro's read register, bypass mux and BIST collar are
kept in a 45 um strip in front of its pins, so the read path stays short. With the south pair
ending at 2,419.2 - 250 - 40 = 2,129.2 um, the rows start 260.2 um from the west core edge.

Routing channels
----------------

Metal2 and Metal4 are blocked over the macros and Metal5 runs east-west, so no wire crosses a row
north-south. The A-B gaps of the inner rows (channels 1 and 2) are the vertical channels from each
band to the centre, with the side channels beyond the row ends. The plan counted about 430 wires a
band. The routed design carries 546 to 581 through each inner gap:

* read data of the four macros of the pair (about 230 after the read registers),
* the write buses of the pair (about 120),
* tap-store address and control (about 110),
* the BIST bus, the descriptor data on the north band, and scan and test enables.

At the plan's 150 um a gap held about 530 usable tracks and global routing overflowed at its
mouth. At 300 um it holds about 1,060, so the busiest gap is near 55% full. Soft blockages 80 um
deep keep logic out of the gap mouths so the wires can fan out.

Centre and edges
----------------

The centre between the pairs is about 1,150 um tall. It
holds the lanes, tap file and window file in the middle, the scheduler and slicer east of them,
the four burst buffers in two facing pairs on the west side with the interpolator beside them, and
the BIST controller central to the twelve collars.

* Sample capture, the sample FIFO and the core clock entry sit at the west end of the centre,
  beside the west pads.
* The symbol FIFO and the output registers sit along the east edge.
* Descriptor receive sits in the north-east corner under its pads.
* SPI and test control sit in the strip below the south pair.

Keep-out
--------

A 250 x 250 um area at the core's south-east corner is kept free for the process monitor. It is a
placement blockage and a Metal1 to Metal5 routing blockage. The east output pads sit north of it,
and the east supply pads at the south end of that edge beside it.

Power
-----

The grid has Metal1 rails, Metal5 straps that cross the SRAMs' Metal4 supply pins (``VDD!``,
``VDDARRAY!``, ``VSS!``) and stop at the keep-out, and a TopMetal1 and TopMetal2 mesh with a core
ring. The supply pads connect to the ring. Signals route on Metal1 to Metal5 only. Static IR drop
must stay within 3% on each rail.

The ring has a VDD and a VSS band 10 um wide on each top metal, 6 um outside the core. The bands
stand 5 um apart, because a TopMetal2 line wider than 5 um needs 5 um of space over a parallel run
of more than 50 um (SG13G2 Layout Rules, section TopMetal2, recommended rule TM2.bR). The ring
then takes 31 um of the 40 um gap between the core and the pads.

Spare cells
-----------

From release 1.2 the layout carries spare cells, so that a later fix can be made by changing metal
alone. Release 1.3 puts every kind within reach of every cell and adds stronger drives.
They stand in clusters of 15 cells, each with the ties that hold its inputs:

.. list-table:: Spare cluster
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use
   * - ``sg13g2_inv_1``
     - 1
     - an inverted condition or polarity
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 each
     - any small function with the inverter, inside the cluster
   * - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
     - 1 each
     - the same for a net that leaves the cluster
   * - ``sg13g2_and2_2``
     - 2
     - a gated enable, or a mask on a net with many loads
   * - ``sg13g2_or2_1``
     - 1
     - a forced bit
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - an added term in a condition
   * - ``sg13g2_xnor2_1``
     - 1
     - a compare or a parity bit
   * - ``sg13g2_mux2_1``
     - 1
     - a select, or the hold of a new register
   * - ``sg13g2_buf_8``
     - 1
     - a net with a wide fanout
   * - ``sg13g2_dfrbpq_1``
     - 2
     - a register bit with reset
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 4, 1
     - ties, at most eight loads each

Every cluster holds at least a double-drive NAND2, NOR2 and AND2 and an eight-fold buffer. At the
slow corner a gate that drives 150 um of wire and a few pins (about 30 fF) switches in 0.22 ns as
a NAND2 of double drive against 0.33 ns for the small one, and in 0.26 ns against 0.39 ns as a
NOR2. The BUF8 drives 100 fF in 0.23 ns, where a BUF4 takes 0.32 ns. The small NAND2 and NOR2
stay for gates inside the cluster, since they load their drivers half as much.

Spare inputs are tied low, the spare registers' reset pins high, and their clock and data pins
low, so no spare register is clocked, reset or scanned. Outputs are left open. The spares are
fixed, and repair may not resize or buffer the spare gates or the tie nets. The registers are on
no chain and outside the clock tree, because a spare that an ECO turns into a register is clocked
by the ECO and needs no test access in its first use.

A cluster is two rows high and 37.44 um long. A kind with two copies has one at the west end of
one row and the other at the east end of the other row, and the single kinds fill the middle, so
every kind comes within 16 um of the cluster's centre. The clusters stand on a staggered grid
whose points lie on the core's edges: rows of points 172.8 um apart, points 345.6 um apart along
a row, and alternate rows offset by 172.8 um. No point of the open core is then more than
172.8 um (Manhattan) from a grid point. A grid point on a macro, its halo, the keep-out, a bank
gap or a wrapper strip moves to the nearest free spot, or is dropped. A second pass then follows
the middle line of every row, where the cells' centres lie, and adds a cluster wherever a kind is
still out of reach. The clusters go in after the timing-driven placement, so the logic keeps its
place and only the cells under a cluster are moved aside.

Every standard cell lies within 200 um (Manhattan) of a spare of each kind, measured from the
cell's centre to the nearest point of the nearest unused spare of that kind. Fillers, decaps,
antenna diodes, ties and the spares themselves do not count as standard cells. No cluster stands
in a tap-store strip, so none lies between a tap-store macro and its read registers. The
burst-buffer bands are strips from end to end, and the middle of a band lies 208 um from its ends
and 187 to 191 um from the nearest rows beyond its macros, so each band holds one cluster at its
middle, inside the strips, where the read paths keep over 2 ns of slack. Clusters on the rows
beyond the macros could not reach the band's middle within 2% of the area (runs/r25).

The layout holds 113 clusters (110 from the grid, one in each burst-buffer band and one from the
second pass), with 27,679 um² of spares and 4,101 um² of ties. Together that is 1.86% of release
1.1's 1,706,871 um² of standard cells, inside the 1% to 2% that we allow. The floorplan check
holds the layout to the mix, the drives, the ties, the area, the strips and the reach of each
kind.

Metal-only change of release 1.2
--------------------------------

Release 1.2 stopped the write-back count at 255 by a change of metal alone on its base layout,
built from 17 spares of two clusters, and signed off with no cell added, removed, moved or
resized (run records r20 to r23). Its patch, mapping script and sign-off configuration belong to
release 1.2 (commit e5a5657). From release 1.3 the change is part of the RTL.

Pads and bonding
----------------

.. list-table:: Pads and leads by edge
   :header-rows: 1
   :widths: 12 14 38 12 12

   * - Edge
     - Signal pads
     - Supply pads
     - Pads
     - Leads
   * - West
     - 15
     - VDD x2, IOVDD, VSS, IOVSS
     - 20
     - 18
   * - East
     - 20
     - VSS, IOVSS
     - 22
     - 20
   * - North
     - 11
     - VDD, IOVDD x2, VSS, IOVSS
     - 16
     - 14
   * - South
     - 9
     - VDD, IOVDD, VSS, IOVSS
     - 13
     - 11

The eight ground pads (VSS and IOVSS) are down-bonded to the exposed die pad and take no lead.
The signals on each edge are listed in the Integration notes, section Pad list.

Budgets
=======

.. list-table:: Targets
   :header-rows: 1
   :widths: 45 25 30

   * - Target
     - Limit
     - Checked by
   * - Core clock at the slow corner, ``func`` and ``bist``
     - 8.138 ns at the 122.88 MHz grade (8.696 ns the specification's), setup and hold met
     - sign-off timing
   * - Scan clock at the slow corner, ``shift``
     - 40 ns, setup and hold met
     - sign-off timing
   * - Core cycles per symbol per channel, preamble and payload
     - at most 22.5 at 115 MHz, 24.0 at the grade
     - workload bench run at 8.696 ns, arithmetic at the grade (Lane and buffer budget)
   * - Seed in the tap registers after the strobe
     - at most 13 cycles
     - workload and strobes bench runs
   * - BIST session
     - at most 6,000 cycles
     - bist bench run, netlist BIST session
   * - Setup slack of macro paths
     - at least 0.5 ns at 8.138 ns
     - sign-off timing, memory-path script
   * - Scan chain lengths
     - within 1%
     - floorplan check script
   * - Core utilization
     - 52%
     - floorplan check script
   * - Static IR drop
     - at most 3% a rail
     - sign-off
   * - Standard-cell area, release 1.1
     - at most 1,571,700 um², 15% below release 1.0
     - sign-off (``cell_area_um2``)
   * - Workload power at the typical corner, release 1.1
     - at most 68.2 mW, 10% below release 1.0
     - sign-off power
   * - Spare cells with their ties, from release 1.3
     - 1% to 2% of release 1.1's standard-cell area, every standard cell within 200 um of a
       spare of each kind, a double-drive NAND2, NOR2 and AND2 and an eight-fold buffer in every
       cluster
     - floorplan check script
   * - Global-route overflow before detailed routing
     - no more than release 1.2's 16 tracks from release 1.2, and release 1.3's 6 tracks from
       release 1.4 (none is the aim)
     - routing stage
   * - Cell count
     - about 86,000 after the first synthesis (33,000 planned), 73,898 at the release 1.1
       freeze, at most 1.5 x 66,000
     - synthesis report, sign-off

Core and die size
-----------------

The macros fix most of the area:

* eight 512x64 macros of 784.48 x 191.34 um give 1,200,819 um²,
* four 256x32 macros of 416.64 x 118.78 um give 197,954 um²,
* together 1,398,773 um².

The plan estimated about 33,000 cells. The first synthesis of the full RTL with four lanes gave
86,124 cells and 1,410,705 um² of standard cells (run record First synthesis at full size). The
lanes take 27,700 cells against the 13,000 estimated, because each carries four 16 x 16
multipliers split into halves to meet the clock and the kit has no full-adder cell. The planned
size is therefore corrected to about 86,000 cells. This is within the sign-off ceiling of 1.5
times the 66,000 cells of the limits.

Utilization is measured as sign-off measures it, with cells and macros over the whole core,
keep-out included. Scan flops add about 15% to the cell area and placement repair about 5%, so
the core is sized for 1.2 times the synthesized cell area plus the macros, at 52%. Release 1.0
took 1.2 x 1,410,705 + 1,398,773 = 3,091,619 um², a side of 2,438 um rounded up to 2,449.44 um on
the 30.24 um floorplan grid. Its placed cells came to 1.21 times the synthesized area.

Release 1.1 recovers area and power at the same function (run records r17 and r18). Its RTL
freeze synthesizes to 73,898 cells and 1,298,509 um² of standard cells, so the core is sized for
1.2 x 1,298,509 + 1,398,773 = 2,956,984 um² at 52%. That is 5.69 mm², a side of 2,384.6 um,
which rounds up to 2,388.96 um. At that side global routing ended 700 to 1,200 tracks over
capacity along both tap-store bands in every trial, with the placer filling the bands (run record
r18). One grid step more, 2,419.2 um, routes with the bands clear and places at 51.1%. The outline
is frozen at RTL freeze.

Around the core each side adds the core ring gap (40 um), the pad (180 um), the bond pad and the
seal ring with its clearance, 362.88 um in all on the floorplan grid. The die is therefore
3,144.96 um square (9.89 mm², against 10.08 mm² for release 1.0). The pad row between the corner
cells is about 2,785 um long and the longest edge (east, 22 pads) needs 1,760 um of it, so the die
is core-limited. The bond wires of the smaller die still meet the package limits (Pads and
bonding).

Lane and buffer budget
----------------------

A channel delivers one symbol every 115 / 5.12 = 22.46 core cycles at 115 MHz and every
122.88 / 5.12 = 24 cycles at the grade. With four lanes a filter job and an update job take three
cycles each, so four channels training at once need 4 x (3 + 3) = 24 cycles a round and four
channels in payload need 4 x 3 = 12.

.. list-table:: Lane budget, four channels
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 115 MHz
     - Grade
   * - Core cycles a symbol
     - 22.46
     - 24
   * - Lag added a training symbol
     - 24 - 22.46 = 1.54 cycles
     - 24 - 24 = 0
   * - Lag after a 96-symbol preamble
     - 148 cycles (6.6 symbols)
     - none
   * - Lag recovered a payload symbol
     - 22.46 - 12 = 10.46 cycles
     - 24 - 12 = 12 cycles
   * - Payload symbols that recover the preamble's lag
     - 148 / 10.46 = 14.1
     - none needed
   * - Input cycles a round of 96 + 16-symbol bursts back to back
     - 2,516
     - 2,688
   * - Job cycles a round, four channels
     - 2,496
     - 2,496
   * - Lane cycles lost at the burst boundaries of a round, frames aligned (measured)
     - 10
     - 10
   * - Lanes busy, jobs and boundaries
     - 2,506 / 2,516 = 99.6%
     - 2,506 / 2,688 = 93.2%
   * - Slack a round
     - 10 cycles
     - 182 cycles

A burst boundary costs lane cycles that the job count leaves out. The equalizer reads the next
burst's first samples and primes its window while the last jobs of the burst before drain and its
write-back runs, and for a burst's first three symbols the lanes read the window positions that
still hold the burst before as zeros. When all four channels change bursts in the same round, the
lanes still lose about 10 cycles, set by the shared burst-buffer read port and the write-back of one
channel at a time. With frames aligned on all four channels the lag from a burst's last sample to
its last symbol stays within 131 cycles at 115 MHz (the aligned run of the fault bench).

At 115 MHz back-to-back bursts on all four channels are sustained when payload plus guard is at
least 16 symbols for every 96 preamble symbols. The workload bench run uses this worst case
(96 + 16-symbol bursts with no gap). At the grade four channels training at once no longer fall
behind, so the condition falls away. A round still fills every lane cycle, however, and a cycle
that the lanes lose while all four channels train is made up only when one of them reaches its
payload or guard.

Under the sustained condition the lag stays within 6.6 symbols at 115 MHz. The ring then holds at
most the lag (13 samples) and the window (12 samples), about 25 of its 256 samples plus the few in
the read pipeline. At the grade it holds the window and the read pipeline, with a lag only from
cycles that the lanes lose. The lag is also less than one burst, so a channel has at most one
seed waiting, and one seed bank a channel is enough. Beyond the sustained condition a burst that
would overrun its ring, or whose strobe finds the seed bank full, is truncated or dropped and
counted.

The workload bench run measures this case at 22.48 cycles a symbol against 22.5, which is the rate
of the sample port itself. The margin left in each shared resource was measured in the same run
with the bench's internal probes (``make bench-probes``, run r12). The lanes are the resource that
sets the sustained condition, busy in 99% of the cycles, so the headroom of the design is that
1%; the buffers stay far from full. At the grade the job count leaves the lanes about 7% of their
cycles on the same workload. At 8.138 ns the workload run measures 24.00 cycles a symbol,
the line rate (``make grade-bench``, record r31).

.. list-table:: Headroom in the workload run
   :header-rows: 1
   :widths: 40 20 40

   * - Resource
     - Size
     - Highest use
   * - Lanes, cycles with a job from the first job to the last
     - every cycle
     - 99.0%
   * - Skid buffer, each channel
     - 8 words
     - 2 words
   * - Burst buffer, samples written and not yet read
     - 256 complex samples
     - 14, 14, 15 and 16 (channels 0 to 3)
   * - Symbol FIFO
     - 16 words
     - 3 words

The interpolator sets the lowest core clock. It takes two cycles a sample for each burst that the
sample feeds, so a round of one sample on each of the four channels (97.66 ns, C = f x 97.66 ns
core cycles) needs 8 cycles, and 16 in the n = 4 + s_old - s_new rounds (up to 7) after aligned
frames, in which samples feed two bursts. With the offset-word wait of 3 cycles, a channel's skid
buffer then peaks at about (16n + 3) / C - n samples. It stays within its 4 samples for n = 7 when
C is at least 10.45, that is from about 105 MHz. In simulation of aligned frames whose skip falls
from 3 to 0, words were lost up to 103.5 MHz and none from 104 MHz. Back-to-back bursts of K
symbols also need C of at least 8 + 16/K, 92 MHz for bursts of 16 symbols. Below the lowest clock
a lost word makes OVERRUN count every burst of its channel that the word fed, a completed one
too.

Three lanes are rejected. A job then takes four cycles, training needs 32 cycles a round and the
lag grows by 9.54 cycles a symbol, 916 cycles (40.8 symbols) over a 96-symbol preamble. The
payload recovers only 6.46 cycles a symbol. Back-to-back 96 + 64-symbol bursts leave 502 cycles
(22.4 symbols) of lag after each burst, and the fifth burst needs 4 x 22.4 + 40.8 = 130 symbols of
ring against 128. At the grade three lanes still fall behind, by 32 - 24 = 8 cycles a training
symbol or 768 cycles (32 symbols) over the preamble, and recover 24 - 16 = 8 cycles a payload
symbol. Each 96 + 64-symbol burst then leaves 768 - 512 = 256 cycles (10.67 symbols) more lag,
and the tenth burst needs 9 x 10.67 + 32 = 128 symbols, the whole ring before its window. The
lane count is set at the specification's 115 MHz in any case. Five lanes give the same three-cycle
job as four (ceil(12/5) = 3), so they add cells without adding throughput. ``LANES`` stays a
parameter.

Memory read-path margin
-----------------------

The 512x64 macro's clock-to-output at the slow corner is 6.42 ns in the kit's Liberty, with a
sharp clock edge and light load, and 6.74 ns with 5% OCV. At the grade the core cycle less the
0.261 ns setup uncertainty is 8.138 - 0.261 = 7.877 ns. That leaves 7.877 - 6.74 = 1.137 ns for
the path after the macro, and with the required 0.5 ns of slack 1.137 - 0.5 = 0.637 ns remain. At
115 MHz the same sums gave 8.435 ns, 1.695 ns and 1.195 ns. Because the uncertainty is kept, every
read path loses exactly 8.696 - 8.138 = 0.558 ns of slack at the grade.

Release 1.3 (record r28) kept 0.995 ns of memory-path margin at 8.696 ns, so its worst read path
took 1.695 - 0.995 = 0.70 ns after the macro. At the grade that path would keep
0.995 - 0.558 = 0.437 ns, under the 0.5 ns, so the read paths must come down by 0.063 ns to about
0.64 ns. The burst buffers' read paths and the paths into the macros kept over 2.2 ns and 4 ns in
record r26, which would leave over 1.6 ns and 3.4 ns at the grade before the macro clock moves
(below), so only the tap stores' read paths are near the limit.

Three things decide the tap-store read path. The read register and its bypass mux must stand at
the macro pins, with no buffer between. In record r26, timed on the flow's extraction, the paths
of releases 1.1 and 1.2 whose registers stood at the pins took about 0.53 ns (1.695 - 1.161 and
1.695 - 1.173), while those whose register and bypass gate stood 200 to 570 um away took 0.93 ns
(1.695 - 0.765). The bypass is the largest share after the register's setup, so it must stay a
single cell (a mux2 in the table below) with no further logic beside it. The clock must
reach the read registers no earlier than the macro, because any lead of the registers' clock
comes off the margin. We allow these shares (estimates from the kit's slow Liberty):

.. list-table:: Read path after the macro output at the grade
   :header-rows: 1
   :widths: 60 20

   * - Item
     - Allowance
   * - Macro output above 6.74 ns with the tree's clock edge and the strip's load
     - 0.08 ns
   * - Test-bypass mux (one mux2)
     - 0.20 ns
   * - Wire from macro pin to read register, inside the 45 um strip
     - 0.02 ns
   * - Read register setup
     - 0.32 ns
   * - Read register clock ahead of the macro clock
     - 0.00 ns
   * - Total
     - 0.62 ns

The total fits in 0.637 ns with 17 ps to spare, so the read registers sit in the strips beside
the pins and nothing else goes into that cycle. The macro's output delay also rises with load
(6.56 ns at 64 fF), which is another reason to keep a single register on each output.

The clock adds to this margin or takes from it. The registers of one macro hang on several leaf
buffers, and their clock paths part from the macro's near the root, so 5% OCV on the unshared
branches costs about 0.2 ns. In release 1.3 the A macros of the tap store were clocked 37 to
85 ps after their earliest read register (record r29). The layout therefore feeds each macro's
clock buffer from the level of the tree that gives its read paths the most slack, up to eight
levels above the registers' leaf buffers, and its repair keeps the 0.5 ns on the read registers
as extra setup uncertainty. A macro's lead comes off every path into it, through the functional
and the BIST pins alike, and hold from the macro to its read registers loses it too. In the
release 1.4 layout the leads are 0.21 to 0.53 ns, and the paths into the macros keep 3.011 ns at
the least (tap store 2 B, record r30). Nothing in the flow bounds the lead yet.

BIST cycle count
----------------

March C- makes ten operations a word (10N). All twelve macros run at once, paced by the 512-word
sweep, so a session has 10 x 512 = 5,120 operations at one a cycle. The set-up adds the idle
cycles around each change of ``A_BIST_EN``, the fill and drain of the command bus and the compare
pipeline, and the result registers, about 30 cycles (estimate). A session therefore takes about
5,150 cycles against the 6,000 allowed. BIST_CYCLES reports the count of each session.

Seed-latency budget
-------------------

Seed latency is counted from the strobe cycle (cycle 0, the framed word read from the sample
FIFO) to the end of the cycle in which the fourth seed beat is written into the tap registers.
The budget is 13 cycles.

.. list-table:: Seed read, one channel, no contention
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - 0
     - framed word read from the sample FIFO, paired with the queue head, seed address and read
       enables registered at the end of the cycle
   * - 1
     - address of word 0 (offset word) of A and B at the macros
   * - 2
     - macro access of word 0, address of word 1
   * - 3
     - read registers at the macro pins hold word 0, beat 0 written into the tap registers
   * - 4 to 6
     - beats 1 to 3 written

The fourth beat is written at the end of cycle 6, so the latency is 7 cycles, as the bench
measures it. A write-back or commit slot that started before the seed read holds the channel's
macros for up to four more cycles, which gives 11. No later slot can start, because seed reads go
first. A strobe that comes two cycles after the previous one on its channel, whose seed waited four
cycles for a slot, has its seed read after that seed's four reads, which gives 13 cycles, the whole
budget. No bench run reaches that case (the close-frame run reads 7 and 8).

Each channel has its own seed path from its tap store into its tap registers, and the seeds of
different channels do not wait for each other. A single path shared by all channels, one beat a
cycle, would not meet the budget. With four channels framed within eight words, the fourth strobe
can come seven cycles after the first, and its last beat would follow fifteen beats of the other
channels.

Pad and lead count
------------------

The edges carry 55 signal pads (table under Pads and bonding). The 16 supply pads are four each of
VDD, VSS, IOVDD and IOVSS, at least two an edge, so the chip has 71 pads. The eight ground pads
are down-bonded to the exposed pad, so 71 - 8 = 63 of the 80 leads are used. The package has 20
leads an edge, and the east edge uses all 20.
