Specification
=============

Overview
--------

``iecc`` is the inline-ECC and row-retirement data path of one LPDDR5X
controller. It sits between the controller's scheduler and its PHY-side port
and moves one 256-bit beat per cycle in each direction. LPDDR5X has no
side-band ECC, so every 64-bit lane of data is protected by a (72,64) SEC-DED
code whose check bytes are kept in a carved-out region of the same DRAM. Rows
that collect too many corrected errors are copied to spare rows and remapped.
The SoC places the block four times, once for each controller.

A write passes through the encoders on its way to the PHY, and its check bytes
are written into a check-byte cache that is backed by the carve-out. A read
waits in a hold buffer until its check word has been captured, and is
corrected on its way out. Each corrected or uncorrectable beat is logged, and
errors are counted per row in an error counter cache. A row over its threshold
is copied to a spare row by the copy engine and remapped through an
indirection table.

The block is implemented flat on ASAP7 with the metal stack cut to M1 to M7,
at 1.1 GHz. The requirements plan it at about 50,000 placed cells, and it is
built at about 79,000 cells after synthesis (section Size). It has ten SRAM
macros. The ports,
registers, check code and the outcomes where requests meet are specified in
Interface and are not repeated here.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - enters at
     - clocks
   * - ``clk``
     - 0.909 ns (1.1 GHz)
     - middle of the east edge
     - the whole core, including the core side of the register bridge
   * - ``reg_clk``
     - 5.0 ns (200 MHz), asynchronous to ``clk``
     - north edge
     - the ``reg_clk`` side of the register bridge

.. list-table::
   :header-rows: 1

   * - mode
     - SDC clocks
     - use
   * - ``func``
     - ``clk`` at 0.909 ns, ``reg_clk`` at 5.0 ns
     - normal operation
   * - ``shift``
     - ``clk`` and ``reg_clk``, both 10 ns
     - scan shift at 100 MHz with ``scan_en`` high

The two clocks meet only in the register bridge. It carries a four-phase
handshake, and each signal that crosses is taken through a two-flop
synchronizer (``iecc_sync``). The crossing paths, and the paths from the two
asynchronous reset inputs, are bounded as stated in Timing budgets.

``rst_n`` and ``reg_rst_n`` are each asserted asynchronously and released
through their own two-flop reset synchronizer (``iecc_reset_sync``). The
register bridge has a third on ``clk`` of its own, so that no register access
starts or is answered from the first edge after ``rst_n`` falls. These six flops are the only
ones with an asynchronous clear. All other flops take a
synchronous reset from the synchronizer's output, because ASAP7 has no scan
flop with an asynchronous reset. The clock-gate wrapper (``iecc_clock_gate``)
ORs the synchronized reset into its enable. Gated flops are therefore clocked
during reset and see it. The output of the ``rst_n`` synchronizer also gates
all valid and ready outputs of the scheduler and PHY-side ports. These outputs
fall as soon as ``rst_n`` falls, so nothing is accepted at the first edge after
it. This gate is the only logic between an output register and its port.

A core reset clears every control flop of the core, including the
check-cache tags and dirty bits, the read tracker's pointers, the queues and
the error log's count. Payload registers behind a valid bit, a count or a
state, such as beat data, captured check words, log entries, the request
fields of cycle 1, the retirement queue's rows, the line jobs and the fill and
write-back command addresses, are not reset, and a data output
port carries no defined value while its valid is low. A core reset does not clear
the macros. The hold-buffer and check-cache macros keep stale contents that
nothing reads, because the pointers and tags that address them are cleared.
The six 64x28 macros are swept to invalid after release, one set in each of
64 cycles and in all six at once. The block then waits for ``ENABLE``. The
acknowledge on the ``clk`` side of the bridge is reset by ``reg_rst_n``, which
reaches that side through a synchronizer, and not by ``rst_n``. The read-data
registers on both sides have no reset and are loaded only for an answer, so
their clock gates do not open for a reset. What each reset alone does at the ports is specified in Interface,
section Resets.

Address map and check carve-out
-------------------------------

The fields of the burst address, the layout of a check line and the place of
the spare rows are given in Interface, section Addresses. Check bytes take
one eighth of the data that they protect. With all 16 GiB of a controller in
use, about 14.2 GiB holds data and about 1.78 GiB holds its check lines
(14.2 + 14.2 / 8 = 16). The check lines that would cover the carve-out
itself are never used. The spare pool is 256 rows of 2 KiB (512 KiB), and its
check bytes lie in the check region like those of any other row.

Because ``SPARE_BASE`` is a multiple of 256 rows, a remapped row is the
concatenation of ``SPARE_BASE[22:8]`` and the 8-bit spare index and needs no
adder.

Units and memories
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - unit
     - contents
     - memories
   * - lane datapath, four copies
     - write input and output registers, SEC-DED encoder, read staging,
       SEC-DED decoder in two stages (syndrome, then correction)
     - none
   * - request pipeline
     - input skid buffer, remap lookup, hazard checks, command arbiter for
       scheduler, fill, write-back and copy commands
     - none
   * - indirection table
     - 256 entries, 4-way over 64 sets. An entry is a valid bit, a 17-bit
       tag, an 8-bit spare index and a 2-bit state.
     - four ``fakeram7_64x28`` (64 words of 28 bits, 14.63 x 6.0 um), one
       per way
   * - check-byte cache
     - ``CHECK_LINES`` lines of 64 B, 2-way, write-back, write-allocate,
       LRU. Tags, valid, dirty and pending bits are flops. Check words are
       interleaved over the two macros by burst address bit 0, with both ways
       in each macro. The write-back buffer holds one victim line.
     - two ``fakeram_256x64`` (256 words of 64 bits, 16.72 x 42.0 um)
   * - read tracker
     - one entry per outstanding PHY read (kind, cache set and way), and the
       captured check word of each data read. A data read's hold-buffer line
       follows from its order, and the entry keeps no line number.
     - flops, 64 data entries
   * - read hold buffer
     - FIFO of 64 lines in PHY return order. Macro 0 holds lanes 0 and 1 of
       both beats of a line, macro 1 lanes 2 and 3.
     - two ``fakeram7_64x256`` (64 words of 256 bits, 33.25 x 46.8 um)
   * - error counter cache
     - 128 rows, 2-way over 64 sets. An entry is a valid bit, a 17-bit tag and
       a 10-bit count.
     - two ``fakeram7_64x28``, one per way
   * - error log
     - 16 entries and the lost count
     - flops
   * - copy engine
     - one row copy at a time, copy pointer, next-spare pointer, retirement
       queue of four rows that refuses duplicates
     - flops
   * - write data buffer
     - encoded scheduler beats waiting for their write command, the replay of
       a write that goes to both rows, and the copy burst buffer
     - flops, 8 beats and 2 copy beats
   * - register bank and bridge
     - registers in the ``clk`` domain, four-phase crossing to ``reg_clk``,
       ``ENABLE``, load and read-back of indirection entries and of the
       next-spare pointer
     - flops
   * - wrappers
     - ``iecc_sram_*`` around each macro, ``iecc_clock_gate`` around
       ``ICGx1`` with its test enable on ``scan_en``, ``iecc_sync`` for
       two-flop synchronizers
     -

Each macro has a single port. Its read data is valid in the cycle after an
enabled read. Clock gates are placed through the wrapper on the wide data,
staging and tag registers.

Size
----

