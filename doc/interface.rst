===================================
Hornsea-UBR interface specification
===================================

Hornsea-UBR takes four channels of complex baseband from the down-converter on one sample bus,
takes a descriptor from the MAC for each burst, and returns each burst's equalized payload to the
MAC as soft symbols. A host configures the chip, loads the modem profiles and reads the counters
over SPI. The down-converter frames each granted burst from the same MAP that the MAC uses,
whether or not a modem transmits, and the MAC numbers its descriptors by the same frames.

This document gives what is seen at the pins and registers of release 1.6, which behaves at its
pins as release 1.5. Releases 1.0 to 1.4 differ in the faults that release 1.5 mended (README,
Release 1.5), and releases 1.0 to 1.2 also where a section names them. The clock periods, the
arithmetic and the internal structure are in the Hornsea-UBR specification.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 56

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     -
     - core clock, 115 MHz (up to 122.88 MHz from release 1.4), and ``scan_clk`` in test mode
   * - ``sample_clk``
     - in
     -
     - sample clock, 81.92 MHz, forwarded with the sample bus
   * - ``sample_data[9:0]``
     - in
     - ``sample_clk``
     - I or Q word, two's complement
   * - ``sample_tag[1:0]``
     - in
     - ``sample_clk``
     - channel of the word
   * - ``sample_frame``
     - in
     - ``sample_clk``
     - high on the I word of a burst's first sample
   * - ``mac_clk``
     - in
     -
     - MAC clock, 40.96 MHz
   * - ``desc_data[7:0]``
     - in
     - ``mac_clk``
     - descriptor byte
   * - ``desc_valid``
     - in
     - ``mac_clk``
     - descriptor byte valid
   * - ``desc_ready``
     - out
     - ``mac_clk``
     - the chip takes a byte in this cycle
   * - ``sym_data[15:0]``
     - out
     - ``mac_clk``
     - soft I in [15:8], soft Q in [7:0], two's complement
   * - ``sym_tag[1:0]``
     - out
     - ``mac_clk``
     - channel of the symbol
   * - ``sym_valid``
     - out
     - ``mac_clk``
     - one symbol in this cycle
   * - ``sym_last``
     - out
     - ``mac_clk``
     - last symbol of a burst, or a filler
   * - ``spi_sclk``
     - in
     -
     - SPI clock, 20 MHz at most, mode 0
   * - ``spi_cs_n``
     - in
     - ``spi_sclk``
     - chip select, active low
   * - ``spi_mosi``
     - in
     - ``spi_sclk``
     - data from the host, MSB first
   * - ``spi_miso``
     - out
     - ``spi_sclk``
     - data to the host, MSB first, always driven
   * - ``rst_n``
     - in
     - asynchronous
     - chip reset, active low
   * - ``test_mode``
     - in
     - static
     - 1 selects scan test
   * - ``scan_en``
     - in
     - static
     - scan shift enable, used only with ``test_mode`` = 1
   * - ``bist_done``
     - out
     - static
     - high once a BIST session has ended, until the next start or ``rst_n``
   * - ``bist_fail``
     - out
     - static
     - high if any macro failed in the last session

Timing at the pins
==================

Budgets are taken at the pins, from the rising edge of the named clock unless the table says
otherwise. Outputs drive 10 pF through 16 mA pads.

.. list-table::
   :header-rows: 1
   :widths: 36 18 46

   * - Ports
     - Clock
     - Budget
   * - ``sample_data``, ``sample_tag``, ``sample_frame``
     - ``sample_clk``
     - change 1.0 ns to 6.0 ns after the edge that launches them, captured at the next edge
   * - ``desc_data``, ``desc_valid``
     - ``mac_clk``
     - valid at most 11 ns after the launching edge, held at least 2 ns after it
   * - ``sym_*``, ``desc_ready``
     - ``mac_clk``
     - change no earlier than the edge and are valid at most 12 ns after it
   * - ``spi_mosi``, ``spi_cs_n``
     - ``spi_sclk``
     - valid at most 20 ns after the falling edge that launches them, sampled at the next rising
       edge
   * - ``spi_miso``
     - ``spi_sclk``
     - changes no earlier than the rising edge that launches it and is valid at most 25 ns after
       it, sampled by the host at the next rising edge
   * - ``rst_n``
     - none
     - asynchronous
   * - ``test_mode``, ``scan_en``
     - none
     - static in each mode
   * - ``bist_done``, ``bist_fail``
     - none
     - static after a session

