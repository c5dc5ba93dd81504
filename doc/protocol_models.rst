Protocol models
===============

The check-byte cache, the read tracker, the write-back buffer and the copy
engine share one protocol, the ordering rules of the specification. Two Murphi
models check it with ``rumur`` before the RTL of those units is written. In the
message model every unit runs at its own pace and talks to the others by
messages. In the pipeline model the request pipeline advances cycle by cycle
with all of its tables. The sources are ``model/murphi/messages.m``
and ``model/murphi/pipeline.m``, and ``make model`` checks both.

Values
------

Data and check bytes are abstracted to version numbers. A burst holds the
number of the write that produced it, 0 at the start, and a check word holds
the number of the write whose data it encodes. A read decodes correctly when
the two numbers are equal. A partial write merges into the old word, so its
result is correct only when the old word carries the version that the write
followed in request order, and a merge into any other version yields a value
that matches no data. Bursts of the spare row start with such a value, since
they hold nothing valid before the copy. Every property below is stated on
these numbers.

Message model
-------------

The message model contains the scheduler side, the check cache with its update
queue and pins, the write-back buffer, the read tracker and hold buffer, the
copy engine with its retirement queue, and a PHY that executes commands in
issue order against a DRAM of data and check bytes. Write beats leave the block in a queue of their own and
the PHY pairs them with write commands as a real PHY does. A fill, a victim
read, a read return or a copy return that arrives in a state that does not
expect it stops the check with an error.

A scheduler request takes its lookup in one step: tag compare, victim choice,
pending-tag write, update-queue reservation and the choice of row during a
copy. The victim may be any way that is not pinned, which includes the LRU
choice. Commands of scheduler requests then leave in request order, while fills,
write-backs, copy reads and copy writes are separate sources with no fixed
priority, so the checker tries every interleaving of them with the scheduler,
with the PHY and with arriving write beats.

Row R has a stuck bit in every burst, and the error threshold is one. A
scheduler read of row R whose row had no indirection entry at its lookup
offers R to the retirement queue when its data leaves, and software offers R
once at any point. The queue refuses a row that it already holds, and the copy
engine refuses a row that already has an entry, so the copy starts once.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - size
   * - check cache
     - one set of two ways, starting with line T clean in way 0 and way 1 empty
   * - check lines
     - row R (bursts R.0, R.1), spare row S (bursts S.0, S.1), line T (burst T.0)
   * - scheduler requests
     - 2, each a read, a full write or a partial write of R.0, R.1 or T.0
   * - row copy
     - R to S, two bursts
   * - retirement queue
     - one row
   * - write-back buffer
     - two lines
   * - update queue, PHY queues, read tracker
     - large enough never to fill

The properties are:

- one way per line, and a line evicted to the write-back buffer is not present
  in the cache until its write-back has been issued (ownership);
- every read and every copy read decodes with the check word of its data's
  version, and every scheduler read returns the version of the last earlier
  write (data);
- every write command is paired with its own beats, and no fill reaches the
  PHY ahead of a write-back of its line (order);
- the copy engine never starts a copy of a row that already has an entry
  (retirement, L3 of the design review);
- no state short of the end has nothing left to do (deadlock);
- at the end, after a flush, DRAM holds the last write of every burst, in the
  spare row once the copy is done, and DRAM check bytes match DRAM data.

Six cover properties must also be reached, or the run fails: a fill held
behind the write-back of its line, a read waiting for the check bytes of an
older write, a read that follows the copy pointer to the spare row, a write of
the burst under copy waiting for the copy write, a copy read waiting for an
unissued write of its burst, and a queued row that already has an entry.

The message model leaves out port contention in the check cache and the
hold buffer, flow control on every queue, uncorrectable bursts (rule 6 of the
ordering rules), the indirection table and its stolen write cycle, which is
reduced to a barrier in front of the first copy read, and the error counter
cache, which is reduced to a threshold of one. The retirement queue holds one
row, and the flush runs only at the end of a run, once the copy is done.

Pipeline model
--------------

