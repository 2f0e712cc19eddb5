Crimson-SAFT interface
======================

Crimson-SAFT takes 512-sample Lamb-wave records on a stream from the
digitizer buffer, focuses each one into a rolling image of 32 columns by
128 rows, and sends every finished column to the fabric on a second stream.
A daisy-chained register ring loads the warp tables, the pitch and the
apodization weights. This document gives everything that can be seen at the
block's ports and registers. The reference model in ``model/`` follows it bit
for bit.

Ports
-----

All ports are synchronous to ``clk`` except the ring ports, which are
synchronous to ``ring_clk``, and the two resets.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 100 MHz in functional mode, 25 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously
   * - ``rec_valid``
     - in
     - 1
     - Record stream beat valid
   * - ``rec_ready``
     - out
     - 1
     - Record stream beat accepted when high together with ``rec_valid``
   * - ``rec_first``
     - in
     - 1
     - The beat is a record header
   * - ``rec_data``
     - in
     - 16
     - Header or sample
   * - ``img_valid``
     - out
     - 1
     - Image stream beat valid
   * - ``img_ready``
     - in
     - 1
     - Image stream beat taken when high together with ``img_valid``
   * - ``img_first``
     - out
     - 1
     - Tag beat, the first beat of a column or of a dwell report
   * - ``img_last``
     - out
     - 1
     - Last beat of a column or of a dwell report
   * - ``img_data``
     - out
     - 64
     - Tag or two pixels
   * - ``ring_clk``
     - in
     - 1
     - Ring clock, 25 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - Ring reset, active low, asserted asynchronously
   * - ``ring_in_valid``
     - in
     - 1
     - Ring word valid
   * - ``ring_in_first``
     - in
     - 1
     - Ring word is the first word (header) of a packet. It must be driven
       to 0 or 1 in every cycle, since the node passes it on unchanged. The
       flag marks a header only together with ``ring_in_valid``.
   * - ``ring_in_data``
     - in
     - 16
     - Ring word
   * - ``ring_out_valid``
     - out
     - 1
     - Ring word valid, one ``ring_clk`` cycle after the input
   * - ``ring_out_first``
     - out
     - 1
     - First-word flag, passed through
   * - ``ring_out_data``
     - out
     - 16
     - Ring word, passed through or answered
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     - Test mode: bypasses the reset synchronizers and disables the SRAMs
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs, chains 0 to 6 on ``clk``, chain 7 on ``ring_clk``
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs

``scan_en`` and ``scan_mode`` must be low in functional operation. The scan
chains are stitched after synthesis, so in the RTL ``scan_in`` is unread and
``scan_out`` is driven low.

Streams
-------

Both streams use the usual valid/ready handshake. A beat is transferred on a
rising edge of ``clk`` where valid and ready are both high. The sender holds
valid and the beat until it is transferred. Ready may change in any cycle and
has no combinational path from valid.

Record stream
~~~~~~~~~~~~~

A record is one header beat (``rec_first`` high) followed by 512 sample beats
(``rec_first`` low). Idle cycles between beats are allowed.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - ``rec_data[14:0]``
     - Column index of the record, taken modulo 32,768
   * - ``rec_data[15]``
     - Warp table select (0 or 1)

Sample beat ``i`` (counted from 0) carries sample ``i`` as a 16-bit two's
complement value.

The capture unit holds two records. ``rec_ready`` is low while both slots hold
records that the warp has not finished reading, and while ``rst_n`` or the
core's synchronized reset is active. Otherwise it is high.

Malformed input is handled as follows, and each case sets ``STATUS.malformed``:

* A header that arrives before the 512th sample of the current record
  discards the partial record and starts a new record.
* A sample beat that arrives when a header is expected is discarded.

Image stream
~~~~~~~~~~~~

Each drained column is one tag beat followed by 64 pixel beats. A dwell
report is one tag beat followed by ``2 N`` pixel beats, where ``N`` is the
dwell stride. ``img_first`` is high on the tag beat and low otherwise, and
``img_last`` is high on the last pixel beat and low otherwise.

A receiver frames the stream by these two flags. A column starts on a beat with
``img_first`` and ends on the beat with ``img_last``. A core reset can cut a
column after its tag (see Resets), so a receiver that still holds an
unfinished column when the next ``img_first`` arrives must discard it. Framing
by ``img_last`` alone would join the cut column to the next one and take the
new tag as a pixel beat.