The size of the block is counted in the flow's synthesized netlist
(``1_2_yosys.v``) before scan swap, with the Liberty files that the flow reads
at the slow corner. ``make size-table`` writes the table below with
``scripts/size_table.py``. Flops and clock gates are counted in the unit that
their instance name gives. Logic cells lose their hierarchical names in
synthesis and are therefore counted by connectivity. A logic cell belongs to
the unit whose flops, clock gates and macros it loads through logic. A cell
that loads more than one unit belongs to the unit whose flops and macros drive
it, where that is one unit, and is shown as shared logic otherwise. Most of
the shared logic loads the check-byte cache together with the request
pipeline, the command arbiter or the copy engine. Note that the SEC-DED
encoders follow the lanes' write registers and load only the write data
buffer, so their cells are counted in the write data buffer. Flops are counted
as synthesized, before the scan swap, and their area is that of the flop
without scan.

.. include:: size_table.rst

In the synthesis of run route-14 (commit 80ffae5) the block has 251 clock
gates and 57,285 logic cells besides its flops and macros. With the flops at
the size of their scan twins (``SDFHx1``, 0.3645 um2 against 0.2916 um2 for
``DFFHQNx1``) the standard cells take 13,377 um2. The
macros' Liberty areas are smaller than their outlines, which take 5,043 um2
(section Floorplan).

Planned estimate
~~~~~~~~~~~~~~~~

The plan built its size from the storage that it listed. It counted about
12,500 flops, two logic cells for each flop (about 37,000 cells), 0.36 um2 for
a scan flop and 0.08 um2 for a logic cell (about 6,500 um2 of standard cells),
and added about 4,000 tap and end cells and about 8,500 clock-tree, repair and
hold buffers to reach about 50,000 placed cells. With ``CHECK_LINES`` at 32
its storage comes to 12,796 flops. The built block has 1.7 times these flops,
2.1 times the cells and 2.1 times the standard-cell area at scan size. The
table sets the plan's storage beside the built flops of each unit.

.. list-table::
   :header-rows: 1
   :widths: 40 40 10 10

   * - unit
     - planned storage
     - planned flops
     - built flops
   * - read tracker
     - captured check words, kind, set and way of 64 reads
     - 4,608
     - 9,908
   * - check-byte cache
     - tags and line state of 32 lines, update queue of four entries,
       write-back buffer
     - 1,628
     - 3,534
   * - write data buffer
     - 8 beats, copy burst buffer
     - 2,848
     - 3,484
   * - lane datapaths and read hold buffer
     - lane registers
     - 1,864
     - 2,157
   * - error log
     - 16 entries and the lost count
     - 1,128
     - 1,134
   * - register bank and bridge, clock and reset
     - fields, handshake and synchronizers
     - 220
     - 292
   * - request pipeline, indirection table, command arbiter, copy engine,
       error counter cache
     - allowance for control
     - 500
     - 1,161
   * - **total**
     -
     - **12,796**
     - **21,670**

The breakdowns below were read from the synthesis of run route-12, before
the mends of design review rows P1 to P6, which changed no unit's flops by
more than eight. The read tracker has the largest gap. Each of its 64 slots keeps the burst
address and two flags of its read besides the captured check word (1,920
flops), because the error log and the error counter cache are fed from them.
Behind the ``sch_rdata`` output register an 8-beat FIFO (2,080 flops) takes
the beats that are already on their way from the hold buffer through the lanes
when ``sch_rdata_ready`` falls, and a line leaves the hold buffer only when
the FIFO has room for it. The tracker also holds the check words, addresses
and flags of four popped lines (376 flops), and the PHY input register and the
``sch_rdata`` output register (516 flops), which the plan counted among the
lane registers. Its largest logic selects the scheduler beat from the FIFO and
the lanes (4,822 cells) and the head slot's check word and address out of 64
(3,966 cells).

The check-byte cache has the most logic, 19,343 logic cells for 3,541 flops,
where the plan assumed two for each flop. Its update queue has eight entries
with sequence, age, word, twin and byte-enable fields (840 flops against 332
for four entries). Both beats of a fill are held until they are written (512
flops), the macros have input and output registers (270 flops), and every line
has a 4-bit count of read pins (128 flops). The largest logic is the macro
write data, which is chosen between the merge of an update entry into the old
word, a fill word and an update word (4,779 cells), the loading of the update
entries' words (3,222 cells), the victim choice (2,899 cells) and the read
pins (1,506 cells).

The write data buffer holds the ``phy_wdata`` output register, which the plan
counted among the lane registers, and a skid behind it (576 flops together).
The selection of the beat to send from eight scheduler beats and two copy
beats loads both of them (5,996 cells). The lanes and the hold buffer have 293
flops more than the plan's lane registers, although the output register and
the PHY input and ``sch_rdata`` registers went to the write data buffer and
the read tracker. The plan counted one beat of staging on each side of the
hold buffer, where the hold buffer copies a whole line beside its first beat
(768 flops), because the next line's first beat can arrive while a line waits
for its write slot, and keeps both beats of a line at its output (512 flops).
The control units register 28-bit addresses, 23-bit rows and 28-bit table
entries at their pipeline stages and queue entries. The error counter cache,
for example, keeps both of its ways at four stages (224 flops).

Cells are also added after synthesis. In run route-5 the clock tree split the
218 clock gates that clocked more than 32 flops into 872 more copies, and hold
repair inserted 5,319 buffers after the tree and 723 after global routing.
That routed design has 89,221 cells besides taps, fill and macros, against
77,981 after synthesis.

Corrected plan
~~~~~~~~~~~~~~

The corrected plan is about 79,000 cells after synthesis, of which about
21,700 are flops, and about 13,400 um2 of standard cells with scan flops.
Placement keeps about the same count (run place-8 placed 76,711 cells besides
taps from 77,718 synthesized). The routed design has about 90,000 cells
besides taps and fill.

``CHECK_LINES`` is planned at 64, and 32 or 64 are accepted. Halving it
removes 32 lines of tag state (1,504 flops fall to 784, since the tag gains a
bit) together with their compare and update logic. The value is the one that
comes nearest 50,000 placed cells. 64 lines gave 100,511 placed cells (run
place-2), and 32 lines with the first timing changes 85,132 (run place-3), so
``CHECK_LINES`` is 32. The workload run finds the line count at the ports and
fits its footprint to it, so it streams on hits at either value.

Pipelines
---------

Request pipeline
~~~~~~~~~~~~~~~~

Cycles are counted from the edge at which ``sch_req`` is accepted (cycle 0).

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - work
   * - 1
     - The indirection set is presented to the four indirection macros. The
       check-cache tags are compared through the request's registered
       one-hot set select, and hit or miss, the victim and the update-queue
       entry of a write are decided and registered.
   * - 2
     - The registered lookup is applied: the pending tag, valid, pending and
       LRU state, the line job, the update-queue entry and the read pins are
       written. A lookup in this cycle sees the new tag of an allocated way
       through a bypass, so the next request sees the new tags. The
       indirection macros' data is compared with the 17-bit tag in all four
       ways, one way is selected and the remapped row is registered.
   * - 3
     - The row is compared with the copy pointer, hazards are checked, the
       check word of a read hit is read from its cache macro, and commands
       are arbitrated.
   * - 4
     - ``phy_cmd_valid`` is driven from its register.

Without contention a remapped command leaves 4 cycles after its request. The
limit is 5 cycles, measured by the latency run.

A command is issued when the command arbiter loads it into the ``phy_cmd``
output register or the skid behind it, and transferred at the edge at which
``phy_cmd_ready`` takes it from the output register. Commands transfer in
issue order, so the ordering rules, the read credits and the order of fills
and write-backs count from issue. What is seen at the ports and registers
counts from the transfer, which the arbiter registers and reports one cycle
later. In that cycle at the earliest, the command's write beats leave the
write data buffer, a flush's write-back job ends and the copy pointer moves
past its burst.

