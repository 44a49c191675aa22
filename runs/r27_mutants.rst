Mutant results of releases 1.1 to 1.3
=====================================

Release 1.1's run r19 caught 27 of 30 mutants in the full draw, and release 1.2's base run r23
caught 26 of 30 on the same RTL and bench. Both met the bar of 26. We compared the mutant tables
(``mutants/mutants.csv``) of two sign-off runs on the release 1.3 commit a37feda: the release run
r28 (eight jobs) and a CI run in another clean checkout at the same time (four jobs, nice 19).
Six further mutant runs on the release 1.1 sources at four jobs, each with its own output folder,
all caught 26 of 30 and 16 of 20.

The draw repeats
----------------

Both 1.3 runs drew the same 30 and 20 mutants, with the same places and changes. Their verdicts
differ in one mutant of the full draw:

===========  =========================================================  ==========  ==========
Mutant       Change                                                     r28         CI run
===========  =========================================================  ==========  ==========
21 (all)     ``rtl/ubr_bist_ctrl.sv:145``, bit 0 of the state constant  set aside   survived
             in ``ENTER, DRAIN``, in the BIST controller's command
31 (all)     drawn in place of 21, ``rtl/ubr_farrow.sv:709``            caught      not drawn
93, 100      control draw                                               hung        caught
===========  =========================================================  ==========  ==========

A hung run counts as caught, so 93 and 100 change nothing. Mutant 21 is what moves the first
figure: where sign-off's analysis finishes, it sets 21 aside by rule (it changes only the macros'
pins while they are idle, or scan mode) and draws another mutant, which the bench catches (27 of
30). Where the analysis does not finish within its time, 21 stays a survivor (26 of 30). Sign-off's
help says that this analysis may not finish on a large design. The release 1.1 reruns at four jobs
gave 26 every time, and r19 gave 27, so r19 and r23 differ in the same way. The cause is the time
that sign-off's own analysis gets on a loaded machine, not the project's bench, which passed
every run with no mutant in.

What is pinned
--------------

The draw itself repeats exactly, since it comes from the RTL's text. The project pins what it can
of the verdicts: ``make test`` and ``make signoff`` run sign-off with eight jobs
(``SIGNOFF_CORES``), and the release run ran alone but for the CI run named above. The analysis
time limit is the command's, and the project does not change it. Both outcomes meet both bars.

Survivors
---------

=============================================  ============================================================
Survivor (1.3)                                 Reason
=============================================  ============================================================
7 (all), tap store, ``next_done_valid_bit``    a profile-record condition that the record bank's clock gate
                                               repeats, so the register loads only when it holds (r18)
17 (all), burst buffer ``read_valid`` never    a lost reset of a flag that is written before any use (r12)
reset
21 (all), BIST controller's command in         set aside by sign-off's rule when its analysis finishes, as a
``ENTER, DRAIN``                               change of the macros' pins while idle or of scan mode only;
                                               no bench run catches it
23 (all), tap store A of channel 1, bypass     a test-mode bypass bit of a read register, seen only in scan
bit 60                                         capture; the netlist scan check compares every bypass bit
                                               (r13)
92, 96 (control), write-back record matching   r03 held that the paths need a write-back inside the three
                                               cycles of a seed read on the same channel; the counts case
                                               now places four such write-backs and both survive it, so
                                               no reason is shown (open)
104 (control), equalizer beat counter bit 2    the bit changes only values that are never compared (r03)
=============================================  ============================================================

The control draw caught 17 of 20 against 16 in 1.2: mutant 90 (the write-back beat condition in
the tap store) is now caught by the counts case of the profiles run (r24).

A better test for survivor 23 was tried after the release: the bist run fetched every channel's
profile with ``test_mode`` high around the fetch, so that the read registers' bypass brings the
last write data into the staged words. On the RTL it caught 23 (28 of 30 and 17 of 20, with a
watchdog for each run that also turned the hung verdicts into failures). On the final netlist of
the release, sign-off's gate-level run of that bist run failed from every start::

    BENCH ERROR: sym_* not 0 without sym_valid: data 0x0090 tag 0 last 0

because with ``test_mode`` high the stitched chains drive ``sym_data[7:0]``, which the RTL ties low.
The test was not landed, and neither was the per-run watchdog, which was not run through the
gate-level check on its own. Survivor 23 keeps its reason.

Not checked
-----------

- The time limit of sign-off's analysis and the load at which it is missed were not measured.
- Survivors 92 and 96 have neither a new case nor a shown reason.

Later
-----

From release 1.4 the bench and its cases are locked as release 1.3 has them, so this change waits
until the bench is unlocked. The release 1.4 RTL moved the draw, and two extra benches that
sign-off counts outside a ``--release`` run catch the new draw's bypass mutant and a truncation
mutant (r32).
