Interface
=========

The ``iecc`` block has three functional ports and a scan port. The scheduler
port (``sch_``) and the PHY-side port (``phy_``) each move one 256-bit beat per
cycle on ``clk``. The register port (``reg_``) runs on ``reg_clk``, which is
asynchronous to ``clk``. Every signal in this page is active high unless its
name ends in ``_n``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 0.909 ns
   * - ``rst_n``
     - in
     - 1
     - core reset, asserted asynchronously, released synchronously inside the block
   * - ``reg_clk``
     - in
     - 1
     - register-port clock, 5.0 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - register-port reset, asserted asynchronously
   * - ``sch_req_valid``, ``sch_req_ready``
     - in, out
     - 1
     - request handshake
   * - ``sch_req_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``sch_req_addr``
     - in
     - 28
     - burst address (one burst is 64 bytes)
   * - ``sch_wdata_valid``, ``sch_wdata_ready``
     - in, out
     - 1
     - write beat handshake
   * - ``sch_wdata_data``
     - in
     - 256
     - write beat, lane *n* in bits ``[64n+63:64n]``
   * - ``sch_wdata_mask``
     - in
     - 4
     - lane enables of the beat
   * - ``sch_rdata_valid``, ``sch_rdata_ready``
     - out, in
     - 1
     - read beat handshake
   * - ``sch_rdata_data``
     - out
     - 256
     - corrected read beat
   * - ``sch_rdata_error``
     - out
     - 4
     - lane *n* of the beat holds an uncorrectable error and is returned as read
   * - ``phy_cmd_valid``, ``phy_cmd_ready``
     - out, in
     - 1
     - command handshake
   * - ``phy_cmd_write``
     - out
     - 1
     - 1 for a write command
   * - ``phy_cmd_addr``
     - out
     - 28
     - physical burst address
   * - ``phy_wdata_valid``, ``phy_wdata_ready``
     - out, in
     - 1
     - write beat handshake
   * - ``phy_wdata_data``
     - out
     - 256
     - write beat
   * - ``phy_wdata_mask``
     - out
     - 32
     - byte enables of the beat, byte *b* in bits ``[8b+7:8b]`` of the data
   * - ``phy_rdata_valid``, ``phy_rdata_ready``
     - in, out
     - 1
     - read beat handshake
   * - ``phy_rdata_data``
     - in
     - 256
     - read beat
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1
     - four-phase handshake
   * - ``reg_write``
     - in
     - 1
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - register word address
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high
   * - ``reg_error``
     - out
     - 1
     - the word is not mapped, valid while ``reg_ack`` is high
   * - ``reg_irq``
     - out
     - 1
     - interrupt, level, on ``reg_clk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 8
     - chain inputs, bits 0 to 6 on ``clk``, bit 7 on ``reg_clk``
   * - ``scan_out``
     - out
     - 8
     - chain outputs, driven low in the RTL and connected by scan insertion

Valid/ready links
-----------------

A beat or request is transferred on a rising edge of ``clk`` at which both
valid and ready are high. Once valid is high it stays high, with its payload
unchanged, until the transfer. Ready may change in any cycle and may depend on
valid. The block follows the same rule on its outputs. Every output of the
block is driven from a register, and every input is captured into a register,
so no combinational path runs from one port to another. The valid and ready
outputs of the scheduler and PHY-side ports pass one gate after their
register, which the core reset synchronizer closes, and ``reg_ack`` one gate
that the register-port reset synchronizer closes, so that they fall as soon
as their reset is asserted.

Addresses
---------

``sch_req_addr`` and ``phy_cmd_addr`` are burst addresses. A burst is two
beats, beat 0 first. The fields below are used throughout.