Write path
~~~~~~~~~~

A scheduler beat enters the lane input registers, is encoded, and waits in the
write data buffer. The eight check bytes of a burst fill the update-queue entry
that its request reserved at cycle 1. An entry writes its word into the check
cache once the line is present. Entries for different lines retire out of
order, and entries for one word retire in order. A write with all four lanes
enabled on both beats writes its word blind. A partial write reads the old word
and merges the enabled lanes' check bytes into it.

Internal writes must never wait for room behind scheduler beats. Scheduler
beats can arrive ahead of their requests and fill the write data buffer while
a request at cycle 3 waits for a write-back or a copy write (rules 2, 4 and
5). A victim therefore goes to the write-back buffer and a corrected copy
burst to the copy burst buffer, each one burst deep and kept apart from the
scheduler's beats. Beats leave for ``phy_wdata`` from all three in
write-command order.

Read path
~~~~~~~~~

Read beats enter the lane input registers. Beats of a fill are written into
their way of the check cache. Beats of scheduler and copy reads are gathered
into a line and written to the hold buffer once both have arrived. A line
leaves the hold buffer in order once its check word has been captured, passes
the syndrome and correction stages, and leaves through the output register.
A scheduler read leaves on ``sch_rdata``, and a copy read goes to the encoder
and the copy burst buffer. Read commands are issued only against free lines of
the hold buffer. At one line every two cycles, 64 lines cover a read return
time of up to 128 cycles (116 ns) without loss of rate.

Hold-buffer slots
~~~~~~~~~~~~~~~~~

Each hold-buffer macro takes one write and one read every two cycles, which is
the whole bandwidth of its port at one beat per cycle. A one-bit slot counter,
running from reset, alternates the two slots.

.. list-table::
   :header-rows: 1

   * - slot
     - macro 0
     - macro 1
   * - write
     - lanes 0 and 1 of the staged line
     - lanes 2 and 3 of the staged line
   * - read
     - lanes 0 and 1 of the head line
     - lanes 2 and 3 of the head line

One line of staging on the write side holds a complete line until its slot,
and one on the read side holds the second beat while the first leaves.

Check-cache accesses and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One beat per cycle is 256 bits x 1.1 GHz = 35.2 GB/s in each direction. Two
x16 channels at 8533 MT/s need 2 x 2 B x 8.533 GT/s = 34.1 GB/s, which this
covers on check-cache hits.

.. list-table::
   :header-rows: 1

   * - operation
     - macro accesses
   * - read (capture of its check word)
     - 1
   * - full write
     - 1
   * - partial write (read, merge, write)
     - 2
   * - fill or write-back of a line
     - 4 on each macro

At one beat per cycle each way, a read burst and a write burst arrive once in
two cycles. Sequential streams alternate between the macros by burst address
bit 0, so over four cycles each macro serves one read burst and one write
burst. It takes (1 + 1) / 4 = 0.5 accesses a cycle with full writes and (1 + 2)
/ 4 = 0.75 with partial writes. A stream of partial writes and reads whose
bursts all share bit 0 puts 3 accesses in two cycles on one macro, 1.5 a cycle,
and runs at two thirds of full rate.
A stream that reads each burst soon after writing it is slower still,
because each such read waits for its write's check word (rule 2 in Ordering
rules). Its rate is not claimed. The hazards run reads back bursts written
three and five writes earlier, which no longer wait, at two thirds.

Misses cost more. A line covers 16 cycles of a sequential stream at full rate.
A read stream's fill, a write stream's fill and the write-back of its dirty
line add 12 accesses to each macro in those 16 cycles, so sequential streams
that miss on each new line need about 1.25 accesses a cycle on each macro with
full writes and run at about 80% of full rate (an estimate). The rate on misses
is measured in the misses run and is not claimed.

Line fills and write-backs
~~~~~~~~~~~~~~~~~~~~~~~~~~

A lookup that misses allocates its way, marks the line pending and queues a
line job. The job names the way, the line to fill and, when the victim is
dirty, the victim's line. The queue holds four jobs and runs in order, and a
lookup that would need a fifth waits at its lookup. The line engine takes the
head job, reads a dirty victim from the macros into the write-back buffer,
issues the write-back command and then the fill command. It starts a victim
read only while the buffer is empty. The buffer empties when the second beat
of the previous write-back has left it for the ``phy_wdata`` output registers,
which happens in write-command order behind every earlier write. A fill
command is issued only while no other fill is outstanding, so it also waits
until the previous fill's data has been written into its way. A pending line
is pinned until its fill has been written, and reads of it capture their words
only after that.

One write-back line is therefore enough. In the message model one lookup of a
copy read, or of a write to a row under copy, takes the lines of both rows
and can evict two dirty lines at once. In the RTL each of those lines has a
lookup of its own (the copy entry of the spare's line, the copy read of the
row's line and the late lookup of a write's second row), so each dirty victim
has its own job. The second job waits in the queue, with its way already
allocated and pinned, until the first write-back has left the buffer. The
engine waits only for the PHY to take commands and write beats and to return
fill data, never for a lookup, so the queue cannot deadlock. A lookup that
waits for a way waits for work ahead of it, apart from the one way that rule
3 of Ordering rules allows, so the lookups cannot deadlock either.

The run ``copy_writebacks`` first retires two rows while both ways of every set
that their own and their spare's check lines map to are dirty, with reads
and writes of the row during the copy. The first copy burst then needs two
write-backs back to back before both of its lines can be filled. In the first
copy the row's and the spare's lines share their sets and the PHY takes no
write data for 150 cycles as the copy starts, and in the second they map to
different sets under steady back-pressure. The table gives the cycles at the
PHY-side port for the first copy burst over seeds 1, 2, 3 and 9 (the seed
that the bench runs), on the RTL with the late lookup's own-pin rule.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - case
     - first write-back transferred
     - its data taken
     - second write-back transferred
     - row line filled
   * - same sets, PHY latency 40, write data held for 150 cycles
     - 6
     - 187 to 191
     - 194 to 198
     - 235 to 239
   * - different sets, PHY latency 60, write data taken on 25% of cycles and
       commands on 85%
     - 5 to 6
     - 10 to 16
     - 18 to 20
     - 78 to 84

Cycles are counted from the copy read of the burst. The second write-back
follows as soon as the first has left the buffer, and the row line's fill
then waits for the spare line's fill to return. Every read, the spare row and
every check line matched the reference model.

A flush (``CTRL.FLUSH``) first waits for the work accepted before it, until
the request pipeline and the command arbiter are empty, no lookup is being
applied, the update queue and the job queue are empty, the line engine is
idle and no fill is outstanding. While ``FLUSH_BUSY`` is set no scheduler
request is accepted and no copy entry is looked up, so a copy pauses before
its next burst. The accepted work runs on during the wait and may still
miss, at cycle 1, at a late lookup or in the copy read of a burst whose copy
entry has been taken. The flush then queues a write-back job for every dirty
line. From then until it ends nothing is left to look up, and the lookups
are not ready for a miss.

Ordering rules
--------------

These rules are the protocol between the request pipeline, the check cache,
the read tracker, the write data buffer and the copy engine. They are
model-checked as described in Protocol models, which also records what the
models found and the choices made in writing them.

#. The PHY executes commands in issue order. The block issues them in the
   order that these rules decide.
