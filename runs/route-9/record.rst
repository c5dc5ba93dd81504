route-9: make signoff from an empty build folder, every check but the proof against the RTL
============================================================================================

Run route-9 is one ``make signoff`` on a fresh clone of commit e999ccb with
no build folder, started at 03:00 and ended after 168 minutes with exit 2.
While the flow ran, the clone was fast-forwarded to commit d7eb36b; the
commits between change only documents, run records and ``signoff/pending``
(the route-7 rows for slack, clocks and electrical were taken out, so that
a met check is not held open), and no input of the flow. Against run route-7
it has the RTL fixes of design review C8, C9 and C10, the slew repair with
30% margin after global routing and again after the timing repair, the
leaves set after the tree (C11), the ECO without clock-buffer moves, and the
port registers on the stock tree.

Verdicts::

  SIGNOFF FAIL iecc (not signed off): 27 passed; failed: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, record
  SIGNOFF FAIL iecc_eco (not signed off): 28 passed; failed: rtl; not applicable: lock, antenna, rebuilt, levels, record

The own checks passed, each failed on its fault copies, except the port
registers against the specification's 30 ps::

  FAIL port_skew: 1225 registers, 378.4 to 452.4 ps, 39.3 ps from the mean of 413.1 ps (limit 30 ps) in .../eco/6_final_clock_slow.rpt
  FAIL port_skew: 1225 registers, 222.4 to 280.9 ps, 32.2 ps from the mean of 248.7 ps (limit 30 ps) in .../eco/6_final_clock_fast.rpt

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis, floorplan, placement
     - about 8 min
     - 78,998 cells after synthesis
   * - clock tree
     - 4 min 20 s
     - 101 leaves with registers over 40 um split, 25 leaf buffers moved;
       setup -0.1 ps, hold +9.2 ps on placement estimates; west edge port
       registers 36.7 ps from their mean at SS
   * - global routing and repair
     - 15 min
     - 193 slew violations repaired (241 buffers), setup from -29.6 ps to
       met, 486 hold buffers, 5 slew violations after the timing repair
       (2 buffers); setup +0.3 ps and hold +7.8 ps at the end
   * - detailed routing
     - 41 min 43 s, 18.2 GB
     - 0 violations, 0 antenna violations
   * - final report, extracted
     - 5 min
     - setup -13.5 ps at SS (TNS -0.05 ns), hold -3.5 ps at SS and -4.6 ps
       at FF; no slew or capacitance violation on signal pins; no register
       clock pin over 60 ps of slew at SS
   * - timing ECO, repair
     - under 2 min
     - 35 ungated port registers moved to leaves nearer the mean; setup
       repair on 4 endpoints, hold repair on 478; 321 cells new, resized or
       moved
   * - timing ECO, detailed routing
     - two attempts
     - the first stopped on DRT-1231 at
       ``read_tracker.g_fifo[2].data_q[251]/D``; the second, with that net's
       wire removed as well as 4,069 of the access-window check, routed
       clean in 6 passes (15 min)
   * - ECO result, extracted
     - 
     - setup -11.9 ps at SS (TNS -0.13 ns), hold +11.7 ps at SS and +7.0 ps
       at FF (the flow's constraints)
   * - hand-off views, sign-offs and own checks
     - about 45 min
     - as below

Sign-off of the ECO's result
----------------------------

.. list-table::
   :header-rows: 1

   * - item
     - route-7
     - route-9
   * - setup, worst of both modes and three corners
     - -158.2 ps
     - +1.35 ps at SS (``check_cache`` tag into
       ``request_pipeline.cache_lookup_late_select[8]``)
   * - hold, worst
     - -81.0 ps at FF
     - +7.0 ps at FF (scan input in ``error_counter``)
   * - port registers from their mean (sign-off's bar 45.45 ps)
     - 36.4 ps (own check)
     - 36.0 ps at SS, 30.8 ps at TT, 28.3 ps at FF
   * - clock slew at TT
     - 120.8 ps on 12 pins
     - 51.2 ps, no pin over 60 ps
   * - signal slew
     - 40 pins up to 0.71 ns
     - met
   * - IR drop, VDD and VSS at TT
     - 1.03%
     - 0.96% (6.7 mV) and 1.13% (7.9 mV)
   * - power at TT
     - 70.4 mW
     - 70.1 mW
   * - gate-level bench on the routed netlist
     - 24 of 24
     - every run from every start
   * - mutants
     - 96.7%, 95.0% in control logic
     - 96.7% (29 of 30), 90.0% in control logic (18 of 20)
   * - proof against the RTL
     - passed
     - failed: 1,056 of 21,586 registers' next states differ

The proof against the RTL
-------------------------

The ``rtl`` check failed on both configurations::

  fail registers: 1056 of 21586 registers' next states differ from the RTL: check_cache.apply_mode[0], check_cache.apply_mode[2], check_cache.apply_valid, check_cache.entry_hold[0], check_cache.entry_hold[1] and 1051 more
  note: 31 registers of the RTL have no partner: check_cache.apply_entry[1], check_cache.apply_entry[0], check_cache.order_tail[2], check_cache.order_tail[1], check_cache.order_tail[0] and 26 more
  note: 39 registers of the final netlist have no partner: check_cache.apply_entry[0], check_cache.apply_entry[1], check_cache.apply_entry[2], check_cache.apply_mode[3], check_cache.apply_mode[4] and 34 more

Of its 1,397 listed points, 218 differ, 70 have a register on one side
only, 271 are undecided and 838 are unmatched, almost all in the check
cache's update entries (``g_entry``, ``entry_seq``, ``entry_older``,
``entry_id``, ``entry_enable``) and in the request pipeline's queue and
head registers. The 70 registers on one side only are aliases of one
net under two names: the RTL side takes the top level's wire
(``cache_lookup_late_select[0]`` to ``[15]``, ``cache_hold_entry``,
``check_cache.copy_check_entry``) and the netlist the submodule's
(``request_pipeline.cache_lookup_late_select``,
``request_pipeline.cache_hold_entry``, ``copy_engine.copy_check_entry``).
Run route-7's proof, with the same netlist names and the same version of
the command (1.6d), paired them and passed all seven items; here the
``registers`` item fails, and the unmatched and differing registers lie
behind the unpaired ones. Since
route-7 the RTL changed in the check cache (commits 8021e4a and 0279e21)
and in the request pipeline (commit 6d21aea). The equivalence check of the
synthesized and final netlists and the gate-level bench passed. The cause is
not found; the RTL of this run is unchanged at the end of the session.

Mutants
-------

Beside the known survivors 12 and 99, survivor 110 (control) holds the late
read's own-pin rule of design review C7 at 0
(``rtl/iecc_check_cache.sv:276``). The bench run ``copy_writebacks`` with
seed 9, which hung on the RTL without the rule, no longer reaches that case
on the RTL with the fixes of C8 and C9. It needs a directed case.

Layout
------

.. image:: layout.png

Hand-off reports
----------------

After the run, ``make handoff-reports HANDOFF_RUN=route-9`` on the same
build folder wrote the port-group reports of both modes at SS, TT and FF and
the drop report and map. It first refused the database, because it compared
the absolute path with the relative one under which sign-off records the
digest; commit b28cc05 compares the relative path, and with a report whose
digest was altered the target still stops. The drop report gives 6.69 mV on
``VDD`` and 7.88 mV on ``VSS``, as sign-off's ir check.