In test mode the tester windows of section Test mode apply instead.

Sample bus
==========

Each rising ``sample_clk`` edge carries one word, and the port has no back-pressure. A complex
sample is two consecutive words of the same tag, I first and then Q. Words of other channels
do not come between the I and Q words of one sample, and apart from that the channels may
interleave in any order. ``sample_frame`` is high on the I word of the first sample of a burst and
low on its Q word.

The chip takes its pairing of I and Q words from the frames. Words that arrive after ``rst_n`` or
a soft reset and before the first framed word (of any channel, enabled or not) are dropped, because nothing marks
which word of such a pair is I. The interpolator history of every channel is therefore zero up to
that frame, and from then on every word feeds its channel's history, between bursts too.

Each channel counts its frames in ``F[c]`` (8 bits, readable as FRAME_CNT[c]). A frame is counted
when it reaches the core, also while the channel is disabled and during soft reset. The first
frame after ``rst_n`` is frame 0, and ``F[c]`` is the number that the next frame will carry.
Frames of a disabled channel are discarded before pairing and are not counted in NO_DESC.

While ``core_clk`` is stopped the chip holds the 16 oldest words that it has not yet taken, and
words that arrive after those are lost. When ``core_clk`` runs again the held words are taken in
their order, so their frames are counted in ``F[c]`` and the lost words' frames are not.

Descriptor port
===============

Handshake
---------

A byte moves at a rising ``mac_clk`` edge at which ``desc_valid`` and ``desc_ready`` are both
high. The MAC keeps a byte on ``desc_data`` with ``desc_valid`` high until it has moved, and does
not wait for ``desc_ready`` before raising ``desc_valid``. Seven bytes make one descriptor, byte 0
first. ``desc_ready`` is low while the chip cannot take a byte (its descriptor FIFO is full) and
while any logic behind the port is in reset, soft reset included.

Format
------

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Byte
     - Bits
     - Field
   * - 0
     - [1:0]
     - channel
   * - 0
     - [4:2]
     - modulation: 0 QPSK, 1 8-QAM, 2 16-QAM, 3 32-QAM, 4 64-QAM
   * - 0
     - [7:5]
     - reserved, sent as 0 and ignored
   * - 1
     - [7:0]
     - sequence number, the channel's frame number (mod 256) of the burst
   * - 2
     - [6:0]
     - profile, 0 to 127 (bit 7 reserved)
   * - 3
     - [7:0]
     - preamble offset into the superstring, symbols, 0 to 191
   * - 4
     - [7:0]
     - preamble length, symbols, 0 to 96
   * - 5
     - [7:0]
     - payload length, low byte
   * - 6
     - [7:0]
     - payload length, high byte (payload 1 to 65,535 symbols)

A descriptor is invalid if its modulation is above 4, its preamble length above 96, its offset
plus length above 192 or its payload length 0. An invalid descriptor is dropped and counted in
DESC_DROP of the channel in byte 0. So is a descriptor whose channel is disabled, and one that
finds its channel's queue full. Each channel queues up to four descriptors.

Descriptor pairing
------------------

When frame ``f`` arrives on an enabled channel ``c``:

1. Queued descriptors of channel ``c`` whose sequence number ``s`` is overdue, with
   ``(f - s) mod 256`` in 1 to 127, are discarded and each is counted in OVERDUE[c].
2. If the head of the queue then has ``s = f``, it is popped and used for this burst.
3. Otherwise (the queue is empty or the head is ahead of ``f``) the burst is discarded and counted
   in NO_DESC[c], and the head stays queued.

A lost descriptor or a discarded frame therefore costs only its own burst. The last byte of a
descriptor must move at least 100 ns before its frame word is on the sample bus, and a descriptor
may come no more than three bursts early on its channel. Before it enables a channel the host
reads FRAME_CNT[c] so that the MAC numbers its descriptors from the chip's count.

Symbol port
===========

``sym_valid`` is high for one ``mac_clk`` cycle per symbol, and symbols may follow in consecutive
cycles. The port has no back-pressure, so the MAC must be able to take a symbol in each cycle.
``sym_data``, ``sym_tag`` and ``sym_last`` are valid only with ``sym_valid`` and are held at 0
otherwise.

Only payload symbols are output. Soft I and soft Q each lie in -127 to 127 (the values are
defined in the specification, section Slicer). ``sym_last`` is 1 on the last payload symbol of a
burst. The symbols of one channel leave in burst order and, within a burst, in symbol order. The
interleave between channels is free. An untrained burst still outputs its payload.