#. A read decodes with the check word of its data's version. The word is
   captured when the read command is issued on a hit, or taken from the fill
   data on a miss. A read whose word has a reserved or unapplied update-queue
   entry waits at cycle 3 until the entry is applied. An update waits until
   every older read of its line has captured its word.
#. A line is pinned from the cycle-1 compare of any request that matched it
   until that request has made its cache access, and while the line has a
   pending fill, queued updates or uncaptured reads. A pinned line is never
   chosen as a victim. A miss whose set has both ways pinned waits at
   cycle 1. A lookup can find at most one way of its set held by work that
   waits for it. A miss at cycle 1 can find a way held by a copy entry that
   was looked up while it waited, since the copy read is behind it. The late
   lookup at cycle 3 can find a way held by the request that passed cycle 1
   while it was at cycle 2, or by a copy entry whose update waits for its
   copy read or for the late read. The two never meet, because a copy read
   does not pass cycle 1 while any request is at cycle 2 and no copy entry is
   looked up while a remapped request is queued. The late lookup's other way
   is then free of such work or holds its own first line, which the rules
   for its own pin and entry below cover.
#. A dirty victim is read into the write-back buffer before any fill data is
   written into its way, and its write-back command is issued before the fill
   command. A miss on a line that is still in the write-back buffer, or whose
   write-back is not yet issued, holds its fill until that write-back has been
   issued.
#. A row copy from R to S proceeds burst by burst with a copy read of R.k,
   correction and a copy write of S.k. The copy pointer moves past k when the
   copy write of S.k has transferred. Scheduler reads and writes of the row
   follow the pointer as specified in Interface, section Errors and
   retirement.
#. A burst with an uncorrectable lane is copied with its raw data and raw
   check bytes, so it stays uncorrectable in the spare.
#. A new indirection entry is written in a stolen request cycle, and the
   copy's first read is issued after every request that looked the table up
   before that write. Before it allocates, the engine looks the row up and
   refuses one that already has an entry in any state.
#. The copy read of each burst takes the next request slot after the copy
   entry of its spare burst, ahead of any scheduler request. A copy read
   that waited for a free slot (at least one in 16 under saturation) let the
   twin entries of writes to the burst pile up behind the copy entry until
   they filled the update queue, which then held cycle 1 against the copy
   read. The run ``retire`` has that case.
#. Write beats leave in write-command order. A scheduler write beat is held in
   the write data buffer until its command has transferred, and
   ``sch_wdata_ready`` falls when the buffer is full.

The rules leave some points open. The protocol models settled them as follows,
and the RTL implements them unless noted.

- A read waits at cycle 3 only for entries of older writes to its word, so a
  read followed by a write of the same burst does not deadlock.
- A write pins its line until its update has been applied, and a read until
  it has captured its word. A read issued on a line with a pending fill takes
  its word from the fill data, also when the data arrives in its issue cycle.
- The victim is an invalid way, else the LRU way when it is not pinned, else
  the other way when it is not pinned. Otherwise the miss waits at cycle 1. A
  write also waits there while the update queue is full.
- A fill is issued only after the write-back of its way's victim and while no
  write-back of its own line is waiting.
- The check cache has three lookup sides, the cycle-1 request, the late
  lookup of a remapped request at cycle 3 and the copy engine's entry, each
  with its own one-hot set select, tag compare, victim choice and ready flag.
  One side is served in a cycle, the late side first, then the copy, then
  cycle 1, and the select only picks among finished results. A lookup is
  applied one cycle after it fires, and the line that it allocates counts as
  pinned in that cycle, so victim choice is the same as if it had been
  applied at once.
- Each check-cache macro picks one eligible update-queue entry a cycle ahead
  and issues it when its port is free, so up to two updates are applied in a
  cycle, one on each macro.
- The check line of a remapped request is that of its physical row. The RTL
  looks a request whose row is remapped or under copy up a second time at
  cycle 3 with the physical address, and holds cycle 1 meanwhile, so a spare
  row's check bytes are kept in its own check line. A retired row's own line
  is filled once without being used.
- A late read still holds the pin of the line that its cycle-1 compare
  matched, and a younger read that passed cycle 1 before the hold can pin
  the other way of the same set. When the spare's line maps to that set,
  the late lookup would wait for a pin that goes only after the late read
  has issued. The late read may therefore take as its victim a way whose
  line is held by its own pin alone (one read pin, no pending fill, no
  update entry), and its pin moves to the spare's line in that way. Before
  this rule the bench run ``copy_writebacks`` deadlocked on 12 of 200 seeds.
  Since the fixes of design review C8 and C9 its random traffic no longer
  reaches the case, so the run ends with a copy that makes it on purpose,
  once with the late read's own line in way 1 of its set and once in way 0.
- A late write holds its update entry on the first line from cycle 2 until
  its late lookup, and meets the same case. A retargeted write (a write of a
  retired row) moves that entry to the spare's word with the lookup, so the
  entry does not hold the row's line against its own lookup. A twin write (a
  write of the row under copy) must keep the entry on the row's line, so
  cycle 1 stays idle behind every write at cycle 2 while a copy runs, and no
  younger read can pin the other way before the write is queued. A write
  during a copy therefore costs one request cycle more. The run ``retire``
  has a directed case of each, which deadlocked before these rules.
- A scheduler write of a row under copy reserves two update entries (one for
  each row) and sends its beats twice, R first. A copy read of R.k waits while
  a write of R.k has passed its lookup without issuing its commands, and while
  the word of R.k has an unapplied entry.
- Write beats of every kind take their place in the write-beat stream when
  their command is issued and leave it after the command has transferred.
- The message model needs a write-back buffer of two lines, because a copy
  read or a write to a row under copy can evict two dirty lines in one
  lookup. The RTL keeps one write-back line and a queue of line jobs that
  runs in order, which is enough for the reasons given in section Line fills
  and write-backs.

Errors and retirement
---------------------

The decoder gives each lane of a beat an outcome and a syndrome. A beat with
any corrected or uncorrectable lane writes one error-log entry with the
physical burst address. The log's contents, the counting rules and the
threshold are specified in Interface, section Errors and retirement.

A scheduler read burst that is counted updates the error counter cache for its
physical row. Both ways of the row's set are read from the two counter macros,
the tags are compared, and the hit way is incremented or a way is allocated and
written back. Because a burst can arrive before the previous update of its row
has been written, a row's pending update is bypassed to its next event. A count
at or above ``THRESHOLD`` offers the row to the retirement queue when
``AUTO_RETIRE`` is set, and the counter entry is invalidated only when the
queue accepts the row.

The copy engine takes the oldest queued row and looks it up in the indirection
table in a stolen request cycle. It refuses the row for the reasons listed in
Interface, or else writes the new entry in another stolen cycle (rule 7) and
copies the row's 32 bursts in order. A copy read passes the hold buffer and
the decoder like a scheduler read. Its corrected data is encoded again and
written to the spare burst as a full write, and its check word goes through
the update queue like that of a full scheduler write. The entry's state
becomes retired when the last copy write has transferred.

Floorplan
---------

Outline
~~~~~~~

The macros take 5,043 um2 by their LEF sizes:

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - size (um)
     - area (um2)
   * - ``fakeram7_64x256``
     - 2
     - 33.25 x 46.8
     - 3,112.2
   * - ``fakeram_256x64``
     - 2
     - 16.72 x 42.0
     - 1,404.5
   * - ``fakeram7_64x28``
     - 6
     - 14.63 x 6.0
     - 526.7