.. list-table:: Tag beat
   :header-rows: 1

   * - Bits
     - Field
   * - ``img_data[14:0]``
     - Column index (for a dwell report, the column of the dwell record)
   * - ``img_data[15]``
     - 0
   * - ``img_data[17:16]``
     - Kind: 0 drained in normal order, 1 drained ahead of a forward skip,
       2 drained by a flush, 3 dwell report
   * - ``img_data[19:18]``
     - Dwell report: stride minus one. Otherwise 0.
   * - ``img_data[24:20]``
     - Dwell report: first row group ``G``. Otherwise 0.
   * - ``img_data[63:25]``
     - 0

Pixel beat ``m`` of a column (counted from 0) carries row ``2m`` in
``img_data[31:0]`` and row ``2m + 1`` in ``img_data[63:32]``, each a 32-bit
two's complement value. Pixel beats ``2i`` and ``2i + 1`` of a dwell report
carry rows ``4 Gi`` to ``4 Gi + 3`` in the same order, where
``Gi = (G + i) mod 32``.

``img_valid`` is low while ``rst_n`` or the core's synchronized reset is
active. A beat that has been presented stays until it is taken, however long
``img_ready`` is held low, and the engine stalls behind it as described under
Operation. The one exception is a core reset, which drops ``img_valid`` and the
beat at once. The column in progress is then never finished, and the first
beat after the reset is the tag of a new column.

Operation
---------

Warp
~~~~

For each range bin ``j`` from 0 to 159, the warp reads entry ``j`` of the
record's table. An entry holds a gain ``g`` in bits 31:16 (signed, Q1.15), a
source index ``s`` in bits 15:7 and a fraction ``f`` in bits 6:0. With ``x``
the record's samples, ``a = x[s]`` and ``b = x[s + 1]``, except that
``b = x[511]`` when ``s`` is 511:

* ``v = sat16(floor((128 a + f (b - a) + 64) / 128))``
* ``bin[j] = sat16(floor((v g + 16384) / 32768))``

``sat16`` limits a value to the range -32,768 to 32,767. Both steps round half
up. For example ``v = -32768`` with a gain of -1 (0x8000) gives 32,768, which
saturates to 32,767.

Focusing
~~~~~~~~

The record at column ``x`` contributes to the 32 columns ``x - 16`` to
``x + 15``. With the working pitch ``P`` (unsigned, four fraction bits) and the
working weights ``w[0]`` to ``w[31]`` (unsigned, 8 bits), the contribution
for column offset ``o`` (from -16 to 15) and row ``r`` (from 0 to 127) is

* ``D = floor((|o| P)^2 / 256)``
* ``k = floor(sqrt(D + r^2))``, the range bin
* ``c = bin[k] w[o + 16]`` when ``k`` is below 160, else ``c = 0``
* ``pixel = c`` for the first contribution to the pixel, else
  ``pixel = sat32(pixel + c)``

``c`` is a signed 24-bit value and ``sat32`` limits a value to the 32-bit two's
complement range. The contributions are made in order of ``o`` from -16 to 15
and, within one offset, of ``r`` from 0 to 127. Lane ``k`` handles the rows
``r`` with ``r mod 4 = k``.

The image window holds 32 columns, one in each column slot
``slot = column mod 32``. Each slot has a flag, which is clear when the slot
is blank. A contribution is the first to its pixel when the flag of its slot is
clear at the time it is made. All 32 flags are set when the focus of a normal
record ends. A slot's flag is cleared when the drain of its column issues its
last bank read, by reset and by a flush.

Column order
~~~~~~~~~~~~

The engine compares the column of each normal record with that of the last
normal record it focused. The difference ``d = x - x_last`` is taken modulo
32,768.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Case
     - Action before the record is focused
   * - ``d = 1``
     - none
   * - ``2 <= d < 16384`` (forward skip)
     - every column from ``x_last - 15`` to ``x - 17`` whose flag is set is
       drained, in increasing column order, with kind 1
   * - ``d = 0`` or ``d >= 16384`` (repeat or step back)
     - flush, with kind 2, and ``STATUS.order`` is set
   * - first record after reset, a flush or a dwell change
     - none, the record starts a blank window at its own column

After the focus of a normal record at column ``x``, column ``x - 16`` is drained
with kind 0.

A flush drains every column whose flag is set, in increasing column order
starting from the oldest column of the window, with kind 2, and then clears
all flags.

Record boundary
~~~~~~~~~~~~~~~

The record boundary is the wait between two records. It begins once the last
contribution of the record before has been made, and it ends when the next
record starts its focus or the drains that its column compare calls for.
During the boundary the engine takes, in this order:

1. a flush requested through ``CONTROL.flush``, once it is due,
2. an apply requested through ``CONTROL.apply``, unless a flush is still
   pending, with a flush first when it changes the dwell enable,
