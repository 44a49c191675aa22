Release run 1.4
===============

Release 1.4 is the 122.88 MHz grade of release 1.3. Each release run was ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh checkout placed beside the locked limits, bench and cases, with
an empty ``build/``, followed by ``make grade-bench`` in the same checkout.

First run
---------

The first run, on commit 01f693a (04:25 to 05:53 by the machine's clock), built a layout whose
final DEF has the same sha256 as the candidate of r30, and sign-off failed three checks::

    FAIL  power        5 of 6 items passed, 1565 s
            fail period/core_clk: the workload test=workload runs core_clk at 8.696 ns, and the mode
            func signs it off at 8.138 ns; pass the bench that period in power.workload
    ERROR ir           0 of 1 items passed, 1565 s
    FAIL  mutants      1 of 2 items passed, 3527 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    SIGNOFF FAIL hornsea_ubr (not signed off): 26 passed; failed: mutants, power, ir

Every other check passed, and so did every own check: scan shift (14,900 bits over 8 chains),
capture (640 read-register bits) and gated capture (415 gates, 10,729 registers), the reset check,
memory paths 0.687 ns in func and bist, the final floorplan and spare rules, the views' read-back,
and the generated pad list, bond diagram and scan chain table equal to the committed ones.

* Power is taken from the bench's workload run, which sign-off runs at design.json's period of
  8.696 ns, while func is now signed off at 8.138 ns. The configuration now names the workload run
  at 8.138 ns for power (60ac4aa). A partial run on the same layout gave 39.06 mW and an IR drop of
  0.398%.
* The bypass mux added a module, so the mutant draw moved (30 over all modules). The survivors in
  that draw were mutants 2, 7, 14, 19 and 29; 23 was set aside by rule. Mutant 29 (the start of a
  burst on channel 1 no longer updates ``trunc_current``) is caught by a new generated case, a frame
  that cuts a burst on channels 0 and 1 followed by two trained bursts, played by the overload run
  as an extra bench (``tests/cases/more``, 401a48d). Mutant 14 is the read-register bypass of tap
  store 2 B, seen only in test mode. A second extra bench, ``tb/hornsea_ubr_test_mode_tb.sv``
  (3958aae), runs two BIST sessions from SPI after reset with no functional traffic, so every bypass
  is 0, and in the second raises ``test_mode`` across one core edge of the last March element,
  where the expected data is 0. The cancelled read leaves the macro's output at its previous 0, and
  every read register takes its bypass of 0, so no fail bit is set, while the mutant sets
  BIST_FAIL1 bit 1 (tap store 2 B). Before the switch the sample and MAC clocks are stopped low
  and ``test_mode`` changes only while ``core_clk`` is low, so the test clock muxes switch between
  two low inputs. The Interface specification calls ``test_mode`` static, and this bench leaves
  that on purpose. A partial run (``--only lock,design,bench,coverage,mutants``) gave 27 of 30 with
  mutant 23 set aside, and 17 of 20 in control logic. Sign-off counts extra benches in its
  mutants check but not at a ``--release`` run, where the locked bench alone gives 25 of 30.

Release run
-----------

The release run was made on commit 3958aae in a fresh checkout with an empty ``build/`` on a machine
that ran nothing else (14:18 to 15:00 by the machine's clock). An earlier whole run of the same
commit had passed as well, but its build and log were lost with the machine before its figures
were read, so the run was repeated, and the figures here are the repeat's. Its layout picture is the
same file as the first run's. Sign-off::

    PASS  coverage     3 of 3 items passed, 255 s
    PASS  slack        63 of 63 items passed, 403 s
    PASS  power        6 of 6 items passed, 749 s
            total: 39.06 mW on the run test=workload +period_ns=8.138, mode func, corner typ_1p20V_25C
    PASS  ir           2 of 2 items passed, 1221 s
    PASS  rtl          7 of 7 items passed, 1689 s
            note: not a full proof: 419 of 46626 compare points rest on 20000 random cycles (...)
    PASS  mutants      2 of 2 items passed, 1783 s
            all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
            control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
    PASS  lvs          25 of 25 items passed, 1854 s
    SIGNOFF PASS hornsea_ubr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks in the same make::

    scan shift passed: 14900 bits over 8 chains in 3708 cycles
    scan capture passed: 640 read-register bits compared over 12 macros, all equal to their bypass (314 ones)
    scan gated capture passed: 415 clock gates (354 low, 61 high), 10729 registers judged (...)
    reset check passed: 6 control outputs known for 400 core cycles
    memory paths func: 12 macros, worst setup slack 0.687 ns, 0 failures
    memory paths bist: 12 macros, worst setup slack 0.687 ns, 0 failures
    utilization 53.93% of a 2419.20 um core (target 52.0% +- 2.0)
    scan chains: [1845, 1846, 1845, 1846, 1845, 1846, 1845, 1846] flops, spread 0.05%
    floorplan check passed
    views: flow GDS sha256 b161e6bf... same

The pad list, bond diagram and scan chain table were written again and equal the committed ones, and
``runs/signoff.csv`` is the run's record.

=============================  ============================  ==========================
Figure                         Release 1.3 (r28, 8.696 ns)   Release 1.4 (r32, 8.138 ns)
=============================  ============================  ==========================
Setup / hold                   +0.126 / +0.099 ns            +0.433 / +0.110 ns
Memory-path margin             0.995 ns                      0.687 ns
Workload power (clock)         35.9 (13.0) mW at 115 MHz     39.06 (14.74) mW at 122.88 MHz
IR drop VDD / VSS              0.38% / 0.27%                 0.40% / 0.30%
Cell area                      1,748,450 um²                 1,757,323 um²
Coverage lines / branches      97.6% / 96.7%                 97.8% / 97.0%
Mutants, control               27/30, 17/20                  27/30 (25/30 locked bench), 17/20
Random-cycle compare points    421 of 46,636                 419 of 46,626
GR overflow first / last       3 / 6                         32 / 33
=============================  ============================  ==========================

The mutant survivors are 2, 7 and 19, and 92, 96 and 104 in control logic; 23 was set aside by rule
and redrawn. Without the two extra bench runs, mutants 14 and 29 survive as well (first run), so the
locked bench alone gives 83.3%, under the 85% bar that a ``--release`` run applies. That row and the
overflow row stand in ``signoff/pending``.

``make grade-bench`` in the same checkout took 38 s and failed, as r31 found::

    rtl bist FAIL, rtl resets FAIL, rtl profiles FAIL, rtl overload FAIL, rtl keep FAIL
    rtl workload, strobes, errors, macstop, untrained, spi, truncation pass
    netlist bist FAIL
    symbol_cycles           24.00  rtl workload         line rate 24.00 cycles a symbol
    seed_latency_cycles         7  (every run that reports it)  at most 13
    bist_cycles              5133  rtl bist, netlist bist       at most 6000
    e5_window_pairs             0  probes profiles      reported, the probe module asks for 4
    grade-bench FAIL: rtl bist, rtl resets, rtl profiles, rtl overload, rtl keep, netlist bist, probes profiles

The BIST session counts 5,133 cycles in both the RTL and netlist runs even though the bench then fails
them on its own soft-reset lead (r31).
