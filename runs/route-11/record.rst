route-11: make signoff with the RTL's state encoding, to both sign-offs
=======================================================================

Run route-11 is ``make signoff`` on a fresh clone of commit 5e69aa7 with no
build folder, started at 20:37. Its flow repeats run route-10 exactly, with
the same figures at every stage and the same three router violations on M3.
The timing ECO's routing again kept the violation between ``net23318`` and
a VSS via-stack pad on M3, through the first pass and both retry rounds of
the session, although each round had set a routing obstruction on it. The
router keeps its design between calls in one session and did not see those
obstructions. The run was stopped in the second round, the clone was
fast-forwarded to commit 9a2710f, in which an attempt that ends on a
violation against a supply shape hands its report to the next attempt, and
``make signoff`` was started again at 23:12 in the same build folder. The
flow's stages were kept, since their inputs had not changed.

The second invocation was not the committed recipe alone. To save the 40
minutes of repeating the first attempt, whose inputs and result are the
same at a fixed thread count, the recipe's removal of an earlier report was
taken out in the clone, and the first pass's report of the stopped session
was put in its place. The ECO's first attempt of the second invocation is
therefore the committed recipe's second attempt. It ended with zero
violations and sign-off read its result.

Verdicts::

  SIGNOFF FAIL iecc (not signed off): 26 passed; failed: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, record
  SIGNOFF FAIL iecc_eco (not signed off): 27 passed; failed: slack, clocks; not applicable: lock, antenna, rebuilt, levels, record

The proof against the RTL (``rtl``) passed on the routed netlist (7 of 7
items), which closes design review C12. The own checks passed, each failing
on its fault copies, except the port registers against the specification's
30 ps::

  FAIL port_skew: 1225 registers, 352.9 to 458.0 ps, 73.0 ps from the mean of 385.0 ps (limit 30 ps) in .../eco/6_final_clock_slow.rpt
  FAIL port_skew: 1225 registers, 215.4 to 289.5 ps, 57.5 ps from the mean of 232.0 ps (limit 30 ps) in .../eco/6_final_clock_fast.rpt

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis, floorplan, placement
     - 12 min
     - 78,860 cells after synthesis in sign-off's count
   * - clock tree
     - 4 min 10 s
     - setup met, hold +9.6 ps on placement estimates
   * - global routing and repair
     - 13 min 16 s
     - no overflow, setup -4.26 ps (TNS -7.26 ps), hold +2.27 ps
   * - detailed routing
     - 58 min 12 s, 18.5 GB
     - 3 violations left on M3 (as in route-10)
   * - final report, extracted
     - 5 min 45 s
     - setup -19.75 ps at SS, hold -4.40 ps at FF; west edge port
       registers 66.8 ps from their mean at SS
   * - timing ECO, repair
     - 2 min
     - 73 port registers moved to other clock nets, setup repair on 35
       endpoints (15 cells resized), 17 hold buffers, 583 nets left to the
       router
   * - timing ECO, routing, first session
     - 30 min first pass, 12 min first round, stopped in the second
     - 1 violation (net23318 against VSS on M3) after the pass and after
       each round
   * - timing ECO, routing, next attempt
     - 5 min pin access, 25 min 21 s routing
     - the wire of net23318 removed and one obstruction set before the
       first pass; 0 violations, obstruction removed before writing
   * - ECO result, extracted
     - 
     - setup -7.16 ps at SS, hold -14.75 ps at FF (scan input of
       ``check_cache.job_victim[2][21]``), the flow's constraints
   * - hand-off views, sign-offs and own checks
     - about 50 min
     - as below

The three violations of the flow's routing all lie within 4 um of each
other, next to the VSS and VDD via stacks at x = 74.2 um, around y = 161 um.
``net23318`` runs from hold buffer ``hold23319`` to the scan input of
``read_tracker.g_slot[31].check_q[30]``::

  [INFO FLW-0962] routing obstruction on M3 at (74.2650, 160.9030) - (74.2680, 160.9370) grown by 0.036 um, beside a supply shape ( net:VSS net:net23318)
  [INFO FLW-0961] wires of 1 kept nets removed and 1 routing obstructions set for violations of an earlier attempt
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0959] 1 routing obstructions of earlier attempts removed

Sign-off of the ECO's result
----------------------------

.. list-table::
   :header-rows: 1

   * - item
     - route-9
     - route-11
   * - setup, worst
     - +1.35 ps at SS
     - -7.16 ps at SS on 5 endpoints, all clock-gate enables
       (``read_tracker.g_slot[49].copy_q`` into
       ``read_tracker.g_line[1].line_gate``)
   * - hold, worst
     - +7.0 ps at FF
     - -10.2 ps at FF on 33 endpoints
       (``copy_engine.queue_row[2][4]`` into ``queue_row[1][4]``), -1.7 ps
       at TT on 1
   * - port registers from their mean (sign-off's bar 45.45 ps)
     - 36.0 ps at SS
     - 60.5 ps at SS, 53.3 ps at TT, 49.2 ps at FF, 2 of 1,225 over
       (``write_buffer.skid_valid`` the latest)
   * - clock slew at TT
     - 51.2 ps
     - 74.7 ps on 3 pins (``command_arbiter.skid_addr[8]``)
   * - proof against the RTL
     - failed
     - passed
   * - routing, DRC, LVS, antennas
     - passed
     - passed (DRC on 76 of 378 windows)
   * - IR drop, VDD and VSS at TT
     - 0.96% and 1.13%
     - 1.11% (7.7 mV) and 1.82% (12.8 mV)
   * - power at TT
     - 70.1 mW
     - 70.2 mW
   * - coverage, lines and branches
     - 99.5%, 98.8%
     - 99.5%, 98.8%
   * - mutants, all and control
     - 96.7%, 90.0%
     - 96.7%, 90.0% (survivors 12, 99, 110)
   * - placed cells, SLVT share
     - 92,116, 5.5%
     - 92,684, 4.9%

Cause of the clock and hold misses
----------------------------------

The ECO moved 73 late port registers, 21 of them to nets of the register
tree's trunk (``clknet_5_*``), because its list of target nets held every
net below ``clk`` through buffers. The register with the worst clock slew,
``command_arbiter.skid_addr[8]``, was moved to ``clknet_5_26_0_clk_regs``.
The worst hold path at FF is captured below ``clkbuf_5_25_0_clk_regs``,
which had gained three moved registers and drives 35.1 fF, and its leaf
``clkbuf_leaf_61_clk_regs`` then takes 70.1 ps::

     13   35.1077    0.0113    0.0235    0.2412 ^ clkbuf_5_25_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
     12    9.4832    0.0142    0.0701    0.3113 ^ clkbuf_leaf_61_clk_regs/Y (BUFx12_ASAP7_75t_L)
                                       -0.0102   slack (VIOLATED)

The fix (commit 679fdb5) takes only nets that feed no buffer as targets.
On this run's routed database the repair then makes 55 moves, every one to
a leaf, and leaves 573 nets to the router. Its routing and sign-off were not
run. The spread of the port registers before the ECO (66.8 ps at SS, 36.7
ps in route-9) comes from the tree of the new netlist, and its cause was not
measured.

Not run
-------

``make handoff-reports`` for this run, and the hand-off views were not
compared with those of route-9. The mutant 110 test of commit 809c889 came
after this run and is not in its sign-off. The layout picture
``layout.png`` is the flow's own picture of the ECO's final database.