A burst that is cut after it has output at least one symbol is closed by one filler symbol on its
channel, with ``sym_data`` = 16'h8080 and ``sym_last`` = 1. The filler follows the cut as soon as
the symbol FIFO has room and comes before any symbol of that channel's next burst. A burst is cut
when the symbol FIFO fills because ``mac_clk`` stops or slows (SYM_DROP), by a buffer overrun, a
truncating frame or the start of a BIST session (OVERRUN) and by soft reset. A burst that output no symbol gets no filler, and
``rst_n`` leaves no filler.

SPI
===

Transfers
---------

The port works in mode 0 (SCK idles low, MOSI sampled at the rising edge), MSB first. A transfer
is ``spi_cs_n`` low followed by whole bytes. Byte 0 is {R/W, address[6:0]}, with R/W = 1 for a
read.

* **Write.** The data bytes follow byte 0. Each is written to the address, which then
  increments (0x7F wraps to 0x00). A write to a read-only or unassigned address is ignored.
* **Read.** Byte 1 is a turnaround byte (MOSI ignored, MISO 0). The data bytes from the address
  follow, with the address incrementing after each.

A write takes effect in the core at most 100 ns after the rising SCK edge of its last bit, even
if ``spi_cs_n`` rises right after the last falling SCK edge. A read in a later transfer sees it.

In a read, each byte is fetched from the core before the host asks for it. The first data byte is
fetched during the turnaround byte, and each later byte while the previous one shifts out. Only
the first data byte of a read transfer has a side effect. A read transfer that starts at
STAGE_DATA advances STAGE_PTR, while a burst that reaches STAGE_DATA later shows the byte at
STAGE_PTR and leaves the pointer alone. Since the address increments after each byte, STAGE_DATA
is read or written one byte per transfer. A write burst that runs past STAGE_DATA writes
BIST_CTRL next.

MISO is launched at a rising SCK edge and held for a full period, because the 25 ns budget leaves
no time after a falling edge. Counting the rising edges of a read from 1 at the first bit of
byte 0, the host samples bit 7 of the first data byte at edge 17, and the chip launches it at
edge 16. MISO is 0 outside the read data.

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Rule
     - Value
   * - ``spi_cs_n`` fall to the first rising SCK edge, with SCK low
     - at least half a period
   * - ``spi_cs_n`` rise after the last falling SCK edge
     - any time
   * - ``spi_cs_n`` high between transfers
     - at least one SCK period
   * - MOSI, ``spi_cs_n`` and MISO budgets
     - see Timing at the pins

Registers
=========

Registers are 8 bits wide. ``rst_n`` alone resets them, and soft reset leaves them. Event
counters saturate at 255. RC means read, and cleared by a write of any value. Reads of write-only
and unassigned addresses return 0. Bits that a register does not define read 0, and writes to them
are ignored.

