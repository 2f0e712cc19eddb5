Crimson-SAFT specification
==========================

Crimson-SAFT is the synthetic aperture focusing engine of the rail inspection
SoC. It takes Lamb-wave records of 512 samples from the digitizer buffer,
warps each record into 160 range bins to undo the dispersion, and spreads
every bin over a rolling image window of 32 columns by 128 rows. A column that
no later record can reach is drained to the fabric. The block is one flat hard
macro in IHP SG13G2 with seven SRAM macros and about 32,000 standard cells,
and it is closed at 100 MHz at the slow corner (1.08 V, 125 C). Its results
match the reference model bit for bit.

The ports, registers, stream formats and arithmetic are defined in
*Crimson-SAFT interface*. Here we describe how the block is built to meet
that contract, and we derive its sizes and margins.

Design
------

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Unit
     - Module
     - Job
   * - top
     - ``saft``
     - instances, reset synchronizers, scan ports
   * - record capture
     - ``saft_capture``
     - takes the record stream, writes the even and odd sample banks, owns
       the two record slots
   * - dispersion warp
     - ``saft_warp``
     - warp table, gather of two neighbouring samples, interpolation, gain
   * - warped-record store
     - ``saft_store``
     - 160 bins of 16 bits in flops, read as a window of four bins
   * - focus sequencer
     - ``saft_sequencer``
     - record control, column offset and row group, the offset term of the
       range, column order, slot flags
   * - focusing lane (four)
     - ``saft_lane``
     - range bin, pick from the window, apodization product, pixel
       read-modify-write, image bank
   * - column drain
     - ``saft_drain``
     - reads a finished column from the four banks and sends it on the image
       stream
   * - control ring node
     - ``saft_ring``
     - ring packets in the ``ring_clk`` domain, handshake into the core
   * - core registers
     - ``saft_registers``
     - shadow and working registers, control and status, warp table access
   * - wrappers
     - ``saft_ram_image``, ``saft_ram_record``, ``saft_ram_table``,
       ``saft_clock_gate``, ``saft_sync``, ``saft_reset_sync``
     - SRAM macros, clock gates and synchronizers

The lane count is the top-level parameter ``LANES``, fixed at 4. With three
lanes each bank would need 43 row groups of 32 columns (1,376 words) and a
record would take about 1,540 cycles. With two lanes it would be 2,048 words
and about 2,210 cycles. The kit has no two-port macro deeper than 1,024
words, and both counts are over the record limit of 1,200 cycles.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 17 30 19 17 17

   * - Instance
     - Macro
     - Address
     - Port A
     - Port B
   * - ``u_capture.u_even``
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - {slot, sample / 2}
     - capture writes even samples
     - warp reads
   * - ``u_capture.u_odd``
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - {slot, sample / 2}
     - capture writes odd samples
     - warp reads
   * - ``u_warp.u_table``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - {table, bin}
     - warp reads, ring accesses in free cycles
     - (single port)
   * - ``u_lane[k].u_bank``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - {column slot, row group}
     - focus and drain read
     - pixel writes

The wrappers tie the BIST inputs off, the DLY inputs to 1 and the bit masks to
all ones, and they hold the memory enables low while ``scan_mode`` is high.
Read data leaves a wrapper straight from the macro pins and goes into a flop
at the macro's pin edge with no logic in front, because the read takes most
of the cycle at slow (see `Clocking and timing`_). Entries 160 to 255 of each
warp table are stored but never read.

A read and a write of the same word on the two ports of a macro in one cycle
give undefined read data. The capture and the warp avoid this by working on
different slots, and the pixel loop forwards the written value and ignores
the read.

Record capture and warp
~~~~~~~~~~~~~~~~~~~~~~~

A record arrives as one header beat and 512 sample beats. The capture keeps
each slot's column and table select in registers and writes sample ``i`` to
the even or odd bank at word {slot, ``i`` / 2}. It fills one slot while the
warp reads the other, and it drives ``rec_ready`` low from a flop once both
slots hold records that the warp has not finished reading. When both slots are
full the warp takes the older one.

The warp starts when a slot is full and the store is free. In its first cycle
it latches the record's slot, column and table select. It has to, because
it releases the slot after its last sample read, about ten cycles before bin
159 is written, and with a busy stream the next header lands in that slot
straight away. The release is raised in the cycle the last read address is
presented, so ``rec_ready`` rises on that read's edge. The header takes the
next edge, and the first new sample is written two or more edges after the
read.

For bin ``j`` the warp reads entry {table, ``j``} and then samples ``s`` and
``s + 1``, where ``s`` is the entry's source index. Neighbouring samples sit
in different banks, so both come in one read cycle:

* for an even ``s``, ``a`` is even word ``s / 2`` and ``b`` is odd word
  ``s / 2``
* for an odd ``s``, ``a`` is odd word ``(s - 1) / 2`` and ``b`` is even word
  ``(s + 1) / 2``

For example ``s = 37`` reads odd word 18 and even word 19. Index 511 has no
upper neighbour, so the warp takes odd word 255 for both ``a`` and ``b`` and
ignores the even read. Interpolation and gain each round half up and saturate
to 16 bits, as the interface gives them. The warp takes ``WARP_LATENCY`` (10)
cycles from the first table read to the store write of bin 0, and then writes
one bin a cycle with no gaps.

The store holds the 160 bins in four ways of 40, interleaved by bin mod 4.
A window of bins ``k`` to ``k + 3`` takes one bin from each way (way
``(k + i) mod 4``, index ``(k + i) div 4``) and rotates them into order. Bins
of 160 and above read as zero.

Focusing
~~~~~~~~

The sequencer walks the column offsets ``o`` from -16 to +15 and, within each,
the row groups ``g`` from 0 to 31, one pair a cycle, so a record takes 1,024
focus cycles. Lane ``k`` works on row ``r = 4g + k`` of column ``x + o``. The
range bin is ``floor(sqrt(D + r^2))`` with ``D = floor((|o| P)^2 / 256)``,
``P`` being the pitch in sixteenths of a bin per column. This equals the floor
of the square root of ``(o * pitch)^2 + r^2``, because ``n^2 <= X`` holds
exactly when ``n^2 <= floor(X)`` for an integer ``n``. ``D`` changes once per
column and is shared by the four lanes. Each lane front end takes its own
root. The radicand reaches 65,025 + 16,129 = 81,154 (17 bits) and the root 284
(9 bits).