The pipeline model contains one clock rule. Its inputs in each cycle are a
new request or none, the arrival of the next write's beats, whether the PHY
executes the head of its command queue, ``phy_cmd_ready``, and the start of
a row copy, so the checker tries every pattern of late write data, PHY
latency, command-port stalls, request spacing and copy start. While
``phy_cmd_ready`` is low the command register keeps its command and nothing
is granted at cycle 3. The request moves through registers for cycles 1, 2
and 3 and a command register for cycle 4. A request that waits holds every
younger request behind it.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - cycle
     - work in the model
   * - 1
     - Tag compare against the tags written at the previous edge, victim
       choice, pending-tag write and, for a write, update-queue reservation.
       The victim is an invalid way, else the LRU way when it is not pinned,
       else the other way when it is not pinned. The request waits while both
       ways are pinned, while the update queue is full, or while a dirty victim
       finds the write-back buffer busy. Cycle 1 stays idle while a request of
       the row under copy or of the retired row is queued, while the copy
       entry waits, and behind a write at cycle 2 while a copy runs.
   * - 2
     - A request of the row is matched against the copy or the retired row,
       and a write so matched holds its update entry.
   * - 3
     - A read waits while its word has an entry of an older write, and a write
       waits for its beats. A matched request at the head makes its late
       lookup of the spare's line: a read of a burst below the copy pointer or
       of the retired row moves its pin there, a write of the row under copy
       takes a second entry there (the twin), and a write of the retired row
       moves its entry there. One command is granted, a write-back first, then
       a fill, then the copy write, then the request. A read hit captures its
       word when it is granted.
   * - 4
     - Command register, taken by the PHY queue at the next edge.

The victim read happens one cycle after the miss. Fill data enters its way at
the edge at which the PHY returns it, and every issued read of that line that
still needs its word captures it from the fill data. The check cache takes one
access a cycle, given to fill data, then to a capture, then to the oldest
update that may retire. An update retires when its check bytes have arrived,
its line is present, every older entry of its word has retired and every older
read of its line has captured. Read data leaves the hold buffer in PHY order
once its word is captured.

The copy of row R to spare row S has one burst. It starts on an input, takes
the copy entry of S's word with priority over cycle 1, then the copy read in
the next request slot, and moves the pointer when the copy write is issued.
The row is then retired by a table write in a stolen cycle. The late lookup
of a read may take as its victim a way that only its own first pin holds,
and that of a retargeted write a way that only its own entry holds, as the
RTL does.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - size
   * - check cache
     - one set of two ways, empty at the start
   * - check lines
     - A (bursts A.0, A.1), row R (burst R.0), spare row S (burst S.0)
   * - requests
     - 4, each a read or a full write of A.0, A.1 or R.0, in any cycle
   * - start states
     - R unmapped with the copy still to start, or R already retired
   * - update queue
     - 3 entries
   * - write-back buffer
     - one line
   * - PHY queues, read tracker
     - large enough never to fill

The properties are those of the message model, except that the end is
checked without a flush. There every word of a line in the cache, and every
check word in DRAM of a line that is not, must match DRAM data, a read that
went to S decodes with S's check word and returns the right version, and
once the copy is done S.0 in DRAM holds the last write of R.0. In addition:

- a line with a request past cycle 1 that has not made its cache access, a
  queued update or a pending fill is never chosen as a victim and stays in the
  cache, except where the own-pin and own-entry rules above allow it;
- no reachable state short of the end is left only by idle cycles (deadlock).
  A finished run starts again, so every other state from which all inputs
  lead back to itself is reported. Every event in the model is a step of a
  request, a fill, a write-back, the copy or the PHY, and none repeats, so a
  run that cannot finish always ends in such a state.

Nine cover properties must be reached: a read waiting at cycle 3 for the
check bytes of a write whose data has not arrived (O1 of the design review),
a second request of a cold line that finds it allocated and pending (O2), a
miss waiting at cycle 1 with both ways pinned (O5), a fill held behind the
write-back of its line (O3), a read hit at cycle 3 whose word has an entry
reserved by the younger write right behind it while the command port is
stalled, a late read that evicts its own first line (C7), a write of the
burst under copy that waits for the copy write, a retargeted write that
evicts the line that only its own entry holds (C8), and cycle 1 idle behind a
write during a copy (C8). With the deadlock check, the third shows that such
a miss waits without ever stopping the queue, the fifth that a read followed
at once by a write of its burst never waits for that write, and with the
one-way-per-line property the second shows that a cold sequential stream
allocates its line once. The third is now reached only with S as the third
line.