With the planned 6,500 um2 of standard cells (section Size) at 52% starting
utilization, the core needs (5,043 + 6,500) / 0.52 = 22,200 um2. A 2:1
rectangle of that area is 105 um wide and 210 um tall. The outline is set from
the synthesized netlist, with flops at their scan size and the macros
counted, and follows the RTL until it is frozen. The RTL is frozen from
commit ab92ed6, so the outline below stands. The synthesis of run
place-8 (77,708 cells, 13,222 um2 with scan flops) gives a core of 132.57 x
265.14 um and a die of 134.730 x 267.300 um. Runs up to place-8 used the die
of 139.104 x 276.210 um set from the first synthesis (64 check lines,
98,730 cells), on which the 32-line RTL stood at 47.5%.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - layers
     - pins
   * - west (long)
     - M4, M6
     - scheduler and PHY-side ports, 1,134
   * - north (short)
     - M5
     - register port with ``reg_clk`` and ``reg_rst_n``, 79
   * - east (long)
     - M4, M6
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out`` at the
       middle, 19

The west edge carries 4 x 256 data bits, 32 + 4 + 4 mask and error bits and 70
command and handshake pins (two 31-pin command links and four valid and ready
pairs), 1,134 in all. Between margins of 2 um at each end of the 267.3 um
edge they are spread evenly, one pin every 0.232 um. The M6 supply straps
meet this edge as well (section Power grid), so a pin goes on M6 only where
its M6 track lies between two strap pairs, at least 0.16 um from either
strap, and on M4 everywhere else. That gives 204 pins on M6 and 930 on M4,
with M4 pins four or five tracks (0.192 or 0.24 um) apart. The clearance is one track
more than the 0.072 um wide-metal spacing, because pdngen cut a strap back
from the edge where a pin stood 0.096 um from it. The east-edge pins follow
the same rule, so every M6 strap reaches both edges.

The west-edge pins follow the abutting neighbours' byte-lane order, which lets
each byte cross the boundary without turning. They run south to north in 32
byte-lane groups. Group b holds byte b of ``sch_wdata_data``,
``phy_wdata_data``, ``phy_rdata_data`` and ``sch_rdata_data`` and bit b of
``phy_wdata_mask``. The groups of lane n also hold ``sch_wdata_mask[n]`` and
``sch_rdata_error[n]``. The command links and all handshakes sit between bytes
15 and 16, where the request path leaves the band. A byte-lane group is
about 8 um tall. The order is written down in one file and placed by a script.

Band and macros
~~~~~~~~~~~~~~~

A band about 30 um deep behind the west edge holds the four lane datapaths,
lane 0 in the south. Each lane gathers its 72 bits along the edge inside the
band.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - macros
     - place
     - orientation
   * - two ``fakeram7_64x256`` (hold buffer)
     - right behind the band (x about 30 to 63 um), each centred on the two
       lanes that it serves, near y = 49 um and y = 161 um
     - R0, pins facing west
   * - two ``fakeram_256x64`` (check cache)
     - middle of the east half, beside the captured check words and the
       request control
     - R0, pins facing west
   * - six ``fakeram7_64x28`` (indirection, error counter)
     - along the east edge
     - R0, pins facing west

The gap of about 64 um between the hold-buffer macros carries the request
path and the check-byte wires to the centre. The register bank and bridge sit
under the north edge. The strip east of the hold-buffer macros is about 42 um
wide and holds both the check-cache macros and the column of 64x28 macros, so
it is the densest region after the band. Its congestion is to be measured in
the first placement run.

Clocking
--------

The ``clk`` tree starts at the middle of the east edge. The port registers
along the west edge are to arrive within 30 ps of their mean, and the port
budgets count from that mean. The stock tree leaves them wider (below). The ``reg_clk`` tree serves only the
``reg_clk`` side of the bridge under the north edge.

A clock gate is reached earlier than its flops by the depth of the tree below
it, and its enable loses that much of the cycle. Before the tree is built,
every gate over 32 flops is therefore copied, one copy for each group of 12 to
24 of its flops, split by location and placed at the group's centre. Every
copy takes the gate's enable and test enable, so each flop sees the clock
that the RTL gives it. A gate with 260 flops had about 200 ps of tree below it
(run route-2).

No clock-gate enable depends on an input port in the same cycle. A gate is
clocked ahead of the port registers, from whose mean arrival the input budgets
count, so an enable that waits for a port cannot meet its budget (a gate came
about 143 ps early on the routed layout of run route-5). Where a load depends
on a port, the gate opens on registered state that covers every load, and the
port acts at D or on the valid and pointer flops. This changes the internal
registers as follows, while every port stays the same in every cycle:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - register
     - gate opens
     - effect
   * - lane write registers
     - while ``sch_wdata_ready`` is high
     - a cycle without an accepted beat writes data that nothing reads
   * - read tracker, PHY data register
     - while a read burst or a fill is owed
     - a cycle without a beat writes data that nothing reads
   * - read tracker, output FIFO
     - on every data beat, at the tail slot
     - a beat that bypasses the FIFO is written into the free tail slot, and
       the tail moves only on a push
   * - read tracker, scheduler output register
     - while it or the lane outputs hold a beat, while error bits are left to
       clear, and in the first cycle after a reset
     - ``sch_rdata_ready`` holds the register at D, and a reset loads it as
       before
   * - write buffer, PHY output register
     - while a beat is sent or waits in the skid
     - ``phy_wdata_ready`` holds the register at D, and a reset loads it as
       before
   * - write buffer, skid register
     - while a beat is sent and the output register is full
     - the skid is written even when ``phy_wdata_ready`` is high, and holds a
       beat only when it is low

Two groups of registers have no clock gate, because their load waits for
the check cache's lookup in the same cycle: the request pipeline's cycle-1
fields (62 flops), which load when the slot is free and so after the
cycle-1 tag compare, and the queue head's spare index, burst and set select
(45 flops), which load on the pop and so after the late lookup. Behind
gates, the enables missed setup at SS by 68.4 and 62.2 ps in the final
timing of run route-7, since each gate was clocked 143 to 184 ps before the
registers that launch the lookup, and the late lookup's set select,
launched from gated flops about 80 ps after the queue's own registers,
missed the queue count by 52.8 ps. These registers are clocked with the
pipeline and hold their value by a select at D, with the free slot or the
pop as its last input. The scheduler's request passes the skid's choice and
then the slot's hold on its way to D, eight cells in all, and is the
closest path to its budget: after the ECO of run route-9 the flow's report
read -11.9 ps from ``sch_req_valid`` into the set select, and sign-off read
+1.35 ps of setup slack for the block. Every port keeps its cycle-by-cycle
behaviour.

The port registers are on the stock tree, with its clock network kept out of
setup repair (below). A clock of their own, with taps by byte lane on a
balanced four-way trunk from the clock port and delay buffers that matched
each tap to the mean of the other registers on placement estimates, gave
21.2 ps at SS and 16.7 ps at FF at global route on run route-6's placement
(run trunk-1), against 74.3 and 60.6 ps with the stock tree. Once routed
(run route-8), the port registers arrived at 245.2 ps against 379.9 ps for
the other registers, since the trunk's long wires were much faster on
extracted parasitics than on the estimates that set its delay buffers, and
setup and hold then missed by 177.5 and 133.5 ps on paths between the two
groups. The trunk was taken out of the flow.

The macros' clock pins are taken off the clock before the tree is built and
are hung on the register tree afterwards, each on the clock net within 60 um
whose arrival lies closest to 90 ps before the earliest register around the
macro. The macro's 50 ps hold time on its data inputs is then met without
buffers, and the read paths out of the macro start earlier. The paths into
the macro lose as much time.

