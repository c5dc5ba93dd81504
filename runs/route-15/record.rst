route-15: timing ECO timed on the routed wires
==============================================

Run route-15 is ``make signoff`` of commit b1cf8a2, which changes only the
timing ECO: its setup repair before routing keeps to threshold-voltage
swaps and upsizing, a repair by threshold-voltage swaps follows on the
extraction of the ECO's routed result, and the port register moves are
planned in a session of their own that estimates each leaf's clock slew.
The RTL, the constraints and every flow stage up to the routed database are
those of commit 80ffae5 and run route-14. The run used a copy of run
route-14's build folder, so the flow's stages up to detailed routing were
kept, since the content of their inputs had not changed. The flow's final
report was made again, and the ECO, the hand-off views, both sign-offs with
``--record`` and the own checks ran from it. ``make handoff-reports
``make handoff-reports HANDOFF_RUN=route-15`` passed its input checks and
wrote the reports in about 30 minutes. No path in the port reports of
either mode at SS, TT or FF is violated, and the path from ``scan_en`` to
the test enables of the clock gates met setup at SS with 3.50 ns of slack
(into ``g_lane[3].lane.decode.correct_gate``)._RUN=route-15`` followed.

Verdicts::

  SIGNOFF PASS iecc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS iecc_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
  pass setup/func/SS: 0.010052 ns (at least 0), request_pipeline.cache_lookup_late_select[4]$_SDFFE_PN0P_/QN to request_pipeline.head_burst[0]$_SDFFE_PN0P_/D
  pass slew/func/TT: 51.393 ps (at most 60), command_arbiter.skid_addr[12]$_SDFFE_PN0P_/CLK; 0 of 21668 pins over

Cause
-----

In run route-14 the ECO's setup repair copied the AO33 that drives the read
tracker's slot enables and judged the copy at +10.57 ps. The new nets had
no parasitics in the repair's session, and once routed the enables missed
by 20.23 ps, where the routed database before the ECO had them at -3.5 ps.
The repair now uses only threshold-voltage swaps and upsizing, which keep
every net with its pins, so it times each move on the extracted wires.
What routing still takes away is repaired after routing by swaps from LVT
to SLVT on the ECO's own extraction. A swap keeps the cell's footprint and
pins, so every wire stays and the repair is exact.

The clock slew miss of route-14 was traced to the move of
``command_arbiter.skid_addr[25]`` itself, from ``clknet_leaf_89_clk_regs``
to ``clknet_leaf_62_clk_regs``, whose driver lay 57 um away and whose own
sinks all sat within 5 um of it. The moved register had 67.1 ps at SS in
the flow's extraction and 61.12 ps at TT in sign-off. The 100 registers
that route-14 moved had 0.88 to 1.31 times the slew that the placement
estimate gives them, and the two over 60 ps at SS had its two highest
estimates (61.6 and 59.2 ps). The moves are now planned in rounds, and a
round's moves on a leaf are taken back where a moved register estimates
over 50 ps at SS.

Timing ECO
----------