.. list-table::
   :header-rows: 1

   * - field
     - bits of the burst address
     - meaning
   * - row
     - ``[27:5]``
     - 2 KiB row of 32 bursts
   * - burst in row
     - ``[4:0]``
     - position of the burst in its row, used by the copy pointer
   * - check line
     - ``[27:3]``
     - 64 check bytes of 8 bursts
   * - word in line
     - ``[2:0]``
     - check word of the burst in its line
   * - indirection set, tag
     - ``[10:5]``, ``[27:11]``
     - row bits ``[5:0]`` and ``[22:6]``
   * - error counter set, tag
     - ``[10:5]``, ``[27:11]``
     - as for the indirection table

Check line L is stored in DRAM at burst address ``CHECK_BASE + L`` (modulo
2\ :sup:`28`). Its beat 0 holds check words 0 to 3 and beat 1 words 4 to 7,
word *w* in lane ``w mod 4``. Spare row S is row ``{SPARE_BASE[22:8], S}``.
Software keeps scheduler traffic out of the check carve-out and the spare rows.

Check code
----------

Every 64-bit lane of every beat is protected by a (72,64) SEC-DED code with
8 check bits. Data bit *i* has the 8-bit column ``H[i]`` below, and check bit
*j* has the column ``1 << j``.

- ``H[0]`` to ``H[55]`` are the 56 byte values with exactly three bits set, in
  ascending order (``0x07``, ``0x0B``, ``0x0D``, ``0x0E``, ``0x13``, ...).
- ``H[56]`` to ``H[63]`` are the eight smallest byte values with exactly five
  bits set, in ascending order (``0x1F``, ``0x2F``, ``0x37``, ``0x3B``,
  ``0x3D``, ``0x3E``, ``0x4F``, ``0x57``).

Check bit *j* is the XOR of the data bits *i* whose column has bit *j* set. On
a read, the syndrome is the recomputed check byte XOR the stored one.

.. list-table::
   :header-rows: 1

   * - syndrome
     - outcome
   * - zero
     - no error
   * - equal to ``H[i]``
     - data bit *i* is inverted; corrected
   * - one bit set
     - the check bit is wrong; corrected, data unchanged
   * - any other value
     - uncorrectable; the lane is returned as read and its ``sch_rdata_error`` bit is set

The check word of a burst is 64 bits. Its byte ``b = 4 * beat + lane`` holds
the check byte of that lane and beat.

Scheduler port
--------------

Requests
~~~~~~~~

Each request moves one burst. A read returns two beats on ``sch_rdata``; a
write takes two beats on ``sch_wdata``. Requests are executed in the order in
which they are accepted: a read returns the data written by every earlier
write to its burst and by no later one.

Write beats
~~~~~~~~~~~

Write beats are a separate stream in request order. Beats 2k and 2k+1 of the
stream belong to the k-th write request. A beat may arrive before, with or
after its request. The block buffers up to 8 beats and lowers
``sch_wdata_ready`` while the buffer is full. A write's PHY command waits until
both of its beats have been buffered.

``sch_wdata_mask`` bit *n* enables lane *n* of the beat. A disabled lane is not
written in DRAM (its eight byte enables are low on ``phy_wdata_mask``) and its
check byte keeps its old value. A write with all lanes enabled on both beats
replaces the burst's check word; any other write merges the enabled lanes'
check bytes into the old word.

Read beats
~~~~~~~~~~

Read beats leave in request order, two for each read. Each lane is corrected
as in the check code table. ``sch_rdata_error[n]`` is set on a beat whose lane
*n* is uncorrectable. The block holds ``sch_rdata_valid`` and the beat until
``sch_rdata_ready`` is high. While the scheduler holds ``sch_rdata_ready`` low,
the read hold buffer fills and the block stops issuing the read commands of
scheduler requests after at most 68 (64 lines in the hold buffer and 4 past
it).

PHY-side port
-------------