.. list-table::
   :header-rows: 1
   :widths: 11 20 8 8 53

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ID
     - RO
     - 0x5B
     - chip identity
   * - 0x01
     - CTRL
     - RW
     - 0x00
     - [0] soft reset, [7:4] enables of channels 3 to 0 (bit 4 is channel 0)
   * - 0x02
     - STATUS
     - RO
     - 0x00
     - [0] soft reset in effect, [1] profile command busy, [2] BIST running, [3] BIST done,
       [4] BIST fail
   * - 0x03
     - FLUSH
     - WO
     -
     - [3:0] flush that channel's descriptor queue, without counting the descriptors
   * - 0x04
     - MU
     - RW
     - 0x02
     - [2:0] LMS step shift
   * - 0x05
     - TRAIN_THRESH
     - RW
     - 0x40
     - training threshold in units of 32
   * - 0x06
     - PROF_NUM
     - RW
     - 0x00
     - [6:0] profile of the next command
   * - 0x07
     - PROF_CMD
     - WO
     -
     - [1:0] channel, [7] 0 commits the staging buffer to the profile, 1 fetches the profile into
       it. A write starts the command.
   * - 0x08
     - STAGE_PTR
     - RW
     - 0x00
     - [5:0] staging byte pointer
   * - 0x09
     - STAGE_DATA
     - RW
     - 0x00
     - the staging byte at STAGE_PTR. A write, or a read that is the first data byte of its transfer, increments STAGE_PTR (63 wraps to 0)
   * - 0x0A
     - BIST_CTRL
     - WO
     -
     - [0] starts a session, ignored unless CTRL[7:4] = 0 and no session runs
   * - 0x0B
     - BIST_FAIL0
     - RO
     - 0x00
     - fail bits of macros 0 to 7
   * - 0x0C
     - BIST_FAIL1
     - RO
     - 0x00
     - [3:0] fail bits of macros 8 to 11
   * - 0x0D
     - BIST_CYCLES_LO
     - RO
     - 0x00
     - core cycles of the last session, low byte
   * - 0x0E
     - BIST_CYCLES_HI
     - RO
     - 0x00
     - core cycles of the last session, high byte
   * - 0x10 + c
     - SEED_LAT[c]
     - RO
     - 0x00
     - largest seed latency seen on channel c, core cycles
   * - 0x14 + c
     - DESC_DROP[c]
     - RC
     - 0x00
     - descriptors dropped (invalid, queue full, channel disabled)
   * - 0x18 + c
     - NO_DESC[c]
     - RC
     - 0x00
     - bursts discarded for want of a descriptor
   * - 0x1C + c
     - OVERRUN[c]
     - RC
     - 0x00
     - bursts truncated or dropped by a full ring, a truncating frame, a full seed bank or the
       start of a BIST session
   * - 0x20 + c
     - SYM_DROP[c]
     - RC
     - 0x00
     - bursts cut by a full symbol FIFO
   * - 0x24 + c
     - UNTRAINED[c]
     - RC
     - 0x00
     - untrained bursts with a preamble
   * - 0x28 + c
     - FRAME_CNT[c]
     - RO
     - 0x00
     - frame counter ``F[c]``, wraps from 255 to 0
   * - 0x2C + c
     - OVERDUE[c]
     - RC
     - 0x00
     - descriptors discarded as overdue
   * - 0x40 to 0x6F
     - PREAMBLE[0..47]
     - RW
     - 0x00
     - superstring, symbol k in byte k/4, bits [2(k mod 4)+1 : 2(k mod 4)]

The profile command is busy (STATUS[1]) from the PROF_CMD write until the command has finished.
PROF_CMD takes its channel and PROF_NUM when it is written, and a commit copies the staging buffer
when its slot runs. The host therefore waits for STATUS[1] = 0 before it writes STAGE_DATA,
STAGE_PTR, PROF_NUM or PROF_CMD again.

MU, TRAIN_THRESH and PREAMBLE are changed while no burst is in progress. A change during a burst
reaches its symbols at a point that is not specified.

Profiles and staging
====================

A tap is ``{Q[15:0], I[15:0]}``, 16-bit signed each, with unity at 8192. Profile ``p`` of a
channel occupies words 4p to 4p+3 of that channel's macros A and B.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Word
     - Staging bytes
     - Contents
   * - A0 to A3
     - 0 to 31
     - A word i = {tap 2i+1, tap 2i}, tap 2i in [31:0] (taps 0 to 7)
   * - B0
     - 32 to 39
     - offset word: [7:0] fraction m, [9:8] skip s, [27:16] gain G, other bits 0
   * - B1
     - 40 to 47
     - status: [0] valid (set by the host), [1] adapted, [15:8] write-back count, other bits 0
   * - B2
     - 48 to 55
     - {tap 9, tap 8}
   * - B3
     - 56 to 63
     - {tap 11, tap 10}

Staging byte ``b`` is byte ``b mod 8`` of word ``b / 8``, little-endian (byte 0 is bits [7:0]).
The chip does not act on the valid bit. A write-back sets adapted, increments the count and copies
valid from the seed. The count stops at 255: a write-back that finds it at 255 leaves it at 255.
A commit writes the count that the host staged. Releases 1.0 and 1.1 wrap the count from 255 to 0,
and releases 1.2 and 1.3 stop it at 255.

To load a profile the host writes STAGE_PTR = 0, then the 64 staging bytes, then PROF_NUM, then
PROF_CMD with [7] = 0 and the channel, and waits for STATUS[1] = 0. To read one back it writes
PROF_NUM and PROF_CMD with [7] = 1, waits for STATUS[1] = 0, writes STAGE_PTR = 0 and reads the 64
bytes. Profile contents are undefined after power-up and all 0 after a BIST session.

Resets
======

