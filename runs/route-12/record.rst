route-12: one make signoff from an empty build folder, release 1.0
==================================================================

Run route-12 is ``make signoff`` on a fresh clone of commit e939a70 with no
build folder, started at 02:25 and left to run to its end without a stop or
a change by hand. It ran the flow, the timing ECO with its routing
attempts, the hand-off views, both sign-offs with ``--record`` and the own
checks. It is the release run of 1.0 (README).

Verdicts::

  SIGNOFF FAIL iecc (not signed off): 26 passed; failed: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, record
  SIGNOFF FAIL iecc_eco (not signed off): 27 passed; failed: slack, clocks; not applicable: lock, antenna, rebuilt, levels, record
  fail setup/func/SS: -0.004891 ns (at least 0), read_tracker.g_slot[49].copy_q$_DFF_P_/QN to read_tracker.g_line[1].line_gate.gate_part_2/ENA; 5 of 45307 endpoints miss, by 0.01101 ns in all
  fail port_skew/func/SS/clk: 0.046006 ns (at most 0.04545), write_buffer.skid_valid$_SDFFE_PP0P_/CLK at 0.4165, mean 0.3705; 2 of 1225 port registers over

The flow repeated run route-11 exactly: the databases after the clock tree
and after global routing and the final database are the same files, detailed
routing again left the same three violations on M3, and the final report
again read -19.75 ps at SS and -4.40 ps at FF. The timing ECO of commit
679fdb5 moved port registers only onto leaf nets, and hold and clock slew
passed at sign-off. Setup missed by 4.89 ps at SS on five clock-gate
enables, and two port registers stood 46.0 ps from the mean at SS against
sign-off's bar of 45.45 ps.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis, floorplan, placement
     - 8 min
     - as in route-11
   * - clock tree
     - 5 min
     - database identical to route-11's
   * - global routing and repair
     - 17 min
     - database identical to route-11's; no overflow, setup -4.26 ps
   * - detailed routing
     - 71 min, 18.0 GB
     - 3 violations left on M3, the same as in route-10 and route-11
   * - final report, extracted
     - 7 min
     - setup -19.75 ps at SS, hold -4.40 ps at FF; west edge port
       registers 66.8 ps from their mean at SS
   * - timing ECO, repair
     - 2 min
     - 55 port registers moved, each to a leaf net; setup repair on 35
       endpoints (15 cells resized), 20 hold buffers, 573 nets left to the
       router
   * - timing ECO, routing, attempt 1
     - 31 min (30 min routing)
     - 1 violation left: ``net23318`` against a VSS via-stack pad on M3,
       east side of the pad; the attempt ended
   * - timing ECO, routing, attempt 2
     - 33 min
     - obstruction east of the pad; the net took the west side and shorted
       with the pad, 1 violation; the attempt ended
   * - timing ECO, routing, attempt 3
     - 37 min
     - obstructions on both sides; 0 violations, obstructions removed
       before writing
   * - ECO result, extracted
     - 
     - setup -4.89 ps at SS, hold +1.15 ps at FF in the flow's
       constraints; west edge port registers 56.4 ps from their mean at SS
       and 42.3 ps at FF
   * - hand-off views, sign-offs and own checks
     - 1 hour (views 14 min, sign-offs 47 min)
     - as below

The ECO's routing log names each step::

  [INFO FLW-0962] routing obstruction on M3 at (74.2650, 160.9030) - (74.2680, 160.9370) grown by 0.036 um, beside a supply shape ( net:VSS net:net23318)
  [INFO FLW-0962] routing obstruction on M3 at (74.1750, 160.9030) - (74.1780, 160.9370) grown by 0.036 um, beside a supply shape ( net:VSS net:net23318)
  [INFO FLW-0961] wires of 1 kept nets removed and 2 routing obstructions set for violations of an earlier attempt
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0959] 2 routing obstructions of earlier attempts removed

``net23318`` runs from the hold buffer ``hold23319`` at x = 75.1 um to the
scan input of ``read_tracker.g_slot[31].check_q[30]`` at x = 66.3 um and
passes the column of VSS via stacks at x = 74.2 um on M3. The obstruction
of one attempt covers only the side of the pad on which the violation lay,
so the second attempt moved the wire to the other side. This is the first
``make signoff`` in which the ECO's routing ended clean without a hand-fed
report, which closes the ECO's pending row.

Sign-off of the ECO's result
----------------------------