The block issues one command per transfer on ``phy_cmd``. The PHY executes
commands in issue order. For each read command it returns two beats on
``phy_rdata``, in command order. For each write command it takes two beats on
``phy_wdata``, in the order of the write commands. ``phy_wdata_mask`` carries
byte enables. A write command is issued only when both of its beats are
buffered and are the next write beats to leave, so the PHY never waits for
write data of an issued command. No write beat is offered on ``phy_wdata``
before its command has been transferred on ``phy_cmd``. The first beat of a write is offered on
``phy_wdata`` at most four edges after its command transfer, or after the
previous write beat was taken if that is later, and the second beat follows it
directly unless ``phy_wdata_ready`` is low.

Read commands are issued only when the read hold buffer has room for their
data, so ``phy_rdata_ready`` is high at every edge while ``rst_n`` is high,
from the fourth rising edge of ``clk`` after ``rst_n`` rises.

Commands come from four sources:

.. list-table::
   :header-rows: 1

   * - source
     - commands
   * - scheduler
     - one command for each request, at its remapped address, in request order; a write to a row that is being copied issues two write commands, one to each row
   * - check-line fill
     - a read of ``CHECK_BASE + L`` after a check-cache miss on line L
   * - check-line write-back
     - a full write of ``CHECK_BASE + L`` when dirty line L is evicted or flushed
   * - row copy
     - a read of each burst of the retired row and a full write of the same burst of its spare row

Cycle timing
~~~~~~~~~~~~

A request accepted at edge 0 on a check-cache hit, with no other command
waiting and ``phy_cmd_ready`` high, raises ``phy_cmd_valid`` after edge 4. A
write must have both beats buffered by then. The specification's limit is 5
cycles.

Register port
-------------

The requester sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and then
raises ``reg_req``. It holds them until ``reg_ack`` is high. The block raises
``reg_ack`` with ``reg_rdata`` and ``reg_error`` valid. The requester lowers
``reg_req``, and the block then lowers ``reg_ack``. A new request starts only
after ``reg_ack`` is low. An access to a word that is not in the table below
sets ``reg_error``, returns zero and changes nothing. A write to a read-only
field or word is ignored without an error. A write returns, with its
acknowledge, the word's value before the write. ``reg_rdata`` keeps its last
value while ``reg_ack`` is low. Before the first acknowledge after power-up its
value is undefined. A write of ``RETIRE_ROW`` is acknowledged once
the queue has accepted or refused the row, and an access to ``TABLE_DATA``
once the table has been read or written. An event that sets an
``IRQ_STATUS`` bit in the cycle of a write-one-to-clear of that bit leaves
the bit set. ``STATUS.POOL_EMPTY`` equals ``NEXT_SPARE.EXHAUSTED``. A new
``THRESHOLD`` applies from the next counted error.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 68

   * - word
     - name
     - access
     - fields
   * - 0x00
     - ``CTRL``
     - RW
     - [0] ``ENABLE``; [1] ``AUTO_RETIRE``; [2] ``FLUSH`` (write 1 to start, reads 0)
   * - 0x01
     - ``STATUS``
     - RO
     - [0] ``SWEEP_DONE``; [1] ``FLUSH_BUSY``; [2] ``COPY_BUSY``; [3] ``QUEUE_FULL`` (set while the queue holds four rows); [6:4] ``QUEUE_COUNT``; [7] ``POOL_EMPTY``
   * - 0x02
     - ``CHECK_BASE``
     - RW
     - [27:0] burst address of check line 0
   * - 0x03
     - ``SPARE_BASE``
     - RW
     - [22:8] spare row 0, bits [7:0] read as zero
   * - 0x04
     - ``THRESHOLD``
     - RW
     - [9:0] error count at which a row is queued for retirement
   * - 0x05
     - ``IRQ_STATUS``
     - RW1C
     - [0] ``CORRECTED``; [1] ``UNCORRECTABLE``; [2] ``LOG_OVERFLOW``; [3] ``QUEUE_FULL``; [4] ``REFUSED``; [5] ``COPY_DONE``; [6] ``FLUSH_DONE``
   * - 0x06
     - ``IRQ_ENABLE``
     - RW
     - the bits of ``IRQ_STATUS``
   * - 0x07
     - ``NEXT_SPARE``
     - RW
     - [7:0] next spare row index; [8] ``EXHAUSTED``
   * - 0x08
     - ``RETIRE_ROW``
     - RW
     - [22:0] row; a write offers the row to the retirement queue, a read returns the last row written
   * - 0x09
     - ``REFUSED_ROW``
     - RO
     - [22:0] last row refused; [25:24] reason: 1 duplicate, 2 already a spare, 3 set full; 0 pool exhausted is given by ``NEXT_SPARE.EXHAUSTED``. When several reasons apply, the first of pool exhausted (0), already a spare (2), duplicate (1) and set full (3) is given.
   * - 0x0A
     - ``TABLE_INDEX``
     - RW
     - [5:0] indirection set; [7:6] way
   * - 0x0B
     - ``TABLE_DATA``
     - RW
     - [27] valid; [26:10] tag; [9:2] spare index; [1:0] state (2 copying, 3 retired); reads and writes the entry at ``TABLE_INDEX``
   * - 0x10
     - ``LOG_STATUS``
     - RO
     - [4:0] entries held (0 to 16); [15:8] entries lost while full, saturating at 255
   * - 0x11
     - ``LOG_ADDR``
     - RO
     - [27:0] physical burst address of the oldest entry
   * - 0x12
     - ``LOG_INFO``
     - RO
     - oldest entry: [7:0] lanes 0 to 3, two bits each (0 none, 1 corrected, 2 uncorrectable); [8] beat; [9] not counted (copy read, or row with an indirection entry)
   * - 0x13
     - ``LOG_SYNDROME``
     - RO
     - oldest entry: syndrome of lane *n* in bits ``[8n+7:8n]``
   * - 0x14
     - ``LOG_POP``
     - WO
     - a write removes the oldest entry and clears the lost count when the log is then empty; reads return zero

