Dalton-BCD interface
====================

The block ``bcd`` receives each timeslot as chips on one stream and channel estimates on a second,
and sends one result frame a slot on a third. All three are 32-bit valid/ready streams on ``clk``.
Configuration and status are reached over APB3 on ``pclk``, which is asynchronous to ``clk``. The
frame's contents follow the arithmetic of the specification, and the port timing budgets are given
there.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 8 46

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     -
     - north
     - detector clock
   * - ``rst_n``
     - in
     - 1
     -
     - west
     - reset of the ``clk`` domain, active low, asynchronous assertion
   * - ``chip_valid``
     - in
     - 1
     - clk
     - west
     - chip beat valid
   * - ``chip_ready``
     - out
     - 1
     - clk
     - west
     - chip beat accepted when high with ``chip_valid``
   * - ``chip_last``
     - in
     - 1
     - clk
     - west
     - last chip beat of a slot
   * - ``chip_slot``
     - in
     - 2
     - clk
     - west
     - slot tag of the chip stream
   * - ``chip_data``
     - in
     - 32
     - clk
     - west
     - two chips
   * - ``chan_valid``
     - in
     - 1
     - clk
     - west
     - channel beat valid
   * - ``chan_ready``
     - out
     - 1
     - clk
     - west
     - channel beat accepted when high with ``chan_valid``
   * - ``chan_last``
     - in
     - 1
     - clk
     - west
     - last channel beat of a slot
   * - ``chan_slot``
     - in
     - 2
     - clk
     - west
     - slot tag of the channel stream
   * - ``chan_data``
     - in
     - 32
     - clk
     - west
     - one tap or the noise word
   * - ``res_valid``
     - out
     - 1
     - clk
     - north
     - result word valid
   * - ``res_ready``
     - in
     - 1
     - clk
     - north
     - result word accepted when high with ``res_valid``
   * - ``res_last``
     - out
     - 1
     - clk
     - north
     - last word of a frame
   * - ``res_data``
     - out
     - 32
     - clk
     - north
     - result word
   * - ``pclk``
     - in
     - 1
     -
     - north
     - APB clock
   * - ``presetn``
     - in
     - 1
     -
     - north
     - APB reset, active low, asynchronous assertion
   * - ``apb_psel``
     - in
     - 1
     - pclk
     - north
     - select
   * - ``apb_penable``
     - in
     - 1
     - pclk
     - north
     - access phase
   * - ``apb_pwrite``
     - in
     - 1
     - pclk
     - north
     - 1 for a write
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - north
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - north
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - north
     - read data
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - north
     - end of an access
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - north
     - error response, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - reset synchronizers pass the raw resets
   * - ``scan_in``
     - in
     - 20
     - clk, pclk
     - south
     - chain inputs, chain 19 on ``pclk`` and the others on ``clk``
   * - ``scan_out``
     - out
     - 20
     - clk, pclk
     - south
     - chain outputs, as ``scan_in``

In functional operation ``scan_en`` and ``test_mode`` are held at 0, ``scan_in`` is ignored and
``scan_out`` carries no function. In the RTL before scan insertion ``scan_out`` is 0.

Streams
-------

A beat is transferred at a rising edge of ``clk`` where both valid and ready are high. Once a source
raises valid it holds valid, data, ``last`` and the tag unchanged until the beat is transferred.
A source must not wait for ready before raising valid. The block's ready may go low at any time
without a transfer.

Chip stream
~~~~~~~~~~~

A slot has 704 chips in 352 beats, chips 0 to 351 in field 0 and 352 to 703 in field 1.
``chip_last`` is high on beat 351 only. Beat b carries chips 2b and 2b + 1 as signed 8-bit values.

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - [7:0]
     - chip 2b, I
   * - [15:8]
     - chip 2b, Q
   * - [23:16]
     - chip 2b + 1, I
   * - [31:24]
     - chip 2b + 1, Q

Channel stream
~~~~~~~~~~~~~~

A slot has 129 beats. ``chan_last`` is high on beat 128 only.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - content
   * - 16s + t (s = 0 to 7, t = 0 to 15)
     - [15:0]
     - tap t of midamble shift s, I, signed, 8 fractional bits relative to the chip LSB
   * -
     - [31:16]
     - the same tap, Q
   * - 128
     - [15:0]
     - noise power N per complex chip, unsigned, chip LSB squared with 4 fractional bits
   * -
     - [31:16]
     - ignored

A tap of 256 passes a symbol of amplitude 1 as one chip LSB.

Dynamic range
~~~~~~~~~~~~~

