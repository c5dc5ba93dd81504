route-13: make signoff of the ECO without pin swaps, stopped in the ECO
=======================================================================

Run route-13 is ``make signoff`` on a fresh clone of commit d14e33f with no
build folder, started at 09:05 on a new machine of 15 cores at 2.0 GHz. It
runs the ECO of commits 3f20110 and 48cd595: threshold-voltage swaps keep
their wires, the latest port registers are moved first and those more than
40 ps from the mean look for a leaf up to 60 um away, the setup repair makes
no pin swaps, and the first routing attempt takes its obstructions from the
violations that the flow's own routing left. The run was stopped at
about 14:40, at hand-in, in the second attempt of the ECO's routing. The hand-off views, both sign-offs and the own checks
did not run.

Stages
------

Detailed routing took 2 hours 6 minutes on 14 threads, against 71 minutes
for the same stage of run route-12 on the earlier machine. Each stage of
this machine took about 1.8 times as long, so ``make signoff`` needs about
seven hours here.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis
     - 4 min
     - 
   * - floorplan and placement
     - 12 min
     - 
   * - clock tree
     - 7 min
     - 
   * - global routing and repair
     - 28 min
     - no overflow
   * - detailed routing
     - 2 h 6 min, 18.5 GB
     - 3 violations left on M3, at the same places as in route-12
   * - final report, extracted
     - 11 min
     - setup -19.75 ps at SS, hold -4.40 ps at FF, the figures of route-11
       and route-12
   * - timing ECO, repair
     - 3 min
     - 86 port registers moved, each to a leaf net; setup repair on 35
       endpoints (22 cells resized, 20 of them to another threshold
       voltage only, no pin swap), 15 hold buffers, 616 nets left to the
       router
   * - timing ECO, routing, attempt 1
     - 1 h 49 min, 30 iterations
     - 1 violation left: ``net13201`` against a VSS shape on M4, beside
       the VDD pad on M3 that the attempt obstructed; the attempt ended
   * - timing ECO, routing, attempt 2
     - started at 14:23
     - obstructions on M3 at both pads and on M4 at the new violation;
       stopped at hand-in

The flow's figures, the three violations of its routing and the ECO's
repair are the same as those of a test of the same ECO on route-12's
database, so the flow again repeated route-12 as far as these figures show.
The databases of route-12 are gone with the earlier machine and could not be
compared file by file. Their SHA-1 sums in this run, for the next one::

  620bf9525853a1101eee98c49a048ae03f2cdb7a  base/4_cts.odb
  f0e9dd59703603bd0cfc65cdf565c1b9875c21ce  base/5_1_grt.odb
  ad4989d3c16c5257ea091e847e6501ba9fa09225  base/6_final.odb

The ECO's log names its steps::

  [INFO RSZ-0051] Resized 22 instances: 2 up, 0 up match, 0 down, 20 VT
  [INFO RSZ-0032] Inserted 15 hold buffers.
  [INFO FLW-0944] 257 cells new, resized or moved, wires of 0 nets removed
  [INFO FLW-0945] 616 signal nets without wires left to detailed routing
  [INFO FLW-0962] routing obstruction on M3 at (74.175, 160.903) - (74.268, 160.937) grown by 0.036 um, over the supply shapes beside (net:VSS net:net23318)
  [INFO FLW-0962] routing obstruction on M3 at (78.015, 162.793) - (78.120, 162.827) grown by 0.036 um, over the supply shapes beside (net:net13201 net:VDD)
  [INFO FLW-0961] wires of 4 kept nets removed and 2 routing obstructions set for earlier violations

The setup repair took the worst setup slack from -19.75 ps to +10.24 ps
in its own timing, with the wires of the flow's routing::

  final |       0 |      22 |        0 |      0 |     0 |    +0.0% |   10.241 |    -8556.4 |        0.0 |      0 | request_pipeline.cache_lookup_select\[12\]$_SDFFCE_PN0P_/D

Among the moved registers are the two that were over sign-off's bar in
route-12, ``write_buffer.skid_valid`` and ``write_buffer.out_valid``, both
to leaf 10 (441.8 ps to about 379.3 ps, against a mean of 387.4 ps on the
late arrivals).

The ECO's routing
-----------------

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
   * - 0
     - 32,218
   * - 1 to 3
     - 4,169, 2,775, 601
   * - 4 to 7
     - 235, 113, 102, 92
   * - 8 to 12 (guides tiles)
     - 96, 89, 70, 69, 69
   * - 13 (stubborn tiles)
     - 20
   * - 14 to 16
     - 5, 5, 4
   * - 17 to 30
     - down to 1

Each of iterations 8 to 12 took 6 to 8 minutes with one core busy (cpu time
equal to elapsed time), where the first passes used all 11 threads. The
report after iteration 10 holds 70 violations, all but six of them inside
a window of 72 to 81 um by 158 to 164 um, among the clock gates of the read
tracker's slots and beside the two pads that the first attempt obstructs.
Most are shorts and corner spacing between signal nets and the gated clock
nets of the slots (``clknet_1_1__leaf_read_tracker.g_slot[28]`` and others),
three lie against the obstructions themselves, and ``net16307`` alone
takes part in twelve. That window is where the flow's own routing left its
three violations. In route-12, whose ECO moved 55 registers and swapped no
threshold voltage in place, the first attempt ended with one violation in
the same window.

The last violation of attempt 1::

  violation type: Short
  	srcs: net:net13201 net:VSS
  	bbox = (78.2000, 163.0680) - (78.3040, 163.0800) on Layer M4

``net13201`` is the net that the flow's routing left against a VDD pad on
M3 at (78.1, 162.8). The obstruction over that pad moved its wire up to
M4, where it shorted with a VSS shape 0.25 um away, which is the pattern of
route-12's second attempt one layer higher. The first attempt thus spent
1 hour 49 minutes, against about 30 minutes in a test of commit 3f20110
on route-12's database, in the one window of the block that the flow's own
routing cannot close either. Two things remain untried: an obstruction that
takes the net of a supply violation off every layer between M2 and M4 at
that pad, and placement that relieves the read tracker's clock-gate window
before the flow's routing, which would change every stage after placement.

Not run
-------

The hand-off views, ``signoff run`` of the design and of the ECO, and the
own checks did not run, because the run was stopped at hand-in. The layout
picture ``layout.png`` is the flow's own picture of its routed database
(``final_routing``), before the ECO.
