Equivalence without don't-care
==============================

The equivalence step proved the synthesized netlist against a reference of the RTL with every
unknown value of the reference taken as don't-care, because the reference held x. An x taken that
way matches any value of the netlist, so the proof said nothing about those bits. We listed every
source of an unknown in the RTL, defined the one that reached a register, and now run the proof with
the reference's unknowns free: the netlist must agree whatever value they hold. The checker's own
lines for every run below are kept with the tool notes (Tools, section Equivalence).

Sources of unknowns
-------------------

We read every RTL file for explicit x, incomplete case statements, variable indexes, registers
without reset and memories, and took the reference's own list of open values. The reference had x in
two forms only: the default input of 24 parallel multiplexers and 156 variable-index selects. A
script over the reference bounded every index and listed each multiplexer's consumer, which we read
(the script is not kept in the repository). A four-state run of the bench then showed where unknowns
sit in the simulated design.

.. list-table::
   :header-rows: 1
   :widths: 22 38 20 20

   * - Where
     - What
     - Reaches a register or a port
     - Done
   * - All RTL files
     - Explicit ``'x`` assignments.
     - None in the source.
     - Nothing.
   * - ``ubr_spi``, ``ubr_regs``, ``ubr_bist_ctrl``, ``ubr_eq_control``, ``ubr_tap_store``
     - ``if``/``else if`` chains and ``case`` statements whose other branches keep the register. Every
       ``case`` has a ``default``, but the reference builds 24 parallel multiplexers with an x default
       for the request and address registers of the SPI, ``spi_ack``, the BIST controller's
       ``element``, ``address``, ``second_op``, ``wait_count`` and ``cycles``, ``outstanding`` and
       ``in_flight`` of each channel, ``wb_busy``, ``wb_beat``, ``write_a`` and ``write_b``.
     - No. Each feeds a multiplexer that passes it on only while one of its branches is selected and
       otherwise keeps the register (``in_flight`` takes 0 at a burst start).
     - Left, proved with the unknown free.
   * - Array and part selects
     - 156 selects with a variable index, x past the end.
     - No. Every index stays in range: 1- and 2-bit indexes into 2 and 4 entries, and the tap file's
       write-back words at ``{wb_index, 0} + 4`` and ``{wb_index, 1} + 4``, at most entries 10 and 11
       of 12.
     - Left, proved with the unknown free.
   * - ``ubr_async_fifo``, descriptor FIFO (4 words of 56 bits)
     - Storage without reset, read out in every cycle.
     - Yes. The scheduler loaded ``desc_data`` from the read word in every cycle. A four-state run of
       the workload bench had it unknown in 58,694 of 159,671 core cycles, never with ``desc_held``.
     - Defined. ``desc_data`` loads only while ``desc_valid`` is high.
   * - ``ubr_async_fifo``, sample FIFO (16 x 13) and symbol FIFO (16 x 19)
     - Storage without reset. The read word is unknown while the FIFO is empty.
     - No. Every register that takes the word (interpolator input, frame counters, symbol output
       registers) loads only while the FIFO holds a word.
     - Left.
   * - Twelve SRAM macros
     - Contents are undefined after power-up (Interface specification, section Profiles and staging).
       The simulation model's output is unknown until the first read and for a word never written.
     - A register only. The read register at the macro pins takes the output in every cycle
       (Hornsea-UBR specification, section Memory read registers). Every reader waits for its valid
       flag, and the burst-buffer read data was never unknown while ``bb_rd_valid`` was high.
     - Left. The checker compares the macros at their pins, so their outputs are the same free inputs
       in both designs and never an unknown of the reference.
   * - ``ubr_regs``, ``ubr_scheduler``
     - Writes with a variable index (preamble bytes, queue refill).
     - No. Each index stays in range under its guard, and a write past the end would be dropped
       without an unknown.
     - Nothing.
   * - Kit cell models
     - Supply pins of the pad models and the timing-check flags of the clock gates and macros are
       unknown in simulation.
     - No, they are no design nets.
     - Nothing.
   * - All RTL files
     - Undriven nets, three-state drivers.
     - None. The reference reported no undriven net and no z.
     - Nothing.