3. the column compare of the new record and any drain or flush it calls for.

A record that follows a flush starts a blank window, so step 3 then makes no
compare. When the engine is idle, a requested flush or apply is taken at once
in the same order. An apply written while a record is being focused is
therefore taken at the boundary of the next record.

A flush is due once every record whose last sample was accepted before the
request reached the core has been focused. It therefore falls between those
records and any later one. For example, if record 200 is being focused and
record 201 is already complete in a capture slot, a flush written then is made
after the focus of 201 and the normal drain of column 185, and it drains the
columns of 201 with the rest of the window. A record whose last sample is
accepted while the ``CONTROL`` write is still on its way may fall on either
side. A host that needs one order waits for the record's last sample before it
writes the flush, or for ``CONTROL.flush`` to read 0 before it sends the
record. A flush written while ``CONTROL.flush`` still reads 1 is merged with
the pending one. An apply waits for a pending flush, so the two are always
made in that order, even when the apply was written first.

Dwell mode
~~~~~~~~~~

Dwell mode is a diagnostic mode that sends back-to-back contributions to the
same pixels. With dwell enabled in the working registers, with stride
``N`` (1 to 4) and first row group ``G``, contribution ``i`` of a lane
(``i = 32 (o + 16) + r div 4``, from 0 to 1,023) goes to row group
``(G + (i mod N)) mod 32`` of column slot ``x mod 32``, in place of its own
pixel. Contributions 0 to ``N - 1`` are marked first. A dwell record compares
no column, changes no flag and drains no column. When its focus ends, a dwell
report with its ``4 N`` pixels is sent.

The working dwell setting changes only at an apply. When an apply changes the
dwell enable, the engine flushes the window first, and the next record starts
a blank window.

Drain and stalls
~~~~~~~~~~~~~~~~

A column drain reads the four banks while no record is being focused and
sends the column on the image stream. The focus of the next record starts
only after every drain that precedes it has read its last pixel. So a fabric
that holds ``img_ready`` low stalls the engine once the current record's focus
has ended, and then the capture, once both slots are full.

Throughput
~~~~~~~~~~

With both streams never stalled, one record is taken every 1,200 cycles or
less.

Control ring
------------

The ring carries 16-bit words with a valid flag and a first-word flag. The
node registers each word once, so ``ring_out_*`` follows ``ring_in_*`` by one
``ring_clk`` cycle. A packet is three valid words: a header and two data
words. Invalid cycles between the words of a packet are allowed.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - ``[15:13]``
     - Node number. This block is node 2.
   * - ``[12]``
     - 1 for a write, 0 for a read
   * - ``[11:10]``
     - Status: 0 request, 1 done, 2 busy, 3 error
   * - ``[9:0]``
     - Word address

The first data word holds bits 15:0 of the 32-bit register value and the
second holds bits 31:16.

The node answers only a header with its own node number and status 0 and
leaves every other word as it is. It answers as follows:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Condition
     - Answer
   * - core in reset, or an unmapped address
     - status 3, nothing else is done
   * - write, node idle
     - status 1, the write is made once both data words have passed
   * - read, the read buffer holds this address
     - status 1, both data words are replaced by the value, and the buffer
       is emptied
   * - read, node idle, buffer empty or holding another address
     - status 2, a read of this address into the buffer is started once the
       packet's data words have passed
   * - otherwise
     - status 2, nothing else is done

The node is idle when no access to the core is in flight. The host repeats a
request that was answered busy. A packet that a new first word cuts short is
not carried out, although its header may already have left with status 1
or 2. A read answered from the buffer empties the buffer only once its second
data word has passed, so a cut-short answer leaves the buffer full. Starting a
read empties the buffer, and a write leaves it as it is, so a read repeated
after a write to its address returns the value from before the write. A host
repeats a busy read until it is answered before it reads another address.
After ``ring_rst_n`` is released the node passes words but decodes nothing
until the next word with the first-word flag.