Setup repair after the tree and after global routing leaves every buffer,
inverter and clock gate of the clock network as the tree builder placed and
sized it. When repair was free to swap them, it moved the clock of the request
pipeline's cycle-1 gate 37 ps earlier and spread the port registers from 28
to 61 ps around their mean. With the network kept, the port registers of run
route-6 spread by 31.8 ps on the scheduler side and 22.5 ps on the PHY side
after the tree.

Routing moves the arrivals again. On the routed layout of run route-6, four
ungated port registers at the end of the register tree's longest branch came
60 ps after the mean, and every other port register lay within 31 ps of it.
The timing ECO moves every ungated port register that lies more than 25 ps
from the mean, on the extracted parasitics, to the ungated leaf within 40 um
whose arrival comes within 20 ps of the mean, at most three registers a
leaf. A leaf is a net of the register tree that feeds no buffer, so a moved
register never sees the slew of a trunk net. The latest registers choose
first, and a register more than 40 ps from the mean looks on to 60 um when
every leaf within 40 um is late. A move hangs a new branch on its leaf,
whose own sinks lie within about 10 um of the driver, so the moves are
planned in rounds. After each round every leaf is estimated from placement,
and the round's moves on a leaf are taken back where a moved register's
clock estimates over 50 ps at SS. Those registers try other leaves in the
next round, and after four rounds a register without a leaf stays where it
is. In run route-14, which had no such bound, the routed slew of the 100
moved registers was 0.88 to 1.31 times this estimate, and
``command_arbiter.skid_addr[25]``, 57 um from its new leaf's driver, had
67.1 ps at SS and 61.12 ps at TT, over sign-off's 60 ps. At 1.31 times,
50 ps is 65.5 ps at SS and about 60 ps at TT. A gated port register stays
under its clock gate. The ECO does not move clock buffers: in run route-7
the ten leaf buffers that it moved to the middle of their registers were
routed again with detours (one input net grew from 14 to 181 um of wire),
the read tracker's gated leaves came up to 52 ps later and clock slew rose
to 120.8 ps at TT.

Leaf buffers are set right after the tree instead, before routing. A few
leaf buffers of the tree builder stand 20 to 50 um from the centre of their
registers or drive registers spread over 40 um, and the wire then sets the
clock slew (up to 108 ps at SS in the flow's extraction of run route-7,
where sign-off allows 60 ps at TT). A leaf whose registers spread over
40 um is split in two across the longer side, each half with a buffer of the
leaf's size at its centre, and a leaf buffer more than 10 um from the centre
of its registers moves there. On the tree of run route-7 this split 120 of
1,431 leaves and moved 30 buffers.

Power grid
----------

The grid has M1 and M2 rails under the cell rows, M5 straps, and M6 and M7
straps in pairs of ``VDD`` and ``VSS``. The macros' supply pins are on M4 and
are reached by the M5 straps, which run over the macros. Nothing is drawn
above M7.

.. list-table::
   :header-rows: 1

   * - layer
     - strap width (um)
     - pitch of a pair (um)
     - share of the layer for each rail
   * - M5
     - 0.12
     - 2.016
     - 6.0%
   * - M6
     - 0.544
     - 1.792
     - 30%
   * - M7
     - 0.544
     - 1.792
     - 30%

M7 is the top layer, so the SoC can join the grid only at the die edge. Every
M7 strap runs from the south edge to the north edge, and every M6 strap from
the west edge to the east edge. Each strap end on the edge is a supply pin,
and the block has no other supply pins. The abutting neighbour on the west
edge brings both rails in on M6 there, between the byte-lane pins (section
Pins). Integration notes, section Supply, lists the contacts. The IR analysis
of the flow and of sign-off feeds each rail at exactly these pins.

The static IR-drop limit is 3% of 0.7 V, 21 mV per rail at the typical
corner, counted from the supply pins. Any drop in the SoC's grid ahead of them
adds to it and is outside this budget. The SRAMs are taken at their estimated
power of 2 x 2.0 + 2 x 2.0 + 6 x 0.4 = 10.4 mW, on top of their Liberty power
of about 3.1 mW each.

Fed on all four edges, each rail acts as a resistive sheet in which M6
carries the current across the width and M7 along the height. The figures
below are for the die of run ir-2, 139.1 um wide and 276.2 um tall, with
the 64-line RTL. The present die is 3% smaller each way and its RTL draws
less, so both lower the drop. The placed design draws an estimated 138 mW at the typical corner
(run ir-2), 197 mA a rail, or J = 5.1 uA/um2 on average. A strip of M6 fed at
both ends drops J W^2 / 8 x R / f at its middle, for a width W, a sheet
resistance R of 0.38 ohm per square and a share f of the layer. That is
4.7 mV / f. M7 spans twice as far and takes only a tenth off. The pairs in
the table give f = 0.30 on both layers, and the sheet under a uniform load
drops 14.1 mV. The load is densest between x = 60 and 110 um, where the
check-cache entries and the read tracker sit, and the analysis of the placed
design gives 17.6 mV on ``VDD`` and 17.7 mV on ``VSS`` (run ir-2, an
estimate). Halving the M7 pairs adds about 1 mV (run ir-2). A pair pitch of
2.048 um on M6 would take f to 0.27 and, by the strip formula, add about
2 mV. Neither layer is thinned, and the band's M6 pitch is not widened,
because that would leave too little of the budget for the clock tree and the
estimate's uncertainty. Pairs every 1.664 um on M6 and M7 would gain 0.9 mV
but leave three M6 tracks between the pairs for the west-edge pins, not five.

The M5 straps every 2.016 um put a via stack on each M2 rail every 2.016 um
and 7 straps of each rail over a 64x28 macro. Before the clock tree is built
each clock gate drives its whole register group, and the eight gates of the
read tracker's FIFO draw about 48 uW each. With M5 every 2.688 um their
nearest via stacks set the worst drop, 2.6 mV above that of this grid (run
ir-2). M5 every 1.344 um would save another 0.8 mV, but its via stacks take
9% of the M3 resources against 3%, and M3 is the busiest layer in the band.

The M6 and M7 pairs leave 7 of every 28 tracks to signals. Global routing of
the placed design uses 3.8% of what remains on M6 and 2.8% on M7, without
overflow (run ir-2).

The grid keeps these straps after routing. Sign-off of the routed layout of
run route-5 reads 68.7 mW and a drop of 1.02% on ``VDD`` and 1.00% on
``VSS``, half of the power that the straps were sized for. By the strip
formula, halving the M6 and M7 shares would take the drop to about 2%. The
freed tracks would serve nothing: global routing of run route-5 used 19.4% of
the M6 resources left to signals and 10.8% of M7, without overflow, and its
detailed routing finished clean. The margin is left to the SoC's grid ahead
of the supply pins, whose drop adds to the block's within the same 3%. The
release run route-12 reads 70.2 mW and a drop of 1.11% on ``VDD`` and
1.82% on ``VSS``, and its global routing used 19.5% of M6 and 11.8% of M7
without overflow.

Scan
----

The design is full scan apart from the six reset-synchronizer flops. There
are eight chains, stitched by location right after global placement. The
``clk`` flops are shared out in equal counts over seven bands from south to
north, and each chain runs west through the southern half of its band and
back east through the northern half, so both ends lie near the scan ports on
the east edge. Each scan port has its own buffer.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - length
   * - ``scan_in[6:0]`` to ``scan_out[6:0]``
     - ``clk``
     - the ``clk`` flops in seven equal shares (3,186 or 3,187 flops each
       in run route-1)
   * - ``scan_in[7]`` to ``scan_out[7]``
     - ``reg_clk``
     - the ``reg_clk`` side of the bridge (77 flops in run route-1)