The chip and tap formats, with the row exponents and the 16-bit reciprocal of the specification,
hold the energy of code k within 15% while its own correlation ``G_k`` is at least 512. Below
that, at the smallest row exponent (``Q_k`` = 8), ``RECIP_k`` saturates at 65535, and the weak
code's estimates and ``ENERGY_k`` come out low until the code is pruned. The slot scale ``RS``
follows the largest kept tap part. For a code on a single path with a real tap a, the
specification's arithmetic gives ``RKK_k`` = 16 (a / 2^RS)^2, so ``G_k`` reaches 512 at a tap of
about 90 x 2^RS. A code of tap 256 therefore holds beside a stronger shift up to 24.1 dB (taps
below 4096, ``RS`` = 1), and not beside a tap of 4096 (``RS`` = 2). The limit is set
by the reciprocal, before the correlation words saturate. The specification states no accuracy
for ``ENERGY_k``, so the 15% is the testbench's bound.

The testbench's ``dynamic_range`` run (``make bench``, runs r008 and r021) measures it with code 9
on shift 5 and code 0 on shift 2, each on a single path at amplitude 1, the interferer's shift
raised in 2 dB steps. Each tap's phase is drawn uniformly and its magnitude within 10% of the
path's level by the testbench's generator at its default seed, so the table holds for those draws
only. The decibels are the ratio of the two codes' received energies.

.. list-table:: Code 9 beside a stronger code 0, run ``dynamic_range`` of r008 (r021 the same)
   :header-rows: 1

   * - code 0 above code 9
     - ``ENERGY_9`` against the stimulus
     - ``G_9``
     - ``RECIP_9``
   * - 24.5 dB
     - +0.3%
     - 803
     - 41,786
   * - 26.4 dB
     - -5.2%
     - 487
     - 65,535
   * - 28.6 dB
     - -76.6%
     - 253
     - 65,535
   * - 35.9 dB
     - code 9 pruned
     - 54
     - 65,535

Slot tags
~~~~~~~~~

``chip_slot`` and ``chan_slot`` carry a 2-bit tag that the sources count modulo 4 from slot to
slot. The block takes a slot's tag from its first beat and ignores the tag of later beats. A chip
slot is processed only with the channel slot of the same tag. A source never leaves out two or
more slots in a row, nor any slot before the first pair after ``rst_n`` is released, and a slot
that the discard after a missing ``last`` takes counts as left out.

Result frame
~~~~~~~~~~~~

Every processed slot gives one frame of 17 words, in the order of the slots. ``res_last`` is high
on word 16 only. Once ``res_valid`` is high it stays high, with ``res_data`` and ``res_last``
unchanged, until the word is accepted. ``res_valid`` may be low between the words of a frame.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - word
     - bits
     - content
   * - 0
     - [15:0]
     - final code mask, bit k set when code k is in the last round's passing set
   * - 0
     - [23:16]
     - SF1 flags, bit s for midamble shift s
   * - 0
     - [25:24]
     - slot tag
   * - 0
     - [27:26]
     - rounds run, 0 to 3
   * - 0
     - [28]
     - realigned, set in the first slot paired after a misplaced ``last`` or a tag mismatch
   * - 0
     - [31:29]
     - 0
   * - 1 + k
     - [31:0]
     - ``ENERGY_k`` of the last round, 0 when code k was not in that round's set

Registers
---------

Every register lives in the ``clk`` domain and is reset by ``rst_n`` alone. Offsets are byte
addresses. Reserved bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 14 44

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x0BCD0100
     - [31:0] identification
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] ENABLE, slots start processing only while 1
   * - 0x008
     - STATUS
     - RO, W1C
     - 0
     - see below
   * - 0x00C
     - SHIFT_THR
     - RW
     - 0
     - [15:0] shift threshold, unsigned, 4 fractional bits
   * - 0x010
     - CODE_THR
     - RW
     - 0
     - [15:0] code threshold, unsigned integer
   * - 0x014
     - SF1_RATIO
     - RW
     - 0
     - [15:0] largest energy ratio of an SF1 shift's codes, unsigned, 4 fractional bits
   * - 0x018
     - SF1_KURT
     - RW
     - 0
     - [15:0] smallest fourth-moment ratio of an SF1 code, unsigned, 4 fractional bits
   * - 0x01C
     - SLOT_COUNT
     - RO
     - 0
     - [15:0] frames handed to the result stage since ``rst_n``, wrapping
   * - 0x040 + 4k
     - CODE_MAP[k], k = 0 to 15
     - RW
     - 0
     - [4] enable, [2:0] midamble shift of code k
   * - 0x080 + 4k
     - CODE_CHIPS[k], k = 0 to 15
     - RW
     - 0
     - [2m+1:2m] phase of chip m of code k, 0 for +1, 1 for +j, 2 for -1, 3 for -j

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 12 78

   * - bit
     - access
     - meaning
   * - [0]
     - W1C
     - chip framing error, sticky
   * - [1]
     - W1C
     - channel framing error, sticky
   * - [2]
     - W1C
     - slot tags realigned, sticky
   * - [8]
     - RO
     - busy, a slot is being processed
   * - [9]
     - RO
     - receive buffer 0 holds a complete slot
   * - [10]
     - RO
     - receive buffer 1 holds a complete slot