Every field resets to zero, except ``SPARE_BASE`` and ``CHECK_BASE`` that also
reset to zero and must be programmed before ``ENABLE`` is set. Bits not listed
read as zero. With the log empty the values of ``LOG_ADDR``, ``LOG_INFO`` and
``LOG_SYNDROME`` are undefined.

Check-byte cache
----------------

The cache holds ``CHECK_LINES`` lines (32 in this build), 2-way
set-associative with ``CHECK_LINES / 2`` sets indexed by check-line bits
``[log2(CHECK_LINES/2)-1:0]``, write-back, write-allocate, with LRU
replacement. Its contents are not visible through registers. A flush
(``CTRL.FLUSH``) writes back every dirty line and leaves the lines valid and
clean. A ``CTRL.FLUSH`` written while ``FLUSH_BUSY`` is set is ignored. While
``FLUSH_BUSY`` is set no scheduler request is accepted, but write beats still
are. Requests accepted before the flush complete first. ``FLUSH_DONE`` is set,
and ``FLUSH_BUSY`` cleared, once the last write-back command has been
transferred on ``phy_cmd``.

Check-cache throughput depends on the traffic. Check words alternate between
the two macros by burst address bit 0. A read hit takes one macro access, a
full write one and a partial write two. Sequential streams at one beat per
cycle in each direction run at full rate, partial writes included. A stream of
partial writes whose bursts all share address bit 0, mixed with reads of the
same parity, runs at two thirds of full rate.
A read of a burst whose write has not yet delivered its check bytes waits for
them, so a stream that reads each burst right after writing it runs slower,
at a rate that is not specified.

Errors and retirement
---------------------

Every read beat that the PHY returns is decoded. A beat with any corrected or
uncorrectable lane writes one entry to the error log: the physical burst
address, the beat, each lane's outcome and each lane's syndrome. When the log
already holds 16 entries, the entry is lost and the lost count rises, unless
the oldest entry is removed in the same cycle. Removing an entry from an
empty log does nothing.
``IRQ_STATUS.CORRECTED`` and ``UNCORRECTABLE`` are set by every such beat,
``LOG_OVERFLOW`` by a lost entry.

