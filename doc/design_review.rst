=========================
Hornsea-UBR design review
=========================

The plan was read against the requirements before any design work, by working concrete cases
through it and recomputing its budgets. Only faults that could be shown with a failing case were
kept. Rows R1 to R14 come from that first reading. Rows S1 to S5 come from a second reading of the
revised plan, again by reading alone with nothing run. Each case below held for the plan it was
found in, and the fix is part of the design as the specification now states it.

A covering item is a bench run, named by its test word, or a flow check. "Planned" means that
the run or check does not exist yet or has not been run on the design.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - The start-of-burst hold sat at the head of the shared 16-word sample FIFO. With two
       channels framed two words apart, the second hold ended at cycle 28 with about 18 words
       queued and no back-pressure, and that seed arrived 26 cycles after its frame.
     - The FIFO is read whenever it holds a word, into an 8-word skid buffer per channel, holds
       run side by side, and the strobe is the framed word leaving the FIFO.
     - strobes (four bursts framed within eight words, seed latency of each channel), passes
   * - R2
     - serious
     - Picking ``LANES`` by cell count chose three. A 96-symbol preamble then adds 916 cycles of
       lag, and back-to-back 96 + 64-symbol bursts on four channels overrun the ring in the fifth
       burst, which also broke the case for one seed bank.
     - ``LANES`` is set by throughput (four), the sustained condition is stated, and the outcome
       of overload is defined.
     - workload (back-to-back 96 + 16-symbol bursts), overload, both pass
   * - R3
     - serious
     - Descriptors paired with bursts by order alone. One full queue blocked the shared
       descriptor FIFO for all channels, and ``desc_ready`` stayed high through soft reset.
     - A descriptor for a full queue is dropped and counted, a frame with no descriptor
       discards its burst, untrained bursts are not written back, ``desc_ready`` is low in any
       reset, and SPI can flush a queue.
     - errors, resets, untrained, all pass
   * - R4
     - serious
     - Reset synchronizers and the soft-reset bit were on the scan chains with no bypass. A 0
       shifted into a synchronizer's last stage reset its domain in mid-shift.
     - In test mode all resets come from ``rst_n`` through a mux in the reset wrapper, and soft
       reset is gated off.
     - scan shift simulation through all eight chains of the placed and routed netlists, passes
   * - R5
     - serious
     - The SPI reset synchronizer needed SCK edges, which come only inside a transfer, so the
       first two bits after each reset were lost. A read left no time for the handshake between
       its address and its data.
     - The SPI logic resets asynchronously from ``rst_n`` or ``spi_cs_n`` high and leaves reset
       at the fall of ``spi_cs_n``. Reads carry a turnaround byte.
     - resets (first access after each reset), spi, both pass
   * - R6
     - serious
     - The cubic interpolator needs samples on both sides of each output and the equalizer a
       tail after each symbol. Dropping the words outside the framed span left the last symbols
       of each burst without input.
     - The interpolator keeps each channel's last three samples, a burst's input runs past its
       end by the tail, and overlapping words feed both bursts.
     - workload (no gap between bursts), strobes (several timing offsets), both pass
   * - R7
     - serious
     - With the equalizer lagging, the host rewrote a profile for a new modem. The next burst on
       it kept the old modem's adapted taps, and the late write-back then overwrote the new
       seed.
     - Profiles are written through a staging buffer committed in one 4-cycle slot. A commit to
       a profile in flight cancels its write-back and the keep rule.
     - profiles (commit during a burst on that profile), passes
   * - R8
     - serious
     - One fixed 96-symbol preamble cannot train burst types whose preambles start at different
       points of the DOCSIS preamble superstring.
     - A 192-symbol QPSK superstring in registers, with offset and length in each descriptor.
       Longer superstrings are not supported.
     - strobes (two preamble offsets), workload (four offsets), both pass
   * - R9
     - serious
     - A tap-store row with its A-B gap was 1,629 um wide, not 1,569 um, and the south rows left
       1 um for halos beside the west strip and the keep-out.
     - Rows of 1,719 um with 150 um gaps, the south pair ending 40 um west of the keep-out and
       150 um above the south edge. The gaps were later widened (D5).
     - floorplan check script on the placed chip, passes
   * - R10
     - serious
     - No wire can cross a macro row north-south, and the 430 wires of each band had a 60 um gap
       of about 150 usable tracks.
     - 150 um gaps in the inner rows as vertical channels, with the side channels, and the wire
       count of a band stated.
     - global-route congestion map; the 150 um gaps overflowed at their mouths (D5)
   * - R11
     - minor
     - Utilization was taken over the core less the keep-out, while sign-off measures it over the
       whole core (51.3% against 52% for the same design).
     - Utilization is taken as sign-off measures it.
     - floorplan check script on the placed chip, passes
   * - R12
     - minor
     - A mode-0 master launches MOSI on the falling edge. Timing it from the rising edge gave a
       30 ns window instead of about 3.5 ns.
     - MOSI and ``spi_cs_n`` are timed from the falling edge.
     - sign-off timing in func (sdc and constrained checks pass on the routed chip)
   * - R13
     - minor
     - With ``mac_clk`` stopped the core went on writing the symbol FIFO and its pointers lapped.
     - Full is checked on the write side, and the rest of the burst is dropped and counted.
     - macstop, passes
   * - R14
     - minor
     - A 256-word collar using address bits [7:0] re-read cells that the 512-word sweep had
       already written and reported a false fail.
     - The 256-word collars hold ``A_BIST_MEN`` low while address bit 8 is set.
     - bist passes on the RTL; the netlist session is the sign-off gate simulation of the bist
       run
   * - S1
     - serious
     - One descriptor dropped at a full queue paired each later burst of its channel with the
       next modem's descriptor, and nothing restored the pairing. A late descriptor, a soft reset
       or a flush did the same.
     - Descriptors carry the frame's sequence number, all frames are counted per channel (also
       in soft reset and while disabled), overdue descriptors are discarded, and only the one
       burst is lost.
     - errors (overdue descriptor after a dropped one), passes
   * - S2
     - serious
     - Raising ``spi_cs_n`` right after the last falling SCK edge of a write cleared the request,
       address and data before the core had taken them, so the core could write cleared data or
       a wrong address.
     - ``spi_cs_n`` resets only the shift logic. The completed write and its request are held in
       registers that only ``rst_n`` resets until the core acknowledges.
     - spi (write ended by raising ``spi_cs_n`` at once), passes
   * - S3
     - serious
     - Capture (``test_mode`` = 1, ``scan_en`` = 0) was timed in no mode. A hold race between
       two domains' clock trees, or on a macro bypass path, would sign off clean and fail good
       parts on the tester.
     - The shift constraints leave ``scan_en`` without a case value, so shift and capture are
       both timed on ``scan_clk`` across all domains, with hold fixed at both corners.
     - sign-off timing in shift (sdc and constrained checks pass on the routed chip)
   * - S4
     - serious
     - Soft reset in the middle of a write-back or commit left a profile with new and old taps,
       or a mixed offset and gain, which later seeded a burst.
     - Soft reset waits for a tap-store write in progress to finish its four cycles, no new write
       starts while it is pending, and a pending commit runs after it.
     - An assertion in the register file fails any run in which a tap-store write is in progress
       while soft reset is active. No run aims soft reset at the four-cycle window from the pins,
       so the window is reached only by chance (listed as open).
   * - S5
     - serious
     - A burst cut by a full symbol FIFO, a buffer overrun or soft reset did not send
       ``sym_last``, so the MAC joined it to the next burst of that channel.
     - An open-burst flag per channel survives soft reset, and a cut burst is closed by one
       filler symbol (16'h8080 with ``sym_last``) before the channel's next burst.
     - macstop, resets (fillers seen), overload (no burst was cut there, only whole bursts lost)

Faults found by the design work
-------------------------------

These were found while the design was built and run, and were reviewed the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - serious
     - With one seed beat bus shared by the four channels, the fourth of four strobes one word
       apart took 14 cycles, and a write slot starting on that channel with the strobe added four.
     - One seed sequencer and beat bus per channel (the plan's bands already carry 128 seed bits
       per channel). The worst case is now 12 cycles.
     - strobes and workload (largest seed latency 8), passes
   * - D2
     - serious
     - After a reset the channel split paired words without knowing which word of a pair came
       first, so the history sample ahead of the first frame mixed two pairs. The adapted taps
       drifted by a few LSB and showed in soft symbols bursts later.
     - Pairs ahead of the first frame after a reset are dropped, and the history starts from
       zeros at that frame (Sample bus in the interface specification).
     - workload and profiles, bit-exact, pass
   * - D3
     - serious
     - Soft reset released ``soft_reset_pending`` as soon as it became active, two synchronizer
       cycles before the data-path reset reached the core, so a write-back could start and be
       cut.
     - ``soft_reset_pending`` stays high for the whole soft reset.
     - assertion in the register file, in every run; no run aims at the window
   * - D4
     - serious
     - The plan's cell estimate (33,000) was too small by a factor of 2.6, so the core sized from
       it would not hold the design.
     - The specification takes the first synthesis (86,124 cells) and sizes the core from it.
     - run record First synthesis at full size
   * - D5
     - serious
     - The inner bank gaps carried 580 to 790 wires between each band and the centre against
       about 530 usable tracks in 150 um, and global routing overflowed at their mouths.
     - The inner gaps are 300 um, with soft blockages that keep logic out of their mouths.
     - global-route congestion map of the routing run
   * - D6
     - minor
     - Two RTL forms (locals inside reset flops, writes through a variable part select) read
       differently in the mutation flow's reading of the RTL, which then failed the bench with no
       mutant in.
     - The RTL avoids both forms.
     - sign-off mutation check, whose run with no mutant passes
   * - D7
     - minor
     - The scan stitcher put a lockup latch after the first stage of the ``desc_ready``
       synchronizer, so that stage fed two loads.
     - A first stage is followed in its chain by its own second stage, and feeds nothing else.
     - sign-off crossings check on the new placement, passes
   * - D8
     - serious
     - The burst buffer's write/read arbitration drove the macro's address through eight levels
       of logic after the equalizer's registers, and the memory-path check read 0.237 ns of
       setup slack into the macro against 0.5 ns. A read register of tap store A of channel 3
       sat about 500 um along its strip from its pin (0.442 ns out of the macro).
     - Each 256x32 wrapper registers address, control and write data, so a read returns one
       cycle later (three cycles after its grant). Registers that take a macro output or drive a
       macro input are placed at the pin's x after global placement.
     - bench (all runs, throughput 22.49 cycles a symbol, which leaves 0.01 cycles to the
       limit); memory-path check on the final layout. A review of the change, working read
       after write, ring release, the read counters, resets, the BIST handover and test mode
       case by case, showed no fault.
   * - D9
     - serious
     - A profile commit that completed in the last cycle of a burst on that profile was not seen
       by the end-of-burst update, which set the keep permission again. The next burst on that
       profile kept the adapted taps, although the tap store had cancelled their write-back and
       the host had just written a new seed.
     - A commit in the burst's last cycle counts as a commit during the burst: the burst is not
       written back and its taps are not kept.
     - bench run keep, which commits the profile at each cycle from six before to six after a
       burst's end; sign-off mutation check (the mutant that never clears the keep permission is
       caught)
   * - D10
     - minor
     - The scheduler's descriptor register took the descriptor FIFO's read word in every cycle.
       The FIFO's storage has no reset, so the register held unknown bits until each word had
       been written once, and equivalence needed the RTL's unknowns taken as don't-care.
     - The register loads only while the FIFO word is valid.
     - equivalence with the RTL's unknowns free (runs/r11); bench

