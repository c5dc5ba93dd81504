route-2: the clock tree of the frozen RTL
=========================================

``make signoff`` was started on the RTL that is now frozen (commit ab92ed6),
with the outline of 134.730 x 267.300 um and the grid fed at the die edges.
It passed synthesis, the floorplan, placement and the clock tree, and was
stopped in global routing when the session ended. The clock-tree stage
decided three changes to the flow and one to its constraints, so the run was
not taken further. Figures are the flow's own, at 8 threads, with the
flow's constraints, both corners, propagated clocks and placement
parasitics. The hold figures by endpoint come from the database right after
the tree, before any repair, in a session of its own.

What the stage gave
-------------------

Setup repair and hold repair ran after the tree as in run route-1. Hold
repair stopped at its buffer limit::

  [INFO RSZ-0032] Inserted 17336 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.
  [WARNING FLW-0912] hold repair stopped: RSZ-0060
  worst slack max -198.79
  worst slack min -101.44

The hold misses before repair, with the SRAM clock pins hung on the nearest
leaf as in route-1:

.. list-table::
   :header-rows: 1

   * - endpoints
     - misses at SS
     - worst at SS (ps)
     - misses at FF
     - worst at FF (ps)
   * - SRAM data and address inputs
     - 709
     - -113.9
     - 865
     - -114.3
   * - scan inputs (SI)
     - 3,816
     - -83.7
     - 7,772
     - -67.8
   * - data inputs (D)
     - 635
     - -63.3
     - 1,274
     - -48.9

Causes and fixes
----------------

The SRAMs were clocked 25 to 75 ps after the mean register (455 to 508 ps
against 433 ps at SS), and the macros need 50 ps of hold on their inputs, so
most of the buffers went onto 256-bit write data. The macro clock pins are
now hung on the clock net within 60 um whose arrival comes closest to 90 ps
before the earliest register around the macro. On the same tree that left
327 SRAM inputs missing hold at FF by at most 6.5 ps, and none at SS. A lead
of 70 ps left 352 misses of up to 23.1 ps, and one of 40 ps 763 misses of up
to 69.5 ps.

The scan chains were stitched by location before the tree existed, so two
neighbours on a chain were often on different leaves. Once the tree is
built, each chain is now ordered again so that flops on one clock net follow
each other. Each ``clk`` chain then crosses between 377 and 554 clock nets,
and the scan-input misses at FF fell from 7,772 to 940.

With the chains ordered and the SRAMs early, 2,489 endpoints still missed
hold at FF. Of the 1,222 data inputs among them, 553 are port inputs, whose
minimum input delay is zero at the mean clock arrival, and most of the others
start at the few flops behind small clock gates, which the tree put up to
100 ps before the rest.

The setup figure of -198.8 ps was on ``scan_en``. The flow's constraints
leave it free so that repair sees the shift paths, and its 21,000 loads were
then timed against the core period. Sign-off holds it constant in both modes,
so the flow now sets no timing on paths from it.

Without ``scan_en``, 105 endpoints missed setup at SS, 95 of them clock-gate
enables (worst -149.8 ps, from ``sch_rdata_ready`` into the read tracker's
output FIFO), and no data input by more than 25.4 ps. The gates over 250 flops
had about 200 ps of tree below them, so their clock pins were reached at about
210 ps against 430 ps at the flops, and their enables lost that much of the
cycle::

  1186.9   data arrival time
   211.3   clock network delay (propagated)
  1037.1   data required time
  -149.8   slack (VIOLATED)   read_tracker.g_fifo[7].fifo_gate.gate/ENA

Every gate over 32 flops is now copied before the tree, one copy for each
group of 12 to 24 flops, split by location. In a trial on this run's placed
database, 218 gates were split into 868 more copies. It needed 5,061 hold
buffers and met hold with the margin, and left setup at -62.8 ps with 124
misses, all of them enables, since the copies still had about 85 ps of tree
below them. A second trial with groups of 6 to 12 flops (1,991 more copies)
did worse, at -86.0 ps after repair and 3,640 hold misses before it, because
each enable then reaches twice as many copies. Its hold repair was not run
to the end.

.. list-table::
   :header-rows: 1

   * - after the tree and repair (8 threads)
     - route-2
     - trial, groups of 24
   * - WNS (ps)
     - -198.8 (``scan_en``)
     - -62.8
   * - TNS (ns)
     - -82.7
     - -3.2
   * - hold (ps)
     - -101.4
     - +7.8
   * - hold buffers
     - 17,336 (limit reached)
     - 5,061
   * - clock gates
     - 253
     - 1,121
   * - port registers, farthest from their mean at SS (ps)
     - 37.4 / 32.6
     - 31.7 / 31.5

The port-register row gives the scheduler and PHY-side port registers, as
the clock report prints them.

Layout
------

.. image:: layout.png

The picture is of the database after the tree and its repair.

Not checked
-----------

Global and detailed routing, extraction, GDS and sign-off were not reached.
The two trials were run on this run's placed database in a build folder of
their own and are not repeated by ``make``.