Each access crosses into the core through a request/acknowledge handshake
with two-flop synchronizers. A register write takes about five ``ring_clk``
cycles after its second data word. A warp-table write or read waits for a
cycle in which the warp leaves the table free, at most 160 core cycles.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 60

   * - Address
     - Name
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - 0x5AF70001
     - Read only
   * - 0x001
     - ``CONTROL``
     - 0
     - Bit 0 ``apply``, bit 1 ``flush``. Writing 1 to a bit requests the
       action, and the bit reads 1 until the action has been taken.
       Writing 0 has no effect.
   * - 0x002
     - ``STATUS``
     - 0x100
     - Bit 0 ``malformed``, bit 1 ``order``: sticky, write 1 to clear.
       Bit 8 ``idle`` (read only): no record held (from its header beat),
       warped or focused and no drain under way.
   * - 0x003
     - ``PITCH``
     - 0
     - Bits 7:0, shadow of the pitch ``P``
   * - 0x004
     - ``DWELL``
     - 0
     - Bit 0 enable, bits 2:1 stride minus one, bits 7:3 first row group
       ``G``. Shadow.
   * - 0x008 to 0x00F
     - ``WEIGHT0`` to ``WEIGHT7``
     - 0
     - ``WEIGHTm`` bits ``8b + 7:8b`` hold ``w[4m + b]``. Shadow.
   * - 0x200 to 0x3FF
     - warp tables
     - none
     - Address ``0x200 + 256 t + j`` is entry ``j`` of table ``t``.
       Entries 160 to 255 are stored but unused.

Unused bits read 0. Every other address is unmapped. The shadow registers
read back what was written. ``CONTROL.apply`` copies all shadow registers to
the working set at the next record boundary (see Operation), or at once when
the engine is idle, so that no record ever sees half an update. The copy
takes the shadow registers as they are at that moment, so the host must not
write a shadow register while ``CONTROL.apply`` reads 1. ``CONTROL.flush``
reads 0 once the flush has handed its last column to the drain, and
``STATUS.idle`` shows when the beats have all left.

A warp-table write takes effect at once. The warp reads a record's table
after the record's last sample has been accepted, so the host must not write
a table that a record selects between that record's last sample and the end
of its focus. A core reset leaves both tables undefined (see Resets).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - ring access and warp on the table SRAM
     - the warp goes first, the ring access waits for a free cycle
   * - drain and pixel writes on a bank
     - never together: a drain starts after the last pixel write of the
       record before it, and the next focus waits for the drain's last read
   * - read and write of one address in one cycle on a bank
     - the read data is undefined and never used: the value is forwarded
       from the write
   * - capture and warp on a record bank
     - never the same slot
   * - register write during a record
     - the shadow register changes at once, the working set at the next
       boundary after an apply
   * - shadow register write while ``CONTROL.apply`` reads 1
     - not allowed, because the boundary would copy part of the new writes
       with the set that was applied
   * - flush and records already captured
     - the flush is made after every record whose last sample was accepted
       before the request reached the core, and before any later record
   * - apply and flush pending together
     - the flush is made first, and the apply waits while the flush waits
       for its records
   * - apply written while a drain is stalled by ``img_ready``
     - taken at once when the drain follows a focus, since the boundary has
       begun, and at the next boundary when a column compare called for the
       drain. The drain itself is not changed.
   * - dwell on or off
     - takes effect at an apply, after a flush of the window

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own clock domain. ``scan_mode`` bypasses the
synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Reset
     - Minimum
     - Effect
   * - ``rst_n``
     - 4 ``ring_clk`` cycles
     - Empties the capture slots, clears the window flags and the column
       history, resets every register to its reset value and ends any drain
       in progress. Both warp tables are undefined afterwards. The ring
       node answers core accesses with status 3 from the first ``ring_clk``
       edge at which ``rst_n`` is low, and at the second edge after that
       (the third when ``rst_n`` falls within the synchronizer's setup
       window) it clears a pending access and its read buffer. A read whose
       header has already left with status 1 still gets both data words.
       ``rec_ready`` and ``img_valid`` stay low.
   * - ``ring_rst_n``
     - 2 ``ring_clk`` cycles
     - Resets the ring node only. ``ring_out_valid`` and ``ring_out_first``
       stay low, an access that was already handed to the core may or may
       not complete, and
       the core keeps running with the registers it holds. The first access
       after the reset is carried out as its own, whatever the core was
       doing with the earlier one.

After a core reset the host must write every warp-table entry that a record
selects again before it sends that record's last sample, just as it must
write the pitch and the weights again and apply them.

The minimum length of ``rst_n`` covers the ring side's view of it: the core
takes a new access only after it has seen the request line low since its own
reset ended. After a reset the first access can be made in the first cycle
after the synchronizer releases, which is two cycles of the reset's own clock
after the reset input rises. The record stream is one cycle later, because
``rec_ready`` comes from a flop: it rises on the third rising edge of ``clk``
after ``rst_n`` rises, so the first beat is accepted on the fourth. The ring node sees the end of a core reset
through its own synchronizer, so ring accesses to the core are answered with
status 3 until two ``ring_clk`` cycles after ``rst_n`` rises.