The range grows by at most one bin per row, so the four rows of a group lie
within lane 0's bin and the three after it. The store therefore sends one
window a cycle, addressed by lane 0's bin, and each lane picks its bin from the
window by the difference. For example, with ``P = 40`` (2.5 bins per column),
``o = -7`` and ``g = 3`` we get ``|o| P = 280`` and
``D = floor(78,400 / 256) = 306``:

.. list-table::
   :header-rows: 1

   * - Lane
     - Row
     - D + r^2
     - Bin
     - Pick
   * - 0
     - 12
     - 450
     - 21
     - 0
   * - 1
     - 13
     - 475
     - 21
     - 0
   * - 2
     - 14
     - 502
     - 22
     - 1
   * - 3
     - 15
     - 531
     - 23
     - 2

The store sends bins 21 to 24. The exact radicand for lane 1 is
17.5^2 + 13^2 = 475.25, whose root 21.8 also gives bin 21.

Each lane multiplies its bin (signed, 16 bits) by the weight ``w[o + 16]``
(unsigned, 8 bits) into a signed 24-bit contribution. The contribution goes
with its pixel address {``(x + o) mod 32``, ``g``} and a first flag through
one pipeline register to the lane's read-modify-write above its bank, so the
64-bit window never has to cross the block in one cycle.

Pixel read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~

Each lane accepts one contribution a cycle. For a contribution accepted on
edge ``t``:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Step
   * - ``t``
     - contribution, pixel address and first flag registered
   * - ``t + 1``
     - port A samples the read address
   * - ``t + 2``
     - read data registered at the macro's data pins
   * - ``t + 3``
     - saturated sum registered
   * - ``t + 4``
     - port B writes the sum

The pixel therefore holds the contribution four cycles after acceptance,
one inside the limit of five.

A later contribution accepted on edge ``t + n`` reads on edge ``t + n + 1``.
For ``n`` of 1 or 2 that read comes before the write on ``t + 4``. For
``n = 3`` the read and the write meet on the same edge, where the macro's read
data is undefined. From ``n = 4`` on, the bank already holds the sum. So three
older contributions, the ones 1, 2 and 3 ahead, must be forwarded. As an
example, a contribution accepted on edge 10 is written on edge 14, and one
accepted on edge 13 to the same pixel presents its read for edge 14.

The contribution one ahead is the tight case. Its sum is registered on the
same edge as the new read data, and the new sum is due one edge later, so the
sum register feeds the adder within one cycle. For the two older ones the
address compares are made a cycle ahead and registered, and their sums, held
in two history registers, are chosen against the bank data before the loop.
What remains in the loop is a registered match bit, a 2:1 select between the
sum register and the pre-selected value, the 32-bit signed add of the 24-bit
contribution, and the saturation. The youngest match wins, and a contribution
marked first adds to zero in place of the bank and the forwarded values. The
loop's slack at slow is reported in every run record.

A column slot is blank until its first record, which the sequencer tracks with
32 slot flags. The flags are cleared at reset, by a flush, and when the drain
issues the last read of a slot. All of them are set when the focus of a normal
record ends. The sequencer marks a contribution first when its slot's flag is
clear. In normal order a pixel gets one contribution per record, so no
clearing pass over the banks is needed. The flag is cleared at the drain's
last read, not at its last beat, because a fabric that stalls after the read
lets the next record focus into the same slot, and a late clear would wipe
that record's flag.

In normal order a pixel takes 32 contributions in all (from records ``c - 15``
to ``c + 16``), at most 32 x 8,355,840 = 267,386,880 in magnitude. The 32-bit
saturation is therefore reached only in dwell mode, after 258 full-scale
contributions to one pixel.

Dwell mode
~~~~~~~~~~

In normal order a lane's pixel addresses never repeat within 32 cycles, so
the forwarding paths would never be exercised from the ports. Dwell mode is
the diagnostic mode for them. It sends the 1,024 contributions of a record to
``N`` pixels per lane (column slot ``x mod 32``, row groups ``G`` to
``G + N - 1`` taken in turn), with a stride ``N`` from 1 to 4. A contribution
then meets the one ``N`` ahead of it on the same pixel. A stride of 1
exercises the loop, 2 and 3 the older paths (3 being the read that meets a
write on the same edge), and 4 the bank itself. The first ``N`` contributions are marked
first.

A dwell record compares no column, changes no slot flag and drains no column.
When its focus ends the drain sends a dwell report with the ``4 N`` dwell
pixels. Dwell is switched on or off only by an apply, and the engine flushes
the window before the change, so the flags are clear throughout dwell and the
first normal record afterwards starts a blank window.

Drain and column order
~~~~~~~~~~~~~~~~~~~~~~

The focus of record ``x`` completes column ``x - 16``. The drain reads that
column after the record's last pixel write, which falls in the warp of the
next record while port A of the banks is free. One read across the four banks
gives rows ``4g`` to ``4g + 3``, which are two beats. A column is a tag beat
and 64 pixel beats, 65 stream cycles, well inside the 160-cycle warp. The
focus of the next record waits until the drain has issued its last read, so
an ``img_ready`` held low for longer than the warp holds the engine back and,
once both slots are full, the record stream too.

The sequencer compares the column of each normal record with that of the last
one. A step of one is the normal case. A forward skip first drains, in
increasing column order, every flagged column below the new column - 16. The
drain walks the at most 31 flagged slots, not the skipped columns, so even a
skip of thousands of columns costs at most 31 column drains (2,015 stream
cycles). A repeat or a step back flushes the window and sets
``STATUS.order``. The first record after reset, a flush or a dwell change
starts a blank window at its own column. A flush drains every flagged column,
starting from the oldest, and then clears all flags.

Record boundary
~~~~~~~~~~~~~~~

The boundary of record ``x`` is the stretch between records in which the
sequencer waits: it begins once the last contribution of the record before
has been issued, and it ends when record ``x`` starts its focus or the drains
that its column compare calls for. While the sequencer waits, it takes pending requests in this order:

1. a flush requested through ``CONTROL.flush``, once it is due
2. an apply, unless a flush is pending, preceded by a flush when it changes
   the dwell enable