A scheduler read burst with any erroring lane in either beat adds one to the
error count of its row, unless its row hit the indirection table. Copy reads
are logged and not counted. The count is held in the error counter cache, 128
rows, 2-way over 64 sets, each entry a valid bit, a 17-bit tag and a 10-bit
count that saturates at 1023. A row that misses takes way 0 if it is invalid,
else way 1 if it is invalid, else the way with the lower count (way 0 on a
tie), and starts at one.

When a count is at or above ``THRESHOLD`` and ``CTRL.AUTO_RETIRE`` is set, the
row is offered to the retirement queue. A write of ``RETIRE_ROW`` offers a row
too. The queue holds four rows and takes no row that it already holds. A row
leaves the queue when the copy engine takes it. An offer of a
row that the queue already holds is answered as accepted and adds nothing.
Offers from the counter and from ``RETIRE_ROW`` in the same cycle are both
served, the register's first. A row
that the queue accepts from the counter has its counter entry invalidated. A
row offered while the queue is full sets ``IRQ_STATUS.QUEUE_FULL``; its count
stays and it is offered again at its next error.

The copy engine takes the oldest queued row R and refuses it, setting
``IRQ_STATUS.REFUSED`` and ``REFUSED_ROW``, when R already has an indirection
entry in any state, when R is a spare row, or when all four ways of R's set
are valid. With ``NEXT_SPARE.EXHAUSTED`` set, every row is refused. Otherwise
it writes the entry (valid, R's tag, spare index S = ``NEXT_SPARE``, state
copying) into the lowest-numbered invalid way of R's set, advances
``NEXT_SPARE`` (after index 255 it reads 0x100, which is index 0 with
``EXHAUSTED`` set), and
copies the 32 bursts of R to spare row S in order. Each burst is read,
corrected, and written in full to S with new check bytes. An uncorrectable
lane is written with its data and its check byte as read, so it stays
uncorrectable in the spare. Once the last copy write has been transferred
on ``phy_cmd``, the entry state becomes retired and ``IRQ_STATUS.COPY_DONE`` is set. A copy
pauses between bursts while a flush runs.

While row R is being copied, with the copy pointer at burst k:

- a scheduler read of R.j goes to S.j when j is below k, else to R.j;
- a scheduler write of R.j goes to both R.j and S.j, R first;
- a scheduler write of R.k while burst k is between its copy read and its copy
  write waits until the copy write has been transferred on ``phy_cmd``.

Once the entry is retired every scheduler command to R goes to S. The copy
engine takes every request slot that the scheduler leaves free, and the copy
entry and the copy read of each burst go ahead of waiting scheduler requests.

Entries loaded through ``TABLE_DATA`` with state retired remap at once. An
entry with state 0, 1 or 2 and no copy in progress remaps nothing, but still
counts as present for refusals and set occupancy. A table write takes effect
for every request accepted after ``reg_ack`` rises. Requests accepted before
then may use either entry, and none uses the old entry after one has used the
new.

Software changes ``CHECK_BASE`` and ``SPARE_BASE`` only while ``ENABLE`` is
low and no work is outstanding. It writes neither ``NEXT_SPARE`` nor the
indirection entry of the row under copy while ``COPY_BUSY`` is set. The engine
takes a queued row in a cycle in which ``COPY_BUSY`` still reads zero, so
``NEXT_SPARE`` is written only while ``CTRL.AUTO_RETIRE`` is clear and
``STATUS`` shows an empty queue.

Resets
------

