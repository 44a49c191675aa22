Bench additions: soft reset in a commit, the keep rule, throughput headroom
===========================================================================

Three gaps of the bench were closed on the frozen RTL. The bench itself stays at the pins, because
sign-off's design check refuses a bench that reaches inside the design and the netlist runs have no
hierarchy. What the pins cannot show (the write cycle that soft reset meets, the keep decision and
the buffer fills) is printed by ``tb/hornsea_ubr_probes.sv``, which ``make bench-probes`` binds into
the bench in the simulator. Sign-off never builds it.

The new keep run fails on the RTL. It found a fault in the keep rule, described below, and the RTL
was not changed.

Soft reset into a commit
------------------------

The bist run now ends with eight trials. In each one a BIST session starts and a commit of channel
1, profile 64, is written during it, so the commit waits for the session's end and its four write
cycles follow at a fixed distance. CTRL[0] is written one core cycle later in each trial. After
soft reset ends, one byte of each of the eight words is fetched and compared with the staged
pattern and with the zeros that the session left. STATUS[1], read during soft reset, tells whether
the commit ran before soft reset or was held until it ended::

    soft reset trial 0: commit        held until soft reset ended, 8 new and 0 old words
    soft reset trial 1: commit done before soft reset took effect, 8 new and 0 old words
    ...
    soft reset trial 4: commit done before soft reset took effect, 8 new and 0 old words
    commit held in 3 trials, done first at offset 1, so offsets 1 to 4 fall in its write

The probe run measured the write cycle that each request met, one trial for each of the four::

    PROBE soft reset requested in write cycle 1 of 4
    PROBE soft reset requested in write cycle 2 of 4
    PROBE soft reset requested in write cycle 3 of 4
    PROBE soft reset requested in write cycle 4 of 4
    PROBE soft reset met write cycles 1 to 4: 1 1 1 1 times, outside a write 4 times

Every trial left the profile whole and new. The check was seen to fail on a copy of the RTL outside
the repository in which soft reset takes effect without waiting for the write (and its assertion
removed). The held command ran again after soft reset, so the fetched profile was still whole, but
the commit read as held in trials 1 to 3 and the bench failed::

    BENCH ERROR: soft reset trials do not span the commit: 6 held, first done at offset 4

A seed of the profile after soft reset was not checked. The fetch reads the same eight words.

Keep rule
---------

The new keep run (``+test=keep``, case ``keep``) has two trained bursts on channel 0, profile 9,
back to back. In each of 13 trials the profile's own content, left in the staging buffer by
configuration, is committed at one core cycle of a sweep around the end of the first burst. Soft
reset clears the data path between trials, and each trial starts the stream at the same offset
from ``core_clk`` as the first, so every trial meets the core in the same cycles. The second
burst must match either the model's stream with the kept taps or the one from its seed
(``seeded.hex``, the same case run with no write-back). The bench fails if a trial matches neither,
if the seed is taken after an earlier trial found the taps kept, or if the taps are kept before
offset 2, where the probe run shows the commit completing after the seed bank moves. Offset 0
starts the commit in the cycle in which the first burst ends. Both offsets depend on the cycle
timing of the equalizer and the tap store.

Sign-off's bench check (Verilator) and the simulator both read::

    keep trial -5: 32 symbols, second burst from its seed
    keep trial -4: 32 symbols, second burst from the kept taps
    keep trial -3: 32 symbols, second burst from its seed
    BENCH ERROR: keep trial -3: seed taken after an earlier commit found the taps kept
    ...
    BENCH ERROR: keep trial -4: taps kept although the commit completes before the move

and the probe run shows the cause::

    PROBE keep: channel 0, cycles from the burst's end: seed read -97, commit start -5, commit done -1, seed bank move 1, seed taken
    PROBE keep: channel 0, cycles from the burst's end: seed read -97, commit start -4, commit done 0, seed bank move 6, taps kept
    PROBE keep: channel 0, cycles from the burst's end: seed read -97, commit start -3, commit done 1, seed bank move 6, seed taken

When the commit completes in exactly the cycle in which the burst ends, the end sets
``keep_allowed`` from ``eligible``, which does not yet see the commit, and that assignment comes
after the commit's clear. The tap store has cancelled the burst's write-back, yet the next burst on
the profile keeps its adapted taps. The keep rule in the specification forbids this on two counts:
that burst was not written back, and the commit came after the next burst's seed read. One cycle
earlier the commit marks the burst as committed, and one cycle later it clears the keep rule.

A copy of the RTL outside the repository in which a commit never clears ``keep_allowed`` (the
surviving mutant of the earlier mutation runs) keeps the taps in every trial from offset -4 to 1
and fails the same check. The mutation check was not run, because with the keep run failing on
the RTL it cannot start.

Throughput headroom
-------------------

The probe run measures the workload case's use of each shared resource. The figures are printed
as FIGURE lines by the probe module only, so sign-off never sees them. Sign-off turns every FIGURE
line of a bench run into a figure, bounds only those that a goal names, and says nothing of how
its record check treats a figure that ``runs/signoff.csv`` lacks. That case was not tried.

======================================  ===================  =======================
Resource (workload run)                 Size                 Highest use
======================================  ===================  =======================
lanes, from the first job to the last   every cycle          99.0% of 15,129 cycles
skid buffer, each channel               8 words              2 words
burst buffer, channels 0 to 3           256 complex samples  14, 14, 15 and 16
symbol FIFO                             16 words             3 words
======================================  ===================  =======================

The lanes are nearly always busy under the sustained condition, as the lane budget predicts. The
burst-buffer figure counts samples written and not yet read by the equalizer, which excludes the
twelve held in the window file.

Runs
----

========================================  ==================  ====================
Check                                     Before              After
========================================  ==================  ====================
bench runs                                11, all pass        12, keep fails
bench simulation (sign-off, Verilator)    24.2 s              21.3 s and 26.5 s
bist run simulated time                   348 us              904 us
keep run simulated time                   -                   838 us
========================================  ==================  ====================

The simulation times are sign-off's own ``rtl_simulation_s`` on a loaded machine and are not
comparable to better than a few seconds. Not run: coverage, mutants and gatesim.

Fix of the keep rule
--------------------

The RTL now counts a commit that lands in a burst's last cycle as a commit during the burst
(``ubr_eq_control.sv``, design review D9): that burst is not written back and its taps are not
kept. With the change, sign-off's bench check passes all 18 items, and the keep run reads::

    keep trial -4: 32 symbols, second burst from its seed
    ...
    keep trial 1: 32 symbols, second burst from its seed
    keep trial 2: 32 symbols, second burst from the kept taps
    BENCH PASS

Every trial up to offset 1 starts the second burst from its seed, and every trial from offset 2,
where the commit completes after the seed bank has moved, keeps the taps. The mutation check on
the same RTL (``--only lock,design,bench,coverage,mutants``, 6 cores) then caught 27 of 30 in the
full draw and 14 of 20 in the control draw. The mutant that never clears ``keep_allowed`` is
caught. The three survivors of the full draw are the two lost resets and one inverted bypass bit
that r06 lists; the netlist scan check now catches an inverted bypass bit on the netlist (r13),
but the mutation check mutates the RTL, whose bench does not scan. The six control survivors are
those that r03 lists with their reasons.