3. the column compare of record ``x`` under the new working set, with its
   skip drain or order flush
4. the focus of record ``x``, once the store is full and the drain before it
   has issued its last read

A request that arrives once the skip drains or the order flush of record ``x``
have begun waits for the next boundary, so that it can never change a compare that has
already been made. When no record is waiting, the boundary lasts until one
arrives, and a request is taken at once. In steady state the boundary is only
a few cycles long, so the bench makes its mid-record apply well inside a
record's 1,024 focus cycles.

A flush has to come after every record that was complete when it was
written, or a record already held in a capture slot would start a blank
window that no later flush drains. The sequencer therefore counts the
complete records that have not started their focus. There are at most three,
two in the capture slots and one in the warp or the store, so two bits
suffice. In the first cycle that a new flush request shows, the sequencer
copies that count, and it counts it down at each focus start. The flush is
due when the count is zero. An apply is held back while a flush is pending,
so an apply never overtakes a flush that waits for records.

Record period
~~~~~~~~~~~~~

The store is the one resource that the warp and the focus of a record use in
turn, for 160 cycles of writes and then 1,024 cycles of window reads.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Cycles
   * - warp writes
     - 160
   * - focus window reads
     - 1,024
   * - store busy per record
     - 1,184
   * - planned period, with hand-over cycles
     - about 1,190
   * - limit
     - 1,200
   * - digitizer record interval (512 samples at 20 MS/s, 100 MHz)
     - 2,560

Done one after the other, a record would also pay the warp latency (10
cycles), the lane pipeline behind the last window (about 10) and the column
drain (65), about 1,270 cycles. We hide all three. The sequencer starts the
next warp early enough (``WARP_LATENCY`` cycles) that its first store write
falls in the cycle after the last window read, and the lane tail and the
drain run during the warp. The focus starts in the cycle after bin 159 is
written. The store alone needs 1,184 cycles, which leaves 16 cycles to the
limit for the hand-overs. We plan about 1,190, so a hand-over may cost a
cycle or two but no more. The record stream takes 513 cycles for a record at full
rate, which fits inside the focus of the record before, so the throughput is
measured with the stream never idle. The engine uses less than half of the
digitizer's 2,560 cycles. A skip that drains 31 columns adds about 2,015
cycles to one record, and the free slot absorbs that at the digitizer's rate.

Control ring and registers
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring node sits in the ``ring_clk`` domain and registers each 16-bit word
once. It never stores or inserts a packet. As a request for this node passes,
the node rewrites the header's status and, for a read that hits its read
buffer, the two data words. It keeps at most one access to the core in flight
and carries it over with a request/acknowledge handshake through two-flop
synchronizers. The ring side holds the address and data stable while the
request is high, and the core holds the read data while the acknowledge is
high, so no bus is synchronized. A read is answered busy first and answered
from the one-entry read buffer when the host repeats it.

After its reset the node decodes nothing until a word with the first-word
flag. A packet that a new first word cuts short is not carried out. No write
is made, no read is started, and a read buffer hit leaves the buffer full,
because it is emptied only once both data words have passed. Only the header
may already have left with status 1 or 2, so the host takes any packet that
comes back with fewer than two data words as not done.

The core registers hold pitch, weights and dwell setting as shadow registers,
copied to the working set at a boundary after an apply, so that no record sees
half an update. A warp table access goes to the warp, which makes it in a
cycle that it does not need for its own table reads, at most 160 cycles later.

Clocks, resets and modes
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 15 30 40

   * - Clock
     - Port
     - Period
     - Domain
   * - core
     - ``clk``
     - 10 ns in ``func``, 40 ns in ``shift``
     - everything but the ring node
   * - ring
     - ``ring_clk``
     - 40 ns, asynchronous to ``clk``
     - ring node and its side of the handshake

Each domain has its own active-low reset, asserted asynchronously and released
through a two-flop synchronizer (``u_core_reset``, ``u_ring_reset``). A third
synchronizer (``u_core_reset_ring``) gives the ring node the core's reset in
``ring_clk``, asserted at once, and the node sets the status of a request
header from it alone, so that a header taken at any edge at which ``rst_n`` is
low is answered with an error. What the node then does with the packet follows
the status that the header carried out, so an answer whose header left with
status 1 completes. A plain two-flop synchronizer of ``rst_n``
(``u_core_state_ring``) gives the node the core's reset in step with
``ring_clk``, from which it clears its pending request and read buffer, two
``ring_clk`` edges after ``rst_n`` falls. A core reset alone empties the
capture slots, clears the flags, column history and registers and ends any
drain. The ring node answers core accesses with an error until its view of the
core reset is released, two ``ring_clk`` cycles after ``rst_n`` rises. A ring reset alone resets only the node, and the core runs on with the
registers it holds.

A core reset leaves both warp tables undefined. ``rst_n`` is asserted
asynchronously, so just before a clock edge it can move the table macro's
enable and address inputs inside their setup and hold window while the warp
reads the table or a ring write is made to it, and a word may be upset. A fix
at the cause would need a synchronously asserted reset for the warp's table
control and for the register access sequence, because every flop that feeds
the table pins can be caught by the assertion. We leave the tables undefined
instead, because the host has to write the pitch and the weights again and
apply them after a core reset anyway. Reloading the 320 used entries takes
about 0.1 ms on the ring.

The minimum lengths are given in *Crimson-SAFT interface*, section Resets.
The 4 ``ring_clk`` cycles of ``rst_n`` (16 core cycles) let the node clear its
request and read buffer and let its two-flop acknowledge synchronizer show the
core's acknowledge low before any new access can start. In case a request was
already on its way when the reset came, the core takes a request only after it
has seen the request line low since its reset ended. While a domain is in
reset its ports accept nothing.

The 2 ``ring_clk`` cycles of ``ring_rst_n`` need not outlast a table access,
which can wait up to 160 core cycles. The node's request falls as soon as the
reset is asserted, and the core sees it low within three core cycles, well
inside one ring cycle. It then gives up an access that still waits for the
table, or drops its acknowledge. The node's acknowledge synchronizer resets
to 1, and after the release the node raises no request until it has seen the
acknowledge low, so an acknowledge from before the reset is never taken as
the answer to a new access. The access fields have no reset. The core
captures them within three core cycles of the request rising, before the
next ring edge can change them, so a ring reset never hands it cleared
fields. The minimum is therefore set by the node's own reset synchronizer.