The pipeline model leaves out partial writes, the two check-cache macros (one
port stands for both, which stalls more often than the real pair), the
four-cycle fill and write-back transfers on the macro, the hold-buffer port
slots, backpressure on ``phy_cmd``, on ``sch_rdata`` and on the write data
buffer, and the flush. Of the copy and the remap it leaves out the
indirection table's latency (a retired row is seen at cycle 2 at once), the
copy's later bursts (the retire waits for a cycle in which a copy read could
pass cycle 1, and the scheduler sends nothing between the copy write and the
retire), a queue at cycle 3 deeper than one request, a second copy, and an
update queue as deep as the design's eight entries. It orders the copy entry
with its copy read, which the RTL takes in the next request slot, so that at
most the request already in cycle 1 passes between them (C9, covered by the
bench). With three entries, the copy entry and two held writes fill the
update queue, so variant 6 lets only a read pass the bubble. The model does
not have the two holds of design review finding P3 (no copy read passes
cycle 1 while a request is at cycle 2, and no copy entry is looked up while
a remapped request is queued). The bench run ``copy_writebacks`` covers the
hang that they cure.

Running
-------

``make model`` needs the Debian package ``rumur`` and fails when it is
missing. It generates each verifier with one thread, compiles it with
``cc -O2 -mcx16`` and runs it under a limit of 300 s, writing everything to
``build/model``. A normal run passes only when the search completes with no
error and every cover property hit. Each model also has a constant ``BROKEN``
that selects a variant with one ordering rule taken out, and the target
fails unless the verifier stops each variant with that variant's own message.
A time-out, a crash or a missing log counts as a failure in both cases. The runs
go one at a time, also under ``make -j``. One run can be repeated on its own,
for example ``make model-pipeline_1``, and the trace of each run is in its log
in ``build/model``.

.. list-table::
   :header-rows: 1
   :widths: 16 8 40 14 10 12

   * - model
     - BROKEN
     - rule taken out
     - states
     - time (s)
     - result
   * - message
     - 0
     - none
     - 4,086,720
     - 98
     - pass
   * - message
     - 1
     - a fill is not held behind the write-back of its line (O3)
     - 172,268
     - 4
     - fails
   * - message
     - 2
     - write beats leave as they arrive, not in command order (O4)
     - 24,180
     - 1
     - fails
   * - message
     - 3
     - a copy read waits only for update-queue entries of its word
     - 71,930
     - 2
     - fails
   * - message
     - 4
     - reads of a row with an entry are counted, and the engine does not
       refuse a row with an entry (L3)
     - 595,662
     - 14
     - fails
   * - pipeline
     - 0
     - none
     - 2,101,610
     - 172
     - pass
   * - pipeline
     - 1
     - a write's entry appears when its check bytes are encoded (O1)
     - 497,570
     - 41
     - fails
   * - pipeline
     - 2
     - victim choice and tag write at cycle 3 (O2)
     - 5,334
     - 0
     - fails
   * - pipeline
     - 3
     - a read waits for every entry of its word, younger ones included
     - 112,587
     - 7
     - fails
   * - pipeline
     - 4
     - a late read never evicts its own first line (C7)
     - 306,312
     - 19
     - fails
   * - pipeline
     - 5
     - a retargeted write never evicts its own first line (C8)
     - 334,360
     - 21
     - fails
   * - pipeline
     - 6
     - a read passes cycle 1 behind a write at cycle 2 during a copy (C8)
     - 1,793,260
     - 140
     - fails

Times are for one core of the build machine, with other jobs running, and
vary by about 10% from run to run. For a failing variant the states are those
explored up to the error. The whole target, with generation and compilation,
took 10 minutes at commit 6db1e84, with the states of the table.

The sizes are the smallest at which every cover property is reached, and they
leave little room. The pipeline model grows about fifteenfold from three
requests to four, and a trial of the message model with a third scheduler
request and a fourth line had explored 3.4 million states in two minutes with
1.3 million more still queued. Longer sequences of requests are therefore left
to the testbench.

