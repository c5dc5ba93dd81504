place-1: first placement of the full design
===========================================

The first full synthesis and placement of ``iecc`` at ``CHECK_LINES`` = 64,
8 threads, on the derived M1 to M7 stack. The RTL was a working copy taken at
23:49 UTC on the day of the run, before the control units and the top level
were committed, so this run fixes sizes and the floorplan but not a release
of the RTL.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - place-1
   * - synthesized cells
     - about 37,000
     - 92,017
   * - flops
     - about 12,500
     - 22,601 (22,597 scan, 4 reset synchronizer)
   * - cell area at synthesis (um2)
     - about 6,500
     - 12,876 (14,523 with flops at scan size)
   * - outline at 52% (um)
     - about 105 x 210
     - 139.1 x 276.2
   * - placed cells
     - about 50,000
     - 95,491 and 5,002 taps
   * - utilization after placement
     -
     - 54%
   * - SLVT share of cells
     - at most 32%
     - 6.4%

Three units hold most of the flops: the read tracker (10.0k, of which 4,096
are the captured check words), the check-byte cache (4.4k) and the write data
buffer (3.4k). Several 256-bit staging registers, a 28-bit physical address
for each of the 64 tracked reads and an eight-beat output queue account for
the rest of the difference to the plan. The outline was derived from this
synthesis at 52% utilization, as the specification requires, so it is
larger than the planned one.

Timing
------

Setup at the slow corner misses by 748 ps, with 2,000 failing endpoints and
a clock period equivalent of 1,572 ps. The placer's own estimate after global
placement was -663 ps. Port paths meet (+72 ps in, +41 ps out), and so do the
macro and reset paths. Hold at the slow corner is +10.5 ps.

::

  Startpoint: _157777_ (check-cache state bit, renamed by state-machine extraction)
  Endpoint: command_arbiter.s4_both
  ...   OR5x1 OR4x2 BUFx6f BUFx3 AO221x1 OR5x1 AND2x2 BUFx3 NAND2x1 AO21x2 ...
  -748.5   slack (VIOLATED)   35 cells deep

Of the 2,000 worst endpoints, 1,802 are in the check-byte cache, 117 in the
request pipeline, 65 in the command arbiter and 13 in the copy engine, and
1,843 start at the same check-cache state bit. The cause is logic depth in
the RTL: the check cache's control decides in one cycle what the request
pipeline, the arbiter and the copy engine act on. The next RTL step pipelines
that decision. Adding ``-nofsm`` to synthesis will keep the state register
names readable.

Layout
------

.. image:: layout.png

Pins run along the west edge in byte-lane order at a 0.240 um pitch on M4 and
M6. The hold-buffer macros sit 31 um from the west edge, centred on lanes 0
and 1 and on lanes 2 and 3. The check-cache macros stand in the east half and
the six 64x28 macros on the east edge. Global routing of the placed design
shows no overflow (M2 36%, M3 42%, M4 17%, M5 13%, M6 1.7%, M7 0.8%).

Not checked
-----------

No clock tree, routing, extraction, IR analysis or sign-off timing was run.
The power-grid sizing in the specification is an estimate from the
synthesized power. ``signoff run --early`` on this database gave SIGNOFF
PARTIAL with lock, placement, sdc, constrained and exceptions passing, before
the reset constraint was widened to every path from the reset inputs.
