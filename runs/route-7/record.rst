route-7: make signoff with the timing ECO, from an empty build folder
=======================================================================

Run route-7 is one ``make signoff`` on a fresh clone of commit c2aece0 with
no build folder, the first with the timing ECO, the hand-off views from the
ECO's result and both sign-offs in the target. Its RTL has the late read's
own-pin rule (commit a49e60f) and not the later rules for late writes and
the copy read (commits 8021e4a and 0279e21). Routing ran on 14 threads.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis, floorplan, placement
     - 20:55 to 21:04
     -
   * - clock tree
     - 5 min
     - setup -69.5 ps after the tree's repair (route-6 -39.5 ps), hold
       +7.5 ps; port registers 30.1 ps from their mean at SS on placement
       estimates
   * - global routing and repair
     - 21 min
     - setup -81.6 ps, TNS -0.41 ns, hold -13.6 ps (route-6 -1.0 ps and
       +7.0 ps); overflow 0
   * - detailed routing
     - 53 min, 18.5 GB
     - 0 violations, 0 antenna violations
   * - final report, extracted
     - 12 min
     - setup -68.4 ps at SS on 28 endpoints, TNS -0.37 ns; hold +17.1 ps at
       SS; port registers 50.3 ps from their mean at SS, 37.2 ps at FF
   * - timing ECO, repair
     - 10 min
     - 6 slew buffers, 197 cells resized, 294 hold buffers, one port
       register and 10 leaf buffers moved; setup -21.1 ps in repair's own
       estimate
   * - timing ECO, detailed routing
     - stopped at 23:03
     - DRT-1231 in the fourth pass; ``make signoff`` ended with exit 2

Setup
-----

The worst paths at the final report run from the check cache's tag compare
through the lookup's ready flag to clock-gate enables and queue registers of
the request pipeline, 21 to 23 cells deep::

  -68.4  21  request_pipeline.s1_gate.gate/ENA        from request_pipeline.cache_lookup_select[14]
  -62.2  22  request_pipeline.head_gate.gate/ENA      from request_pipeline.cache_lookup_late_select[11]
  -52.8  23  request_pipeline.q_count[1]/D            from request_pipeline.cache_lookup_late_select[7]
  -27.4  11  read_tracker.g_slot[42].check_q[43]/D     from check_cache.out_purpose[1][1]
  -21.7  22  request_pipeline.q_head[1]/D             from request_pipeline.cache_lookup_late_select[7]

At global routing the same two gates were clocked 143 ps
(``head_gate``) and 184 ps (``s1_gate``) before the registers that launch
their enables, and the data path of the late lookup alone took 782 ps from
the launching clock pin, against 909 ps less 27 ps of uncertainty and 78 ps
of the gate's setup. Route-6 met the same path with +9.7 ps after the flow
and +6.9 ps at sign-off, so these paths have no margin against a new
placement. The RTL change of the run adds one compare to the late side's
victim choice, beside the tag compare and not on the worst path. The paths
need a change of structure (the cycle-1 and cycle-3 lookups, or the clock
gates that they enable) and not more repair, which ran out of moves at
global routing (RSZ-0062).

Timing ECO
----------

The ECO's repair read the extracted parasitics::

  slow corner: setup wns -68.39 tns -365.48, hold wns 0.45 tns 0.00
  fast corner: setup wns 173.17 tns 0.00, hold wns -6.16 tns -30.10
  [INFO FLW-0922] write_buffer.out_valid$_SDFFE_PN0P_ moved from clknet_leaf_228_clk_regs to clknet_leaf_11_clk_regs, 456.0 ps to about 424.0 ps (port mean 405.7 ps)
  [INFO FLW-0944] 499 cells new, resized or moved, wires of 911 nets removed
  [INFO FLW-0945] 1212 signal nets without wires left to detailed routing
  [WARNING RSZ-0062] Unable to repair all setup violations.

Detailed routing then stopped::

  [INFO DRT-0195] Start 4th optimization iteration.
      Completing 10% with 1253 violations.
  [ERROR DRT-1231] Pin read_tracker.g_slot\[14\].check_q\[0\]$_DFF_P_/SI does not have access point

The register was not touched by the ECO, and its neighbours in the row are
the flow's own cells. A kept net has no access points computed for its
pins, and the fourth pass had ripped that scan net up near a violation.
Commit 20b3060 makes the stage run again from the repaired database with
the wires of such pins' nets removed, up to four times.

Resumed ECO
-----------