.. list-table::
   :header-rows: 1

   * - item
     - route-11
     - route-12
   * - setup, worst
     - -7.16 ps at SS on 5 endpoints
     - -4.89 ps at SS on 5 endpoints, all clock-gate enables
       (``read_tracker.g_slot[49].copy_q`` into
       ``read_tracker.g_line[1].line_gate``), 11.0 ps in all
   * - hold at SS, TT and FF
     - +12.2, -1.7 and -10.2 ps
     - +19.1, +13.6 and +8.2 ps
   * - port registers from their mean (sign-off's bar 45.45 ps)
     - 60.5, 53.3 and 49.2 ps at SS, TT and FF
     - 46.0, 39.3 and 35.7 ps; 2 of 1,225 over at SS
       (``write_buffer.skid_valid`` the latest, 416.5 ps against a mean
       of 370.5 ps)
   * - clock slew at TT
     - 74.7 ps on 3 pins
     - 51.7 ps
   * - port registers, own check (30 ps)
     - 73.0 ps at SS, 57.5 ps at FF
     - 56.4 ps at SS, 42.3 ps at FF
   * - proof against the RTL
     - passed
     - passed (7 of 7)
   * - routing, DRC, LVS
     - passed
     - passed (DRC on 76 of 378 windows)
   * - IR drop, VDD and VSS at TT
     - 1.11% and 1.82%
     - 1.11% (7.7 mV) and 1.82% (12.8 mV)
   * - power at TT
     - 70.2 mW
     - 70.2 mW
   * - coverage, lines and branches
     - 99.5%, 98.8%
     - 99.5%, 98.8%
   * - mutants, all and control
     - 96.7%, 90.0% (survivors 12, 99, 110)
     - 96.7%, 95.0% (survivors 12, 99)
   * - placed cells, SLVT share
     - 92,684, 4.9%
     - 92,684, 4.9%

The own checks passed on the ECO's netlist and GDS and failed on each of
their fault copies, except the port registers::

  PASS: shapes on M8, M9, V7 and V8 in every cell of .../eco/6_final.gds
  PASS slvt_share: 4580 of 92684 cells, 4.942% (at most 32%, 29658 cells)
  PASS: control outputs known after each reset in .../eco/6_final.v; 0 unknown samples, 0 stimulus failures
  PASS: eight scan chains of .../eco/6_final.v
  FAIL port_skew: 1225 registers, 353.2 to 442.1 ps, 56.4 ps from the mean of 385.7 ps (limit 30 ps) in .../eco/6_final_clock_slow.rpt
  FAIL port_skew: 1225 registers, 215.6 to 274.6 ps, 42.3 ps from the mean of 232.3 ps (limit 30 ps) in .../eco/6_final_clock_fast.rpt

The scan chains hold 3,081 or 3,082 flops each on ``clk`` and 77 on
``reg_clk``.

Remaining misses
----------------

The setup miss is a clock-gate enable of the read tracker. The gate
``read_tracker.g_line[1].line_gate`` hangs on an ungated leaf and is
clocked at 261 ps, while the launching register ``g_slot[49].copy_q`` sits
behind its own gate and two gated buffers and is clocked at 440 ps. The
enable then passes ten cells (an OR tree over the slots, 675 ps) and the
gate's setup time is 54 ps::

     1    2.7818    0.1016    0.1328    0.8348 ^ _106816_/Y (AOI211x1_ASAP7_75t_SL)
                    0.0752    0.0206    1.1121 ^ read_tracker.g_line[1].line_gate.gate_part_2/ENA (ICGx1_ASAP7_75t_L)
                             -0.0540    1.1072   library setup time
                                       -0.0049   slack (VIOLATED)

The ECO's setup repair saw this path at +10.2 ps with its parasitics from
before the ECO, and its routing then rerouted 4,642 nets (573 that the
repair changed and 4,069 kept nets whose wires end outside their pins'
access windows). The flow's extraction of the result reads -4.89 ps, the same
as sign-off. A setup repair on the parasitics after the ECO's routing, or
a later clock for the gate, was not tried.

Two port registers at SS were over sign-off's bar. The ECO did not move
``write_buffer.skid_valid``, because it moves only registers more than 25
ps from the mean in the flow's extraction, and its arrival there was not
read. The spread before the ECO (66.8 ps at SS in the own check) is that
of route-11, since the flow is the same.

Not run
-------

The ECO's three routing attempts took 1 hour 41 minutes, about an hour
more than a clean first attempt. The violation that ended the first
attempt is the one that the flow's own routing leaves, so the first attempt
could take it from the flow's report, and an obstruction over the whole pad
would have saved the second. Neither was tried. The layout picture
``layout.png`` is the flow's own picture of the ECO's final database.
