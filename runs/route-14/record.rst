route-14: make signoff of the RTL mended at the ports
======================================================

Run route-14 is ``make signoff`` on a fresh clone of commit 80ffae5 with no
build folder, started at 03:52 on a machine of 15 cores at 2.0 GHz. It is
the first layout of the RTL with the mends of design review rows P1 to P6
and of the shift constraints of row P7. The flow's settings, its constraints
for the functional mode and the timing ECO are those of run route-13.
The flow reached the end of detailed routing at 06:42 with one routing
violation left, and the run was stopped at hand-in in the flow's clock
report. In the next session the clone was brought to commit ba6b504 (only
documents and run records had changed) and ``make signoff`` was started
again at 07:19 in the same build folder. The flow's databases up to
``6_final.odb`` were kept, since their inputs had not changed, and the final
report was made again. The run then went to its end without a change by
hand: the timing ECO, the hand-off views, both sign-offs with ``--record``
and the own checks, and ``make handoff-reports HANDOFF_RUN=route-14``
after it.

Verdicts::

  SIGNOFF FAIL iecc (not signed off): 26 passed; failed: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, record
  SIGNOFF FAIL iecc_eco (not signed off): 27 passed; failed: slack, clocks; not applicable: lock, antenna, rebuilt, levels, record
  fail setup/func/SS: -0.020233 ns (at least 0), check_cache.out_purpose[1][0]$_SDFF_PN0_/QN to read_tracker.g_slot[17].check_gate.gate_part_1/ENA; 34 of 45330 endpoints miss, by 0.2969 ns in all
  fail slew/func/TT: 61.12 ps (at most 60), command_arbiter.skid_addr[25]$_SDFFE_PN0P_/CLK; 1 of 21668 pins over

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis
     - 5 min
     - 79,216 cells, 16,659 um2 (route-12: 78,860 cells, 16,642 um2)
   * - floorplan and placement
     - 15 min
     - the flow check passes in both modes on ``3_3_place_gp.odb`` and
       ``3_place.odb``, the shift mode with the delivered constraints
   * - clock tree and repair
     - 14 min
     - setup +0.86 ps, hold +9.34 ps in the flow's estimate
   * - global routing and repair
     - 41 min
     - no overflow; setup -40.5 ps before repair and -1.17 ps on 2
       endpoints after it (route-12: -4.26 ps), 401 hold buffers, hold
       +10.0 ps
   * - detailed routing
     - 1 h 35 min, 18.6 GB, 14 threads
     - 1 violation left after 30 iterations (route-12 and route-13: 3),
       798 mm of wire
   * - final report, extracted
     - 14 min
     - setup -14.78 ps at SS (TNS -0.08 ns), hold +13.44 ps at SS and
       +0.83 ps at FF (route-13: -19.75 ps, hold -4.40 ps at FF)

The worst setup path of the final report (``6_timing.rpt``, slow corner)::

  request_pipeline.cache_lookup_write$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1187.53 1202.31  -14.78 (VIOLATED)

The repair after global routing, from the flow's log::

  0* |  0 |  0 |  0 | 0 | 0 | +0.0% | -40.484 | -9382.5 | -3542.5 | 256 | copy_engine.queue_row\[0\]\[6\]$_DFFE_PP_/D
  final |  7 | 66 | 34 | 0 | 2 | +0.0% |  -1.166 | -8586.5 |    -1.7 |   2 | write_buffer.g_beat\[1\].beat_gate.gate_part_13/ENA
  [WARNING RSZ-0062] Unable to repair all setup violations.

Global routing used 52.2% of M3 and 41.8% of M2, with no overflow on any
layer, 91,953 nets and 980,691 um of wire. The SHA-1 sums of the
databases, for comparison with a later run of the same commit::

  3a229c99ed7a3a201d0bc8cf79dbfdf584def256  base/4_cts.odb
  a93d08d0c7143043059208a23bd8415ca21646bd  base/5_1_grt.odb
  8089050c22d5a4c5a8d3ee924410ec5351c5d9d5  base/5_2_route.odb

Detailed routing went from 58,996 violations after the first pass to 68
after iteration 10 and 14 after iteration 13, and one violation stayed from
iteration 14 to the end at iteration 30. It lies in the window among the
read tracker's clock gates where the flow's routing of route-12 and
route-13 also left its violations. The timing ECO's first routing attempt
reads it from the flow's routing report::

  violation type: Metal Spacing
  	srcs: net:_003311_ net:VDD
  	bbox = (78.1050, 159.0130) - (78.1200, 159.0470) on Layer M3

Checks of the mended RTL outside the flow
-----------------------------------------

On commit f848db0, ``signoff run signoff/iecc.toml --only
lock,design,bench,mutants,coverage`` passed every item, with the two
survivors that ``signoff/pending`` lists as equivalent mutants (rows
mutant-12 and mutant-99). The bench's latency and throughput figures are
unchanged (5 cycles, 35.204 GB/s each way). The project's four-state check
passed on this run's synthesized netlist (``1_2_yosys.v``, both reset
orders, 0 unknown samples). ``.ci/run`` on a fresh clone of f848db0 passed
in 19.3 minutes beside this run's placement and clock tree.

Timing ECO
----------

