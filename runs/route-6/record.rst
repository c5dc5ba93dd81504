route-6: the whole make signoff from an empty build folder
===========================================================

``make signoff`` was run as one command on a fresh clone of commit d4613ab
with no build folder, so every stage ran from synthesis on: the flow to GDS,
the hand-off views, ``signoff run signoff/iecc.toml -j 10 --record`` and the
own checks beside it. The RTL is that of commits 3dfc64f and a3a351c (no
clock-gate enable reads an input port in the same cycle). The flow reads
the constraints again on global-route parasitics before its repair there,
bounds fanout at 24, and keeps the clock network out of setup repair after
the tree and after global routing. Detailed routing ran on 14 threads and
every other flow stage on 8. The whole command took 2 hours 55 minutes. The
timing ECO was not part of it; it was run afterwards on this database (run
eco-3).

Three earlier attempts at this run were stopped: one to take the final RTL,
one on RSZ-3006 in the repair after global routing (the clock gates carried
the do-not-touch mark there, and ``repair_design`` could not buffer
``scan_en`` up to their test enables), and one because ``repair_design``
with a wire-length bound of 40 um had added 3,384 buffers after 50 minutes
with half of the nets still to go. Their fixes are in commits a2072e6 and
d4613ab.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - synthesis and floorplan
     - 5
     - 78,844 cells, 21,682 flops
   * - placement and scan chains
     - 9
     - eight chains, each ending on the register behind a control output
   * - clock tree
     - 8
     - 218 gates over 32 flops split into 872 more copies; after repair setup
       -39.5 ps (TNS -0.06 ns) and hold +8.2 ps with 5,478 hold buffers (flow
       constraints, placement estimate)
   * - global routing and its repair
     - 23
     - no overflow, 988,354 um; before the repair setup -61.1 ps and hold
       -29.9 ps, after it -1.0 ps and +7.0 ps, with 196 slew buffers, 93 cells
       resized and 768 hold buffers
   * - detailed routing
     - 69
     - clean after 28 passes, 18.5 GB
   * - final stage, GDS and pictures
     - 14
     - flow constraints on extracted parasitics: setup +7.4 ps at SS, hold
       -1.7 ps at FF on one scan input pin
   * - hand-off views
     - 11
     - in ``build/handoff``
   * - sign-off and own checks
     - 37
     - SIGNOFF FAIL, 24 passed

Global routing, before and after the repair::

  M2  41.65%  M3  52.36%  M4  30.33%  M5  30.31%  M6  19.51%  M7  12.23%
  [INFO GRT-0018] Total wirelength: 988354 um
  worst slack max -61.05
  worst slack min -29.94
  [INFO RSZ-0094] Found 232 endpoints with setup violations.
  [INFO RSZ-0046] Found 684 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 768 hold buffers.
  worst slack max -1.03
  worst slack min 7.00

Detailed routing, violations after each pass::

  74,957  22,652  20,606  3,853  1,629  860  586  419  333  256  151  122
  62  54  19  18  18  18  17  17  17  2  1  1  1  1  1  0
  Total wire length = 807662 um.
  Total number of vias = 1207445.

Layout and congestion
---------------------

.. image:: layout.png

``congestion.png`` is the estimated congestion (RUDY) of the routed
database with its colour scale, drawn by ``scripts/flow_image.tcl`` from the
``6_final.odb`` of this run. The busiest area is again the read tracker and
the check-cache control between the two hold-buffer macros.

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
     - 292.0
     - 396.8
     - 450.9
     - 104.8
   * - scheduler port registers
     - 618
     - 369.7
     - 390.5
     - 450.3
     - 59.8
   * - PHY-side port registers
     - 609
     - 371.0
     - 389.2
     - 450.6
     - 61.4
   * - clock-gate inputs
     - 1,125
     - 64.2
     - 311.4
     - 354.5
     - 247.1

After the tree the port registers spread by 31.8 ps on the scheduler side
and 22.5 ps on the PHY side, against 61.3 and 55.9 ps in run route-5,
because setup repair no longer touches the clock network. Routing then left
four ungated port registers at 450 ps, 60 ps after the mean
(``read_tracker.in_ready``, ``write_buffer.out_valid``,
``write_buffer.skid_valid`` and ``write_buffer.ready``), at the end of the
register tree's longest branch. Every other port register lies within
31 ps of the mean.

Sign-off
--------

