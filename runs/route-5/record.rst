route-5: repair after global routing, and the first whole make signoff
======================================================================

``make signoff`` was run as one command at commit c4dc829 on a build folder
whose synthesis and floorplan were current, so the flow was redone from
placement to GDS, followed by the hand-off views, the whole sign-off
(``signoff run signoff/iecc.toml -j 8 --record``) and the own checks beside
it. Two changes came in since run route-4: scan chains end only on flops with
an active-low synchronous clear, and setup and hold are repaired again on
global-route parasitics (commit 536b3c6, committed while placement ran, and
read by the routing stage; the stage stamps hold its content). Sign-off read
its configuration and pending list at commit b50ce11. Detailed routing ran on
11 threads, every other stage on 8. The timing ECO was not run.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - placement
     - 12
     - chain ends now all active-low clears, for example ``regs.check_base[11]`` on chain 2
   * - clock tree
     - 10
     - 218 gates over 32 flops split into 872 more copies; after repair setup -77.6 ps, hold +8.7 ps with 5,319 hold buffers (flow constraints, placement estimate)
   * - global routing
     - 30
     - no overflow, 971,954 um; before repair setup -116.7 ps and hold -11.6 ps, after it -77.1 ps (TNS -3.40 ns) and +6.1 ps
   * - detailed routing
     - 105
     - clean after twelve passes, 17.8 GB
   * - final stage, GDS and pictures
     - 17
     - flow constraints: setup -92.3 ps, hold +10.5 ps; ``func`` constraints: setup -43.6 ps on 43 endpoints, hold +2.8 ps at SS
   * - hand-off views
     - 8
     - fast and slow Liberty in sessions of their own, abstract, ``func`` and ``shift`` SDC, GDS, netlist, SPEF in ``build/handoff``
   * - sign-off and own checks
     - 57
     - SIGNOFF FAIL, 26 passed

The repair after global routing (``flow/route_repair.tcl``) took 14 minutes::

  [INFO RSZ-0094] Found 406 endpoints with setup violations.
  [INFO RSZ-0051] Resized 277 instances: 74 up, 0 up match, 0 down, 203 VT
  [INFO RSZ-0046] Found 663 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 723 hold buffers.

Detailed routing, violations after each pass::

  71,586  20,252  17,290  2,148  452  119  28  13  13  1  1  0
  Total wire length = 795382 um.
  Total number of vias = 1172712.

Layout and congestion
---------------------

.. image:: layout.png

The congestion picture (``congestion.png``) shows the same hot spots as runs
route-3 and route-4, over the read tracker's slot registers and the
check-cache tags.

Clock arrivals
--------------

Own clock report, slow corner, extracted (``6_final_clock_slow.rpt``):

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - min (ps)
     - mean (ps)
     - max (ps)
     - spread (ps)
   * - all on ``clk``, SRAMs included
     - 21,611
     - 265.3
     - 370.8
     - 461.0
     - 105.4
   * - scheduler port registers
     - 618
     - 315.0
     - 356.3
     - 421.4
     - 65.1
   * - PHY-side port registers
     - 609
     - 329.4
     - 361.6
     - 409.5
     - 47.9
   * - clock-gate inputs
     - 1,125
     - 68.1
     - 283.2
     - 364.2
     - 215.1

Sign-off
--------

::

  SIGNOFF FAIL iecc (not signed off): 26 passed; failed: electrical; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - item
     - route-4
     - route-5
   * - setup in ``func`` at SS
     - -50.9 ps, 84 endpoints
     - -43.6 ps, 43 of 45,358 endpoints, TNS -0.69 ns
   * - hold in ``func`` at SS / TT / FF
     - +4.4 / -7.6 / -16.6 ps
     - +2.8 / +3.1 / -7.1 ps (17 endpoints at FF)
   * - hold in ``shift`` at SS / TT / FF
     - -3.9 ps at SS
     - -17.6 / -19.9 / -21.3 ps, from the scan inputs
   * - slew on signal pins
     - met
     - 12 pins over 0.32 ns at SS, worst 0.350 ns, all on one net
   * - port registers from their mean at SS
     - 39.1 ps
     - 69.0 ps, 38 over sign-off's bar of 45.5 ps
   * - clock slew at TT
     - 63.4 ps on 8 pins
     - 59.0 ps, met
   * - IR drop at TT
     - 1.03% VDD, 1.01% VSS
     - 1.02% VDD, 1.00% VSS
   * - coverage, lines and branches
     - 99.3%, 98.3%
     - 99.3%, 98.3%

Every setup miss ends on a clock-gate enable. The worst starts at
``sch_rdata_ready``: after its 410 ps outside, the enable of
``read_tracker.g_fifo[3].fifo_gate`` takes nine cells (318 ps), and the
gate's clock arrives at 227 ps, 143 ps before the port registers' arrival of
370 ps from which the input delay counts, with 54 ps of setup at the gate.
The inside budget of the scheduler port therefore does not hold for a clock
gate::

  0.7803 v input external delay
  1.0986 ^ read_tracker.g_fifo[3].fifo_gate.gate_part_1/ENA (ICGx1_ASAP7_75t_L)
  -0.0436 slack (VIOLATED)

The repair after global routing fixed hold in ``func`` down to 17 endpoints
at FF. The shift paths from the scan inputs into the first flop of each
chain miss by about 20 ps at sign-off, although the flow's constraints time
them with the same zero minimum delay and the flow saw them met. The
flow's written constraints keep the reference register that was chosen after
the tree (``error_counter.lookup_row[7]``), while sign-off measures from the
register at the mean of the routed tree (197 ps at FF), and the first flop of
chain 5 is clocked at 261 ps. The moved reference is the likely cause; its
arrival in the flow's view was not measured. The slew misses all sit on ``net9314`` (A1 of 32 OA211x2 gates
such as ``_116264_``), driven by ``place9315``, a BUFx3 that is unchanged since
the clock tree and stands up to 48 um from its loads. The net passed the slew
repair after global routing with its 20% margin, so the routed wire made its
slew more than a fifth worse than the global-route estimate. The port
registers at the end of the register tree's longest branch came later than
in run route-4.

Mutants passed with three survivors (12, 99 and 105) on the bench of that
configuration. The hazards run was then extended to read back recent
same-parity writes, which catches mutant 105 (in the hazards run against a
copy of the RTL with the mutant applied by hand, 0.593 read beats per cycle
against 0.668 on the RTL), and the CI run of ``.ci/run`` on commit
d926da1 lists only 12 and 99, which change no port (``signoff/pending``).

Own checks on the same netlist and GDS (``make -k signoff-checks
signoff-checks-faults`` beside sign-off): no shapes on M8, M9, V7 or V8; SLVT
5,469 of 89,221 cells (6.1%); all eight chains traced and shifted through;
each check failed on its damaged copies. The four-state simulation now
leaves ``scan_out[0]`` unknown at times (812 samples), because chain 0 ends
on ``request_pipeline.head_spare[4]``, a flop with an active-low clear that
later loads the spare index read from the indirection macros. Chain 2 of run
route-4 is fixed.

What follows from this run: long nets need a slew repair on routed
parasitics (the timing ECO's repair does this), chain ends must avoid flops
fed from macros, the scan inputs need a hold margin or a reference chosen
again on the routed tree, and the enables that start at ``sch_rdata_ready`` need
a stage that takes the ready off the clock-gate path. The timing ECO has not
run to its end (run eco-1).