Writing 1 to a bit of STATUS [2:0] clears it, and writing 0 leaves it. An event in the same cycle
as the clear of its bit leaves the bit set.

APB transfers
-------------

An access follows APB3. The bridge starts an access when it sees ``apb_psel`` high in its idle
state, whatever ``apb_penable`` is, and ends it with ``apb_pready`` high for exactly one ``pclk``
cycle, with ``apb_prdata`` and ``apb_pslverr`` valid in that cycle. The master keeps
``apb_psel``, the address and the write data until then. At the stated clock periods (``clk`` at 72
or 75 MHz, ``pclk`` at 25 MHz), and when neither reset has been asserted in the last four ``pclk``
cycles, ``apb_pready`` rises within 16 ``pclk`` cycles of the first cycle of ``apb_psel``.

An access ends with ``apb_pslverr`` high, ``apb_prdata`` 0 and no effect in these cases:

* the offset is not in the register map (0x020 to 0x03C and from 0x0C0 up),
* a write to ID or SLOT_COUNT,
* ``rst_n`` is asserted, as described under resets below.

A write to STATUS is never an error. A read that succeeds returns the live registers, not the
copy that a slot in progress uses.

Where requests meet
-------------------

Receive buffer write port
~~~~~~~~~~~~~~~~~~~~~~~~~

Each stream takes beats into a queue of its own, so both streams can transfer in the same cycle,
beats that are discarded included. The queues share the receive buffer's write port, which
alternates between them while both hold beats of started slots. The order of writes between the
streams is free, because they go to different words. Within a stream the order is kept.

A stream takes at most three beats of a slot before the other stream's slot has started, so a
source must not wait for the other stream's slot before sending its own. A stream that has sent
the whole of its slot takes at most three beats of its next slot until the other stream has also
completed its slot in that buffer and the other buffer is free, or until its own slot is discarded
by the pairing rule below. A buffer is free again once processing has read everything it needs
from it.

Configuration writes and slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slot uses a copy of SHIFT_THR, CODE_THR, SF1_RATIO, SF1_KURT, CODE_MAP and CODE_CHIPS taken
in one ``clk`` cycle when its processing starts. A write applies to a slot when it has completed
before the slot's processing starts, and to later slots otherwise. The copy holds every register
as it stood in that cycle, so it reflects a prefix of the completed writes in their order and
never part of one write. For a testbench the following are enough:

* a write that completes before the last beat of either stream of a slot has been accepted
  applies to that slot,
* a write that starts after STATUS.busy has been read as 1 for a slot does not apply to that slot,
* a write between the two may apply to the slot or not, and the slot's frame then matches one of
  the two configurations.

CTRL.ENABLE is read when a slot would start. Clearing it does not stop a slot in progress.

Resets
~~~~~~

A reset of one domain leaves the other domain running. No port accepts a transfer while the logic
behind it is in reset.

While ``rst_n`` is low, and until its synchronized copy in the ``clk`` domain is released at the
second or third rising edge of ``clk`` after ``rst_n`` rises, ``chip_ready``, ``chan_ready`` and
``res_valid`` are 0. Every register returns to its reset value, the receive buffers are emptied, the
slot in processing is abandoned and a frame partly sent is dropped, so the next frame starts at word
0. CTRL.ENABLE is then 0, and no slot is processed until it is written again. The ``pclk`` domain
sees ``rst_n`` through its own synchronizer, which ``rst_n`` clears asynchronously, so a pulse of
any width is seen. While that copy is low, every access ends with ``apb_pslverr`` high,
``apb_prdata`` 0 and no effect. An access pending when ``rst_n`` asserts ends the same way, unless
``rst_n`` asserts in the last two ``pclk`` cycles before its ``apb_pready``, when the access may
also end normally, since the bridge sees ``rst_n`` through a synchronizer. Such a write took effect
before the reset, which then clears the register. The bridge raises no new request to the ``clk``
domain until the reset is released, the ``clk`` domain has left its reset and seen the old request
low, and the acknowledge reads low.

``presetn`` resets the bridge alone. While it or its synchronized copy is low, ``apb_pready`` is 0
and no access is accepted. The registers keep their values, and the streams, processing and frames
carry on. An access whose request reached the ``clk`` domain before ``presetn`` asserted may still
take effect there, so after a write that ``presetn`` cut short the register holds either its old or
its new value. After ``presetn`` is released, the bridge raises no new request until the
acknowledge of the cut access reads low.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