The modes are ``func`` and ``shift``. Scan is full, with muxed scan flops and
clock gates (``sg13g2_slgcp_1`` behind ``saft_clock_gate``) that take
``scan_en`` as their test enable. ``scan_mode`` bypasses the reset
synchronizers and holds the SRAMs disabled. There are eight chains, 0 to 6 on
``clk`` and 7 on ``ring_clk``, so no chain crosses a clock. Shift runs both
clocks at 25 MHz.

Clock gating
~~~~~~~~~~~~

Most flops in this design are clocked in every cycle although they load new
values in few of them. Run 10's power breakdown (run records, Run 10) gives
each lane's 455 flops 1.41 mW at their clock pins, the drain's 371 flops
1.19 mW and the sequencer's 208 flops 0.73 mW, while a lane's pipeline holds
work in 12,408 of the workload run's 26,221 cycles. The store's 2,624 flops
behind their 160 clock gates take 0.20 mW. From release 1.3 the lanes, the
drain and the sequencer have clock gates of their own, of the same kind as
the store's (``sg13g2_slgcp_1`` behind ``saft_clock_gate``, with ``scan_en``
as the test enable).

A gate's enable is computed in a cycle and lets through the clock edge that
ends that cycle. We use two kinds of enable. A load enable is the condition
under which a register loads, or a condition that contains it. Where the two
are equal the register loses its own enable and loads on every gated edge,
as the store's bins do. Where the gate's enable is wider, the register keeps
its own condition, and a gated edge without it loads the value it holds.
A pipeline enable covers a group whose registers load in every cycle today.
It is the OR of every valid flop of the group and of the valid inputs that
feed it. While it is low, every valid flop of the group is 0 and loads 0, so
stopping the clock changes none of them. The data registers then hold stale
values, which no reader uses, because every data register is read only under
the valid flop that was loaded at the same edge, and that edge was let
through.

.. list-table::
   :header-rows: 1
   :widths: 22 36 30 12

   * - Gate
     - Registers
     - Enable
     - Flops
   * - ``u_lane[k].u_unit.u_front_gate``
     - issue fields, range root, window pick
     - ``issue_valid`` or any ``front_valid`` bit (pipeline)
     - 200
   * - ``u_lane[k].u_unit.u_loop_gate``
     - pixel loop, bank read data register, ``busy``
     - any ``front_valid`` bit, ``drain_read``, the loop's ``pending`` or
       ``busy`` (pipeline)
     - 262
   * - ``u_drain.u_entry[e].u_gate``
     - entry ``e``'s data, tag and last flag
     - ``push`` with ``write_pointer`` at ``e`` (load, equal)
     - 130 each
   * - ``u_drain.u_output_gate``
     - ``img_data``
     - ``entries`` not 0 (load, wider than ``take``)
     - 64
   * - ``u_drain.u_read_gate``
     - ``read_slot``, ``read_group``, ``read_left``, ``read_clears``,
       ``flag_slot``, ``drain_address``
     - ``drain_accept`` or ``reading`` (load, wider)
     - 32
   * - ``u_sequencer.u_column_gate``
     - ``issue_range``, ``issue_weight``
     - ``advance`` and ``column_change`` (load, equal)
     - 24
   * - ``u_sequencer.u_store_gate``
     - ``store_column``
     - ``warp_done`` (load, equal)
     - 15

That makes 14 new gates, 186 in all with the store's, the warp's and the
registers'. A lane has two gates because its front end sits in the middle of
the block beside the store, while its loop and read data register sit at its
bank's pin edge, up to a millimetre away, and one tree behind one gate would
span both. The loop's ``pending`` is the OR of ``accept_valid``,
``accept_read``, ``read_valid``, ``data_valid``, ``sum_valid``, ``held_valid``
and one new flop with a reset, ``read_landing``, which is ``accept_read`` a
cycle later. A drain read has no valid of its own in the lane after the
accept stage, and its word reaches the bank read data register at the edge
after the bank has taken the read, so ``read_landing`` keeps the loop open
for that edge. ``held_valid`` is part of the enable because a contribution
behind a closed gate must not meet a stale held sum. The loop's gate opens
as soon as the front end holds a contribution, so that ``busy``, the OR of
the front end's and the loop's valids a cycle late, is clocked in every
cycle in which it could change. ``busy`` itself is a term so that the gate
stays open until it has fallen.