What each reset does
--------------------

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Item
     - ``rst_n`` low
     - Soft reset (CTRL[0])
     - ``spi_cs_n`` high
   * - Registers, counters, FRAME_CNT
     - reset
     - kept
     - kept
   * - Sample words
     - ignored
     - discarded, frames counted
     - taken
   * - ``desc_ready``
     - low
     - low
     - unchanged
   * - Queued descriptors
     - lost
     - dropped, not counted
     - kept
   * - Staging buffer
     - cleared to 0
     - kept
     - kept
   * - Descriptor partly received
     - lost
     - kept, completed after soft reset
     - kept
   * - Burst in progress
     - lost, no filler
     - cut, filler after soft reset if it output a symbol
     - continues
   * - Symbols in the symbol FIFO
     - lost, outputs held 0
     - output
     - output
   * - SPI shift logic and MISO
     - reset, MISO 0
     - running
     - reset, MISO 0
   * - SPI write not yet taken
     - lost
     - taken
     - taken
   * - Tap-store write or commit in progress
     - stopped, and the profile written may hold old and new words
     - completed before soft reset takes effect
     - continues
   * - Profile command pending
     - lost
     - kept, runs after soft reset
     - kept
   * - Tap store contents
     - kept (not reset)
     - kept
     - kept
   * - BIST session
     - stopped, results cleared
     - continues
     - continues

No port accepts a transfer while the logic behind it is in reset. ``desc_ready`` is low, sample
words are not turned into bursts, ``sym_valid`` stays 0 in reset of the ``mac_clk`` domain, and
the SPI shift logic takes no bit while ``spi_cs_n`` is high. After ``rst_n`` the SPI shift logic also
stays in reset until ``spi_cs_n`` has been high and falls again, so a transfer that ``rst_n``
interrupts writes nothing.

Soft reset starts when CTRL[0] is written 1, except that it waits for a tap-store write in
progress to finish. STATUS[0] reads 1 while it is in effect. It ends when CTRL[0] is written 0.

First access after a reset
--------------------------

* **After** ``rst_n``. The SPI port takes the first transfer whose ``spi_cs_n`` fall comes after
  ``rst_n`` rises. Its first rising SCK edge takes bit 7 of byte 0, and a read returns the reset
  values. A descriptor byte offered in the first cycle in which
  ``desc_ready`` is high is taken, but all channels are disabled, so a complete descriptor is
  dropped and counted in DESC_DROP. ``desc_ready`` rises no earlier than the fourth rising
  ``mac_clk`` edge after ``rst_n`` rises, because the release passes two synchronizer stages for
  the ``mac_clk`` domain's reset and then two for the core's ready signal. A frame that arrives
  within 1 us after ``rst_n`` rises may or may not be counted, which is why the host reads
  FRAME_CNT before it enables a channel.
* **After soft reset.** A descriptor byte offered in the first cycle in which ``desc_ready`` is
  high again is taken. A frame that arrives right after soft reset ends finds no descriptor,
  because none could be queued during it, and is counted in NO_DESC. The interpolator history
  starts from 0.
