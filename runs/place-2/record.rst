place-2: placement after the check-cache lookup was pipelined
==============================================================

The RTL of place-1 missed setup by 748 ps, almost all of it in one cone: a
check-cache state register, through the choice of lookup address, the tag
compare and the request pipeline's fire signal, back into every check-cache
update, about 49 cells across two modules. The RTL was changed as follows,
and every bench run passed before this placement:

- the cycle-1 lookup and the cycle-3 lookup of a remapped address run side
  by side, and the late select picks between two finished results;
- the queue head's spare index and burst, ``flush_busy`` and the copy
  engine's entry state are held in flops;
- the read tracker presents its capture request from flops instead of a
  64-way select;
- read-pin increments and cancels apply one cycle later, with the waiting
  pin counted in the next compare, and staging fields load without waiting
  for the fire signal;
- the write buffer's payload registers lost their reset, and the lane's
  duplicate write output register was removed.

Synthesis without wires moved from -248 ps to +64 ps at the slow corner. The
placed figures are below, for the same flow, settings and outline as
place-1, 8 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - place-1
     - place-2
   * - synthesized cells
     - 92,017
     - 98,730
   * - flops
     - 22,601
     - 22,388
   * - placed cells (taps apart)
     - 95,491
     - 100,511
   * - cell area after placement (um2)
     - 14,955
     - 15,425
   * - utilization after placement
     - 54%
     - 54.9%
   * - SLVT share
     - 6.4%
     - 7.6%
   * - worst setup slack at SS (ps)
     - -748.5
     - -348.2
   * - total negative slack (ns)
     - -1,235.5
     - -241.7
   * - hold at SS (ps)
     - +10.5
     - +10.5
   * - global-route overflow
     - 0
     - 0

The extra cells are mostly the second lookup. The worst paths now start at
``check_cache.flush_busy`` and end on the line engine's job queue
(``job_victim``), 26 cells deep, through the victim choice and the miss
decision::

  Startpoint: check_cache.flush_busy
  Endpoint: check_cache.job_victim[2][11]
  ... AO221x1 OA211x2 OR3x1 AND3x1 OA222x2 AO221x2 NAND2x2 BUFx5 BUFx3 BUFx2
      AND2x2 AO221x1 OA211x2 AO21x1 OA211x2 OA33x2 AO21x1 BUFx6f ...
  -348.2   slack (VIOLATED)

Of the 1,505 failing endpoints in the report, 1,375 are in the check-byte
cache, 88 in the request pipeline, 23 in the read tracker and 14 in the copy
engine. The difference between the estimate without wires and the placed
slack is about 410 ps, so the next RTL step must aim well past zero without
wires: the victim and miss decision into the job queue, the remaining
fire-driven updates (entry order, entry ids, line state bits and the tag
clock enables), a buffered copy of the tag write data per way, and clock
gates on the cycle-1 staging and queue registers.

Layout
------

.. image:: layout.png

Not checked
-----------

No clock tree, routing, extraction, IR analysis or sign-off timing was run.
The fast corner was not timed after placement.