Once the clock tree is built, each chain keeps its flops and its last flop,
and its flops are ordered again so that those on one clock net follow each
other, in their order by location. The shift path between two flops on one
leaf then sees no skew. Ordered by location alone, 7,772 shift paths missed
hold at FF after the tree (run route-2).

No chain crosses between clocks, and no chain ends on a synchronizer's first
stage. ``scan_en`` drives the test enable of all clock gates, and gated flops
shift as well. ASAP7's scan flop has only an inverted output, so each stage
inverts the shifted data. In the ``shift`` mode both clocks run at 100 MHz,
and the tester holds ``rst_n`` and ``reg_rst_n`` released, so both are held
high by case analysis.

Every ``scan_out`` must be known after either reset in functional mode, so
each chain ends on the register behind a control output: the only scan flop
in front of ``sch_req_ready``, ``sch_wdata_ready``, ``sch_rdata_valid``,
``phy_cmd_valid``, ``phy_wdata_valid``, ``phy_rdata_ready``, a bit of
``sch_rdata_error``, ``reg_ack``, ``reg_error`` or ``reg_irq``. Such a register
is known whenever its output is, and the four-state simulation requires that
of the output. Registers that reset clears are taken first, and a chain that
gives up such a register to another chain takes one flop of that chain in
exchange, so the lengths stay equal. A reset alone is not enough: chain 0 of
run route-5 ended on ``request_pipeline.head_spare[4]``, which reset clears
and which later loads a spare index from the indirection macros, and
``scan_out[0]`` went unknown. A rule over the whole fan-in of a flop does not
serve either, because the control flops also read payload registers that
only a valid qualifies, and such a rule finds no flop of the design known.
The floorplan check in CI traces every chain from its input to its output
port, and a shift simulation of the routed netlist pushes a pattern through
each.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - item
     - budget
     - derivation
   * - ``clk`` cycle at SS, 0.63 V, 100 C
     - 840 ps
     - 909 ps less 27 ps setup uncertainty is 882 ps. Cells and nets carry a
       5% late derate, so 882 / 1.05 = 840 ps of underated delay.
   * - macro clock to output
     - 240 ps
     - 218 ps with the 10% derate of a typical-only view (estimate)
   * - macro setup and hold
     - 55 ps
     - 50 ps with the 10% derate (estimate)
   * - hold
     - 8 ps uncertainty
     - checked at SS and FF
   * - scheduler ports
     - 420 ps inside
     - (882 - 410 - 30) / 1.05 = 420.9 ps, for 410 ps outside and 30 ps of
       port-register spread, taken as 420 ps
   * - PHY-side ports
     - 464 ps inside
     - (882 - 365 - 30) / 1.05 = 463.8 ps, for 365 ps outside, taken as
       464 ps
   * - register port
     - 2.0 ns outside each way
     - (5,000 - 27 - 2,000 - 30) / 1.05 = 2,803 ps inside
   * - crossings
     - 0.909 ns
     - ``set_max_delay`` of one core period, without a hold check, also on
       paths from ``rst_n`` and ``reg_rst_n``
   * - Vt
     - SLVT at most 32% of cells
     - LVT otherwise

The inside budgets count from the mean clock arrival at the port registers.
Each exception in the constraints carries a written reason.

The flow reads the ``func`` constraints with ``scan_en`` and the scan inputs
left free, so that repair also sees the shift paths, and adds one exception of
its own: no path from ``scan_en`` is timed. Sign-off holds ``scan_en`` low by
case analysis in ``func``. In ``shift`` it holds the SE pin of every scan flop
high and leaves ``scan_en`` free, because OpenSTA passes no clock edge through
an ``ICGx1`` whose test enable is held at 1. The only paths from ``scan_en``
there run to the test enables of the clock gates, at the 10 ns shift period,
and the flow's exception leaves them out of repair. Without it, the 21,000
loads of ``scan_en`` were timed against the core period and took the setup
repair after the tree (run route-2).

Setup and hold are repaired twice in the flow, after the tree on placement
estimates and after global routing on its parasitics, each time with at most
100 moves on the worst endpoint and a hold margin of 10 ps. With the first
repair alone, run route-4 lost 38 ps of setup and 19 ps of hold between the
tree and global routing.

The tightest internal path is the remap in cycle 2. It runs from the
indirection macros through the 4-way 17-bit compare, the valid and state
qualification, the way select of the spare index, and the concatenation and
selection of the remapped row into its register. Of the 882 ps, the macro takes
240 ps and the register's setup about 30 ps (``SDFHx1`` at SS), which leaves
612 ps, or 583 ps underated, for about nine gate levels and the wire. LVT gates
take 25 to 35 ps a level at SS and light load in the kit's tables. The gates
therefore need about 225 to 315 ps and about 270 ps remain for the wire from
the east-edge macros. This is an estimate, because the macro figures rest on a
typical-only view. The path is checked in placed timing at SS. Paths into the
macros must meet the 55 ps hold figure, and the hold buffers that this needs
are counted in section Size.

Timing ECO
----------

The last setup, hold and slew misses are fixed on the routed database by a
scripted ECO (``make eco``), which writes the flow variant ``eco``. It reads
the flow's constraints and the parasitics that the flow's final report
extracted, moves port registers as stated in Clocking, and repairs slew and
capacitance without margin, setup to a margin of 10 ps by threshold-voltage
swaps and upsizing with at most 100 moves on the worst endpoint, and hold
with a margin of 10 ps. Both setup moves keep every net with its pins, so
the repair times them on the extracted wires. The repair neither buffers,
copies gates nor swaps pins, because a net that it creates or rewires has
no parasitics in its session and is judged without its wire. Buffers added
to 18 nets that met both limits came out of routing with slews up to 698 ps
and setup at -122 ps (run eco-3), a pin swap seen at +10.2 ps missed by
4.89 ps once routed (run route-12), and a copy of the AO33 that drives the
read tracker's slot enables, seen at +10.57 ps, missed by 20.23 ps once
routed (run route-14). Buffer removal is left out, because with the margin
it crashed on route-9's database. The parasitics are those of the routed
wires, so the 20% slew margin of the flow's estimates does not apply. Only new,
resized and moved cells are legalized, and every other cell stays where it
is. The nets of those cells, every net that gained or lost a pin and every
net that the repair's incremental global routing touched then lose their
wires and get new guides. A cell whose threshold voltage alone changed
counts as unchanged, because the three variants of an ASAP7 cell differ only
in their implant layers, so its wires are kept and its timing in the repair
holds after routing.

Detailed routing runs in a session of its own. It routes only the nets
without wires, from the guides in the database, and keeps every other wire,
as the flow's detailed routing does after antenna repair. Two rules keep the
kept wires usable. The database is not extracted before it is routed,
because extraction re-encodes every wire and the router then reads the
routed layout back with violations at almost every shape (run eco-1 counted
1,753,080 in a quarter of its first pass). A kept net whose wire ends on a
pin outside the 7 by 7 gcell window of the pin's preferred access point is
routed again as well, because the router's first pass otherwise stops on
that pin (DRT-1231). The stage fails on any router violation, antenna
violation or unrouted net.