The stage was resumed by hand in the same build folder: the changed
``flow/eco_route.tcl`` of commit 20b3060 was copied into the clone, the pin
of the first attempt was listed, and a script ran the rest of the ECO
recipe, ``make handoff-views`` and the two sign-offs with the own checks
beside them, as ``make signoff`` would. This part is therefore not from a
clean checkout of one commit. The second attempt removed the wires of that
one net beside the 4,186 of the access-window check and routed clean in
13 passes (22 minutes on 12 threads)::

  39,505  6,204  4,331  1,322  521  285  216  190  93  41  19  18  0

The result is worse than its input. On the extraction of the routed result::

  slow corner: setup wns -158.18 tns -7991.69, hold wns -78.36 tns -181.06
  fast corner: setup wns 171.20 tns 0.00, hold wns -80.95 tns -428.97
  max slew violations 40, max capacitance violations 0

The latest register on ``clk`` moved from 492.1 to 544.0 ps at SS, on gated
leaves of the read tracker's slots (``check_gate``, ``info_gate`` and
``check_clock`` nets), and slews of up to 0.71 ns appeared on signal pins.
Of the 4,186 nets whose wires the access-window check removes, 489 are clock
nets, which detailed routing then routes again from their guides. A probe
in a variant of its own routed the same repaired database again with the
wires of every clock net kept (3,697 nets removed, clean after its passes)
and read nearly the same::

  slow corner: setup wns -148.22 tns -7022.95, hold wns -75.31 tns -170.38
  fast corner: setup wns 171.91 tns 0.00, hold wns -78.05 tns -412.76
  max slew violations 39, max capacitance violations 0

so the rerouted clock nets are not the cause. The cause of the regression
is not found. Run eco-4 removed 4,179 nets the same way and ended with
+4.2 ps of setup and +8.1 ps of hold.

Sign-off
--------

``signoff run signoff/iecc.toml -j 7 --record`` and ``signoff run
signoff/iecc_eco.toml -j 6 --record`` ran side by side on the ECO's
result::

  SIGNOFF FAIL iecc (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, record
  SIGNOFF FAIL iecc_eco (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: lock, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - route-6 (flow)
     - eco-4 (ECO of route-6)
     - route-7 (ECO of route-7)
   * - setup at SS
     - +6.9 ps
     - +7.0 ps
     - -158.2 ps, 228 endpoints
   * - hold at FF
     - -1.65 ps
     - +8.1 ps
     - -81.0 ps, 18 endpoints
   * - clock slew, worst pin
     - 71.5 ps at TT
     - 51.6 ps
     - 120.8 ps at TT, 12 pins
   * - signal slew
     - met
     - met
     - 40 pins up to 0.71 ns at SS
   * - gate-level bench
     - ``copy_writebacks`` hangs
     - ``copy_writebacks`` hangs
     - passes, 24 of 24 runs
   * - west edge port registers (own clock report, SS and FF)
     - 60.7 ps
     - 48.5 and 26.8 ps
     - 36.4 and 23.4 ps
   * - power, IR drop
     - 69.9 mW, 0.97%
     - 69.9 mW
     - 70.4 mW, 1.03% (7.2 mV)
   * - placed cells, SLVT share
     - 92,039, 5.5%
     - 92,039 and 235 added
     - 92,431, 5.7%

The gate-level bench passes for the first time: the late read's own-pin
rule removed the hang of runs route-6 and eco-4, and the routed netlist runs
``copy_writebacks`` with seed 9 from all four starts. Bench (16 of 16 runs),
coverage (99.5% of lines, 98.8% of branches), mutants (96.7%, and 95.0% in
control logic), equivalence, the proof against the RTL, crossings, DRC (on
76 of 378 windows, 0 violations), LVS, routing, grid, IR drop, frozen
(``iecc_eco``) and goals passed.

The own checks ran beside them on the ECO's netlist and GDS and each failed
on its damaged copies. All passed but one: no shapes on M8, M9, V7 or V8;
SLVT 5,296 of 92,431 cells (5.7%); every control output known after each
reset; all eight chains traced and shifted through; the west edge port
registers 23.4 ps from their mean at FF, but 36.4 ps at SS against the
specification's 30 ps::

  FAIL port_skew: 1226 registers, 368.8 to 435.9 ps, 36.4 ps from the mean of 405.2 ps (limit 30 ps)

Not run: ``make handoff-reports``, since the views of a run that misses
timing do not replace those of run route-6.

What follows
------------

- The RTL of this run still has the deadlocks of design review findings C8
  and C9, fixed since in commits 8021e4a and 0279e21.
- The cycle-1 and cycle-3 lookup paths need a change of structure before
  the next run; repair cannot close 60 to 80 ps on 21-cell paths.
- The ECO's regression needs its cause found (the rerouted clock nets are
  ruled out), and the ECO should be judged at its own extraction before it
  replaces the flow's result.
- The port registers' own clock of commit 08fe4b6 (run trunk-1) has not
  been through a full run.
