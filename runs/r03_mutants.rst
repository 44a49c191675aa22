Mutation check
==============

The first mutation run (``signoff run ... --only mutants``) stopped before any mutant: with no
mutant in, every bench run failed on the RTL as the mutation flow reads it, while the same bench
passed on the RTL itself::

    error run: with no mutant on, run test=workload of hornsea_ubr_tb does not pass on the RTL as
    Yosys reads it: BENCH ERROR: channel 0 burst 0 symbol 0 is 0x0000 last 0, expected 0xf00f

That reading passed in the four-state simulator and failed in Verilator. Swapping units between
the two readings, one at a time, placed the fault in the core's glue (frame counters) and in the
tap store (staging bytes). Both wrote through a part select with a variable base, which the
reading turns into a select with a negative offset that Verilator returns as zeros. Block-local
variables inside reset flops also came out as registers with no reset value. Both forms were
rewritten (design review D6).

The second run then drew its mutants and failed both bars.

==================================  ===============  ===============  =========
Run                                 All modules      Control logic    Time
==================================  ===============  ===============  =========
Before better tests                 22 of 30, 73%    12 of 20, 60%    624 s, 6 cores
After better tests                  26 of 30, 87%    14 of 20, 70%    450 s, 8 cores
Bar                                 85%              70%
==================================  ===============  ===============  =========

The survivors were answered with better tests, never by changing the design: profiles with small
non-zero taps on every tap (so seed-bank clock gates of high taps matter), an untrained threshold
just under the noise burst's error, a bound on how early ``desc_ready`` may rise after reset, and
a new ``truncation`` run that cuts trained bursts by an early frame and commits a profile while its
burst waits in the seed bank.

Still surviving, with the reason:

- the keep rule cleared by a commit to the last profile: the commit must land in the five cycles
  between a burst's end and the next burst's move, which no run can place from the pins;
- the sample FIFO's full detection: the FIFO never holds more than a few words;
- the memory read registers' test-mode bypass (two mutants): only scan capture uses it, and the
  RTL has no stitched chains;
- write-back record matching (three mutants): the paths need a write-back inside the three
  cycles of a seed read on the same channel, not reached in any run;
- the SPI waiting slot: at 20 MHz the core always takes a request before the next SCK edge;
- a beat counter bit that only changes values never compared (equivalent in effect);
- channel 3 seeding through the seed bank, which gives the same taps.

The control bar is met exactly, so a change that loses one control catch fails it again. The
truncation run's commit and its channel-1 sweep depend on the design's cycle timing and must be
checked again after any retiming of the equalizer or the tap store.