``rst_n`` is the controller's core reset. The scheduler and the PHY-side port
are reset together with it, so no beat is owed across it in either direction.
While ``rst_n`` is low every valid and ready output of the scheduler and
PHY-side ports is low. A core reset clears all control state of the core,
including dirty check lines, so software flushes the cache before it resets
the core. Payload registers (data, addresses, check bytes) keep stale values
that no valid bit exposes.
After release the block sweeps the indirection and error-counter macros to
invalid in 64 cycles and sets ``STATUS.SWEEP_DONE``. A swept entry reads as
zero. Register accesses to
``TABLE_DATA`` wait until the sweep has ended. No scheduler transfer is accepted
until ``CTRL.ENABLE`` is set. Software first programs ``CHECK_BASE``,
``SPARE_BASE`` and ``THRESHOLD``, reloads retired entries and ``NEXT_SPARE``,
and then sets ``ENABLE``. Clearing ``ENABLE`` stops new scheduler requests and
write beats; work already accepted completes.

``reg_rst_n`` resets the register-port logic on both sides of the crossing.
The core's registers keep their values. A request in flight when
``reg_rst_n`` falls completes inside the core, and its acknowledge is dropped.
``reg_ack`` is low while ``reg_rst_n`` is low. ``reg_error`` is cleared and
``reg_rdata`` keeps its value.

A register request made while ``rst_n`` is low waits, and is answered after
the core reset ends, with the reset values. A request already answered before
``rst_n`` fell completes with its data, since the acknowledge on the core side is
reset by the register-port reset only, and the read data on either side is
loaded only for an answer. A ``TABLE_DATA`` or
``RETIRE_ROW`` access still running in the core when ``rst_n`` falls is
started again after the reset, so a table write can take place twice and a
row can be offered twice. After a ``reg_rst_n`` reset, such an access
already running in the core completes there.

Such a restarted ``TABLE_DATA`` access, like one made while ``rst_n`` is low,
finds ``TABLE_INDEX`` at its reset value and therefore reads or writes set 0,
way 0, once the sweep has ended. Software that reloads entries after a core
reset writes ``TABLE_INDEX`` after the release. A row offered through
``RETIRE_ROW`` over a core reset is queued after the release and taken by the
copy engine when the sweep ends. The copy then uses the values of
``SPARE_BASE``, ``CHECK_BASE`` and ``NEXT_SPARE`` at that moment, which are
normally still their reset values, so software offers rows only after it has
programmed those registers.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - read, then write of one burst
     - the read returns the old data, decoded with the old check word
   * - write, then read of one burst, in consecutive cycles, write data late
     - the read returns the new data, decoded with the new check word; its data leaves only after the write's check bytes have been applied
   * - two requests to one check line, the first a miss
     - the second finds the line allocated and pending, and is not a second miss; both are executed in request order
   * - requests to one set that conflict
     - a line in use by a request past its lookup, by a pending fill, queued updates or uncaptured reads is not evicted; a miss whose set has both ways in use waits at lookup, and later requests wait behind it
   * - miss on a line still in the write-back buffer, or whose write-back is not yet issued
     - the fill is issued after the write-back command, so it reads the written-back bytes
   * - write to the burst being copied
     - waits for the copy write, then goes to both rows; the spare holds the new data
   * - read of a row being copied
     - follows the copy pointer and returns the same data either way
   * - copy request and scheduler request in one cycle
     - the copy read takes the next request slot after its copy entry, ahead of the scheduler's request; their relative order is otherwise free
   * - register access during a core reset
     - waits until the core reset ends; one already answered completes with its data
   * - register access during a register-port reset
     - its acknowledge is dropped; a write may or may not have taken effect
   * - first cycle after ``rst_n`` ends
     - no scheduler transfer is accepted (``ENABLE`` is zero); a register access is answered once the sweep allows it
   * - first cycle after ``reg_rst_n`` ends
     - a new register request is accepted and answered
   * - ``ENABLE`` low
     - ``sch_req_ready`` and ``sch_wdata_ready`` are low; read beats already owed are still returned