.. list-table::
   :header-rows: 1

   * - step
     - time
     - figures
   * - planning of the port register moves
     - 5 min
     - 98 moves (route-14: 100); 12 taken back, 9 after the first round
       and 3 after the second; moved registers at most 46.5 ps of clock
       slew at SS in the estimate; no register left without a leaf
   * - repair
     - 8 min
     - setup from -47.87 ps on 73 endpoints to +10.57 ps in the repair's
       estimate, 36 cells resized (8 upsized, 28 swapped to SLVT), none
       copied or buffered; 60 hold buffers; 726 nets left to the router
   * - routing, attempt 1
     - 39 min
     - stopped in pin access on ``write_buffer.g_beat[2].data_q[242]``, as
       in route-14 (DRT-1231)
   * - routing, attempt 2
     - 67 min (59 min routing)
     - 32,530 violations after the first pass, 0 after 11 passes
   * - extraction and swaps
     - 6 min
     - setup -0.64 ps at SS before the swaps (route-14 after routing:
       -20.23 ps); one swap,
       ``check_cache.out_purpose[1][0]`` to SDFHx1 SLVT, to +10.05 ps;
       hold unchanged (+4.17 ps at FF, -4.02 ps at SS in the flow's
       constraints); no register clock pin over 60 ps at SS
   * - final report, extracted
     - 14 min
     - setup +10.05 ps at SS; hold -4.02 ps at SS (a scan input path in
       the flow's constraints) and +4.17 ps at FF; west edge port
       registers 52.0 ps from their mean at SS and 40.0 ps at FF
   * - hand-off views, sign-offs and own checks
     - 2 h 14 min (views 12 min)
     - as below

The swap stage's log::

  routed ECO, before the threshold-voltage swaps
  slow corner: setup wns -0.64 tns -0.64, hold wns -4.02 tns -4.02
  fast corner: setup wns 199.25 tns 0.00, hold wns 4.17 tns 0.00
  [INFO FLW-0963] check_cache.out_purpose\[1\]\[0\]$_SDFF_PN0_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, read_tracker.g_slot[52].check_gate.gate_part_1/ENA from -0.64 to 20.19 ps
  routed ECO, after the threshold-voltage swaps
  slow corner: setup wns 10.05 tns 0.00, hold wns -4.02 tns -4.02

Sign-off of the ECO's result
----------------------------

.. list-table::
   :header-rows: 1

   * - item
     - route-14
     - route-15
   * - setup, worst at SS
     - -20.23 ps on 34 endpoints
     - +10.05 ps (+133.3 ps at TT, +191.1 ps at FF)
   * - hold at SS, TT and FF
     - +17.5, +13.3 and +5.4 ps in both modes; +10.8 ps from
       ``scan_in[0]`` at SS
     - +15.3, +11.1 and +4.2 ps in the functional mode; +8.5 ps from
       ``scan_in[0]`` at SS in the shift mode
   * - port registers from their mean (sign-off's bar 45.45 ps)
     - 37.4, 30.8 and 26.5 ps
     - 40.4, 36.5 and 33.2 ps, the latest ``read_tracker.fifo_tail[1]``;
       none over
   * - clock slew at TT
     - 61.12 ps on one pin
     - 51.39 ps, none over 60 ps
   * - port registers, own check (30 ps)
     - 48.8 ps at SS, 32.6 ps at FF
     - 52.0 ps at SS, 40.0 ps at FF
   * - static IR drop at TT
     - VDD 1.03%, VSS 1.01%, 70.2 mW
     - VDD 1.03% (7.21 mV), VSS 1.01% (7.04 mV), 70.2 mW
   * - bench, coverage, mutants
     - 16 of 16 runs; 99.5% of lines, 99.1% of branches; 96.7% and
       95.0% in control logic
     - 16 of 16 runs; 99.5% of lines, 99.1% of branches; 96.7% and
       90.0% in control logic in the design's sign-off (95.0% in the
       ECO's)
   * - Vt mix
     - 4.9% SLVT (4,589 of 92,784 cells)
     - 4.9% SLVT (4,592 of 92,782 cells)

Every check of both sign-offs passed, LVS, DRC (76 of 378 windows, 0
violations), equivalence, the frozen table and the gate-level bench
included. The own checks passed on the ECO's netlist and GDS (layers, Vt
mix, four-state simulation through both resets, trace and shift of all
eight chains), and each failed on its fault copies, except the port
registers against the specification's 30 ps.

The port registers are worse than in route-14 by 3.2 ps at SS and 7.4 ps
at FF in the own check, and by 3.0 to 6.7 ps in sign-off. The slew bound
took back 12 moves, and the latest register, ``read_tracker.fifo_tail[1]``
(436.5 ps at SS against a mean of 384.5 ps), found no leaf whose moved
registers stay under the bound. In route-14 it had been moved 58 um, with
61.0 ps of clock slew at SS.

The mutant run of the design's sign-off left mutant 109 alive, which drops
the reset of ``check_cache.entry_id``, so control logic scored 90.0%
against 95.0% in the ECO's sign-off and in route-14, with the same RTL and
bench. It is listed in ``signoff/pending`` and was not traced.

Hand-off
--------

``make handoff-reports HANDOFF_RUN=route-15`` passed its input checks and
wrote the reports in about 30 minutes. No path in the port reports of
either mode at SS, TT or FF is violated, and the path from ``scan_en`` to
the test enables of the clock gates met setup at SS with 3.50 ns of slack
(into ``g_lane[3].lane.decode.correct_gate``).

Not run
-------

``eco_route.tcl`` already extracts the routed ECO for its own timing report,
and the swap stage extracts the same database again in a session of its own,
which costs about 4 minutes; the two were not merged. ``layout.png`` is the
flow's picture of the ECO's final database.