.. list-table::
   :header-rows: 1

   * - step
     - time
     - figures
   * - repair
     - 7 min
     - 38 west edge port registers moved, each to a leaf net near the
       mean; setup repair from -47.87 ps on 74 endpoints to +10.57 ps in
       the repair's estimate (32 cells resized, 2 cloned), 60 hold
       buffers, 725 nets left to the router
   * - routing, attempt 1
     - 26 min
     - stopped in pin access: ``write_buffer.g_beat[2].data_q[242]``,
       scan input without an access point (DRT-1231)
   * - routing, attempt 2
     - 64 min (54 min routing)
     - 0 violations after 13 iterations; the obstruction over the
       flow's violation removed before writing
   * - final report, extracted
     - 15 min
     - setup -20.23 ps at SS, TNS -0.30 ns; hold -2.24 ps at SS and
       +5.44 ps at FF in the flow's constraints; west edge port
       registers 48.8 ps from their mean at SS and 32.6 ps at FF
   * - hand-off views, sign-offs and own checks
     - 2 h 17 min (views 11 min)
     - as below

Sign-off of the ECO's result
----------------------------

.. list-table::
   :header-rows: 1

   * - item
     - route-12 (RTL of release 1.0)
     - route-14
   * - setup, worst
     - -4.89 ps at SS on 5 endpoints
     - -20.23 ps at SS on 34 endpoints, 296.9 ps in all, every one a
       clock-gate enable of the read tracker
   * - hold at SS, TT and FF
     - +19.1, +13.6 and +8.2 ps
     - +17.5, +13.3 and +5.4 ps in both modes; from ``scan_in[0]`` +10.8
       ps at SS
   * - port registers from their mean (sign-off's bar 45.45 ps)
     - 46.0, 39.3 and 35.7 ps; 2 of 1,225 over at SS
     - 37.4, 30.8 and 26.5 ps; none over
   * - clock slew at TT
     - 51.7 ps
     - 61.12 ps on one pin, ``command_arbiter.skid_addr[25]`` (60 ps
       allowed)
   * - port registers, own check (30 ps)
     - 56.4 ps at SS, 42.3 ps at FF
     - 48.8 ps at SS, 32.6 ps at FF
   * - static IR drop at TT
     - VDD 1.11%, VSS 1.82%
     - VDD 1.03% (7.21 mV), VSS 1.01% (7.04 mV), 70.2 mW
   * - bench, coverage, mutants
     - 16 of 16 runs; 99.5% of lines, 98.8% of branches
     - 16 of 16 runs; 99.5% of lines, 99.1% of branches; mutants
       96.7% and 95.0% in control logic
   * - Vt mix
     - 4.9% SLVT
     - 4.9% SLVT (4,589 of 92,784 cells)

Every other check of both sign-offs passed, LVS, DRC, equivalence and the
frozen table included. The own checks passed on the ECO's netlist and GDS
(layers, Vt mix, four-state simulation through both resets, trace and shift
of all eight chains), and each failed on its fault copies, except the port
registers against the specification's 30 ps.

The worst setup path, from the flow's final report of the ECO::

  398.2 ^ check_cache.out_purpose[1][0]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
  732.3 v place11854/Y (BUFx2_ASAP7_75t_SL)        fanout 24, 33.7 fF
  877.4 v _110942_/Y (AO33x2_ASAP7_75t_SL)         145.0 ps
  1085.0 v read_tracker.g_slot[17].check_gate.gate_part_1/ENA (ICGx1_ASAP7_75t_L)
  246.4 clock network delay at the gate, 63.7 ps library setup time
  -20.2   slack (VIOLATED)

Before the ECO the same family of paths stood at -3.5 ps (the enable of
``read_tracker.g_slot[52].check_gate``, with ``place11854`` at 23 loads and
26.8 fF). The ECO's setup repair cloned the AO33 that drives the slot gates'
enables and logged ``RSZ-0075 makeBufferedNet failed for driver
_110942_/Y`` for the clone, and ended at +10.57 ps in its own estimate,
with the repaired nets not yet routed. Once routed, the path through the
clone measured -20.23 ps, so the estimate of the new nets was at least 30.8
ps too optimistic here. The gate is clocked about 150 ps before the
register that launches the path, and the ICG adds 64 ps of setup, so this
decode has little room in any run. A repair on the routed parasitics of the
ECO's result, or a registered enable for the slot gates, was not tried in
this run.

The clock slew miss is on the leaf net that drives
``command_arbiter.skid_addr[25]``, 67.1 ps at SS in the flow's report of the
ECO. The ECO moves port registers onto leaf nets near the mean and adds
their load to those nets; which move loaded this leaf was not traced.

Hand-off
--------

``make handoff-reports HANDOFF_RUN=route-14`` passed its input checks (the
database, GDS and both constraint files are those that sign-off read) and
wrote the reports in 2 min 43 s. The shift view and the shift port reports
now come from the constraints that hold the scan flops' SE pins. No path in
the port reports of either mode at SS, TT or FF is violated. The path from
``scan_en`` to the test enables of the clock gates is timed in the shift
reports, with 3.50 ns of setup slack at SS (into ``g_lane[3].lane.decode.correct_gate``).

Not run
-------

A second timing repair on the ECO's routed result. ``layout.png`` is the
flow's picture of the ECO's final database.