After the change, a 300 us window of the workload bench was dumped and every signal scanned for
unknowns after the first 5 us. What remains unknown is the FIFO read words that no register takes,
the macro outputs, the read registers and the selects that pass them on (``bb_rd_data``,
``stage_data``, ``fetch_a``, ``fetch_b``), and the kit model nets above. No port was unknown. The
monitor and the scan were one-off runs and are not in the repository.

Equivalence
-----------

=================================  ===================  ================================  ======
RTL                                Unknowns             Result                            Time
=================================  ===================  ================================  ======
As frozen                          don't-care           equivalent, exit 0                37 s
As frozen                          free (job by hand)   equivalent, exit 0                33 s
With ``desc_data`` defined         free                 equivalent, exit 0                32 s
Register map reads ``8'hxx``       don't-care           equivalent, exit 0                34 s
Register map reads ``8'hxx``       free                 no answer, exit 2, reason names   471 s
                                                        an unknown of the reference
=================================  ===================  ================================  ======

Each run proved a synthesized netlist (``make equivalence EQ_NETLIST=build/synth/hornsea_ubr.v``),
in the first two rows that of the frozen RTL and in the others that of the RTL with ``desc_data``
defined. The last two rows are the check failing on a bad input: a copy of the RTL whose register
map read back ``8'hxx`` at unmapped addresses, against the netlist of the real RTL, which reads back
0. With unknowns as don't-care the old job passed it. With unknowns free the proof ends without an
answer, which the job fails like a difference. The job no longer uses don't-care anywhere, and
prints each open value that the reference reports.

Synthesis
---------

The change adds a hold to the 56 bits of ``desc_data``. Synthesis then maps the rest of the design
differently (a comment-only edit of the same file gave the same netlist as before, so the spread
follows from the logic change), and most of the added cells sit in units that the change does not
touch. Both runs used 4 threads (``make synth SYNTH_THREADS=4``) instead of the flow's 8, and at 4
threads the frozen RTL gives the same 86,316 cells as before.

=========================================  ============  ============
Synthesis                                  Before        After
=========================================  ============  ============
Cells                                      86,316        87,422
Registers                                  15,560        15,560
Area (um²)                                 3,861,214     3,872,355
Scheduler cells                            5,801         5,970
Lanes, core glue, interpolator cells       41,617        42,318
Estimated core_clk WNS, ideal clocks       -2.05 ns      -2.27 ns
Estimated core_clk TNS, ideal clocks       -2,007 ns     -1,300 ns
Estimated WNS with clock trees             -0.62 ns      -0.70 ns
=========================================  ============  ============

The worst path stays inside a lane, from ``mu_held`` to ``partial_q`` (the tap update) before and
from ``right_i`` to ``qi_low`` (a half product) after. A form that cleared ``desc_data`` to 0
instead of holding it gave 87,444 cells and -2.44 ns, so the hold was kept.

Bench
-----

``signoff run signoff/hornsea_ubr.toml -j 4 --only lock,design,bench`` passed lock (2 of 2), design
(14 of 14) and bench (17 of 17) with the figures of the signed-off build: 22.49 core cycles a
symbol, seed latency 8 cycles and 5,133 BIST cycles.

``--only coverage,mutants`` then passed coverage (3 of 3) and mutants with 26 of 30 and 14 of 20
caught, as on the signed-off build. The four survivors of the full draw are the four listed in the
record "Memory paths, the slew ECO stage and RTL freeze". No drawn mutant touched ``desc_data``.

Not run
-------

- The sign-off rtl check ended with an error, because it reads the final layout
  (``build/pnr/6_final.def``), and no layout was built for this change.
- The equivalence of the placed netlist against the synthesized one, gate-level simulation and every
  layout check were not run. The layout must be rebuilt from the new netlist,
  and its timing is known only from the synthesis estimate above.