If the first pass still stops on DRT-1231, the stage is run again from the
repaired database with the wires of the named pins' nets removed as well, up
to four times. Violations between signal wires that the router leaves
after its last pass remove the wires of the nets that they name, and the
router runs again in the same session, at most twice. A violation against a
supply shape ends the attempt instead, and the next attempt reads its
report. Routed again from the same guide, such a net tends to take the same
track beside the same supply shape. In a test on run route-7's database one
M3 spacing violation between a kept clock net and the grid came back in both
rounds, and in runs route-10 and route-11 the violation between net23318 and
a VSS via-stack pad on M3 came back in the ECO's first pass and in every
round. The next attempt therefore removes the wires of the signal nets named
in the earlier report and, for each violation against a supply net, sets a
routing obstruction on its layer over the supply shapes that the violation
touches, grown by one track pitch on each side, so that the signal wire must
leave both tracks beside the shape. The violations that the flow's own
routing left are the first attempt's list. This
happens before the first pass, because the router keeps its design between
calls in one session and does not see an obstruction added after its first
call (run route-11). Wires of other nets that cross the box become
violations and are ripped up by the router. The obstructions are removed
before the database is written.

In run route-12 the first attempt ended on the violation that the flow's
own routing had left, between ``net23318`` and a VSS via-stack pad on M3.
The second attempt obstructed the violation's box on the pad's east side,
and the net took the west side and shorted with the pad. The third attempt,
with both sides obstructed, routed clean. Each attempt takes about 33
minutes, which is why the first attempt starts from the flow's report and
covers the whole pad.

Setup that the routed result still misses is repaired on the result's own
extraction, which runs in a session of its own so that the database's wires
are never re-encoded. The repair swaps cells from LVT to SLVT, to a margin
of 5 ps. An LVT cell and its SLVT twin share one footprint and one pin
layout, so a swap keeps every wire and the repair is exact on the routed
parasitics. Each step takes the worst failing endpoint and swaps the cell on
its path that gains it most. The stage stops with an error if the worst
hold slack fell below zero with the swaps or if a net lost its wire, and it
reports every register clock pin over 60 ps at SS. The flow's last stage
then writes the final database, netlist, parasitics and GDS of the variant.
In run route-15 the routed ECO result stood at -0.64 ps at SS, and one
swap took it to +10.05 ps with hold unchanged, which sign-off measured as
well.

The stage first ran to its end on run route-6 (run eco-3). Without the
slew margin (run eco-4) it added 109 hold buffers, moved four port registers
and two leaf buffers, and routed 4,660 nets to zero violations in 17 passes.
Its own sign-off (``make eco-signoff``, which freezes ports, logic, pins, pin
order and outline against the flow's routed database) then passed every
check but the gate-level bench, with hold at +8.1 ps, the port registers
39.3 ps from their mean and setup at +7.0 ps. ``make signoff`` runs the
stage, and sign-off of the design and the hand-off views read its result.
In run route-7 the ECO made timing worse (setup at SS from -68.4 ps in the
flow's final report to -158.2 ps, hold at FF from -6.2 to -81.0 ps), after
it had moved ten leaf buffers
whose nets were then routed with detours; it no longer moves clock buffers
(Clocking).

Verification
------------

A transaction-level reference model follows this specification and
Interface. The self-checking testbench drives both sides of the block with a
DRAM model behind the PHY-side port and scores each read against the
reference model. The PHY model pairs write beats with write commands as the
PHY does and checks the memory contents in all runs. A run is chosen with
``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - run
     - stimulus
     - checked
   * - ``workload``
     - sustained reads and writes at one beat per cycle each way on
       check-cache hits, sequential partial writes included
     - ``FIGURE read_gbps`` and ``FIGURE write_gbps`` at 35.2 GB/s or more,
       activity for power
   * - ``latency``
     - single requests with the block otherwise idle
     - ``FIGURE remap_latency_cycles`` at 5 or less
   * - ``misses``
     - cold sequential streams, set conflicts, a dirty line evicted and read
       back at once, write-backs between scheduler writes
     - fills, write-backs and their order, rate on misses
   * - ``hazards``
     - write then read of one burst in consecutive cycles with late write
       data, same-parity partial writes with reads of other bursts and with
       reads of the bursts written three and five writes before
     - check-word version, the two-thirds rate
   * - ``errors``
     - single and double bit errors in every lane and check bit, log overflow
     - corrections, ``sch_rdata_error``, log and interrupts
   * - ``retire``
     - rows over threshold with traffic during the copy, a stuck bit read
       during its row's copy, five rows over threshold, a write of a retired
       row and of a row under copy each followed at once by a read of
       another line in the set of the row's and the spare's lines, a copy
       that starts while every other request writes the burst being copied
     - remapping, copy pointer, refusals, full queue
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic with fills in flight and during a
       register read, reload of retired rows, an access in the first cycle
       after release
     - the outcomes in Interface, section Resets
   * - ``reg_port``
     - every register, unmapped words, ``reg_rst_n`` alone during an access,
       an access in the first cycle after release
     - register map and bridge
   * - ``random``
     - constrained random traffic with errors and register accesses
     - scoreboard against the reference model
   * - ``error_counts``
     - corrected errors in three rows, two of them in one counter set, most
       read back to back, with threshold 5; then corrected errors in five
       other rows, one error at a time with the block idle in between, two
       rows in one counter set and two rows with one tag in two sets, with
       threshold 3
     - no row offered below its threshold and each offered at it: the
       indirection table, ``NEXT_SPARE`` and ``STATUS`` after each round of
       errors and after each copy, ``STATUS`` during a copy, then reads of
       the retired rows
   * - ``copy_writebacks``
     - two row copies whose row and spare lines miss in sets with both ways
       dirty, a slow PHY, reads and writes of the row during the copy, with
       seed 9. A third copy follows with a PHY latency of 40 cycles. In
       groups 0 and 1 of its row, whose row and spare lines share a set, the
       other line of the set evicts the spare's line, and then a read of the
       row below the copy pointer is followed at once by a read of that other
       line. The row's line is in way 1 of set 0 and in way 0 of set 1
       (design review C7).
     - reads, the spare row and every check line, one write-back of each
       dirty line ahead of its next fill. For each late read, a single fill
       of the spare's line and none of the row's or the other line, so that
       the late lookup evicted the line held only by its own pin, and no
       watchdog timeout

The ordering rules are model-checked in Murphi in one model of the messages and
one of the request pipeline cycle by cycle, before the check cache, read
tracker and copy engine are written. ``make model`` runs them outside CI.
Their properties, what they leave out, and the bench tests made from their
counterexamples are listed in Protocol models.

Sign-off is the ``signoff`` command with the configuration for ``iecc``. CI
runs its lock, design, bench, mutant and coverage checks on every landing
(coverage since the RTL was frozen at commit ab92ed6), the flow through global
placement,
the early check on the placed database, and a check of the placed design
against the floorplan and scan targets. ``make signoff`` rebuilds the block
from a clean checkout to GDS and runs all checks, together with the project's
own scripts: a scan shift simulation through every chain, a four-state
simulation (Icarus) in which no control output is unknown after reset, a check
of the routed GDS for shapes on M8, M9, V7 and V8, and each target that the
command does not measure. The block is one flat level with no hardened
partition, so its timing is complete at this level and no timing across a
hierarchy is run. Timing is signed off in both modes at SS, TT and FF.

Synthesis keeps every register of the RTL under its own name and in its own
encoding, so that sign-off's proof against the RTL pairs the registers one to
one. Yosys merges equal flops and recodes state registers unless told not to.
Its one-hot recoding of the check cache's ``apply_mode`` and the copy
engine's ``copy_check_entry`` made the proof fail on 1,056 registers in run
route-9; run route-7's proof passed with the same recoding, for a reason not
found.
Figures in this specification that are not derived here are to be measured
in the runs that their text names, and the results are kept in the run records.
