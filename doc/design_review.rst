Design review
=============

Before design work began, the plan was reviewed against the requirements
alone. Concrete cases were worked through it step by step, its budgets were
recomputed, and only faults shown by a failing case were reported. Every
finding below was accepted, and the Specification carries its fix. The findings are grouped as ordinary operation (O), limits,
errors and mode changes (L), and budgets (B). Rows O7 to O9, L7 and B6 come
from a second review of the plan, whose cases were each run as a directed test
or an analysis on the design as built. A run named in the last column is a
testbench run (``+test=NAME``) unless the column says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - A write to burst A is accepted in cycle 0 and a read of A in cycle 1,
       both check-cache hits, with the write data late. The write's check
       bytes reach the update queue only after its data is encoded, about
       cycle 5. The read finds nothing queued at cycle 3, captures the old
       check word and decodes the new data with it.
     - serious
     - A write reserves its update-queue entry at cycle 1, and a read waits
       on reserved entries as well as filled ones (ordering rule 2).
     - ``hazards``, and the pipeline model's property that a read decodes
       with the check word of its data's version (see Protocol models)
   * - O2
     - In a cold sequential stream the second request compares against tags
       that the first has not yet written, so line X is allocated in both
       ways. A write hit can also lose its line to a victim chosen in the
       same cycle by an older miss.
     - serious
     - Hit or miss, victim choice and the pending-tag write happen together at
       cycle 1, and a line stays pinned from the compare until every matching
       request has made its cache access (rule 3).
     - ``misses``, and the pipeline model's properties that a line holds one
       way and a pinned line stays in the cache (see Protocol models)
   * - O3
     - A miss on Y evicts dirty line X, whose write-back takes 8 cycles to
       gather. A read of X misses meanwhile, its fill is issued first, and the
       fill reads the stale line from DRAM.
     - serious
     - A miss on a line in the write-back buffer, or whose write-back is not
       yet issued, holds its fill until that write-back has been issued
       (rule 4).
     - ``misses``, and the message model's property that DRAM and the cache
       hold the last written check bytes (see Protocol models)
   * - O4
     - In the reviewed plan, write beats left a fixed 3 cycles after they
       arrived. A write-back
       command that wins the slot between two scheduler writes is paired by
       the PHY with the next write's beats. Copy writes and the second write
       of a row being copied fail the same way.
     - serious
     - The write data buffer sends beats strictly in write-command order, and
       a write command is issued only when its beats are buffered and next
       (rule 9).
     - the PHY model's pairing of write beats with commands in every run,
       notably ``retire`` and ``misses``
   * - O5
     - Two read misses pin both ways of a set, and a write miss to that set
       waits for a way. Updates for later writes to the pinned lines sit
       behind it in an in-order update queue and keep the lines pinned, so
       nothing moves.
     - serious
     - Only requests past cycle 1 hold queue entries and pins, and entries for
       different lines retire out of order (rule 3).
     - ``misses``, and the pipeline model's deadlock check (see Protocol
       models)
   * - O6
     - A read capture and the read and write of a partial-write merge need
       three accesses in two cycles on one single-port check-cache macro, so
       both directions fall to two thirds of full rate.
     - moderate
     - Check words alternate between the two macros by burst address bit 0.
       A stream whose bursts all share that bit still runs at two thirds, and
       the Specification states it.
     - ``workload`` (sequential partial writes at full rate), ``hazards``
       (the same-parity case)
   * - O7
     - Row R is retired to S while R's check line is still cached. A write
       to R.0 goes to S.0, but the tag compare at cycle 1 comes before the
       remap at cycle 2, so the write updates the line of R, and its
       eviction stores the word at R's check address. A later miss fills the
       line of S, which still holds the word of the copy, and good data is
       flagged or miscorrected.
     - serious
     - The check line of a remapped request is that of its physical row. A
       request whose row is retired or under copy is looked up again at
       cycle 3 with the spare's address, and cycle 1 waits meanwhile (see
       the decisions under Ordering rules in the Specification). The
       retired row's own line is no longer used.
     - ``retire`` (a row retired through ``TABLE_DATA`` while its own line
       is dirty, and one copied by the engine, each written, evicted and
       read back); ``core_reset`` (retired rows used after a reset)
   * - O8
     - The copy read of R.k is issued, and a scheduler write of R.k waits for
       the copy write of S.k. The scheduler sends the beats of this write and
       of three more, which fill the write data buffer. The copy write of
       S.k needs its own two beats buffered and next in line, and finds no
       room, so neither write can proceed.
     - serious
     - A corrected copy burst waits in its own one-burst copy buffer, apart
       from scheduler beats, and leaves from there in write-command order
       (Write path in the Specification).
     - ``retire`` (the copy read of one burst returned 150 cycles late while
       a write to that burst and three more fill the buffer; command order
       and both rows' contents checked)
   * - O9
     - A read of A that hits is accepted in cycle t and a write of A in t+1.
       The write reserves its update entry at cycle 1. Read literally, rule
       2 makes the read wait at cycle 3 for that entry, while the entry
       waits for the read to capture its word. Each waits for the other.
     - serious
     - A read waits only for update entries of older writes (the decisions
       under Ordering rules in the Specification).
     - ``hazards`` (16 variants: hit and miss, early and late write data,
       command-port stalls of 6 and 40 cycles, with and without reads
       ahead); the pipeline model with ``phy_cmd_ready`` as an input and its
       cover of this pair (see Protocol models)
   * - L1
     - A core reset in mid-traffic loses beats owed to or by the PHY, or they
       arrive after release. Every later write then lands one command off,
       and a read just after release is handed a stale beat. With a
       synchronous reset the registered ready is still high at the first
       edge.
     - serious
     - ``rst_n`` also resets the scheduler and the PHY-side port, which the
       integration notes require, and the asynchronously asserted reset gates
       every valid and ready output.
     - ``core_reset``
   * - L2
     - The 64x28 macros power up random and a synchronous reset cannot clear
       them, so the first request after release can be remapped to a random
       spare row. After a warm reset the retired rows are forgotten and their
       old data is read back without an error.
     - serious
     - A 64-cycle sweep after each release, and an ``ENABLE`` bit that
       software sets once it has programmed the bases and reloaded the retired
       rows and the next-spare pointer.
     - ``core_reset`` (reset, reload and read of a retired row)
   * - L3
     - During a slow copy, reads of bursts above the copy pointer still reach
       the old row and are counted. The row crosses the threshold again and
       gets a second entry in the same set.
     - serious
     - Copy reads and rows that hit the indirection table are not counted,
       the queue refuses duplicates, and the engine refuses a row that already
       has an entry.
     - ``retire`` (a stuck bit in a burst read during its row's copy)
   * - L4
     - A set's pending bits sit behind a clock gate that opens only on a fill
       or an update. Nothing fills during reset, so the bits survive it and the
       set stays pinned for good.
     - serious
     - The clock-gate wrapper ORs the synchronized reset into its enable.
     - ``core_reset`` (reset with fills in flight, then errors in two rows
       of a counter set that must not be offered); signoff's fault
       ``gate_without_reset`` plants the unfixed gate. In this RTL the
       pending bits are ungated flops, and the fault shows through the error
       counter's gated write stage, whose last value the sweep would write
       into every set.
   * - L5
     - A core reset clears the core-side acknowledge and read data after the
       first ``reg_clk`` synchronizer stage has seen the acknowledge, so
       ``reg_ack`` rises with a wrong value.
     - moderate
     - Those core-side registers are reset by ``reg_rst_n`` only, and no new
       register request is answered while ``rst_n`` is low.
     - ``core_reset`` (core reset during a register read, with the
       four-phase handshake checked between edges); signoff's fault
       ``ack_cleared_by_core_reset`` plants the unfixed bridge, whose
       acknowledge then pulses for one ``reg_clk`` cycle
   * - L6
     - A fifth row that reaches the threshold while the retirement queue is
       full is cleared and dropped, or is never matched again because its
       count has passed the threshold.
     - moderate
     - The count is compared at or above the threshold, cleared only when the
       queue accepts the row, and a full queue is reported.
     - ``retire`` (five rows over threshold)
   * - L7
     - Software raises a load of the indirection entry of a retired row in a
       set near the end of the sweep while ``rst_n`` is low. The request is
       answered a few cycles after release, and the sweep then reaches the
       set and invalidates the new entry. Reads of the row go to the old row
       without any sign.
     - serious
     - ``TABLE_DATA`` accesses wait until the sweep has ended, and a row
       offered through ``RETIRE_ROW`` is taken by the copy engine only after
       it (Interface, section Resets).
     - ``core_reset`` (a ``TABLE_INDEX`` write raised during the reset for
       set 62 and a ``TABLE_DATA`` write inside the sweep, an entry in set
       63, and ``NEXT_SPARE`` and ``RETIRE_ROW`` written over a reset)
   * - B1
     - With M7 fed only at the north and south ends, 200 um apart, the SRAM
       power alone (10.4 mW) drops 22 mV with the platform's default strap
       widths and pitches, above the 21 mV limit.
     - serious
     - The SoC lands each rail on the M7 straps at points 50 um apart, and the
       straps are sized from the 3% budget with the first synthesis's power,
       band included.
     - signoff's ir check with the M7 feed points as sources
   * - B2
     - In cycle 2 the macro read (240 ps with derate), tag compare, way
       select, a 23-bit add of the spare base and a mux need 942 ps against
       882 ps.
     - moderate
     - ``SPARE_BASE`` is a multiple of 256 rows, so the remapped row is a
       concatenation.
     - placed timing at SS
   * - B3
     - The storage that the plan lists is about 11,500 flops on its own and
       about 12,500 with control. That needs about 6,500 um2 of cells and an
       outline near 105 x 210 um, and the plan's budgets and outline were
       smaller.
     - moderate
     - The budgets and the outline use these figures, and the outline is set
       from the first synthesis with flops at their scan size.
     - the cell and flop count of the first synthesis
   * - B4
     - 410 ps outside plus 450 ps inside with 5% derate is 882.5 ps, over the
       882 ps left after uncertainty, with nothing for port-register skew.
     - minor
     - At most 420 ps inside on the scheduler side and 464 ps on the PHY
       side, counted from the mean clock arrival.
     - signoff's timing with the port budgets
   * - B5
     - Pins on the north edge cannot use the horizontal layers M4 and M6.
     - minor
     - North-edge pins use M5.
     - the floorplan check in CI
   * - B6
     - The plan lands each rail on the M7 straps every 50 um and uses those
       points as the IR sources. M7 is the top layer of the reduced stack, so
       nothing can reach the middle of a strap, and the SoC can join the
       vertical straps only at the north and south edges. The drop along a
       uniformly loaded strap grows with the square of its span, about 18
       times from 50 to 210 um, so an M7 share of 2 mV becomes about 35 mV
       against the 21 mV limit. Sign-off passes and the silicon misses.
     - serious
     - This replaces the landing points of B1. The supply pins, and the IR
       sources of the flow and of sign-off, are only the strap ends on the
       die edge, M7 at the north and south and M6 at the west and east,
       which the integration notes list. The neighbour on the west edge
       brings both rails in on M6 between the byte-lane pins, which keep off
       the strap rows. M6 and M7 keep 0.544 um pairs every 1.792 um, and M5
       straps every 2.016 um add vias into the rails and the macros. The
       estimated drop is 17.6 mV on ``VDD`` and 17.7 mV on ``VSS`` (run
       ir-2), within the limit by estimate. On the routed layout, sign-off
       read 6.8 mV on ``VDD`` and 10.9 mV on ``VSS`` at TT with the bench
       workload's 68.6 mW (run route-3).
     - signoff's ir check with the edge pins as sources, runs ir-2 and
       route-3

Findings during closure
-----------------------

The sign-off of the first routed runs and probes on their databases found
the faults below in the design and its flow. Rows C1 to C5 are serious or
moderate findings with a failing case on a routed or placed database.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Five input ports reached clock-gate enables in the same cycle
       (``sch_rdata_ready``, ``sch_req_valid``, ``sch_wdata_valid``,
       ``phy_rdata_valid``, ``phy_wdata_ready``). A gate is clocked about
       143 ps ahead of the port registers from whose mean arrival the input
       delay counts, and ``sch_rdata_ready`` into the read tracker's output
       FIFO gates missed setup at SS by 43.6 ps on 43 endpoints (sign-off of
       run route-5). No repair can close such a path.
     - serious
     - Every such gate opens on registered state that covers its loads, and
       the port acts at D or on the valid and pointer flops (Specification,
       Clocking). Every port keeps its cycle-by-cycle behaviour.
     - a trace of every gate enable's cone in the synthesized netlist (no
       data port left), all bench runs with the same port traces, and
       sign-off's slack check of run route-6
   * - C2
     - Chain 0 ended on ``request_pipeline.head_spare[4]``, which reset
       clears and which later loads a spare index from the indirection
       macros, so ``scan_out[0]`` was unknown after reset in the four-state
       simulation (run route-5).
     - moderate
     - Each chain ends on the only scan flop in front of a control output
       (Specification, Scan).
     - the floorplan and scan check in CI (item ``chain_end_control``, which
       fails on run route-5's placed database), and the four-state check of
       run route-6
   * - C3
     - Setup repair after the tree swapped the clock buffers above the
       request pipeline's cycle-1 gate to SLVT, moving its 62 flops 37 ps
       earlier, and the port registers spread from 28 to 61 ps around their
       mean (a probe on run route-5's placement).
     - serious
     - Every buffer, inverter and clock gate of the clock network is marked
       do-not-touch while setup is repaired.
     - the clock report after the tree of run route-6 (31.8 ps on the
       scheduler side, 22.5 ps on the PHY side) and sign-off's clocks check
   * - C4
     - The constraints that the flow wrote after the tree kept the
       reference register of the port delays chosen then, while sign-off
       measures from the register at the mean of the routed tree. The scan
       inputs met hold in the flow's view and missed it at sign-off by up to
       21.3 ps (run route-5).
     - moderate
     - The constraints are read again on global-route parasitics before the
       repair there, so hold is repaired against sign-off's reference.
     - sign-off's slack check of run route-6 in both modes
   * - C5
     - A BUFx3 drove 32 loads over 48 um, met the slew limit with a 20%
       margin on global-route parasitics and missed it by 9% once routed
       (net9314, run route-5).
     - moderate
     - Repair splits every net over 24 loads while cells can still move
       (the fanout limit of the flow's constraints). A bound of 40 um on
       wires as well took the repair after global routing past 50 minutes
       with 3,384 buffers and was dropped.
     - sign-off's electrical check of run route-6
   * - C6
     - The timing ECO repaired slew with the 20% margin of the flow's
       estimates on parasitics extracted from the routed wires. It buffered
       18 nets that met both limits, the new nets had no parasitics in its
       session, and after routing they carried slews up to 698 ps and setup
       fell from +7.4 to -122.2 ps (run eco-3).
     - serious
     - The ECO repairs slew and capacitance without margin (Specification,
       Timing ECO).
     - run eco-4
   * - C7
     - The routed netlist of run route-6 hangs in the gate-level bench run
       ``copy_writebacks`` from every start, while the RTL and the
       synthesized netlist pass it. The RTL hangs the same way on 12 of 200
       seeds of that run. A read of a row under copy, below the copy
       pointer, makes its late lookup of the spare's check line at the
       queue head. The row's line and the spare's line share a set, the
       read's own first pin holds one way and a younger queued read pins
       the other, so the lookup waits for a pin that is released only after
       the read has issued.
     - serious
     - A late read may take as its victim a way that only its own first pin
       holds, and the pin moves to the spare's line (Specification, Ordering
       rules).
     - bench run ``copy_writebacks``, whose last copy makes the case with
       the late read's own line in way 1 and in way 0 and hangs on the RTL
       without the rule for either way, the pipeline model, and sign-off's
       gate-level bench of run route-7. Seed 9 of that run hung before the
       fix (200 of 200 seeds pass after it), but its random traffic no
       longer reaches the case since the fixes of C8 and C9.
   * - C8
     - The same deadlock for late writes, found by the pipeline model with
       the late lookup. A write that may go to the spare holds its update
       entry on the row's line until its late lookup, and a younger read that
       passed cycle 1 while the write was at cycle 2 pins the other way of
       the set. Two directed cases in the bench run ``retire`` hang the RTL
       of commit a49e60f: a write of a retired row and a write of a row under
       copy, each followed at once by a read of another line in that set.
     - serious
     - A retargeted write's own entry does not hold the row's line against
       its own lookup, and cycle 1 stays idle behind every write at cycle 2
       while a copy runs (Specification, Ordering rules).
     - both cases in the bench run ``retire``, and the pipeline model
   * - C9
     - A copy that starts while the scheduler writes the burst being copied
       in every other request hangs the RTL of commit 8021e4a. The twin
       entries of the writes that pass cycle 1 between the copy entry and
       the copy read wait for the copy entry, and with it they fill the
       update queue. The next write's twin lookup then holds cycle 1, where
       the copy read waits for its slot of one in 16.
     - serious
     - The copy read takes the next request slot after its copy entry
       (Specification, Ordering rules, rule 8).
     - the directed case in the bench run ``retire``; the pipeline model
       orders the copy entry with its copy read and cannot show it
   * - C10
     - The check cache's lookups decided clock-gate enables in the same
       cycle. The request pipeline's cycle-1 gate opened on the free slot,
       which follows the cycle-1 tag compare, and the queue head's gate on
       the pop, which follows the late lookup. Each gate was clocked 143 to
       184 ps before the registers that launch the lookup, and its setup
       time at SS was 66 to 76 ps, so the enables missed by 68.4 and
       62.2 ps, and the late lookup, launched from the gated set select,
       missed the queue count by 52.8 ps (final timing of run route-7).
       Setup repair ran out of moves.
     - serious
     - Both groups of registers are clocked with the pipeline and hold their
       value by a select at D, with the free slot or the pop last
       (Specification, Clocking).
     - the flow's final timing of run route-9, where no lookup path is among
       the misses, sign-off's slack check of that run (+1.35 ps), and every
       bench run with the same port traces
   * - C11
     - The timing ECO moved leaf buffers on the routed layout to the middle
       of their registers. In run route-7 the ten moved buffers' nets were
       routed again with detours (an input net grew from 14 to 181 um), the
       read tracker's gated leaves came up to 52 ps later, and the ECO's
       result missed setup by 158.2 ps and hold by 81.0 ps where its input
       had missed setup by 68.4 ps. The leaves whose buffer stood apart from
       its registers came from the tree builder: 16 of 1,431 leaves stood
       over 20 um from their registers, with the median at 2 um.
     - serious
     - After the tree and before routing, leaves whose registers spread over
       40 um are split and leaf buffers over 10 um from their registers move
       to them; the ECO leaves the clock network alone (Specification,
       Clocking and Timing ECO).
     - run route-9: no register clock pin over 60 ps at SS in the flow's
       extraction before the ECO, and sign-off's clocks check
   * - C12
     - Sign-off's proof against the RTL failed on the netlist of run route-9:
       1,056 of 21,586 registers' next states differed, and 70 registers had
       no partner. Synthesis had recoded two state registers to one-hot, the
       check cache's ``apply_mode`` (six codes in three bits, six flops) and
       the copy engine's ``copy_check_entry`` (three bits, eight flops), so
       the netlist's ``apply_mode[0]`` was a different signal from the RTL's,
       and the registers that these feed failed behind them.
     - serious
     - Synthesis keeps the RTL's state encoding (Specification,
       Verification). The same proof on the synthesized netlist without the
       recoding passed all seven items.
     - the proof against the RTL on the synthesized netlist of commit
       b81af67, and on the routed netlist of run route-11 (7 of 7 items in
       both sign-off configurations)
   * - C13
     - The timing ECO moved late port registers onto nets of the register
       tree's trunk as well as onto leaves. In run route-11, 21 of its 73
       moves went to ``clknet_5_*`` nets. Sign-off then found 74.7 ps of
       clock slew at TT on a moved register, 33 hold misses at FF down to
       -10.2 ps with the worst captured below such a net, and 2 port
       registers over its bar of 45.45 ps.
     - serious
     - The ECO takes only nets that feed no buffer as targets (Specification,
       Clocking). On route-11's database the repair then makes 55 moves, all
       to leaves.
     - run route-12: sign-off found clock slew at 51.7 ps and hold met at
       every corner (+8.2 ps at FF); two port registers that the ECO did not
       move stayed over the bar (46.0 ps at SS)
   * - C14
     - The ECO's retry set routing obstructions between two calls of the
       router in one session, which the router does not read again, so the
       violation between ``net23318`` and a VSS pad on M3 came back in every
       round of run route-11.
     - moderate
     - A violation against a supply shape ends the attempt, and the next
       attempt sets the obstruction before its first pass (Specification,
       Timing ECO).
     - run route-12, one ``make signoff`` run to its end: the second attempt
       set the obstruction, the net moved to the other side of the pad, and
       the third attempt, with obstructions on both sides, routed clean

Findings at the ports
---------------------

Directed cases at the ports and registers of the routed design found the
faults below. Each row's case is a run of the bench that fails on the RTL of
release 1.0 and passes on the mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Three reads of one set back to back, then ``CTRL.FLUSH``. The third
       read waits at cycle 1 for a way, the flush holds every miss from its
       write on and waits for the pipeline to empty, so ``FLUSH_BUSY`` stays
       set and no command leaves. A retired row's late lookup that misses
       hangs the same way.
     - serious
     - Misses are held only once the flush's wait for accepted work is over
       (Specification, Line fills and write-backs).
     - ``misses`` (a flush behind a miss waiting for its way, and behind
       the late lookup of a retired row)
   * - P2
     - ``CTRL.FLUSH`` written in the cycle in which a copy burst's entry is
       taken. The flush holds that burst's copy read and waits for the copy
       entry's update, which needs the copy read's data.
     - serious
     - A flush no longer holds the copy read of a burst whose entry has been
       taken, and copy entries wait for the flush.
     - ``retire`` (flushes written 0 to 23 cycles after copy writes)
   * - P3
     - A read of a retired row whose late lookup needs a way in a set that
       a running copy uses. One way is held by the copy entry's update, the
       other by the copy read, which passed cycle 1 while the read was at
       cycle 2 and waits behind it.
     - serious
     - A copy read does not pass cycle 1 while any request is at cycle 2,
       and no copy entry is looked up while a remapped request is queued
       (Specification, Ordering rules, rule 3).
     - ``copy_writebacks`` (reads of a retired row in a copy's sets)
   * - P4
     - With ``phy_cmd_ready`` low, ``FLUSH_DONE`` and ``COPY_DONE`` were set
       and write beats were offered on ``phy_wdata`` while their command was
       still waiting on ``phy_cmd``, and up to 10 beats were held without a
       transferred command.
     - serious
     - The arbiter registers each transfer on ``phy_cmd`` and reports it
       one cycle later. Write beats, the end of a flush, the copy pointer
       and the copy's retirement follow that report (Specification, Request
       pipeline).
     - ``misses``, ``hazards`` and ``retire`` (directed cases with
       ``phy_cmd_ready`` held low), and the bench's PHY model and port
       checks in every run
   * - P5
     - A write of ``RETIRE_ROW`` returned the new row, and a write of
       ``TABLE_DATA`` returned the last entry read, not the word's value
       before the write.
     - moderate
     - The old value is taken in the cycle in which the write takes effect,
       and a table write reads its entry in one stolen cycle and writes it
       in the next.
     - ``reg_port``, and the old-value check of every register write in
       every run
   * - P6
     - A ``reg_rst_n`` pulse with no access open changed ``reg_rdata``
       while ``reg_ack`` was low, sampled without synchronization from a
       word that changed on ``clk``.
     - serious
     - The read data on both sides is loaded only for an answer, and its
       clock gates no longer open for a reset.
     - ``reg_port``, and the port check on ``reg_rdata`` in every run
   * - P7
     - The shift constraints held ``scan_en`` at 1, which reached every
       ``ICGx1`` test enable, so OpenSTA passed no clock edge to the flops
       behind the gates and left 28,334 endpoints of the placed design
       unconstrained in the delivered shift view.
     - serious
     - The shift constraints hold the SE pins of the scan flops and leave
       ``scan_en`` free (Specification, Timing budgets).
     - the flow check in CI, which reads the shift constraints as delivered
