route-14: make signoff of the RTL mended at the ports
======================================================

Run route-14 is ``make signoff`` on a fresh clone of commit 80ffae5 with no
build folder, started at 03:52 on a machine of 15 cores at 2.0 GHz. It is
the first layout of the RTL with the mends of design review rows P1 to P6
and of the shift constraints of row P7. The flow's settings, its constraints
for the functional mode and the timing ECO are those of run route-13.
The flow reached the end of detailed routing at 06:42 with one routing
violation left and finished its final report at about 06:58, and the run
was stopped at hand-in in the flow's clock report that follows. The timing
ECO, the hand-off views, both sign-offs and the own
checks did not run, so no sign-off figure of the mended design exists yet.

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

Not run
-------

The flow's clock report, the timing ECO and its routing, the hand-off views,
``signoff run`` of both configurations, the gate-level bench, the
four-state check on the routed netlist, the scan shift simulation, the layer
check, the Vt mix and the port register check. ``layout.png`` is the flow's
picture of the routed database before the ECO. ``make signoff`` in the same
build folder continues from the routed database, because the flow's stages
are rebuilt only when their inputs change.