The output gate leaves ``img_ready`` out of its enable. The port's input
budget is set against the registers' clock, and a gate's clock arrives
earlier than that, so ``img_ready`` feeds only ``take`` behind the gate.
``take`` already requires ``entries`` not 0, and ``img_data`` has no other
source, so the gate passes every edge at which it loads. The span pipeline of
the sequencer (``span``, ``ahead_range``) stays on the free clock, because
it must follow a new pitch within the settling cycles of an apply and its
value has to be right in the first cycle of a focus. Control flops that load
in every cycle (phases, counters, pointers, the drain's read flight and the
image stream's valid) also stay on the free clock, as do the issue position,
``history`` and the slot flags (see Reset below). The issue fields that load
at every ``advance`` (``issue_address``, ``issue_first``) are 11 flops that
load in half the cycles, too few to pay for a gate. The drain fields and
``last_column``, which load only at a record boundary, stay on the free clock
as well (design review table, row 26).

Enable timing. An enable is launched by flops at the registers' clock
arrival and is captured by the gate's latch at the gate's own clock pin,
which sits above the local tree that the gate drives. A lane's loop gate
drives 262 flops within about 200 um, three levels of tree, and with the
gate's own delay the gate sees its clock up to about 0.6 ns before the flops
that launch its enable. With 0.3 ns of uncertainty and up to 0.37 ns of the
gate's setup at slow, about 8.7 ns is left of the 10 ns period for the
clock-to-output, the OR of up to 15 terms and the wire from the sequencer and
the drain, which can be half the block's width (1.75 mm) from a lane. The
sequencer's ``advance`` goes through the column-order compare and is the
longest enable logic, about 2 ns at slow. The gates' enables are timed as
setup and hold checks at the gates in both modes.

Reset. Every flop behind a new gate that had an asynchronous reset keeps it,
and in silicon a reset needs no clock. All enables are built from flops that
the core reset clears, so every new gate closes while the core is held in
reset. The latch in the gate is transparent only while the clock is low, so
an enable that falls with an asynchronous reset in the high phase cannot cut
the clock pulse short. After a core reset in mid-record, the stale words in a
lane or an entry are read by nothing, since their
valid or load flops were cleared. Simulation, however, applies an
asynchronous reset only at an edge of the reset or of the clock, and the
core reset can already be low when a two-state simulation starts. A gated
flop whose reset value is read before its first load is therefore either a
term of its own gate's enable, which opens the gate while it holds 1 (the
lanes' valids, ``busy`` and ``read_landing``), or stays on the free clock
(the issue position, whose 31 selects column 0's offset before the first
focus, ``history`` and the slot flags). The reset values of the drain's read
fields are never read. The register block's gates, older than this plan,
break the rule: their shadow registers and working set are read at their
reset values until the ring writes and applies them, and in the RTL of
releases 1.3 and 1.4 their enables have no reset term (design review,
row 27, with its fix).

Scan shift. ``scan_en`` is each new gate's test enable, so shift clocks every
flop behind it, and the chains are the same as without the gates but for
``read_landing``, one flop in each lane. In capture the gates follow their
functional enables.

Ring access. A ring write lands in the registers, whose own gates are
unchanged. The sequencer's phase logic stays on the free clock and sees an
apply or flush request in the next cycle. A new pitch reaches ``span`` and
``ahead_range`` on the free clock during the settle cycles, and a new weight
reaches ``issue_weight`` at the focus's first column, which loads
``u_column_gate``'s registers.

The gate probe (``make gate-probe``, ``tests/gating``) wraps every testbench
run. For each new gate it counts the cycles in which the gate is open, those
in which its group holds work and those in which a register behind it
changes, and it asserts at every edge that a closed gate would have changed
none of its registers: a load enable is never low while one of its
registers' own load conditions holds, a register changes only at an open
edge and under its own load condition, and a pipeline gate's valid flops,
``busy`` and valid inputs are all 0 when it is closed. Scan shift is not
exercised by it, since no testbench run raises ``scan_en``; the scan shift
simulation covers the gates' test enable. Expected savings from
the breakdown of run 12 (run records, Run 12), with each group's share of the
local clock tree taken as about 0.95 uW a flop: lanes 3.7 mW (49% open),
drain 1.4 mW, sequencer 0.15 mW, about 5.2 mW in all against release
1.2's 44.74 mW. Run 13 measured 5.21 mW, from 44.74 to 39.53 mW, in
the sign-off's power figure (run records, Run 13).

Floorplan
---------

.. code-block:: text

                   north: rec_* pins between the record banks
    +------------------------------------------------------------------------+
    | [warp table]     [even bank] || [odd bank]         pins face south     |
    |          capture, warp datapath, store, sequencer, registers           |
    |               lane front ends (range bin, pick, product)               |
    | lane 0 loop   lane 1 loop    drain, ring    lane 2 loop   lane 3 loop  |
    | [image bank 0][image bank 1]  channel  [image bank 2][image bank 3]    |
    |                            pins face north                             |
    +------------------------------------------------------------------------+
                   south: img_*, ring_*, clk, rst_n, scan_* pins
               about 3,490 um east-west by 1,000 um north-south

The four image banks sit on the south edge, mirrored about the x axis so that
their pins, which the macro has on one long edge, face north. They are placed
two on either side of a centre channel of about 500 um that takes the south
pins, the drain and the ring node. The record banks and the warp table sit on
the north edge unmirrored, with their pins facing south onto the warp
datapath, and the record stream pins come in between the two record banks.
The store and the lane front ends sit in the middle of the block.

Each lane's loop is placed as one compact group at the middle of its bank's
pin edge, where the address and control pins are (about 307 to 378 um along
the 685 um edge). The read-data flops spread along the data pins, which cover
the whole edge, and they feed the loop a cycle later.

.. list-table:: Macros
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Area (mm2)
   * - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - 4
     - 685.49 x 385.37
     - 1.057
   * - RM_IHPSG13_2P_512x16_c2_bm_bist
     - 2
     - 402.61 x 219.77
     - 0.177
   * - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 1
     - 416.64 x 191.34
     - 0.080
   * - all macros
     - 7
     -
     - 1.313

The outline is about 3.5:1, long east-west, and is sized so that macros and
cells fill 52% of the core at the start of placement. It is fixed at RTL
freeze from the measured cell area.

.. list-table:: Core size
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - macros
     - 1.313 mm2
   * - cells, planning estimate
     - 0.50 mm2
   * - cells at first synthesis
     - 0.506 mm2 in 27,862 cells, without 1,646 synthesis buffers
   * - core at 52% utilization
     - (1.313 + 0.506) / 0.52 = 3.50 mm2
   * - core at 3.5:1
     - 3,497.8 x 997.9 um as built

The first synthesis (commit ``473834d``, repeated at ``cc2aabd`` with the same
RTL) gave 29,515 cells: 7 macros, 1,646 buffers that the floorplan step
removes before it sizes the core, and 27,862 logic cells and flops in
0.506 mm2. That is 13% below the planning figure of 32,000 cells, but the
placed design holds more cells than it synthesizes to. Scan flops replace
the flops one for one, while placement repair, the clock tree and hold repair
add buffers. The IHP Liberty fanout limit of 8 is the main reason, since every
net with more than eight loads is buffered. In the first routed run these
came to 4,849 repair buffers, 1,934 clock buffers and 503 hold buffers. The
same run also held 6,778 tie cells, one for each flop without a reset, because
every IHP flop has a reset pin. Sharing a tie among up to eight neighbouring
loads brings that to about 1,070. No logic was added or removed to reach a
size.

Each 0.1 mm2 of cells above the estimate adds 0.19 mm2 of core, about 95 um in
width and 27 um in height. The sizes fit as follows. Along the south edge the
four image banks and the channel take 4 x 685.49 + 500 = 3,242 um of the
3,490. Along the north edge the warp table and the record banks take
1,222 um plus the record channel. Between the two macro rows 395 um of height
remains for the capture, warp, store, sequencer and lane front ends.

The north edge carries the 19 record stream pins. The south channel carries
126 pins, which are 68 of the image stream, 38 of the ring, ``clk``,
``rst_n`` and 18 scan pins. No pin goes on the east or west edge.

A chip-level net into one of our inputs sees only the gates behind the pin,
and the abstract carries no antenna figures unless we add them. An input
buffer has 0.18 um2 of gate, so at the kit's ratio of 200 a chip could run no
more than 181 um of Metal2 to Metal5 into it. Every signal input therefore
gets an antenna diode (``sg13g2_antennanp``) beside its input buffer, or at
the pin for the two clocks, and the LEF of the hand-off views gives each
signal pin's gate and diffusion area.

Signals route on Metal1 to Metal5. The power grid uses Metal5, TopMetal1 and
TopMetal2, with Metal5 straps crossing each macro's Metal4 supply pins. Static
IR drop is at most 2% on each rail, measured from the block's supply pins.
The block is flat, so the whole 2% is its own share, and the chip grid's drop
comes on top of it.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``a572dab``. Synthesis of the frozen RTL gives
29,635 cells: 7 macros, 1,655 buffers and 27,973 logic cells and flops in
0.506 mm2. The outline is fixed from that figure at 52% starting utilization
(cells at floorplan plus macros over the core) and about 3.5:1:

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Area
   * - core
     - 3,498.24 x 997.92 um (3.51:1), origin at (17.76, 18.90)
     - 3,490,964 um2
   * - die
     - 3,533.96 x 1,034.70 um
     - 3,656,588 um2

From release 1.1 on, the flow is given this outline explicitly, as release
1.0's die of 3,534.045 x 1,034.725 um with the core at (17.76, 18.90) to
(3,516.48, 1,016.82) um, so that a later release can take release 1.0's place
in the chip. Release 1.0 had sized its core from the synthesized area, which
after ``img_first`` came out one 0.48 um site wider than at the freeze.
``make check`` holds the placed design to that outline and every pin to its
place, layer and size in release 1.0's pin table (*Crimson-SAFT integration*,
Pins).