Release 1.1 changes
-------------------

The changes of release 1.1 (area and power recovery, runs/r17) were read in the same way,
independently of their design, from the requirements, the specification and the proposed change
alone. Each change was also simulated against the 1.0 RTL. Rows E1 to E7 are the result.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - none shown
     - Three real products for the lanes' complex product. Worked: both algebras (filter
       ``w*x``, update ``e*conj(x)``), the widths with every input at -32768 or 32767 (a sum of
       -65536 and a difference of 65535 fit 17 bits, the largest product 2^31 fits 33 bits,
       the largest result 2,147,450,880 wraps exactly at 33 bits), and the alignment of the old
       tap and of the first and update flags. A lane alone ran 400,004 cycles against the 1.0
       lane with every extreme vector, with identical outputs in every cycle.
     - none needed
     - bench (workload cycle for cycle as 1.0, 22.49); equivalence of the netlist to the RTL
   * - E2
     - serious
     - Dropping the seed beat registers gave the interpolator each burst's offset word one cycle
       earlier, and the workload run took 22.51 cycles a symbol against 22.5. The first burst
       ends were unchanged, the last ones came 9 to 11 cycles later.
     - The interpolator keeps its 1.0 timing: its seed valid and beat index are delayed by one
       cycle and its offset word is registered (124 flops), so 388 flops go instead of 512.
     - bench workload (22.49)
   * - E3
     - minor
     - The proposal for the seed beat registers named the tap file and the profile record as
       their readers and missed the interpolator's offset word.
     - The interpolator is listed and keeps its timing (E2).
     - bench workload
   * - E4
     - minor
     - The seed-latency table gave 9 cycles without contention and 12 with a write slot in the
       way, while the RTL and the bench gave 8.
     - The table is rewritten from the RTL with the strobe in cycle 0 (Seed-latency budget).
     - bench strobes and workload (largest seed latency)
   * - E5
     - minor
     - In 1.0, with bursts N and N+1 on the same profile and N's write-back requested one to
       three cycles after N+1's seed read started, the write-back slot started the cycle before
       the status beat arrived and the beat's stale count overwrote the carried count. After
       both write-backs the burst count read 6 instead of 7. Without the seed beat registers the
       beat arrives in the slot's first cycle and the count reads 7.
     - Fixed by the timing of the change in E2. The count is status only.
     - bench profiles, counts case (from release 1.3, runs/r24): fails on the 1.0 RTL; the
       bench probes hold its four pairs in the window (G6), on the release 1.4 RTL too at
       8.696 ns. At the 122.88 MHz grade the counts case does not run as placed, and moved in a
       copy of the bench it leaves none of the four pairs in the window (runs/r31), so nothing
       exercises this case at the grade
   * - E6
     - minor
     - Clock gating: registers written in the same block as gated ones must stay ungated where
       they are pulses or cleared every cycle (FLUSH bits, staging write and profile-go pulses,
       BIST start, burst done, the macros' enables). Gated by their write enable, FLUSH = 0x01
       would keep channel 0's queue flushing.
     - Pulse and self-clearing registers keep their enables. The record tables, queues and slot
       tables that load every cycle in the RTL get an enable derived from the branches that
       changed them.
     - bench spi, errors (flush) and all runs; equivalence of the netlist to the RTL
   * - E7
     - minor
     - Every clock gate's test enable is ``test_mode``, so scan capture clocks every flop and
       cannot observe the gates' functional enables.
     - Releases 1.1 and 1.2 kept the 1.0 scheme. From release 1.3 every gate's test enable is
       ``scan_en`` (G1 to G4).
     - ``make scan-check``, gated capture case (runs/r24)

Release 1.2 spare cells and first ECO
-------------------------------------

The spare-cell plan, the saturating write-back count and its first mapping onto spares were read
independently of their design, from the requirements, the specification, the RTL and the plan
alone. Cases were worked on the RTL and on three netlists: the synthesized netlist of the 1.1 RTL,
the routed base layout of the first spare placement (clusters fixed before global placement) and
a later placement with the clusters placed after it. The planned mapping was applied to each
netlist by a script outside the repository, and every register input was compared by biased
random simulation (32,768 vectors or more) against a synthesis of the patched RTL. The routed base
layout was timed with its extracted parasitics outside the flow. Rows F1 to F10 are the result.
The mapping of the release (``eco/eco1.tcl``) was written after F1 and F2, and its own runs are in
r22.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - serious
     - The mapping assumes that each count bit has one net R_i behind one inverter. In the routed
       base layout bit 7 of ``status_count`` is on five nets. The plan takes R_7 as the input of the
       inverter in front of ``slot_status[9]`` (``net13191``), so 10 loads of ``_04547_`` and
       ``_04548_`` in the record and done count logic are never masked. Bit 6 misses six loads the
       same way. A write-back at count 0xFF on channel 2 then carries 0x3F instead of 0xFF into the
       next burst of that profile, and that burst writes back 0x40. Taken literally, the plan also
       moves the load of R_0 that computes R_1 (``_09366_``), which closes a loop from ``nall``
       through the new AND gate and ``_09366_`` back to ``nall``. The structure changes with every
       build. In the synthesized netlist bits 0 and 6 miss 13 loads. In the later placement,
       ``slot_status[7]`` is driven by a buffer, so R_5 has the wrong polarity, a count of 0x20
       reads 0xDF and 0xFF never saturates.
     - The ECO script traces each bit from its register to the gate that computes it on the
       database that it edits, and takes the whole buffer and inverter tree behind that gate. Loads
       inside the increment's own logic keep the old value, and every other load takes a mask, on
       the gate's output or, where the tree feeds the increment, on each net of the tree (r22).
     - random simulation of the register inputs, outside the repository (the planned form differs on
       16 inputs of the routed layout, the corrected form on none); equivalence of the ECO layout to
       the patched RTL (r22) and sign-off equiv and rtl on it (r23)
   * - F2
     - serious
     - On the routed base layout the worst setup slack through the count nets is +1.13 ns (slow
       corner, ``wb_channel`` through the match mux and the increment to ``record_count[0][1][7]``).
       The count logic lies within x 1,113 to 1,232 um and y 1,244 to 1,569 um. The nearest clusters
       are 151 um and 176 um away, on opposite sides, and eight masks need both, because a cluster
       has four AND-capable spares. The NAND tree reads the increment's outputs, which come last
       (8.49 ns on that path), and adds three levels and the mask. Timed with lumped wire loads
       (0.2 fF/um on 1.2 times each net's bounding box), the corrected patch gives a worst slack of
       -2.78 ns (-2.31 ns at ``slot_status``), and -1.36 ns at 0.12 fF/um. With all 17 gates in the
       nearest cluster, which cannot hold them, it still gives -0.81 ns (-0.17 ns at 0.12 fF/um).
       Hold is unchanged, since the patch only adds delay.
     - The wrap is detected from the bits of ``match_count`` ahead of the increment's carries, found
       by simulating the base netlist, with bits 0 and 1 read from the count's own nets so that no
       weak carry driver takes a long wire. The tree stands in one cluster and the strong spare
       buffer drives the inverted wrap. The top bit becomes one NOR2 of ``match_count[7]`` and its
       carry, and each mask stands near its loads. The flow reads +0.021 ns of setup slack on the
       ECO layout, so no margin is left (r22).
     - timing of the routed base layout with the patch added, outside the repository; the flow's
       timing of the ECO layout (r22, worst setup +0.021 ns) and sign-off slack (r23)
   * - F3
     - none
     - A write-back with no matching record. Every accepted strobe makes a record. The next burst on
       the channel cannot start before the write-back ends, and no strobe is accepted while the seed
       bank is full, so the finished burst's record is in the done slot from the first cycle of
       ``wb_valid`` until its write-back starts. Soft reset clears both sides with the same
       ``dp_rst_n``, and BIST only delays the write-back. If it did happen, the host would read
       count 0xFF (0x00 in 1.1), adapted 1 and valid 1 whatever the seed held, and the write-back
       would not be discarded after a commit.
     - None needed, since the case cannot occur. The mapped function ``inc | {8{inc == 0}}`` equals
       the patched ``status_count`` for all 256 values of ``match_count``, the no-match default
       included.
     - a monitor in all 12 bench runs of the 1.1 RTL, outside the repository (73 write-backs, each
       matched its finished record, no record was overwritten)
   * - F4
     - none
     - Behaviour of the patched RTL. Two bursts in flight from 0xFE read back 0xFF, 0xFF, and a
       third seeded later reads 0xFF (1.1 gives 0xFF, 0x00, 0x01). 0xFD steps to 0xFE. Two bursts in
       flight from 0xFF read 0xFF, 0xFF. A commit of 0x10 during a burst from 0xFE leaves 0x10,
       because the cancelled write-back neither writes nor carries. An untrained burst leaves 0xFF.
       Fetch, soft reset and BIST do not use ``status_count``.
     - None needed.
     - a simulation of the tap store alone on the patched and the 1.1 RTL, outside the repository
   * - F5
     - minor
     - The planned bench checks read the profile back after each burst, so no two bursts on the
       profile are in flight together. The carry into a later burst at count 0xFF
       (``next_record_count``), which is where F1 fails, is then never reached. In the 12 runs of
       the 1.1 bench no write-back starts at 0xFF and none carries at 0xFF.
     - The profiles run also commits 0xFF, seeds a second burst on that profile before the first
       one's write-back, and reads back 0xFF after both. The netlist after the ECO is held to the
       RTL by equivalence, since the bench runs on the RTL only.
     - in release 1.2 only by the equivalence of the ECO layout to the patched RTL (r22, r23) and
       by the simulation of the tap store alone (F4); from release 1.3 by the bench profiles run,
       counts case, which fails on the 1.1 RTL and on a carry that wraps (runs/r24)
   * - F6
     - minor
     - The Interface specification, section Flops off the chains, says that no flop is left off the
       chains. The base layout holds 196 spare ``sg13g2_dfrbpq_1`` flops, none on a chain, and the
       generated chain table will count them as flops without scan. A register that an ECO makes
       from a spare flop cannot be scanned.
     - The section names the spare registers and states that an ECO register has no test access. The
       latter is listed as a test weakness.
     - the Interface specification (Flops off the chains) and the chain table, which counts the
       210 spare registers apart
   * - F7
     - minor
     - The floorplan check measures the reach to the nearest cell of a whole cluster. A cluster is
       81.6 um long with the registers at one end, so a needed kind can be up to about 80 um beyond
       the 200 um. The check passes on the routed base layout (farthest cell 193.8 um, a filler),
       and yet the count logic of F2 has no usable cluster in reach of its slack.
     - Not changed in release 1.2. From release 1.3 the check measures the reach of each kind, and
       the cluster carries double drives (G8, G9, runs/r25).
     - floorplan check on the routed base layout, run outside the repository
   * - F8
     - minor
     - The specification, section Spare cells, says that clusters stand inside the burst-buffer
       bands. In the routed base layout no cluster overlaps any of the 12 wrapper strips. Clusters
       027 to 029 and 030 to 032 are stacked at the bands' east ends (x 899.5 um), three within
       46 um of each other.
     - The specification now says that the bands' cells are reached from clusters at their ends.
     - floorplan check on the release layouts (r23)
   * - F9
     - none
     - Ties, fanout and the clock tree. 38 low inputs share five low ties (8, 8, 8, 8, 6) and the
       two reset pins one high tie. In the routed base layout all 2,450 spare cells are fixed, every
       spare register's clock pin is on its own cluster's low tie, and no spare is on a chain or on
       the clock tree.
     - None needed.
     - floorplan check on the routed base layout; netlist read outside the repository
   * - F10
     - none
     - The mix against likely changes. An inverted condition takes an inverter, a gated enable an
       AND2 into a clock gate's enable, and one more register bit a spare register with a MUX2 for
       its hold and a wire to its domain's gated clock and reset. A cluster holds these. Only an
       8-bit-wide change such as this ECO outgrows one cluster (four AND-capable spares), which is
       part of F2.
     - None needed beyond F2.
     - reading only

Release 1.3 changes
-------------------

Three changes of release 1.3 were read independently of their design, from the requirements, the
specification, the constraints, the sign-off configuration and the changes alone: the clock gates'
test enable on ``scan_en``, the bench cases for E5 and F5, and the spare cells in reach by kind.
Cases were worked on the RTL, on a placed netlist of the 1.3 RTL, on the routed layouts of release
1.2 and of the first spare placement of 1.3, and with mutants of the tap store in the bench. Rows G1
to G10 are the result. Each row's fix is in the release (runs/r24 to r26).

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - serious
     - Gates on ``scan_en``. On the 1.3 RTL placed and stitched by the flow, ``make scan-check``
       stopped in the chain tracer before its simulation (``415 clock gates do not take their test
       enable from test_mode``), because the tracer still required every gate's test enable to
       trace to ``test_mode``. ``make scan-map`` runs the same script, so the own checks of
       ``make signoff`` would fail on every 1.3 layout, while ``make ci`` runs neither.
     - The tracer accepts a gate on ``scan_en`` or ``test_mode`` and names the net in the chain
       table, and the gated capture case fails a gate left on ``test_mode``.
     - ``make scan-check`` and ``make scan-map`` on the release layout
   * - G2
     - minor
     - Gates on ``scan_en``. The RTL change came with no change of the documents. The
       specification, the Interface specification, the integration notes, the README and row E7
       said that the test enable is ``test_mode`` and that capture clocks every flop. A pattern
       written from them expects every gated register to load in capture.
     - The specification, the Interface specification (Test mode), the integration notes (Scan
       test), the README and row E7 describe the 1.3 behaviour.
     - reading only
   * - G3
     - none shown
     - Timing of ``scan_en`` at the gates. On the 1.2 routed layout with every gate's test enable
       moved to the root of ``scan_en``'s tree, hold at the gates fails by 0.51 ns in shift at the
       fast corner. On the tree as the flow's hold repair leaves it for the flops, ``scan_en``
       arrives no earlier than 1.51 ns, which leaves about +0.44 ns at a gate. In func and bist
       ``scan_en`` is held at 0.
     - None needed, as long as hold repair in shift reaches the gates' test-enable pins as it
       reaches the flops'.
     - sign-off slack in shift at the fast corner on the release layout
   * - G4
     - none shown
     - Capture through the gates. On a placed 1.3 netlist the shift and capture simulation gives
       no unknown in 14,764 unloaded bits, so no enable is unknown after shift. No read register,
       synchronizer or scan-output mux is behind a gate. A lockup latch after a gated flop stays
       transparent while that gate is closed, which changes nothing. Soft reset and the macros are
       held off by ``test_mode``, not by a gate, and the reset check passes.
     - None needed.
     - ``make scan-check``
   * - G5
     - none shown
     - Cases E5 and F5. A probe of the tap store shows the four pairs' write-backs requested +1,
       +3, +2 and +3 cycles after the second seed read starts, and the second burst on the 0xFF
       profile seeded 96 cycles before the first write-back. Three mutants of the tap store (the
       status beat one cycle late as in 1.0, the beat applied after the carry, and a carry that
       wraps) pass the other eleven runs and fail the profiles run.
     - None needed.
     - bench profiles
   * - G6
     - minor
     - Cases E5 and F5. The E5 window is reached by cycle timing that nothing in the repository
       observed. At a core period of 8.6 ns two of the four pairs leave the window, and a retiming
       that moves the request by three cycles would take them all out, so the profiles run would
       pass on the E5 fault.
     - The bench probes count the write-backs requested 1 to 3 cycles after a seed read of their
       channel and profile in the profiles run, and fail below four. At 8.6 ns they fail.
     - ``make bench-probes``
   * - G7
     - minor
     - Cases E5 and F5. The README, the integration notes and rows E5 and F5 still said that the
       bench has no case for E5 or F5.
     - All three name the profiles run's counts case.
     - reading only
   * - G8
     - minor
     - Spares in reach by kind. On the first 1.3 spare placement, 122 cells in the burst-buffer
       strips lay more than 200 um from some kind, the farthest 207.3 um from an INV. The floorplan
       check passed because cells in a wrapper strip were held to 210 um, while the Budgets table
       says 200 um.
     - The 210 um reach is gone. Each burst-buffer band holds one cluster at its middle, inside
       its strips, where the read paths keep over 2 ns. Clusters on the rows beyond the macros, as
       first proposed, left gaps at 200 um and went over 2% of the area (runs/r25). No cluster
       stands in a tap-store strip, and the farthest cell is 199.1 um from an INV.
     - floorplan check on the release layout
   * - G9
     - none shown
     - Spares, the rest. The mix covers the changes of F10: an inverted condition, a gated enable
       from a double-drive AND2, a new register bit from a spare register with the MUX2 for its
       hold. The 1.2 mapping (a tree of seven, a buffer, a NOR2, six masks) still fits two
       clusters, with every AND-capable spare of both in use. Ties have at most eight loads,
       every spare register's clock, data and reset are on its ties, every spare is fixed, and no
       spare is on a chain or a clock net.
     - None needed.
     - floorplan check
   * - G10
     - minor
     - Spares, the documents. Only the section Spare cells was rewritten. The Budgets table, the
       README, the integration notes and row F7 kept the 1.2 scheme, and the chain table counted
       210 spare registers.
     - They take the figures of the release run, and ``make scan-map`` writes the chain table.
     - own checks (generated documents); reading for the rest

Release 1.4 changes
-------------------

The changes of release 1.4, the 122.88 MHz grade, were read independently of their design, from
the requirements, the specification, the constraints and the changes alone. These are the bounds
of the constraints at 8.138 ns, the bypass cell of the read registers, the memory margin and the
macro clock lead of the layout, and the grade's bench target. Cases were worked on the 1.4 RTL in
the bench at 8.696 and 8.138 ns, and on two trial layouts at the grade built by the 1.4 flow, the
later one with a placement padding of the clock gates that is not part of the release. The stages
of the trials were timed by the flow's scripts outside the repository, and the final layout of the
later one by sign-off's slack and clocks checks alone (setup +0.433 ns, hold +0.110 ns, clock slew
at most 63 ps). Rows H1 to H7 are the result.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - H1
     - minor
     - Read registers off their pins. The timing-driven placement at 8.138 ns leaves an inverter
       pair on a few read data nets of the tap store, in the final trial on bit 0 of tap store A
       of channel 0 and bit 62 of tap store B of channel 3. The wrapper-buffer join of the
       placement takes a buffer only when all its neighbours lie in one group, so neither
       inverter of a pair ever joins, and the move to the pins skips a pin whose first load is
       outside the group. The bypass mux and read register of such a bit stay where global
       placement left them, 317 to 360 um along the strip (339 to 665 um for four bits in the
       earlier trial). Repair keeps the pair, and the protected read nets hold it from the clock
       tree on. The specification (Memory read-path margin) requires register and mux at the
       pins with no buffer between. Bit 0 takes 0.31 ns from ``A_DOUT`` to D against 0.17 ns for
       bit 5 at its pin, and keeps 0.931 ns of slack against 1.008 ns for the macro's next bit
       only because that macro's clock leads its registers by 0.53 ns. At the earlier trial's
       clock tree the same bit was the worst read path of the chip (0.718 ns, next bit of the
       macro 0.993 ns), and 0.544 ns with the pair taken out.
     - The join follows a chain of buffers and inverters and joins the whole chain when both of
       its ends lie in one group, or the move to the pins follows ungrouped buffers and inverters
       from a read pin. After legalization the placement stage fails when a read register or
       bypass mux stands more than the strip depth (45 um) from its pin's x.
     - open in release 1.4, whose layout has the two bits of the final trial and keeps 0.687 ns
       (runs/r30); ``make memory-check``
   * - H2
     - minor
     - ``make grade-bench`` cannot pass. Of the twelve runs on the 1.4 RTL at 8.138 ns, seven pass
       (workload 24.00 cycles a symbol, seed latency 7) and five fail for reasons of the bench,
       while all twelve pass at 8.696 ns. Keep and profiles stop in their phase search ("no
       sample_clk edge lies at the first trial's offset from core_clk"). The bench's sample clock
       has a period of 12.208 ns, so at 8.138 ns a phase returns every 4,069 sample periods
       (every 1,087 at 8.696 ns), and the search gives up after 2,500. Resets runs into the 5 ms
       watchdog, because ``mac_clk`` is exactly three core periods. A rising core edge then comes
       4.069 ns after each falling ``mac_clk`` edge, inside the window that the ``rst_n`` pulse
       needs free, so the pulse never starts. Bist fails its soft-reset trials (4 held, first
       done at offset 2), and overload finds no overrun, because four lanes keep up at 24
       cycles a symbol. At 8.136 ns keep gets past the search and fails on its trial offsets,
       which are set in ns for 8.696 ns. The netlist bist run and the probed profiles run were
       not run.
     - None. A target that skipped the failing runs would hide them, so it keeps failing on each
       of them. The five RTL runs and the netlist bist run stay in, their causes were traced
       with copies of the bench outside the repository, which pass once the leads, the search
       and the pulse follow the period, and the misses are listed in the README and in
       signoff/pending. Overload is the lane budget at 24 cycles a symbol, not a fault.
     - ``make grade-bench`` (runs/r31), failing as listed; the sign-off bench at 8.696 ns
   * - H3
     - minor
     - The Interface specification still describes release 1.3. Its port table gives
       ``core_clk`` as 115 MHz, and its BIST section (Session) runs ``core_clk`` at up to
       115 MHz, 44.6 us a session. A tester that follows it never runs the BIST at the grade's
       clock, so the memories of a 1.4 part are not tested at full speed. The integration notes
       (115 MHz in every mode, 44.6 us) and the README keep the figures of 1.3.
     - The Interface specification names release 1.4, gives ``core_clk`` up to 122.88 MHz and
       runs the session at the grade's clock, 5,133 cycles or 41.8 us at 122.88 MHz. The
       integration notes and the README take the grade's figures from its release run.
     - Interface specification, integration notes and README of release 1.4 (runs/r32)
   * - H4
     - minor
     - Macro clock lead. The climb of the tap-store macros' clock buffers (3 to 5 levels in the
       final trial) puts each macro's clock 0.21 to 0.53 ns ahead of its read registers, and the
       paths into the macro lose what the read paths gain. The specification (Memory read-path
       margin) counts the lead as margin of the read path only and gives the paths into the
       macros over 3.4 ns at the grade. The memory-path script on the final trial, with sign-off's
       parasitics, gives 3.011 ns into tap store B of channel 2, whose clock leads by 0.41 ns.
       Nothing bounds the lead, since the tree's 0.3 ns skew bound ends below the macro buffers,
       sign-off's clock check covers the registers on port paths, and the climb reads read slack
       alone, up to 8 levels. Hold into the macros gains the lead, and hold from a macro to its
       read registers loses it (1.6 ns left at the fast corner at the earlier trial's clock tree).
     - The section states that a macro's clock lead comes off every path into it, functional and
       BIST pins alike, with the figure of the release layout. The climb refuses a level at which
       the worst path into the macro keeps less than 0.5 ns.
     - specification, Memory read-path margin, with the release layout's figure;
       ``make memory-check`` into the functional pins of the macros; the climb's bound is open
   * - H5
     - none shown
     - Bounds from the core period. Each crossing bound of 8.138 ns lies below both periods of
       its pair (12.207, 24.414 and 50 ns), so the bits of a Gray pointer still arrive within one
       capture edge, and the FIFO words and SPI registers have two synchronizer cycles besides.
       ``rst_n`` keeps its one period (0.55 ns of slack into the reset bypass of the data path
       on the final trial, 0.05 ns at the earlier clock tree), and ``bist_done`` and
       ``bist_fail`` two, which the timing views carry as 16.276 ns. The setup uncertainty of
       0.261 ns is above 3% of 8.138 ns (0.244 ns). No other figure of the constraints, the flow
       or the views follows from 8.696 ns. The limits keep 8.696 ns as the longest period, which
       8.138 ns meets.
     - None needed.
     - sign-off slack on the final trial; sign-off sdc, constrained and exceptions checks were
       not run on it
   * - H6
     - none shown
     - Bypass cell. The kit mux passes ``A1`` whenever its select is 1, whatever ``A0`` holds, so
       the macro's unknown output never reaches the read register in test mode. The register
       keeps its reset from ``rst_n``, and the cell has none to lose. With ``test_mode``
       unknown the cell gives an unknown unless both inputs agree, where the 1.3 RTL took the
       functional input, which is more pessimistic and is not reached, since the bench drives
       ``test_mode`` low from time 0. Repair may upsize the cell (one in the final trial), which
       changes nothing.
     - None needed.
     - bench on the 1.4 RTL at 8.696 ns, all twelve runs; ``make scan-check`` on the final
       trial (capture of all 640 read-register bits equal to their bypass, gated capture and
       shift pass) and ``make reset-check``
   * - H7
     - none shown
     - Memory margin of the layout. On the earlier trial's clock tree the margin raised the setup
       uncertainty at a read register from 0.26 to 0.76 ns and left its hold uncertainty at
       0.05 ns and the paths that it launches unchanged. It is set in ``func`` and ``bist``
       only, so shift and capture keep their own timing. The flow's stage reports and sign-off
       read the constraints without it, so their read slack is the real one.
     - None needed.
     - memory-path script with sign-off's parasitics on the final trial (0.687 ns, tap store A
       of channel 3)

The changes of release 1.5 mend seven faults found at the pins of release 1.4: the SPI reset
release after ``rst_n``, bursts in flight at a BIST start, enables written during a session, the
burst boundary with four channels framed together, the write-back of a burst cut by a full symbol
FIFO, frames that come a few cycles after the previous one on their channel, and the untimed
assertion of soft reset. The RTL changes were read independently of their design in two parts,
the mends at the top, in the scheduler, interpolator and tap store, and the equalizer's burst
boundary. Cases were worked in copies of the fault bench on the merged RTL at 8.696 ns and
compared at the pins with the RTL before the change. Rows J1 to J5 are the result, and J6 is a disagreement found while the lowest core clock was measured.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - J1
     - serious
     - A BIST start missed a burst whose read count matched its length modulo 512. The
       interpolator compared the ring's 9-bit read count with the burst length, which is 18 bits.
       Channel 0 alone, one burst of 96 + 225 symbols (646 samples), CTRL = 0x00 and
       BIST_CTRL = 0x01 after 134 samples had been read, and no word of channel 0 on the bus
       during the session: after ``bist_done`` the burst output 225 symbols with ``sym_last``
       and no filler, OVERRUN[0] read 0, and the profile was written back after the session.
     - The equalizer gives a flag when the burst that its sample supply serves has read all of
       its samples, from the full count, and every other burst in a used slot is cut.
     - fault bench run bist_wrap (payloads 224, 225 and 481), fails on the RTL before the fix
   * - J2
     - minor
     - A BIST start within a few core cycles of a burst's end counted the whole burst in OVERRUN.
       In the cycle in which the equalizer frees the interpolator's head slot, the read-all flag
       already describes the next burst, so the slot was cut and counted as it was freed. One
       burst of 8 + 8 symbols, BIST_CTRL written 20 to 55 ns after CTRL = 0x00: all 8 symbols
       with ``sym_last`` and OVERRUN[0] = 1.
     - A head slot freed in the same cycle is not cut.
     - fault bench run bist_last_read
   * - J3
     - minor
     - Seed latency of a strobe that comes during the previous seed's beats. By the
       specification's count (a slot that started before the seed read gives 11 cycles) the
       second of two strobes two cycles apart, whose first seed waited for a write-back slot,
       reaches 13 cycles, the whole budget. The tap store's own comment counts a slot that starts
       in the strobe's cycle as 12, which would give 14. No bench run reaches either case; the
       close-frame runs read 7 and 8.
     - None made. The count is open until a run places a write-back slot and two strobes that
       close together.
     - open; fault bench run close_frames for the common case
   * - J4
     - none shown
     - The burst boundary. Side-by-side runs against the RTL before the change gave equal symbols
       and written-back profiles for bursts of 1 to 32 symbols, preamble 0, skip changes, the
       keep rule, commits across the hand-over, truncating frames, a stopped ``mac_clk`` and soft
       reset while the next window was primed. A payload of 0 is refused at the descriptor, so
       no burst ends on a training symbol.
     - None needed.
     - locked bench, fault bench run aligned
   * - J5
     - none shown
     - The SPI flag sets while ``spi_cs_n`` is high and clears only while it is low, so the SPI
       logic leaves reset only at a fall of ``spi_cs_n``. ``rst_n`` and ``spi_cs_n`` released
       together give either outcome, both of which the Interface specification allows. The
       enables are masked from the start pulse to the session's end.
     - None needed.
     - fault bench runs spi_reset and bist_enable
   * - J6
     - not traced
     - A case generated outside the model's accepted range, with four channels framed together,
       bursts of 0 + 16 symbols back to back and the skip falling from 3 to 0 at each frame,
       disagrees with the chip at the 16th symbol of each channel's first burst (the chip ends
       the burst there with ``sym_last``, the case expects another symbol and a different
       value), at 8.696 and 8.138 ns, on the RTL of releases 1.4 and 1.5. The same traffic with
       the skip unchanged passes. The model refuses such back-to-back bursts under 16 symbols,
       and the case was made by setting that check aside, so whether the case or the chip is
       wrong is open.
     - None made.
     - open; no committed case