* **After** ``spi_cs_n`` **falls.** The first rising SCK edge takes bit 7 of byte 0, whatever the
  previous transfer left unfinished.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Strobes of several channels close together
     - Each channel is paired and seeded on its own, within the seed-latency budget. The
       interleave of their symbols on the port is free.
   * - Next frame on a channel during the previous burst's tail
     - Both bursts take the input words, and the symbols leave in burst order.
   * - Frame before the previous burst of its channel has received its own 2K input samples
     - The previous burst is truncated and counted in OVERRUN, with a filler if it output a symbol.
       It is not written back, even when its preamble trained.
   * - Frame while two bursts of its channel still take input
     - The new burst is dropped and counted in OVERRUN, because the channel's seed bank is full.
       The oldest burst completes.
   * - Frame whose channel's seed bank is full
     - The descriptor is popped, the burst is dropped and counted in OVERRUN.
   * - Consecutive bursts on one profile
     - A trained burst's taps are written back, and the next burst on that profile starts from
       them. An untrained burst leaves the profile as it was.
   * - Profile commit and a seed read of that profile
     - The seed read goes first when both are requested together. A burst seeded before the
       commit uses the old profile and is not written back. A burst seeded after it uses the
       committed profile. No seed mixes old and new words.
   * - Profile commit and a write-back of that profile
     - A write-back already running completes and the commit then overwrites it. A write-back
       not yet started is discarded. The committed profile stands in either case, and a commit
       waits for at most one write-back.
   * - Profile fetch and a write-back of that profile
     - A write-back already requested completes first and the fetch returns its result.
   * - BIST session started with bursts in flight
     - Every burst in flight on every channel, current, waiting in the seed bank or being seeded,
       is truncated before the session takes the macros and counted in OVERRUN, with a filler if
       it output a symbol. A burst that has already read all of its samples completes. No burst of
       that time is written back, and a write-back not yet done is dropped. The descriptor queues
       are kept.
   * - Frame a few cycles after the previous frame of its channel
     - The frame is accepted when the channel's seed bank is free, and its seed is read after the
       previous one, within the seed-latency budget. The previous burst is truncated only when the
       frame falls inside its 2K input samples.
   * - Profile command during a BIST session
     - It stays pending (STATUS[1] = 1) and runs when the session ends.
   * - Channel enable written during a BIST session
     - The bit is stored and CTRL reads it back. From the BIST_CTRL write until the session ends
       the channel acts as disabled, so its descriptors are dropped and counted in DESC_DROP and
       its frames are counted in FRAME_CNT only.
   * - ``rst_n`` during an SPI transfer
     - Nothing of the transfer is written. The port takes the next transfer once ``spi_cs_n`` has
       risen and fallen again.
   * - Channel disabled with bursts in flight
     - Pairing on the channel stops. Bursts already paired go on as on an enabled channel, and
       the queue is kept, so the host flushes it before it enables the channel again.
   * - FLUSH and a frame of that channel in the same cycle
     - The frame is paired with the queue as it stood, and the queue is then emptied.
   * - FLUSH and a descriptor reaching the queue in the same cycle
     - The order is free. The host flushes a channel while the MAC sends nothing for it.
   * - Counter event and a clear of that counter in the same cycle
     - The order is free, and the counter reads 0 or 1.
   * - Descriptor for a full queue
     - Dropped and counted in DESC_DROP. Other channels are not held up.
   * - Frame with no descriptor
     - Burst discarded and counted in NO_DESC, head descriptor kept.
   * - Buffer overrun
     - Burst truncated after its last complete symbol, counted in OVERRUN, filler if it output a
       symbol, no write-back.
   * - Full symbol FIFO
     - Rest of the burst dropped and counted in SYM_DROP, filler when the FIFO has room, no
       write-back. The next burst on that profile is seeded from the profile as committed.
   * - Untrained burst
     - Payload output, counted in UNTRAINED when it has a preamble, no write-back.
   * - Soft reset during a tap-store write
     - The write finishes first, then soft reset takes effect.
   * - SPI write while the previous write is not yet taken
     - It waits for the previous one. At 20 MHz the previous write is taken long before the next
       byte completes.

Test mode
=========

With ``test_mode`` = 1 the chip is in scan test. Every register is a scan flop on one of eight
chains, and all of them run on ``scan_clk``, which the tester drives on ``core_clk``. The test
clock muxes (``ubr_clock_mux``) give the sample, MAC and SPI domains ``core_clk`` in place of
``sample_clk``, ``mac_clk`` and ``spi_sclk``. Every clock gate (``sg13g2_slgcp_1``) has its test
enable on ``scan_en``: it passes every clock edge in shift and follows its functional enable in
capture, as it does in functional mode. The reset synchronizers pass ``rst_n`` straight
through, soft reset (CTRL[0]) is gated off and ``spi_cs_n`` no longer resets the SPI shift logic,
so ``rst_n`` alone resets the chip and shifting never resets a register.

Pins
----

.. list-table:: Test-mode pins
   :header-rows: 1
   :widths: 26 24 50

   * - Pin
     - Test function
     - Note
   * - ``test_mode``
     - 1
     - static for the whole scan test
   * - ``core_clk``
     - ``scan_clk``
     - 40 ns (25 MHz), 50% duty cycle
   * - ``scan_en``
     - shift enable
     - 1 shifts, 0 captures
   * - ``sample_data[7:0]``
     - ``scan_in[7:0]``
     - chain n enters on bit n, and the bits are functional inputs in capture
   * - ``sym_data[7:0]``
     - ``scan_out[7:0]``
     - chain n leaves on bit n, in shift and in capture
   * - ``rst_n``
     - reset of every flop
     - 1 in shift and capture, low resets every flop at once
   * - ``sample_clk``, ``mac_clk``, ``spi_sclk``
     - none
     - deselected by the clock muxes
   * - other inputs
     - functional inputs
     - captured by their domains' flops
   * - other outputs
     - functional outputs
     - show their flops, and are strobed after capture

``scan_en`` drives the scan enable of every flop and the test enable of every clock gate
directly, without ``test_mode``. It must be 0 whenever ``test_mode`` is 0, in functional mode and
in a BIST session, or the flops shift.

