Crimson-SAFT design review
==========================

Each fault found by working concrete cases through the plan is listed below
with its failing case, its severity, the fix now in *Crimson-SAFT
specification* or the reason for none, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - In dwell mode as first planned, each contribution matches the one just
       before it, and in normal order a lane's pixel addresses never repeat
       within 32 cycles. No stimulus from the ports reaches the forwarding of
       the contributions 2 and 3 ahead or the read that meets a write on the
       same edge, so a wrong priority or a use of the undefined read passes.
     - high
     - Dwell mode takes a stride of 1 to 4 pixels per lane, taken in turn.
     - loop, at every stride on every lane
   * - 2
     - The drain of column x - 16 has read its words when ``img_ready`` falls
       for about 1,100 cycles. The focus of record x + 1 reaches offset +15
       (column x + 16, same slot) with the flag still set and adds to column
       x - 16's sums, and the late clear then wipes record x + 1's flag.
     - high
     - The slot flag is cleared when the drain issues the slot's last read.
     - backpressure, stream stalled at a drain's last beat for longer than a
       record
   * - 3
     - Headers 100, 101, 103. Column 86 is never drained and its slot is
       reused by column 118 with the flag set, so 118 starts from 86's sums.
       A repeat (101, 101) drains column 85 twice, and a step back mixes two
       columns under one tag.
     - high
     - Each header is compared with the last. A forward skip first drains
       every flagged column below the new column - 16. A repeat or step back
       flushes the window and sets ``STATUS.order``.
     - order, with a skip of 2, a skip of more than 32, a repeat and a step
       back
   * - 4
     - At three lanes each bank needs 1,376 words and a record about 1,540
       cycles, at two lanes 2,048 words and 2,210 cycles. The kit has no
       two-port macro over 1,024 words, and the limit of 1,200 cycles fails.
     - high
     - ``LANES`` is fixed at 4. A cell count off 32,000 corrects the planned
       size, with neither padding nor cut function.
     - workload, ``FIGURE record_cycles`` against 1,200
   * - 5
     - The 32 weights take eight ring writes, each applied at the next record
       boundary on its own. A boundary after the fourth write gives record x
       new weights for offsets -16 to -1 and old ones for 0 to +15.
     - medium
     - Pitch, weights and dwell setting are shadow registers, copied to the
       working set at the first boundary after an apply.
     - apply, with an apply in mid-record
   * - 6
     - After reset a dwell record writes a few pixels per lane yet sets all 32
       slot flags. Once dwell is off, the drain sends power-up contents and
       the next record adds to them.
     - high
     - A dwell record changes no flag, drains no column and sends a dwell
       report. Dwell is switched only by an apply, after a flush.
     - loop, dwell straight after reset and then normal records
   * - 7
     - ``ring_rst_n`` is released as the first data word of a packet arrives.
       The node decodes it as a header, may write {second data word, next
       header} to a register, and reads every later header as data.
     - high
     - Ring words carry a first-word flag. After reset the node decodes
       nothing until a first word, and it carries out no packet that a new
       first word cuts short.
     - resets, ring reset released in each word of a packet
   * - 8
     - A ring write is accepted and its request raised, then ``rst_n`` is
       asserted before the core's synchronizer passes the request. The write
       lands after the reset. A stale read buffer answers a read during the
       reset with old data instead of an error.
     - high
     - The core's reset is synchronized into ``ring_clk`` and clears the
       pending request and the read buffer. The core takes a request only
       after seeing the request line low since its reset, and the minimum
       ``rst_n`` length covers that.
     - resets, core reset in each cycle of a ring write and a ring read
   * - 9
     - The sign-off size entry is twice the 32,000-cell estimate and
       synthesis may hold 1.5 times the planned size, so up to 96,000 logic
       cells would pass the size check.
     - low
     - No change. The 32,000 is an estimate until first synthesis, and
       synthesis settings alone move the count by half. Placed cells are
       reported against 32,000, and the outline is sized from the measured
       netlist.
     - first synthesis, and placed cells in each run record
   * - 10
     - The plan gave 0.85 ns of hold at the macro inputs, the smallest table
       entry. With realistic slews the hold at slow is 0.89 to 1.02 ns on the
       addresses and up to 1.09 ns on the data inputs.
     - low
     - We plan with 1.05 ns, about two delay cells on each of the 356
       switching macro inputs (some 700 cells within the 32,000).
     - first whole sign-off run, timing at slow, hold, and ``make macro-hold``
       on the routed runs: every timed SRAM input met hold at slow, the
       least by +0.022 ns in run 02 and +0.248 ns in run 06
   * - 11
     - With the record stream never idle, the header of record x + 2 lands in
       the slot that the warp of record x has just released, about ten cycles
       before bin 159 of x is written. A warp that takes the column from the
       capture's slot registers at that point compares and drains record x
       under the column of x + 2.
     - high
     - The warp latches slot, column and table select in its first cycle. It
       releases the slot in the cycle its last sample read is presented, so
       the first new sample is written at least two edges after that read.
     - workload, where each record meets this hand-over, and extremes, with a
       table whose bin 159 reads samples 0 and 1
   * - 12
     - An apply that turns dwell on is pending when record x arrives with a
       step back. Compared first, x sets ``STATUS.order`` and flushes as a
       normal record and is then focused as a dwell record. Applied first, x
       compares nothing. The RTL and the model may choose differently.
     - medium
     - At the boundary (the cycle bin 159 of x is written) the engine takes a
       pending flush, then an apply with its flush, then the compare with its
       skip drain or order flush, then the focus.
     - apply, with apply and flush together and a dwell change together with
       a step back
   * - 13
     - ``img_ready`` is held low during the skip drain before record x, and a
       flush or apply is written meanwhile. Taken at the start of the focus,
       the flush empties a window that x has already been compared against,
       and an apply that changes the dwell enable turns x, compared as a
       normal record, into a dwell record.
     - medium
     - Flush and apply requests are sampled only at the boundary. A request
       written during a stalled drain waits for the next record.
     - backpressure, with flush and apply written during a stalled skip drain
   * - 14
     - A write answered with status 1 in its header is cut short by a new
       first word before its second data word. The header has left as done,
       but no write can be made. A read hit cut short would lose its value if
       the buffer were emptied at the header.
     - medium
     - A word that has left cannot be recalled, so the header stays. A
       packet cut short is not carried out, and the read buffer is emptied
       only after both data words have passed. The host takes a packet that
       comes back short as not done.
     - resets, packets cut after the header and after the first data word,
       then read back
   * - 15
     - In normal order a pixel takes 32 contributions, at most 267,386,880 in
       magnitude, so no normal record reaches the 32-bit saturation and a
       missing saturation passes.
     - low
     - No design change. Dwell at stride 1 with full-scale bins and weight
       255 saturates a pixel after 258 contributions.
     - extremes, dwell saturation of both signs
   * - 16
     - The host writes weight set A and ``CONTROL.apply`` during a focus, and
       starts on set B before the boundary takes the apply. The boundary
       copies the first words of B with the rest of A, a set the host never
       wrote.
     - medium
     - The host writes no shadow register while ``CONTROL.apply`` reads 1.
       The bit reads 1 from the write until the boundary takes the apply, and
       an idle engine takes it at once.
     - review, ``CONTROL`` read during a focus and after an apply on an idle
       engine
   * - 17
     - Record 200 is being focused and record 201 is complete in a capture
       slot when a flush is written. Taken at the next boundary, the flush
       goes before 201, which then starts a blank window that no flush
       drains unless the host knows to write another.
     - medium
     - A flush is made after every record whose last sample was accepted
       before the request reached the core, and before any later record. The
       sequencer counts the complete records that have not started their
       focus (at most three) and the flush waits for that many. An apply
       waits for a pending flush. ``CONTROL.flush`` reads 1 until the flush
       is made.
     - review, a flush with one record waiting and with three behind a
       stalled drain, and backpressure, flush and apply written while
       record 720 waits
   * - 18
     - ``rst_n`` is asserted just before a clock edge while the warp reads
       the table or a ring write is made to it. The asynchronous assertion
       moves the table macro's enable and address inputs inside their setup
       and hold window and may upset a word, yet the tables were said to keep
       their contents.
     - medium
     - Both warp tables are undefined after a core reset, and the host loads
       them again with the pitch and the weights. A fix at the cause would
       need a synchronously asserted reset for all logic that feeds the table
       pins. The model marks every entry unknown at a core reset and refuses
       a record or read that uses one.
     - review, a core reset while a table write waits, then both tables
       loaded again, and resets_core, tables loaded after each core reset
   * - 19
     - A ring write to the warp table waits in the core for the warp while
       ``ring_rst_n`` is asserted for ten ring cycles. If the reset cleared
       the held address and data, the core would write zero to the wrong
       entry, and its late acknowledge would answer the first request after
       the reset.
     - medium
     - No change was needed. The held address and data flops have no reset,
       the core drops a table access that still waits when the request line
       falls, and after its reset the node raises no request until it has
       seen the acknowledge low.
     - review, ring resets at six points of a waiting table write, each
       followed by an access in the first ring cycle after the reset
   * - 20
     - The drain has sent the tag beat and 20 pixel beats of a column when
       ``rst_n`` alone is asserted. ``img_valid`` falls and ``img_last`` is
       never sent for that column. After the reset the next column starts
       with its tag, and a receiver that frames columns by ``img_last`` alone
       takes that tag as two pixels of the old column and loses the new one.
     - high
     - A new output ``img_first`` is high on every tag beat (south edge, with
       the other ``img_`` pins). A receiver starts a column on ``img_first``
       and discards a column that is still open when the next one starts.
       This is an RTL change after the freeze.
     - framing, ``rst_n`` after the tag, after 20 pixel beats, on the last
       beat, on beat 0 and twice with ``img_ready`` held low, against a
       receiver that frames the stream from the image ports. It failed with
       5 errors on the frozen RTL.
   * - 21
     - Release 1.2's metal-only change stops the image bank read for a first
       contribution, so the word that reaches its loop is whatever the bank
       output still holds, and unknown after reset. The change would break
       the image if a drain read in the same cycle lost its read, if a first
       contribution right behind a write to its pixel took a forwarded sum
       or the next contributions missed its own, or if the forward select
       passed the unread word to the sum or to any output.
     - high
     - The read enable registered at E0 leaves out a first contribution and
       keeps the drain read. A first contribution adds to zero and never used
       its word, so each bank saves 1,376 of its 12,672 reads in the workload
       run (bank probe of ``make bank-use-eco``) and nothing changes at the
       ports. The
       frozen RTL stays as it is, and ``make eco-rtl`` applies the change to
       a copy.
     - ``make eco-unit``, the pixel loop alone against a sequential model,
       with the bank word unknown and then random in every cycle it was not
       read: a first contribution beside a drain read, a first contribution
       1 to 4 cycles behind another to its pixel and the next one 1 to 4
       cycles behind it, and no read for a first contribution alone. It passes, and
       ``make eco-unit-bad`` sees it fail on the frozen loop and on a copy
       whose enable drops the drain read. ``make xcheck-eco`` passes with no
       unknown control output. ``signoff run`` with ``-D variant=eco`` and
       ``--only lock,design,bench,coverage,mutants`` passes all 12 bench runs
       at 1,189 cycles a record and catches 28 of 30 mutants. The mutant that
       restores the old enable survives there, since it changes no port.
       ``make latency-eco`` gives 4 cycles at worst over 708,240
       contributions, and ``make bank-use-eco`` gives 11,296 reads a bank in
       the workload run, every one of them used.
   * - 22
     - Release 1.3's clock gating as first planned gave each lane one gate.
       The lane's front end sits beside the store in the middle of the
       block and its loop and read data register at its bank, up to a
       millimetre away, so the tree behind that one gate would have to span
       both, with several more levels than the 0.45 ns that the enable's
       budget allowed, and with its branch shared by no other flop.
     - medium
     - Each lane has a front-end gate and a loop gate. The loop's gate opens
       as soon as the front end holds a contribution, so ``busy`` is
       clocked whenever it could change, and ``busy`` is itself a term of
       the loop's enable. The enable budget allows 0.6 ns of gate clock
       ahead of the flops.
     - gate probe (``make gate-probe``), every testbench run; the enables'
       setup and hold in the sign-off timing
   * - 23
     - The gate probe as first planned checked that a load enable is low
       whenever a load condition holds, which is the wrong way round, and
       for a gate whose registers lost their own condition the check is
       empty. ``busy`` was not among the flops checked behind a closed
       pipeline gate.
     - medium
     - The probe asserts that a load enable is never low while a load
       condition of its registers holds, that a closed pipeline gate has all
       its valid flops, ``busy`` and valid inputs at 0, and the testbench
       runs check every port against the reference model.
     - gate probe, and ``make gate-probe-bad``, which must see it fail on
       copies with a narrowed enable
   * - 24
     - The first gated RTL put the sequencer's issue position (reset to
       column 31, group 31) behind a gate opened by ``advance``. In the
       testbench's two-state simulation the core reset can already be low
       at the start, so the gated flops saw neither a reset edge nor a clock
       edge during reset, kept their random start values, and the first
       focus took column 1's offset. Seven of the twelve runs failed at the
       first image beat. The slot flags and ``history`` behind gates would
       have had the same fault.
     - high
     - A gated flop whose reset value is read before its first load is a
       term of its own gate's enable (lane valids, ``busy``,
       ``read_landing``) or stays on the free clock (issue position,
       ``history``, slot flags). In silicon the asynchronous reset needs no
       clock, so this concerns the simulations that judge the design.
     - all twelve testbench runs on RTL and netlists
   * - 25
     - The plan gave the output register's enable as wider than ``take``
       without saying that ``take`` requires a filled buffer, counted 11
       terms in the lane enable where there are up to 15, gave no reset for
       ``read_landing`` and left the gate count in Clocking and timing at
       172.
     - low
     - Wording corrected, ``read_landing`` has an asynchronous reset, and
       the gate count is 186 (after row 26).
     - review of the text
   * - 26
     - A third gate in the sequencer held the drain fields and
       ``last_column``, which load in a flush scan and at the last issue. The
       mutants check's own simulation of the RTL as Yosys reads it, with
       random start values (``resets_ring`` with
       ``+verilator+rand+reset+2``, seed 1), sent a first tag beat with
       a dwell report for column 20 in place of the drain of column 4. The
       testbench on the RTL passed with eight seeds. The cause, found later
       with ``make reset-seeds``, is not the third gate but row 27: the
       random start had left the working dwell setting on, which the reset
       never cleared in that simulation, and the drain fields were loaded
       from it as designed. The third gate only changed the draw of start
       values. Built outside the flow with the sequencer of that plan and
       row 27's patch, ``resets_ring`` and ``resets_core`` passed with each
       of the seeds 1 to 60, and the sign-off's design, bench, coverage and
       mutants checks passed in a clone with both changes (mutants: 28 of
       30 caught, 20 of 20 in control logic).
     - high
     - The 39 flops stay on the free clock (releases 1.3 and 1.4), which
       gives up about 0.13 mW. With row 27's fix in the RTL the third gate
       can return.
     - mutants check, its run of every testbench run without a mutant;
       ``make reset-seeds``
   * - 27
     - ``resets_ring`` from random start values
       (``+verilator+rand+reset+2``) fails on the RTL with the seeds 11, 14,
       18, 23 and 25 of 1 to 40: the first column's tag beat
       reports a dwell drain of column 20 in place of column 4, and 42 to 60
       beats differ. The register block's shadow pitch, dwell and weight
       registers and its working set load through clock gates that open
       only at a write or an apply, and have an asynchronous reset. In
       two-state simulation that reset acts only at a falling edge of the
       synchronized reset; when the synchronizer's last stage starts at 0
       there is none, the gates stay closed through the reset, and the
       registers keep their start values. The sign-off's bench, gatesim and
       mutants checks run each reset test with their own seeds and passed.
       The cells' reset is level-sensitive and clears these registers while
       the reset is held, so the layout is not affected.
     - medium
     - A reset term in the four gate enables
       (tests/reset_seeds/registers_reset_enable.patch): 40 of 40 seeds on
       both reset runs. In a clone with the patch alone, the sign-off's
       design, bench, coverage and mutants checks (the same three
       survivors), ``make gate-probe`` and ``make xcheck`` passed; no layout
       was built from it. Not in the RTL of releases 1.3 and 1.4, whose
       layouts are signed off without it; open. Until it is applied a
       two-state simulation of the block from random start values can fail
       in the same way (*Crimson-SAFT integration*, Resets).
     - ``make reset-seeds`` (fails on the RTL: 5 of 80 runs),
       ``make reset-seeds-patched``
   * - 28
     - An apply written during the order flush of a repeat or a step back
       (``d = 0`` or ``d >= 16384``) was taken before the focus of the
       record whose compare called for that flush: the scan of an order
       flush left the sequencer's ``order_checked`` low, as only a skip's
       drains set it. That record was focused with the new pitch and
       weights, or came out as a dwell report when the apply switched dwell
       on, although its compare had been made as a normal record.
     - high
     - The scan of an order flush sets ``order_checked`` as a skip's drains
       do, so a request that arrives once the compare's drains have begun
       waits for the next record (*Crimson-SAFT specification*, Record
       boundary).
     - ``flush_apply`` (``make bench-runs``), which fails on the sequencer
       without the fix (``make bench-runs-bad``)
   * - 29
     - ``rst_n`` falling between the header of a read answered from the
       read buffer and its first data word cleared the ring node's action,
       so the data words passed unchanged after a header with status 1 and
       the host took them as the value. The core reset, asserted
       asynchronously, was a data input of the action, the request, the
       read buffer's valid flag and the header status, so an assertion
       near a ``ring_clk`` edge could leave them disagreeing.
     - high
     - The action follows the status that the header carried out, so an
       answer whose header left with status 1 completes. Request, pending
       access and read buffer are cleared from a two-flop synchronizer of
       ``rst_n`` in ``ring_clk``. Only the header's status bits take the
       core reset as asserted, since the interface answers status 3 at
       every ``ring_clk`` edge at which ``rst_n`` is low, which the locked
       testbench checks in ``resets_sweep`` and ``resets_core``: no form
       that is synchronous to ``ring_clk`` can answer the first two edges.
     - ``ring_answer`` (``make bench-runs``), which fails on the node
       without the fix (``make bench-runs-bad``); ``resets_sweep``,
       ``resets_core``
