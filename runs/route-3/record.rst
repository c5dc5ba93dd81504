route-3: the frozen RTL to GDS
==============================

The RTL frozen at commit ab92ed6 was taken from synthesis to GDS with the
fixes that run route-2 called for: the flow times no path from ``scan_en``,
every clock gate over 32 flops is copied per group of 12 to 24 flops before
the tree, the SRAM clocks are hung 90 ps before their earliest register, the
scan chains are ordered by clock net after the tree, and setup repair after
the tree covers every failing endpoint. Figures are the flow's own at 8
threads unless a line says otherwise.

Clock tree
----------

::

  [INFO FLW-0914] 218 clock gates over 32 flops split into 868 more copies
  [INFO FLW-0911] hold_buffer.high_lanes.memory clocked from clknet_leaf_148_clk at 293.3 ps, 74.7 ps before its earliest register, 3.0 um from the buffer
  [INFO FLW-0913] scan chain 0: 3071 flops on 377 clock nets
  [INFO RSZ-0094] Found 544 endpoints with setup violations.
  [INFO RSZ-0046] Found 2334 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 5067 hold buffers.
  worst slack max -45.89
  worst slack min 7.81

Setup repair over all 544 failing endpoints took 2 minutes and left 52,
all of them clock-gate enables, the worst ``request_pipeline.head_gate``
at -45.9 ps. The stage took 9 minutes. Arrivals at the slow corner with
placement parasitics (own clock report):

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - min (ps)
     - mean (ps)
     - max (ps)
     - farthest from the mean (ps)
   * - all on ``clk``, SRAMs included
     - 21,514
     - 268.1
     - 380.1
     - 426.5
     - 112.0
   * - scheduler port registers
     - 396
     - 341.9
     - 373.3
     - 404.5
     - 31.4
   * - PHY-side port registers
     - 499
     - 354.3
     - 376.1
     - 407.6
     - 31.5
   * - register port registers on ``reg_clk``
     - 74
     - 134.9
     - 145.7
     - 148.7
     - 10.9
   * - clock-gate inputs
     - 1,121
     - 69.5
     - 294.5
     - 340.5
     - 225.0

The own report finds port registers through at most six cells from the
port, so some registers behind hold buffers on the inputs are not counted
(593 scheduler port registers in route-2).

Global routing
--------------

The first attempt kept the tree builder's non-default rule of double
spacing on its root nets, now about 2,300 of them. The router counted up to
200 tracks on one edge for such a net::

  violation type: Horizontal congestion
    srcs: net:clknet_0_read_tracker.in_gate.gate_part_9_clk
    comment: capacity:19 usage:200 overflow:181

About 9,500 edges still overflowed after 30 extra rounds. The router then
took the rule off the worst nets itself (GRT-0273) and started 30 more
rounds, which stood at 6,600 edges after 10, so the run was stopped. The
rule is now taken off every clock net before global routing (2,261 nets),
and the router had no overflow after 9 extra rounds::

  M5              745594        231795           31.09%             0 /  0 /  0
  M6              232415         44452           19.13%             0 /  0 /  0
  M7              238637         29558           12.39%             0 /  0 /  0
  Total          3726506       1365094           36.63%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 984366 um

The remaining congestion lies over the read tracker's slot registers in
the middle of the die and over the check-cache tags in the north-east
(``congestion.png``), where the copied gates' leaf nets run. After the
slew and capacitance repair on global-route parasitics::

  tns max -1782.90
  wns max -65.41
  worst slack min -28.95

Global routing took 20 minutes and 3.7 GB.

Layout
------

.. image:: layout.png

The picture is of the routed database, the congestion picture
(``congestion.png``) of the global route.

Detailed routing and the final stage
------------------------------------

Detailed routing ended clean after ten passes and 1 hour 57 minutes at
17.5 GB::

  violations by pass: 71,754  20,510  18,338  2,183  379  190  48  12  12  0
  Total wire length = 803139 um.
  Total number of vias = 1168931.

Most of the early violations were on M2 and M3 (corner spacing and
end-of-line keep-out), where the pins of the dense read-tracker and
check-cache regions are reached. The final stage's own timing, on the
extracted parasitics, at the slow and fast corners::

  tns max -2045.38
  wns max -49.03
  read_tracker.g_fifo[0].fifo_gate.gate_part_3/ENA  ... -49.03 (VIOLATED)   slow
  write_buffer.out_valid$_SDFFE_PN0P_/D              ... -12.01 (VIOLATED)   slow, hold
  write_buffer.out_valid$_SDFFE_PN0P_/SI             ... -36.88 (VIOLATED)   fast, hold

Slew misses remain on the ``scan_en`` tree (up to 364 ps at a flop's SE
pin against 320 ps) and on some gate enables (up to 376 ps), which the
repair after global routing had met on global-route parasitics. The clock
report on the extracted layout puts the port registers further from their
mean than after the tree:

.. list-table::
   :header-rows: 1

   * - registers (slow corner, extracted)
     - count
     - mean (ps)
     - farthest from the mean (ps)
   * - all on ``clk``, SRAMs included
     - 21,514
     - 395.0
     - 126.0
   * - scheduler port registers
     - 396
     - 384.5
     - 54.5
   * - PHY-side port registers
     - 499
     - 387.3
     - 81.7
   * - register port registers on ``reg_clk``
     - 74
     - 140.9
     - 10.1

.. list-table::
   :header-rows: 1

   * - stage (flow's own timing)
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - run time
   * - clock tree and repair
     - -45.9
     - -1.4
     - +7.8
     -
     - 9 min
   * - global route and repair
     - -65.4
     - -1.8
     - -29.0
     - 0
     - 20 min
   * - detailed route, extracted
     - -49.0
     - -2.0
     - -36.9 (FF)
     - 0 violations
     - 1 h 57 min

Sign-off
--------

``signoff run signoff/iecc.toml -j 6 --record`` was started on the routed
layout right after the final stage, with the configuration of commit
7c6f19f. The project's own checks ran on the same netlist and GDS. Results
that had come in when this record was written::

  PASS  placement    4 of 4      PASS  structure    7 of 7
  PASS  size         2 of 2      PASS  crossings    9 of 9
  PASS  design      14 of 14     PASS  grid         7 of 7
  PASS  equiv        6 of 6      PASS  lvs          7 of 7
  PASS  parasitics   3 of 3      PASS  corners     11 of 11
  PASS  coverage     3 of 3      PASS  bench       15 of 15
  PASS  macros      15 of 15     PASS  power        4 of 4
  PASS  routing      6 of 6      PASS  ir           2 of 2
  PASS  gatesim     22 of 22     PASS  sdc         23 of 23
  PASS  constrained 19 of 19
  OPEN  clocks      11 of 16     port skew 71.3 ps (SS), clock slew 113.2 ps (TT)
  FAIL  electrical   7 of 13     slew up to 0.3757 ns against 0.32 ns
  OPEN  slack       32 of 42     setup -60.2 ps (func, SS), hold -36.9 ps (FF)

  fail setup/func/SS: -0.060158 ns, sch_rdata_ready to read_tracker.g_fifo[0].fifo_gate.gate_part_3/ENA; 137 of 45163 endpoints miss
  fail hold/func/FF: -0.036881 ns, check_cache.g_fill_beat[0].beat_q[125]$_DFF_P_/QN to write_buffer.out_valid$_SDFFE_PN0P_/SI; 46 of 45093 endpoints miss
  fail output_setup/shift/SS: -2.0201 ns, rst_n to phy_rdata_ready; 6 of 626 endpoints miss
  fail port_skew/func/SS/clk: 0.071289 ns (at most 0.04545), read_tracker.in_ready$_DFF_P_/CLK at 0.4407, mean 0.3694; 9 of 1205 port registers over
  fail slew/func/TT: 113.22 ps (at most 60), request_pipeline.cache_lookup_addr[12]$_DFF_P_/CLK; 13 of 21583 pins over

The IR check fed each rail at the 444 points of the die-edge supply pins,
with 68.6 mW at TT from the bench workload (SRAM power as the specification
states, so an estimate)::

  VDD  Worstcase IR drop: 6.79e-03 V   Percentage drop  : 0.97 %
  VSS  Worstcase IR drop: 1.09e-02 V   Percentage drop  : 1.55 %

Own checks: no shape on M8, M9, V7 or V8 in the GDS; SLVT 4,799 of 88,218
cells (5.4%); every chain shifted 65 bits through in a simulation of the
routed netlist. The four-state simulation failed: ``scan_out[0]``, ``[2]``,
``[3]`` and ``[4]`` are unknown after either reset, because their chains end
on payload flops without reset. Each own check's fault copies failed as they
must.

Causes and next steps
---------------------

- The setup misses are clock-gate enables fed from ports and from the check
  cache, as after the tree; the routed hold misses are a few scan inputs. Both
  are for the timing ECO on the routed database.
- The slew misses are on the ``scan_en`` tree and on gate enables, whose
  wires grew in detailed routing. The ECO repairs them with the extracted
  parasitics.
- In ``shift`` the path from ``rst_n`` through the output gating to the ready
  outputs has only the 0.909 ns reset bound against a 2.5 ns output budget.
  The tester holds both resets released while shifting, so the ``shift``
  constraints are to hold them by case analysis.
- The port registers stand up to 81.7 ps from their mean on the extracted
  clock, against 31.5 ps on the placement estimate. The tree is to be
  balanced on the port registers with the clock wires as routed.
- Detailed routing took two hours. Global-route layer adjustments for M2 and
  M3 are to be tried against its time.

Not checked
-----------

The hand-off views were not written in this run. The sign-off checks still
running when this record was written (proof against the RTL, mutants, DRC,
exceptions, goals, faults and the record) have no figures here, and ``runs/signoff.csv`` was not written. No timing ECO was run.