* An access whose first cycle of ``apb_psel`` lies in the first ``pclk`` cycle after ``presetn``
  rises is performed normally. ``apb_pready`` stays low until the bridge has left reset.
* An access whose first cycle of ``apb_psel`` is sampled at one of the first three rising edges of
  ``pclk`` after ``rst_n`` rises ends either with an error and no effect or normally. Both outcomes
  are correct, and the registers must agree with the one given. From the fourth rising edge on,
  accesses are performed normally. Where ``clk`` is slower than ``pclk`` or starts late, such an
  access waits with ``apb_pready`` low until the ``clk`` domain has left its reset.
* A beat presented in the first ``clk`` cycle after ``rst_n`` rises waits until ready rises and
  then belongs to the discard below.

Discard and slot pairing
~~~~~~~~~~~~~~~~~~~~~~~~

After ``rst_n`` is released, each stream accepts and discards its beats up to and including its
next ``last``. This sets no status bit. Each stream then starts a slot on its next beat.

A chip slot and a channel slot are compared when both have started. The block counts the slots that
each stream has lost since the last pair started: one for a slot dropped for a misplaced ``last`` or
discarded by tag, and one more for each further slot that a discard takes because a slot's final
beat (chip beat 351, channel beat 128) had no ``last``, so two for a missing ``last``, in a slot
discarded by tag too. With n the channel stream's count less the chip stream's, limited to -3 to +3
once the difference is taken, and d = (``chan_slot`` - ``chip_slot``) mod 4, the table gives the
outcome. A discarded slot is discarded through its ``last``, and the comparison repeats with that
stream's next slot.

.. list-table::
   :header-rows: 1

   * - n
     - d = 0
     - d = 1
     - d = 2
     - d = 3
   * - -3
     - channel slot discarded
     - channel slot discarded
     - channel slot discarded
     - channel slot discarded
   * - -2
     - paired
     - channel slot discarded
     - channel slot discarded
     - channel slot discarded
   * - -1
     - paired
     - chip slot discarded
     - channel slot discarded
     - channel slot discarded
   * - 0 or +1
     - paired
     - chip slot discarded
     - chip slot discarded
     - channel slot discarded
   * - +2
     - paired
     - chip slot discarded
     - chip slot discarded
     - chip slot discarded
   * - +3
     - chip slot discarded
     - chip slot discarded
     - chip slot discarded
     - chip slot discarded

Each row reads d as the lead of the channel stream in slots: the value congruent to d modulo 4 that
lies from n - 1 to n + 2 where n is at most 0, and from n - 2 to n + 1 where n is above 0. A
positive lead discards the chip slot, a negative one the channel slot. Left-out slots are not
counted (the slot that the discard after a missing ``last`` takes is), so the lead is right while,
since the last pair started, neither stream has left out more than one uncounted slot and neither
has been more than four slots ahead of the other. Beyond that, the tags cannot tell which stream is
ahead.

A discard by tag sets STATUS[2] and the realigned bit of the first slot paired after it. The
outcome does not depend on which stream starts its slot first, and the block may accept beats of a
slot before the other tag is known. A slot discarded by tag is not checked for framing, and its
discard ends at the stream's next ``last``.

A ``last`` on the wrong beat (chip beats other than 351, channel beats other than 128), or a beat
351 or 128 without ``last``, drops that stream's slot from the buffer and sets STATUS[0] for the
chip stream or STATUS[1] for the channel stream, and the realigned bit of the first slot paired
after it. A slot whose first beat carries ``last`` is a framing error of its stream and takes no
part in the tag comparison, and so is a slot whose misplaced ``last`` is already in the stream's
queue when the slot would be compared. After an early ``last`` the stream starts a new slot on the
next beat. After a missing ``last`` it discards beats up to and including its next ``last``, so a
source that goes straight on with its next slot loses that slot too. The other stream's slot stays
in the buffer, and the pairing rule then applies to the stream's next slot.

Framing errors and tag comparisons are decided as beats leave a stream's queue. Events among the
beats that a stream took while it waited are recorded when the wait ends, and events of the two
streams taken within 8 ``clk`` cycles of each other may be decided in either order, so a misplaced
``last`` can be recorded as a discard by tag (STATUS[2]) instead of a framing error. The 8 cycles
are the input register and three queued beats, each written once in two cycles while the write
port alternates, and one cycle in which the other stream pairs.

Back-pressure and frame buffering
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Processing of a slot starts when CTRL.ENABLE is 1, a buffer holds a complete slot, and the
previous frame has been accepted or is held in the result stage. The result stage holds one frame,
so a slot can be processed while the previous frame is sent, but it cannot end before that frame
has gone. When ``res_ready`` stays low, or CTRL.ENABLE is 0, the buffers fill and the input
streams stop. Back-pressure never drops a slot or a frame.