Counterexamples
---------------

Each counterexample below is the trace that the checker printed, written as
the stimulus of a testbench run. Cycles of the pipeline model are counted from
the edge at which the first request is accepted (edge 0). The message model
has no clock, so its traces are orders of events, which a testbench forces
with backpressure on the PHY and on the write data.

Write, then read of one burst with late check bytes (pipeline, BROKEN 1).
The cache is empty. W(A.0) is accepted at edge 0 and R(A.0) at edge 1. W
misses at cycle 1 and allocates A. The write beats arrive at edge 2, when the
fill of A is granted. W's command is granted at edge 3 and R reaches cycle 3.
The PHY returns the fill at edge 4, and R, which finds no update-queue entry
because W's check bytes are not yet encoded, is issued and captures word 0 from
the fill data. The PHY executes W at edge 5 and returns R's data, version 1, at
edge 6, which R decodes with the word of version 0. With the fix, W reserves
its entry at cycle 1 and R waits at cycle 3 until it has been applied.

Cold sequential requests (pipeline, BROKEN 2). The cache is empty. R(A.0) is
accepted at edge 0 and R(A.0) again at edge 1 (R(A.1) behaves alike). The
second request compares at cycle 1 against tags that the first writes only
when it enters cycle 3, so both miss. Line A is allocated in way 0 at edge 2
and again at edge 4, when the second request enters cycle 3.

A read waits for a younger write (pipeline, BROKEN 3). Rule 2 of the ordering
rules says that a read whose word has a reserved entry waits. Read literally,
it takes in the entries of younger writes, and the queue then stops. The cache
is empty. R(A.0) is accepted at edge 0 and W(A.0) at edge 1. R misses at cycle
1 and allocates A. At edge 2 R enters cycle 3, W leaves cycle 1 and reserves
its entry, and the fill of A is granted. W's beats arrive at edge 3, while R
waits at cycle 3 for W's entry. The fill returns at edge 4, and a third request
is accepted and waits behind W. From then on R waits for W's entry, and the
entry waits for R, an older read of its line, to capture.

Late read held by its own pin (pipeline, BROKEN 4). The row's line and the
spare's line share the set. A read of R.0 finds the row's line in one way and
pins it at cycle 1, and R(A.0), accepted in the next cycle while the first
read is at cycle 2, hits A in the other way and pins it. At cycle 3 the late
lookup of S misses, and both ways are pinned, one by the late read itself and
one by the read behind it, which captures only after the late read has
issued. The shortest trace starts with R retired, and one through a running
copy has the same shape. With the fix the late read evicts its own first
line. The bench run ``copy_writebacks`` with seed 9 hung this way before
the fix. The last copy of that run makes the case twice, with the late read's
own line in way 1 and then in way 0, and hangs this way without the fix for
either way.

Retargeted write held by its own entry (pipeline, BROKEN 5). R is retired.
W(R.0) misses the row's line and allocates it, and its entry there is held
from cycle 2. R(A.0), accepted in the next cycle, takes the other way. The
write's late lookup of S then waits for ever, with the row's line held only
by the write's own entry and A by the read behind it. With the fix the entry
moves with the lookup and does not hold the row's line against it. The bench
run ``retire`` has this case.

Twin write behind a younger read (pipeline, BROKEN 6). The copy read brings
in R, and the copy entry makes S dirty. W(R.0) hits R and holds its entry
there. R(A.0) passes cycle 1 while the write is at cycle 2 and evicts S. The
twin lookup of S finds R held by the write's own entry, which must stay, and
A by the read. With the fix cycle 1 stays idle behind the write. The bench
run ``retire`` has this case too.

Fill ahead of a write-back (message, BROKEN 1). Line T is clean in way 0.
Software offers row R, and its copy starts. W(T.0), a full write, hits and its update makes T dirty.
The first copy read looks up line R, which takes the empty way 1, and line S,
which evicts dirty T into the write-back buffer. The fill of R is issued, and
the PHY executes the copy read and the fill. R(T.0) then misses, evicts line R
from way 1 and issues its fill before the victim read of T has even finished.
The fill reads check bytes of T from DRAM that W's update has not reached.

