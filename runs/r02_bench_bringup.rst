Bench bring-up on the full RTL
==============================

The top-level testbench was first run on the integrated RTL in the four-state simulator and in
Verilator. Three faults decided changes to the design.

Seed path shared by four channels
---------------------------------

With one beat bus from the tap store to the tap registers, the fourth of four strobes one word
apart waited for the other three seeds, and a strobe that met a write slot on its channel waited
four cycles more. A unit simulation measured 14 cycles against the budget of 13. The plan already
carries 256 seed bits per channel pair to the centre, so we gave every channel its own sequencer
and beat bus.

======================================================  ==============  ==============
Case                                                    Before          After
======================================================  ==============  ==============
Strobes on words 0, 2, 4, 6 at the sample rate          8, 9, 11, 12    8, 8, 8, 8
Strobes one word a core cycle                           8, 10, 12, 14   8, 8, 8, 8
Write slot starting in the strobe's cycle               not measured    12
======================================================  ==============  ==============

Pairing of I and Q before the first frame
-----------------------------------------

The workload run failed bit-exact checks on a few symbols of a late burst and on the profiles read
back at the end::

    BENCH ERROR: channel 0 burst 4 symbol 2 is 0x3010 last 0, expected 0x2f10 last 0
    BENCH ERROR: profile 3 of channel 0, staging byte 0 reads 0x93, expected 0x92

The first interpolator output of each channel's first burst differed from the model (4201
against 4016 on channel 0), while every later output agreed. The pairing flag of the channel
split starts at reset without knowing which word of a pair comes first, so the history sample
ahead of the first frame took its I from one pair and its Q from another. The adapted taps then
differed by a few LSB, which showed in the soft symbols only bursts later. Pairs ahead of the
first frame after a reset are now dropped (Sample bus in the interface specification), the model
does the same, and the cases were regenerated. All runs then passed.

STAGE_PTR in a read burst
-------------------------

The spi run expected a read burst that passes STAGE_DATA to step STAGE_PTR. The interface
specification states that only the first data byte of a read transfer has a side effect,
because each later byte is fetched before the host asks for it. The bench was corrected to the
specification.

Result
------

``signoff run signoff/hornsea_ubr.toml --only lock,design,bench`` then passed all ten runs in 55 s::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    figures: bench_seed_latency_cycles=8 bench_symbol_cycles=22.47 bench_bist_cycles=5133
