ECO 1.2: a write-back count that stops at 255
=============================================

Release 1.2 changes one function as a metal-only ECO. The write-back count of a profile's status
word (tap-store macro B word 1, bits [15:8]) stops at 255 instead of wrapping to 0, so that a
profile that has adapted many times never reads as fresh. A write-back with the count at 255
leaves it at 255, and a commit still writes the count that the host staged. The release 1.1 RTL,
bench and cases stay as they are, and the change lives in three patches that ``make eco-sources``
applies to a copy in ``build/eco/src``:

=====================  ============================  =================================================
Patch                  Files                         Change
=====================  ============================  =================================================
``eco/rtl.patch``      ``rtl/ubr_tap_store.sv``      ``status_count`` becomes ``(match_count == 8'hFF)
                                                     ? 8'hFF : match_count + 8'd1``
``eco/model.patch``    ``model/hornsea_model.py``,   the model's write-back count stops at 255, and its
                       ``model/test_model.py``       tests expect that
``eco/bench.patch``    ``tb/hornsea_ubr_tb.sv``      the untrained run replays its case at counts 0xFD
                                                     and 0xFE
=====================  ============================  =================================================

``eco/design.json`` names the patched RTL, bench and model, and ``signoff/hornsea_ubr_eco1.toml``
is the base configuration on that description, with synthesis and layout folders of its own.
``make eco-test`` runs sign-off's lock, design, bench, coverage and mutant checks on the copy. The
bench still reads the committed cases, and the patched model generates them unchanged.

The check
---------

The bench already has twelve runs, the most that sign-off takes, so the check went into the
untrained run. Its case has three bursts of 64 + 16 symbols on channel 1, profile 9, and the middle
one is noise and does not train. After the case has run as before, the bench replays it twice. Each
replay stages the case's profile with a count of 0xFD or 0xFE, commits it, clears the data path
with soft reset and sends the stream again. The taps are those of the case, so every symbol must
match ``expect.hex`` again.

After each burst the bench reads UNTRAINED[1] to tell whether the burst trained, fetches the
profile and reads the two low bytes of the status word from the staging buffer. A trained burst
must add one to the count, up to 0xFF, and set adapted. An untrained burst must leave both. The
run fails if a fetch ends after the next burst has output a symbol, because that burst's
write-back could then come first. The replay from 0xFE ends with a fetch of the whole profile,
which must equal the case's ``writeback.hex`` with the count byte at 0xFF. The run also fails if
the two replays together miss one of four steps: a trained burst from below 0xFE, from 0xFE and
from 0xFF, and an untrained burst at 0xFF.

On the patched copy the untrained run reads::

    count replay from 0xfd: burst 0 trained, status word 0xfe03
    count replay from 0xfd: burst 1 untrained, status word 0xfe03
    count replay from 0xfd: burst 2 trained, status word 0xff03
    count replay from 0xfe: burst 0 trained, status word 0xff03
    count replay from 0xfe: burst 1 untrained, status word 0xff03
    count replay from 0xfe: burst 2 trained, status word 0xff03
    BENCH PASS

Runs on wrong RTL
-----------------

We built a copy in ``build/`` with the patched bench and model and the release 1.1 RTL, and ran
sign-off's bench check on it through a configuration that was not committed
(``--only bench``). Eleven runs passed and the untrained run failed::

    count replay from 0xfe: burst 2 trained, status word 0x0003
    [565831.0 ns] BENCH ERROR: count replay from 0xfe: after burst 2 the status word reads 0x0003, expected 0xff03
    [627381.0 ns] BENCH ERROR: profile 9 of channel 1, staging byte 41 reads 0x00, expected 0xff
    BENCH FAIL

A second copy, whose count saturates from 0xFD on (``match_count >= 8'hFD``), was run in the same
way with the untrained run alone. It failed in the replay from 0xFD and passed the one from 0xFE::

    [384701.0 ns] BENCH ERROR: count replay from 0xfd: after burst 0 the status word reads 0xff03, expected 0xfe03
    [400661.0 ns] BENCH ERROR: count replay from 0xfd: after burst 1 the status word reads 0xff03, expected 0xfe03

Results
-------

``make eco-test`` passed on the patched copy (``SIGNOFF PARTIAL``, five checks passed, 25 min 32 s
with four jobs). For comparison we ran the same checks on the release 1.1 sources with
``signoff/hornsea_ubr.toml`` (20 min 51 s), and lock, design and bench alone once more, which also
passed.

==============================  ===================  ===================
Check                           Release 1.1 sources  ECO copy
==============================  ===================  ===================
Bench runs                      12 of 12             12 of 12
Line coverage                   1,884 of 1,931       1,885 of 1,932
Branch coverage                 646 of 668           648 of 670
Mutants, full draw              26 of 30             26 of 30
Mutants, control draw           16 of 20             16 of 20
Untrained run, simulated        269 us               656 us
Untrained run, CPU              2.2 s                5.4 s
All runs, CPU                   77.1 s and 79.2 s    84.4 s
==============================  ===================  ===================

Both arms of the new select are reached, and the list of lines and branches not reached is the
same in both. Both mutant draws hold the same 52 mutants with the same verdicts. For 14 of them
another run is named as the one that caught it: errors or macstop instead of untrained for 13, and
truncation instead of overload for one. The untrained run now ends later, which is the likely
cause. The base draw gives 26 of 30 where r19 recorded 27 of 30. We did not look into that
difference.

The CPU figures are sign-off's sum over the runs (``rtl_simulation_s``), taken while other jobs
kept the machine's load average between 4 and 8. The release 1.1 sources were already far over
the 40 s that sign-off asks of all runs together. The replays add about 3 s, most of it in writing
the 64 staging bytes one transfer at a time and in the fetches over SPI. The copy with the release
1.1 RTL took 80.9 s.

The model's own tests pass on the patched copy (23 passed, 0 failed). The same tests with the
release 1.1 model fail twice, on the round trip of a count of 255 and on the new test that steps a
count from 253. ``python3 model/gen_cases.py --out DIR`` on the patched copy wrote files equal to
``tests/cases`` (``diff -r``).

Not run or not checked
----------------------

- Gate-level simulation, synthesis, equivalence and layout of the ECO. The configuration names
  ``build/eco/synth`` and ``build/eco/pnr``, and nothing builds them yet.
- A count carried from a write-back to a later burst whose seed was read before it. In the replay
  from 0xFE the second burst takes 0xFF this way, but it does not train, so no write-back shows the
  carried value. The third burst reads its count from the macro.
- The count that a write-back with no matching record would write. That default is 0xFF, so the
  patched RTL writes 0xFF where release 1.1 wrote 0x00. Coverage shows that no run starts a
  write-back without a matching record.
- The Specification (section Tap store) and the Interface specification (section Profiles and
  staging) still say that the count wraps.
- Counters other than UNTRAINED and the seed latency during the replays.
- The lock check has two items on the ECO configuration, against three on the base one, because
  no locked limits file carries its name.