After the freeze an RTL change needs a reason from a report, a review or a
failing test, named in its commit. One change has been made since: the image
stream gained ``img_first`` on each tag beat, so that a receiver can frame
columns after a core reset cuts one (design review table, row 20). It adds
one output flop and one south pin and leaves the outline as frozen.

Spare cells
~~~~~~~~~~~

From release 1.2 the base layers carry spare cells, so that a fix found after
the chip's base layers are made can be wired in metal alone. The fixes that
this design is likely to need are small changes of control: an enable or a
valid qualified by one more term, a select changed, a polarity flipped, a slow
net rebuffered, a data bit or a short field taken from another source, or a
control bit delayed by one more register stage. The kits follow from that.

.. list-table:: Spare kits
   :header-rows: 1

   * - Kind
     - Cells
     - General kit
     - Unit kit
   * - enable and select gates
     - ``nand2_1``, ``nor2_1``, ``nand2b_1``, ``nor2b_1``, ``a21oi_1``, ``o21ai_1``
     - 1 each
     - 2 each
   * - data-bit select
     - ``mux2_1``
     - 1
     - 4
   * - inverters
     - ``inv_1``, ``inv_4``
     - 1 each
     - 2 and 1
   * - buffers
     - ``buf_1``, ``buf_4``
     - 1 each
     - 2 and 1
   * - register stage
     - ``dfrbp_1`` (reset flop)
     - 1
     - 4
   * - cells
     -
     - 12
     - 26

Every name carries the ``sg13g2_`` prefix. The unit kit's four muxes and four
flops cover a field of a few bits (such as a tag or a count) and a control
stage of valid, first and enable together.

The distance a fix may travel sets the spacing. At the slow corner a
strength-1 gate (``sg13g2_nor2b_1``, 0.3 ns input slew) takes 0.25 ns into
5 fF, 0.58 ns into 40 fF and 0.94 ns into 80 fF (OpenSTA on the kit's slow
Liberty). Signal wire is about 0.17 fF/um, so a spare 200 um from the pin that
it drives adds about 0.5 ns to its path. Every path of the block but the image
bank reads and the pixel loops has more than 1 ns of slack at slow, so a spare
may lie up to 200 um from the pin that it drives. The ECO stage refuses a
change when no free spare of the kind lies that close. The loops' own kits sit
at the loops, about 100 um from most of their cells.

Clusters are therefore spread over the logic on a 200 um grid. Every
200 x 200 um bin that holds at least 60 logic cells gets a general kit at the
median of its cells (40 clusters), and a unit kit goes to the median of each
unit where late fixes are likeliest: each lane's pixel loop (4), each lane's
pipeline outside the loop and range unit (4), the sequencer, the drain and the
register file. The places come from release 1.1's placed database (run 10),
where 90% of the logic cells lie within 135 um of a cluster and 99% within
173 um. The plan is a generated file of the flow, with each cluster's kit and
point. The pipelines of lanes 2 and 3 have nearly the same median, so their
two kits share one place.

.. list-table:: Spare plan
   :header-rows: 1

   * - Item
     - Value
   * - clusters
     - 51 (11 unit kits, 40 general kits)
   * - spare cells
     - 766, and 208 tie cells (``sg13g2_tielo``, eight inputs each)
   * - area
     - 12,686 um2, 1.7% of release 1.1's 0.755 mm2 of cells
   * - cells
     - 974, 2.5% of release 1.1's 38,822 placed cells

The spare stage runs after global placement. It puts each kit at its point,
ties every input low through the cluster's own tie cells, leaves every output
open and marks gates, ties and tie nets dont_touch, so that no repair, buffer
removal or resizing step changes them. Detailed placement then legalizes them.
The flops become dont_touch once the clock tree is built, because the tree
builder stops on a dont_touch flop. A spare flop has no scan pins, so the
eight scan chains keep exactly the functional flops. ``make check`` counts the
spares of the placed design by kind and cluster against the plan, within
75 um of each point, and ``make check-spares`` does the same on the final
database, where it also lists the spares that an ECO has used.

Clocking and timing
-------------------

``clk`` enters at the south centre and runs along an east-west trunk in the
middle of the block, from which the banks and the logic are fed. The macro
clock pins are balanced with the flops that capture their read data.
``ring_clk`` drives only the ring node and its synchronizers in the centre
channel, so its tree is small. The uncertainty is 0.3 ns for setup and
0.05 ns for hold on both clocks.