Scan chains
-----------

The chains below are traced from the final netlist by ``make scan-map``, which writes this table
again after each layout and fails on a chain that does not trace. A clock domain is named by the
pin of its functional clock. In test mode every domain runs on ``scan_clk``, but through its own
clock mux and tree, so a chain passes from one domain to the next through a lockup latch
(``sg13g2_dllrq_1``). The latch is transparent while the clock of the flop before it is low and
holds during the high phase, so it adds no shift cycle. A chain of n flops is loaded and unloaded
in n shift cycles, and the first bit on ``scan_out`` is the flop next to the output.
``make scan-map`` also writes the order of every chain, from scan in, to
``build/own/scan_map/chains.txt``.

.. include:: scan_chains.rst

Shift and capture
-----------------

.. list-table:: Pin states
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - Phase
     - ``test_mode``
     - ``scan_en``
     - ``rst_n``
     - ``scan_clk``
   * - Shift
     - 1
     - 1
     - 1
     - one pulse a bit, as many as the longest chain has flops
   * - Capture
     - 1
     - 0
     - 1
     - one pulse, or more for a multi-cycle capture
   * - Reset
     - 1
     - 0 or 1
     - 0
     - stopped

A pattern sets ``test_mode`` to 1, shifts the chains in, drops ``scan_en`` for capture and raises
it again to shift the result out while the next pattern shifts in. In capture a register behind
a clock gate loads only when the gate's functional enable, computed from the shifted state and
the inputs, is 1, and otherwise keeps its shifted value. Releases 1.0 to 1.2 held every gate open
while ``test_mode`` was 1, so every register loaded in capture. ``scan_en`` and every other
input change in the input window, so no extra cycle is needed between shift and capture. The
capture edge reaches every domain at once, and the shift constraints time the capture paths
between domains as well as the shift paths.

The tester windows are those of the shift constraints, taken from the rising edge of
``scan_clk``:

.. list-table:: Tester windows
   :header-rows: 1
   :widths: 30 70

   * - Pins
     - Window
   * - every input but ``core_clk``, ``scan_en`` and ``rst_n`` included
     - changes 0 ns to 10 ns after the rising edge and holds until the next one
   * - every output
     - changes no earlier than the rising edge and is valid 10 ns before the next one, so it
       is strobed from 30 ns to 40 ns after the edge

Memories in scan test
---------------------

The twelve macros are neither read nor written while ``test_mode`` is 1, because their enables
(``A_MEN`` and ``A_BIST_MEN``) are held low. Each read register captures a bypass in place of the
macro output, the write data with the enable, write, read and address inputs XORed into its low
bits, so no flop captures an unknown value. In the tap stores the bypass is taken from the inputs
of the wrapper, and in the burst buffers from the registered inputs of the macro. A pattern
therefore needs no memory set-up, and the memory contents are not tested by scan. They are tested
by the memory BIST.

Flops off the chains
--------------------

No flop of the design is left off the chains. The sequential cells that are not scan flops are
the lockup latches, the latch inside each clock gate, the macros and, from release 1.2, the spare
registers of the base layout (two in each spare cluster), with the counts given under the chain
tables. A spare register has its clock and data tied low and its reset tied high, so it holds no
state that a pattern could see. A register that a later metal-only change builds from a spare is
on no chain and has no scan access.

Memory BIST
===========

One controller tests all twelve macros at once with March C- at the core clock. BIST runs in
functional mode (``test_mode`` = 0, ``scan_en`` = 0) and is started and read over SPI.

Registers
---------

.. list-table:: BIST registers
   :header-rows: 1
   :widths: 12 18 10 10 50

   * - Address
     - Register
     - Access
     - Reset
     - Bits
   * - 0x01
     - CTRL
     - RW
     - 0x00
     - [7:4] channel enables, which must be 0 for a start
   * - 0x02
     - STATUS
     - RO
     - 0x00
     - [2] session running, [3] done, [4] fail (any macro failed in the last session)
   * - 0x0A
     - BIST_CTRL
     - WO
     -
     - [0] = 1 starts a session. Ignored unless CTRL[7:4] = 0 and no session runs.
   * - 0x0B
     - BIST_FAIL0
     - RO
     - 0x00
     - bit n is the fail bit of macro n, for macros 0 to 7
   * - 0x0C
     - BIST_FAIL1
     - RO
     - 0x00
     - bit n is the fail bit of macro 8 + n, for macros 8 to 11, [7:4] read 0
   * - 0x0D
     - BIST_CYCLES_LO
     - RO
     - 0x00
     - core cycles of the last session, bits [7:0]
   * - 0x0E
     - BIST_CYCLES_HI
     - RO
     - 0x00
     - core cycles of the last session, bits [15:8], the count stops at 0xFFFF