Write beats out of command order (message, BROKEN 2). W(T.0) hits, its beats
arrive and are sent to the PHY at once, and its update makes T dirty. R(R.0)
misses and evicts T, the victim is read, and the write-back command of T is
issued before W's command. The PHY pairs the write-back command with W's beats.

Copy read ahead of an unissued write (message, BROKEN 3). Software offers row
R, and its copy starts. W(R.0), a full write, is accepted and goes to both rows, allocating
line R in way 0 and line S in way 1. Its beats arrive, the fill of R returns,
and W's update of R.0 is applied while W's commands are still waiting. The
copy read of R.0 finds no unapplied entry, captures W's check word and is
issued ahead of W, so it reads version 0 with the word of version 1. The fix
keeps the copy read of R.k back while a write of R.k has passed its lookup
and not issued its commands.

Row retired twice (message, BROKEN 4). R(R.0) misses, is issued and returns
data with the stuck bit. It is counted, so R is queued and the copy of R
starts. The copy runs to its end and R is retired. Software then offers R
again, and the engine, which no longer looks for an entry, starts a second
copy of R. The variant also counts a read of R.1 that is looked up during the
copy above the copy pointer, which queues R again while the copy runs.

One write-back line and a two-line lookup (a larger configuration of the
message model, with a fourth line U and a one-line write-back buffer). Lines T
and U fill the set and are made dirty by two write hits, W(T.0) and W(U.0). The
copy then starts, and its first read needs the lines of R and S at once. Both
victims are dirty, a one-line buffer can take only one, and nothing else is
left to free a way, so the deadlock check stops. The two-line buffer of
decision 11 removes it.

Decisions for the specification
-------------------------------

The ordering rules leave the following points open. The models take the
choices below, and the specification must state them.

1. A read waits at cycle 3 only for update-queue entries of older writes to
   its word, reserved or unapplied. Entries of younger writes are ignored
   (otherwise read, then write, of one burst deadlocks).
2. A write pins its line from cycle 1 until its update has been applied. A
   read pins its line from cycle 1 until it has captured. "Older" in rule 2
   counts reads that are past cycle 1 and not yet issued.
3. A read that is issued on a line whose fill is pending captures from the
   fill data, also when the fill data arrives in the cycle in which the read
   is issued.
4. Victim choice takes an invalid way first, else the LRU way when it is not
   pinned, else the other way when it is not pinned, else the miss waits at
   cycle 1. A write also waits at cycle 1 while the update queue is full, and a
   miss with a dirty victim while the write-back buffer has no room.
5. The command arbiter grants a write-back first, then a fill, then the
   request at cycle 3. The copy engine's commands take the free slots.
6. A fill is issued only after the write-back of its way's victim has been
   issued and while no write-back of its own line is waiting in the buffer.
7. During a copy, the row of a scheduler request and the check line that it
   uses are chosen at its check-cache lookup, from the copy pointer at that
   moment, and a read sent to S.j decodes with the check word of S.j. The
   request pipeline compares check-cache tags at cycle 1 but learns the remap
   at cycle 2 and compares the copy pointer at cycle 3, so the specification
   must also say how a remapped request finds its check line in time, for
   example by repeating the compare once the row is known.
8. A scheduler write of a row under copy reserves two update-queue entries at
   its lookup, one for the word of R.j and one for the word of S.j, and sends
   its beats twice, R first.
9. The copy engine copies one burst at a time: the copy read of R.k+1 follows
   the copy write of S.k. A copy read looks up the check lines of R and S like
   a write to both rows, captures the word of R.k like a read, and reserves at
   that moment the entry for the new word of S.k, which the copy write fills.
   The entry is thus older than every scheduler write that waits for the copy
   write.
10. A copy read of R.k waits while a scheduler write of R.k has passed its
    lookup without issuing its commands, and while the word of R.k has an
    unapplied entry.
11. The write-back buffer holds two lines, because one lookup (a write to a
    row under copy, or a copy read) can evict two dirty lines. The pipeline
    model, which has no copy, keeps one line.
12. Write beats of a scheduler write, a write-back and a copy write enter the
    write-beat stream when their command is issued.