The flow places the trunk itself before the tree builder runs. A buffer next
to the ``clk`` pin starts a stem that runs north to the centre line of the
core and along it to the middle of the core. There the trunk splits east and
west, and after four levels of binary split it ends in 16 taps about 219 um
apart. Every path from the middle to a tap has the same length and the same
buffers (``sg13g2_buf_16``, with at most 450 um of wire between two), which
makes 35 buffers in all. Each sink of ``clk`` (flops, clock gate inputs and
SRAM clock pins) is moved to the nearest tap. The tree builder then builds a
local tree below each tap and behind each of the 172 clock gates (186 from release 1.3), in clusters
of 8 within 50 um and with up to 200 um between buffers, so that no clock net
has more than eight loads. From release 1.1 its buffers are ``sg13g2_buf_4``
at every level and ``sg13g2_buf_2`` at the cluster leaves, without dummy
loads, since the ``sg13g2_buf_16`` that it chose alone in release 1.0 drew a
quarter of the block's power (run records, Run 10). Any tree buffer whose
slowest load sees more than 0.15 ns of slew at slow, about 0.10 ns at typical
against the 150 ps allowed, then takes the next size. ``ring_clk`` keeps the
tree builder's own small tree.

The tree builder balances each local tree on its own and not against the
trees behind the clock gates. Left at that, the register arrivals spread over
1.16 ns at slow, and the record banks and the warp table were clocked 1.1 ns
before their capture flops. We therefore walk the tree from the pin after it
is built and add an ``sg13g2_buf_2`` (about 0.1 ns at slow; release 1.0
used ``sg13g2_buf_16``) wherever
everything below a net arrives earlier than the latest register by more than 0.6 of that. A flop or
SRAM clock pin that shares a net with later branches gets a buffer of its
own. This also brings each SRAM clock pin to the arrival of the flops that
capture its read data. The figures below come from a trial run of the clock
tree stage on the placed database of commit ``cc2aabd``, after the post-tree
repair and with parasitics estimated from placement. The stock tree builder
gave a register spread of 0.47 ns on the same database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - ``clk`` arrival at the registers
     - 2.78 to 2.91 ns
     - 1.25 to 1.36 ns
   * - SRAM clock pin against its capture flops
     - -0.01 to +0.05 ns
     - -0.03 to +0.03 ns
   * - setup WNS, pixel loop
     - +1.02 ns, +1.19 ns
     - +3.62 ns
   * - hold WNS
     - +0.28 ns
     - +0.15 ns

In that trial the ``clk`` tree held 2,227 buffers (337 of them added for
balance) and 259 dummy loads, all of them ``sg13g2_buf_16``. In release 1.1
(run 10) it holds 35 trunk buffers, 1,645 buffers in the local trees, 326
added for balance and 18 that split nets over the fanout limit, most of them
``sg13g2_buf_4`` and ``sg13g2_buf_2``, and no dummy loads. The registers' clock
then arrives at 2.65 ns at slow with a skew of 0.51 ns in the sign-off, against
2.56 ns and 0.20 ns in release 1.0. ``report_clock_skew`` gives 1.42 ns at slow, because it counts
the clock pin of a clock gate as a register, so the spread at the registers is
the figure we follow.

Release 1.3 (run 13) adds 14 gated branches, in the lanes, the drain and the
sequencer. Its ``clk`` tree holds 35 trunk buffers, 1,795 in the local trees,
308 added for balance and 8 that split nets, besides 186 clock gates. The
balance step brings every branch to the deepest gated ones, so the registers'
clock arrives at 3.14 ns at slow with a skew of 0.799 ns in the sign-off; in
release 1.4 (run 14), built the same way, at 3.00 ns with 0.716 ns. The
routed repair takes the flops of a leaf that is slow on the routed
extraction in groups that each lie within 100 um, and gives each group that
lies 200 um or more from the leaf's tree buffer a buffer of its own, since
the routed wire there, not the buffer's size, sets the clock-pin slew (run
records, Runs 13 and 14a).

The SRAM reads set the pace of the memory paths. Their clock-to-data time at
slow is taken with the 5% derate:

.. list-table::
   :header-rows: 1

   * - Read
     - Clock to data at slow
     - With 5% derate
     - Left of 10 ns after 0.3 ns uncertainty
   * - image bank
     - 7.5 ns
     - 7.88 ns
     - 1.82 ns
   * - record bank, warp table
     - 6.4 ns
     - 6.72 ns
     - 2.98 ns

The 1.82 ns left on an image bank must cover the capture flop's setup and the
wire to it, which is why the flop sits at the pin edge with no logic in
front. The read data reaches the pixel loop a cycle later.

Hold is the other limit at the macros. With realistic slews the macro inputs
need up to about 1.05 ns of hold at slow. A delay cell (``sg13g2_dlygate4sd3_1``)
gives about 0.55 ns there, so each of the 356 switching macro inputs
(addresses, write data and the enables of each used port) will carry about two
delay cells, some 700 cells counted within the 32,000.

The flow repairs hold three times: after the clock tree on placement
estimates, after global routing, and on the routed extraction. Each repair
aims above zero by a margin that covers how far its own view of hold can lie
above the sign-off's. ``make hold-buffers`` measures that gap endpoint by
endpoint at the fast corner, where hold binds. On run 11, which repaired
with 0.15 ns after the tree and after global routing and not at all once
routed, it found:

.. list-table::
   :header-rows: 1

   * - Repair
     - Gap, 99% of buffered endpoints
     - Largest gap
     - Margin from release 1.3
   * - after the clock tree
     - 0.073 ns
     - 0.172 ns
     - 0.10 ns
   * - after global routing
     - 0.095 ns
     - 0.142 ns
     - 0.10 ns
   * - on the routed extraction
     - 0.030 ns
     - 0.083 ns
     - 0.10 ns (new)

Run 11 held 3,137 delay cells, 2,905 of them from the repair after the tree.
Only 694 were needed at the fast corner in ``func`` and 165 in ``shift``: 540
at SRAM inputs, 89 at scan-in pins and 65 at functional D pins. The rest
(2,440 cells, 0.13 mW and most of their 51,230 um2) only kept the 0.15 ns
margin, mostly on scan-in pins fed straight from the flop before. The routed
repair takes the tail that the earlier, lower margins leave.