A start clears done, fail and the fail bits and restarts BIST_CYCLES, which counts during the
session and holds its count at the end. Done, fail and the fail bits are written when the session
ends, and all of them stay until the next start or ``rst_n``. The pins ``bist_done`` and ``bist_fail``
carry STATUS[3] and STATUS[4] and are low after ``rst_n``.

.. list-table:: BIST fail bits
   :header-rows: 1
   :widths: 8 18 30 44

   * - Macro
     - Bit
     - Memory
     - Instance
   * - 0
     - BIST_FAIL0[0]
     - burst buffer of channel 0 (256x32)
     - ``u_core.u_burst_buffer.g_ring[0].u_sram.u_macro``
   * - 1
     - BIST_FAIL0[1]
     - burst buffer of channel 1 (256x32)
     - ``u_core.u_burst_buffer.g_ring[1].u_sram.u_macro``
   * - 2
     - BIST_FAIL0[2]
     - burst buffer of channel 2 (256x32)
     - ``u_core.u_burst_buffer.g_ring[2].u_sram.u_macro``
   * - 3
     - BIST_FAIL0[3]
     - burst buffer of channel 3 (256x32)
     - ``u_core.u_burst_buffer.g_ring[3].u_sram.u_macro``
   * - 4
     - BIST_FAIL0[4]
     - tap store A of channel 0 (512x64)
     - ``u_core.u_tap_store.g_store[0].u_sram_a.u_macro``
   * - 5
     - BIST_FAIL0[5]
     - tap store B of channel 0 (512x64)
     - ``u_core.u_tap_store.g_store[0].u_sram_b.u_macro``
   * - 6
     - BIST_FAIL0[6]
     - tap store A of channel 1 (512x64)
     - ``u_core.u_tap_store.g_store[1].u_sram_a.u_macro``
   * - 7
     - BIST_FAIL0[7]
     - tap store B of channel 1 (512x64)
     - ``u_core.u_tap_store.g_store[1].u_sram_b.u_macro``
   * - 8
     - BIST_FAIL1[0]
     - tap store A of channel 2 (512x64)
     - ``u_core.u_tap_store.g_store[2].u_sram_a.u_macro``
   * - 9
     - BIST_FAIL1[1]
     - tap store B of channel 2 (512x64)
     - ``u_core.u_tap_store.g_store[2].u_sram_b.u_macro``
   * - 10
     - BIST_FAIL1[2]
     - tap store A of channel 3 (512x64)
     - ``u_core.u_tap_store.g_store[3].u_sram_a.u_macro``
   * - 11
     - BIST_FAIL1[3]
     - tap store B of channel 3 (512x64)
     - ``u_core.u_tap_store.g_store[3].u_sram_b.u_macro``

Session
-------

On a tester a session runs as follows, with ``rst_n`` high and ``core_clk`` running at up to
122.88 MHz (release 1.4; 115 MHz for releases 1.0 to 1.3). A part of release 1.4 is tested at
the clock that it will run at, up to the grade's:

1. Write CTRL = 0x00, so that no channel is enabled.
2. Write BIST_CTRL = 0x01. Like every write, it takes effect in the core within 100 ns after the
   rising SCK edge of its last bit, and STATUS[2] rises.
3. Wait for ``bist_done`` to rise, or poll STATUS until bit 3 is 1.
4. Read ``bist_fail`` or STATUS[4] for the verdict, BIST_FAIL0 and BIST_FAIL1 for the failing
   macros, and BIST_CYCLES_LO and BIST_CYCLES_HI for the length of the session.

A session that starts while bursts are in flight truncates them first (see Requests that meet),
so no symbol is computed from the macros' test contents and no write-back lands after the
session. A session takes 5,133 core cycles from the start to ``bist_done`` (0x140D in BIST_CYCLES),
against a limit of 6,000 (bench run bist, runs r07 and r15). The count does not depend on the data read,
so every session of a good or a failing part reads the same value, 44.6 us at 115 MHz and
41.8 us at 122.88 MHz. A session
leaves every word of every macro at 0. The host procedure, with the reload of the profiles
afterwards, is in the Integration notes, section Memory BIST.
