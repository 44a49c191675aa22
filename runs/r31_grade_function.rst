Function at the 122.88 MHz grade
================================

``make grade-bench`` runs the twelve runs of the sign-off bench on the RTL with
``+period_ns=8.138``, the bist run on the final netlist at the same period, and the profiles run a
second time with the probe module bound for the E5 pair count (Makefile, section SPEED GRADE;
``scripts/grade_bench.py`` judges the logs). It fails on any failed run, a missing figure, seed
latency over 13 cycles or a BIST session over 6,000 cycles. It was seen to fail on a missing
netlist, on logs with ``BENCH PASS`` removed, a BIST count set to 6,100, the E5 figure removed, a
truncated status file and a log of the wrong period. At 8.696 ns every run passes (60 s).

Result at 8.138 ns
------------------

On the RTL of release 1.4 and the netlist of its grade layout (93 s, three simulations at once):

====================  =======  ==============================================================
Run                   Verdict  Bench's line
====================  =======  ==============================================================
workload              pass     symbol_cycles 24.00 (line rate 24.00), seed latency 7
strobes               pass     seed latency 7
bist                  FAIL     soft reset trials do not span the commit: 4 held, first done at
                               offset 2
resets                FAIL     watchdog: run resets still going after 5000 us
errors                pass
profiles              FAIL     no sample_clk edge lies at the first trial's offset from core_clk
macstop               pass
overload              FAIL     no overrun happened under overload
untrained             pass
spi                   pass
truncation            pass
keep                  FAIL     no sample_clk edge lies at the first trial's offset from core_clk
bist, final netlist   FAIL     as the RTL bist run; bist_cycles 5,133 on both
profiles with probes  FAIL     the bench fails first, so the E5 count (0) is not a count
====================  =======  ==============================================================

Seed latency is 7 cycles in every run that reports it, and the BIST session 5,133 cycles on the
RTL and on the netlist. The workload runs at 24.00 cycles a symbol, the line rate at the grade.

Why six runs fail
-----------------

The bench and its cases are locked as release 1.3 has them, and sign-off runs them at 8.696 ns,
where all twelve pass. We traced each failure at 8.138 ns with observer modules bound into the
bench and with copies of the bench, changed as the table says, kept outside the repository. No
failure is a fault of the design.

.. list-table:: Causes of the failing runs at 8.138 ns
   :header-rows: 1
   :widths: 10 42 28 10 10

   * - Run
     - Cause
     - Copy that passes at 8.138 ns
     - 8.2 ns
     - 8.0 ns
   * - bist
     - The soft-reset sweep starts each SPI write a fixed 797.824 ns before its target cycle.
       At 8.138 ns the request meets commit cycle 1 one trial later, and the sweep had no spare
       trial even at 8.696 ns.
     - ``SOFT_LAST`` 5 to 6, or ``SOFT_LEAD`` one period later (RTL; the first also on the
       netlist)
     - pass
     - fail
   * - resets
     - ``reset_pulse`` waits for a MAC clock fall with no core edge within 0.5 ns. With
       ``mac_clk`` exactly three core periods, a core edge lies 34.5 ps before every fall, so
       the wait never ends.
     - a 1.5 ns pulse
     - pass
     - pass
   * - profiles
     - The counts case asks for a sample edge 5.268 ns after a core edge. On the 8.138 ns grid
       every phase is an odd number of picoseconds.
     - phase 5.269 ns and a longer search; the bench passes with 0 E5 pairs
     - pass
     - fail
   * - keep
     - The phase search stops after 2,500 sample edges, sized for the 8.696 ns recurrence
       (8,138 edges here). With a longer search the fixed commit lead lands three cycles later,
       and the keep check fails at offset -1.
     - a longer search and the commit lead three periods earlier
     - fail
     - fail
   * - overload
     - At 24 cycles a symbol four channels training at once no longer fall behind, so no strobe
       finds the seed bank full and nothing overruns (ring fill 5 to 6 samples against 197 at
       8.696 ns).
     - none: the case underloads the lanes near 24 cycles
     - fail
     - fail

In the bist copy every trial was correct: the commit was whole, and soft reset took effect 5, 4, 3
and 2 cycles after requests in commit cycles 1 to 4, as the register file waits for the tap store.
In the keep copy the probe lines equal those at 8.696 ns. Overload is the design doing what the
specification's lane budget says at the grade, and the other four are the bench's own timing,
tuned to 8.696 ns. The runs stay in and fail at the grade, and the README lists them.

E5 window at the grade
----------------------

At 8.696 ns ``make bench-probes`` places the counts case's four E5 pairs in their window, on the
release 1.3 RTL and on the release 1.4 RTL alike. At 8.138 ns the counts case does not run as
placed. With the phase moved in the copy above, it ran and left 0 pairs in the window (offsets -4
and -5). No run exercises the stale-count hazard of row E5 at the grade. The cases cannot be placed
again while they are locked.

Not run
-------

The netlist bist run at 8.2 and 8.0 ns, periods between 8.2 and 8.696 ns for overload, and the
keep trials whose commit would start 2 to 5 cycles before the move.