``clk`` and ``ring_clk`` are asynchronous, so paths between them are not
timed as synchronous. Each crossing is a request or acknowledge line into a
two-flop synchronizer, or a bus held stable while its line is high. The buses
get a maximum delay of one core period, so that they settle before the
synchronized line can be seen. The record stream has 3.5 ns outside the block
because the digitizer buffer sits next to it, which leaves 6.2 ns inside for a
registered input. ``rec_ready`` comes straight from a flop for the same
reason.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Target
     - Specification
     - Plan
   * - setup
     - met at slow (1.08 V, 125 C) with 5% OCV, 0.3 ns uncertainty
     - 1.82 ns left on the image bank reads
   * - hold
     - met at slow and fast, 0.05 ns uncertainty
     - two delay cells per switching macro input
   * - clocks
     - ``clk`` 10 ns in ``func``, ``ring_clk`` 40 ns, both 40 ns in ``shift``
     -
   * - record stream ports
     - 3.5 ns input and output delay on ``rec_*``
     - registered at the north edge
   * - image stream ports
     - 4.0 ns on ``img_*``
     - registered at the south channel
   * - ring ports
     - 20 ns on ``ring_*`` against ``ring_clk``
     - registered once in the node
   * - other ports
     - 5 ns in ``func``, 10 ns in ``shift``
     -
   * - pin edges
     - ``rec_*`` north, all others south, none east or west
     - 19 north, 126 south
   * - layers
     - signals Metal1 to Metal5, grid Metal5, TopMetal1, TopMetal2
     -
   * - static IR drop
     - at most 2% per rail
     -
   * - outline
     - about 3.5:1, 52% starting utilization, fixed at RTL freeze; from
       release 1.1 release 1.0's die, given to the flow
     - core 3,498.24 x 997.92 um at freeze; die 3,534.045 x 1,034.725 um
       from release 1.0
   * - power
     - at most 48.0 mW at the typical corner on the workload run, from
       release 1.1
     - 45.6 mW in release 1.1 (run 10); release 1.0: 58.4 mW
   * - pixel latency
     - at most 5 cycles from acceptance
     - 4 cycles
   * - throughput
     - at most 1,200 cycles a record at four lanes
     - about 1,190 cycles
   * - results
     - bit for bit with the reference model
     -
   * - size
     - about 32,000 cells, an estimate until first synthesis
     - 29,515 cells at first synthesis, 0.506 mm2 of logic and flops

Verification
------------

The reference model follows *Crimson-SAFT interface* at transaction level. It
focuses each record when its last sample arrives, so a flush written after
that falls behind the record as the interface requires. At a core reset it
marks every warp-table entry unknown and refuses a record or a read that
would use one, so a case that leans on table contents across a reset cannot
be generated. The top-level testbench is self-checking. It compares each image beat and register
read with the model, and it is written from this specification and
the interface, not from the RTL. Its runs:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - workload
     - records back to back with both streams never idle and random tables,
       pitch and weights. It prints ``FIGURE record_cycles N``, the longest
       steady-state interval between two accepted headers, and gives the
       activity for power.
   * - loop
     - dwell at strides 1 to 4 on every lane, with back-to-back contributions
       to one pixel, then normal records. The loop's slack at slow is
       reported with it.
   * - resets
     - each reset alone, in mid-traffic and at its minimum length, both
       together from a random start state, the core reset in each cycle of a
       ring write and read, the ring reset released in each word of a packet,
       packets cut short, and an access in the first cycle after each reset
   * - backpressure
     - ``img_ready`` held low at random and for longer than a record,
       including at a drain's last beat, with flush and apply requests written
       behind a stalled drain and an apply written during a stalled skip drain
   * - order
     - a skip of 2, a skip of more than 32, a repeat, a step back, and the
       column wrapping from 32,767 to 0
   * - extremes
     - malformed records (an early header, stray samples) and extreme values:
       source index 511, fraction 127, gain -1, bins 159 and 160, pitch 0 and
       255, offsets -16 and +15, a table whose last bin reads samples 0 and 1,
       and the pixel saturation in dwell at stride 1 with full-scale bins and
       weight 255, both signs
   * - apply
     - an apply in mid-record, apply and flush together, a dwell change
       together with a step back, and warp table writes between records
   * - review
     - a ring reset of ten ring cycles at six points of a table write that
       waits for the warp, each followed by a write in the first cycle after
       the reset, ``CONTROL.apply`` read while pending and after an apply
       on an idle engine, a flush with one record waiting and with three
       waiting behind a stalled drain, and a core reset while a table write
       waits, after which both tables are loaded again
   * - framing
     - ``rst_n`` alone after a column's tag beat, after 20 pixel beats, on
       its last beat, on beat 0 and twice with ``img_ready`` held low, with
       the stream framed by a receiver that sees only the image ports. Every
       column it frames must be one that the testbench saw complete.
   * - flush_apply
     - an apply written during the order flush of a step back of 9 with a new
       pitch and weights, of a repeat with dwell switched on in the shadow
       set, of a step back of 10 and of a step of 16,384. The record whose
       compare called for each flush must be focused with the old set.
   * - ring_answer
     - a read answered from the read buffer, with ``rst_n`` falling 1 to 39 ns
       after the edge that takes its header, for ``ID``, ``WEIGHT0`` and a
       warp-table entry, with and without invalid ring cycles before the
       data words. Both data words must carry the value.

The sign-off's bench check takes twelve runs, so ``flush_apply`` and
``ring_answer`` run with the same testbench through ``make bench-runs``, and
count for coverage and mutants as extra runs of the sign-off configuration.

Besides the testbench, a scan shift simulation runs through every chain, and a
short four-state simulation checks that no control output is unknown after
reset. A latency simulation makes every testbench run with each lane followed
from its pixel loop to its image bank's write port. It fails a contribution
that is not written within five cycles of acceptance, and a run that focuses
records but follows none. The testbench itself looks only at the ports, so
these probes sit in a wrapper of their own. Coverage, mutants, equivalence,
clock-domain crossings, timing, layout and IR drop are checked by the sign-off
run. Hold at slow on all macro inputs is first checked in the first whole
sign-off run.