::

  SIGNOFF FAIL iecc (not signed off): 24 passed; failed: gatesim, electrical; open: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - item
     - route-5
     - route-6
   * - setup in ``func`` at SS
     - -43.6 ps, 43 endpoints
     - +6.9 ps
   * - hold in ``func`` at SS / TT / FF
     - +2.8 / +3.1 / -7.1 ps
     - +12.1 / +5.9 / -1.7 ps (one endpoint at FF)
   * - hold in ``shift`` at SS / TT / FF
     - -17.6 / -19.9 / -21.3 ps
     - +9.4 / +3.7 / -1.7 ps (the same endpoint at FF)
   * - slew on signal pins
     - 12 pins over 0.32 ns at SS
     - met
   * - port registers from their mean at SS
     - 69.0 ps, 38 over sign-off's bar of 45.5 ps
     - 52.9 ps, 4 over
   * - clock slew at TT
     - 59.0 ps, met
     - 71.5 ps on one pin, over 60 ps
   * - gate-level bench on the routed netlist
     - 15 of 15 runs
     - 15 of 16 runs, ``copy_writebacks`` hangs
   * - power, IR drop at TT
     - 68.7 mW, 1.02% VDD
     - 69.9 mW, 0.97% (6.8 mV)
   * - coverage, lines and branches
     - 99.3%, 98.3%
     - 99.5%, 98.8%

Setup is met in both modes at every corner. The clock-gate enables that set
the worst paths of run route-5 now start at registers, and the worst setup
path at SS ends at ``request_pipeline.head_gate`` with +9.7 ps in the flow's
own report. The scan-input hold misses of run route-5 are gone: the repair
after global routing now times the ports from the register at the mean of the
routed tree, as sign-off does. One hold path misses at FF by 1.65 ps, from
``check_cache.order_head[1]`` into the scan input of
``read_tracker.g_fifo[6].data_q[11]``, in both modes, because the
scan-input pin has a hold check whatever the mode. It met the flow's hold
margin of 10 ps on global-route parasitics.

The slew misses of run route-5 are gone. The electrical check fails only
because its pending row had nothing left under it. One clock pin
(``read_tracker.g_line[2].addr_q[26]``) sees 71.5 ps of slew at TT, on a leaf
of the gated tree below ``read_tracker.g_line[2].line_gate`` whose buffer
stands apart from its 13 loads.

The gate-level bench runs ``copy_writebacks`` on the synthesized netlist
and fails it on the routed one, from each of its four starts, with a hang at
6,824 ns::

  BENCH FAIL watchdog: no transfer for 3000 cycles with 103 requests, 0 beats and 3 reads outstanding
    scheduler: req_valid 1 req_ready 0 wdata_valid 0 wdata_ready 1 rdata_valid 0 rdata_ready 1
    PHY: cmd_valid 0 cmd_ready 1 wdata_valid 0 wdata_ready 0 rdata_valid 0 rdata_ready 1

The RTL passes the same run from 12 seeds. See the section Gate-level hang
below.

Own checks on the same netlist and GDS (``make -k signoff-checks
signoff-checks-faults`` beside sign-off) all passed, and each failed on its
damaged copies: no shapes on M8, M9, V7 or V8; SLVT 5,023 of 92,039 cells
(5.5%); all eight chains traced and shifted through; and the four-state
simulation with every control output known after each reset (0 unknown
samples). Chain 0 now ends on ``request_pipeline.ready``, the register
behind ``sch_req_ready``.

Gate-level hang
---------------

The hang was probed after the run, in a scratch folder, with the gate-level
bench that sign-off compiles (its own command line, with one module added
that prints signals each cycle). What was found:

* The RTL passes ``copy_writebacks`` from 12 seeds and the synthesized
  netlist from 9 starts. The routed netlist fails from every start, always at
  6,824 ns.
* The routed and synthesized netlists differ in logic only by two flops that
  the flow removed as constant or unread (``read_tracker.fifo_head[3]``,
  ``write_buffer.send_ptr[2]``). Equivalence and the proof against the RTL
  passed.
* Every run takes more ``clk`` cycles on the routed netlist (latency 2,005
  against 1,802, reg_port 11,125 against 9,547). In the register bridge the
  difference shows at the first access. In the RTL simulation
  ``regs.request`` takes ``reg_req`` at the same ``reg_clk`` edge at which
  the bench's register task drives it with a non-blocking assignment. In
  the routed netlist it takes it one edge later, as hardware does::

    RTL     cycle 37  req 1 request 1 sync 10 ... ack at cycle 53
    routed  cycle 37  req 1 request 0 sync 00 ... request at cycle 42, ack at cycle 59

* With every clock-gate latch of the routed netlist modelled as a flop on
  the falling edge, the run hangs in the same way at the same time, so the
  latches are not the cause.

* A scratch copy of the bench whose register task drives and samples 1 ns
  after the ``reg_clk`` edge, or on the falling edge, still passes the run on
  the RTL (3 seeds) and keeps the RTL's cycle counts (latency 1,803 cycles).

So the routed netlist runs the bench with a later timing of its
task-driven register requests than the RTL simulation does, but that timing
alone does not reproduce the longer runs or the hang in the RTL. The cause
was not found. The miss is listed in ``signoff/pending`` and in the design review
(C7).
