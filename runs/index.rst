Runs
====

Each row is one flow run that decided something. The record
`check-lines <check-lines/record.rst>`__ compares the two accepted check-cache sizes. Slacks are at the slow
corner in the ``func`` mode with placement parasitics and ideal clocks unless
the record says otherwise. Overflow is the global router's on M2 to M7. The
records `ir-1 <ir-1/record.rst>`__ and `ir-2 <ir-2/record.rst>`__ estimate the
static drop of the supply grid fed at the die edges. The route runs give the
flow's own figures at the last stage reached, with propagated clocks, both
corners and the flow's constraints, as their records say.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - place-1
     - detailed placement
     - -748.5
     - -1,235.5
     - +10.5
     - 0
     - not routed
     - 14,955
     - `place-1 <place-1/record.rst>`__
   * - place-2
     - detailed placement
     - -348.2
     - -241.7
     - +10.5
     - 0
     - not routed
     - 15,425
     - `place-2 <place-2/record.rst>`__
   * - place-3
     - detailed placement
     - -238.3
     - -17.1
     - +10.5
     - 0
     - not routed
     - 13,294
     - `place-3 <place-3/record.rst>`__
   * - place-4
     - detailed placement
     - -118.5
     - -3.9
     - +10.5
     - 0
     - not routed
     - 13,493
     - `place-4 <place-4/record.rst>`__
   * - place-5
     - detailed placement
     - -4.0
     - -0.004
     - +10.5
     - 0
     - not routed
     - 13,387
     - `place-5 <place-5/record.rst>`__
   * - place-6
     - detailed placement
     - -17.9
     - -0.024
     - +10.5
     - 0
     - not routed
     - 13,392
     - `place-6 <place-6/record.rst>`__
   * - place-7
     - detailed placement
     - -27.6
     - -1.308
     - +10.5
     - 0
     - not routed
     - 13,385
     - `place-7 <place-7/record.rst>`__
   * - place-8
     - detailed placement
     - +43.6
     - 0
     - +10.5
     - 0
     - not routed
     - 13,380
     - `place-8 <place-8/record.rst>`__
   * - route-1
     - global routing
     - -571.3
     - -576.8
     - -101.5
     - 0
     - not routed
     - 17,857
     - `route-1 <route-1/record.rst>`__
   * - route-2
     - clock tree
     - -198.8
     - -82.7
     - -101.4
     - not routed
     - not routed
     - not measured
     - `route-2 <route-2/record.rst>`__
   * - route-3
     - GDS
     - -49.0
     - -2.0
     - -36.9
     - 0
     - 0 (router)
     - 14,886 (after the tree)
     - `route-3 <route-3/record.rst>`__
   * - route-4
     - GDS
     - -59.5
     - -1.6
     - -16.6
     - 0
     - 0 (router), DRC check of sign-off passed
     - 14,890
     - `route-4 <route-4/record.rst>`__
   * - eco-1
     - ECO repair on route-4; detailed routing stopped in its first pass
     - -11.2 (repair's own estimate, not routed)
     - not measured
     - +10 (repair's own estimate)
     - 0
     - not routed
     - not measured
     - `eco-1 <eco-1/record.rst>`__
   * - route-5
     - GDS, whole sign-off
     - -92.3 (flow constraints); -43.6 at sign-off
     - -4.0 (flow constraints); -0.69 at sign-off
     - +10.5 (flow); -7.1 at sign-off, FF
     - 0
     - 0 (router), DRC check of sign-off passed
     - 15,003
     - `route-5 <route-5/record.rst>`__
   * - eco-2
     - ECO repair on route-5; detailed routing keeping the other wires, stopped after its first pass
     - -15.1 (repair's own estimate, not routed)
     - not measured
     - +10.0 (repair's own estimate)
     - 0
     - 42,445 after the first pass (router)
     - not measured
     - `eco-2 <eco-2/record.rst>`__
   * - route-6
     - GDS, whole sign-off, from an empty build folder
     - +7.4 (flow constraints); +6.9 at sign-off
     - 0 (flow constraints); 0 at sign-off
     - -1.7 (flow, FF); -1.65 at sign-off, FF, one endpoint
     - 0
     - 0 (router), DRC check of sign-off passed
     - 15,186
     - `route-6 <route-6/record.rst>`__
   * - eco-3
     - timing ECO on route-6, routed to GDS, not signed off
     - -122.2 (flow constraints, extracted)
     - -0.59 (flow constraints, extracted)
     - +7.2 (flow constraints, FF)
     - 0
     - 0 (router)
     - not measured
     - `eco-3 <eco-3/record.rst>`__
   * - eco-4
     - timing ECO on route-6 without slew margin, routed to GDS, ECO's own sign-off
     - +4.2 (flow constraints, extracted); +7.0 at sign-off
     - 0 (flow constraints); 0 at sign-off
     - +8.1 (flow constraints, FF); +8.1 at sign-off, FF
     - 0
     - 0 (router), DRC check of sign-off passed
     - 15,210
     - `eco-4 <eco-4/record.rst>`__
   * - trunk-1
     - global route on route-6's placement, with the port registers' own clock
     - -24.9 (flow constraints, global-route parasitics)
     - -0.45
     - +6.4 (FF)
     - 0
     - not routed
     - not measured
     - `trunk-1 <trunk-1/record.rst>`__
   * - route-7
     - GDS and timing ECO, both sign-offs, from an empty build folder; the ECO's routing stopped on DRT-1231 and was resumed by hand
     - -68.4 (flow, before the ECO); -158.2 at sign-off on the ECO's result
     - -0.37 (flow); -7.98 at sign-off
     - +17.1 (flow, SS); -81.0 at sign-off, FF
     - 0
     - 0 (router), DRC check of sign-off passed
     - 15,258
     - `route-7 <route-7/record.rst>`__
   * - route-8
     - GDS from an empty build folder with the port registers' own clock; the ECO stopped on RSZ-0074
     - -7.0 (flow, global route); -177.5 (flow, extracted)
     - -0.07 (global route); -59.7 (extracted)
     - +9.4 (global route); -133.5 (extracted, SS)
     - 0
     - 0 (router)
     - not measured
     - `route-8 <route-8/record.rst>`__
   * - route-9
     - GDS, timing ECO, both sign-offs and own checks from an empty build folder; sign-off fails only the proof against the RTL
     - -13.5 (flow, before the ECO); -11.9 (flow, after the ECO); +1.35 at sign-off
     - -0.05 (flow); 0 at sign-off
     - +7.0 at sign-off, FF
     - 0
     - 0 (router), DRC check of sign-off passed
     - 15,234
     - `route-9 <route-9/record.rst>`__
   * - route-10
     - timing ECO's detailed routing from an empty build folder, ended in its first retry round; no sign-off
     - -4.26 (flow, global route); -19.75 (flow, before the ECO)
     - -0.01 (global route); -0.05 (before the ECO)
     - +2.27 (global route); -4.4 (before the ECO, FF)
     - 0
     - 3 (router, before the ECO); 1 (ECO's router)
     - 16,642 (synthesis)
     - `route-10 <route-10/record.rst>`__
   * - route-11
     - make signoff to both sign-offs (restarted in the ECO's routing); SIGNOFF FAIL on slack and clocks
     - -7.16 (sign-off, ECO's result)
     - -0.02 (sign-off)
     - -10.2 (sign-off, FF)
     - 0
     - 0 (ECO's router; 3 in the flow's routing)
     - 15,261 (routed)
     - `route-11 <route-11/record.rst>`__
   * - route-12
     - make signoff from an empty build folder, run to its end; the release run of 1.0; SIGNOFF FAIL on slack and clocks
     - -4.89 (sign-off, ECO's result)
     - -0.01 (sign-off)
     - +8.2 (sign-off, FF)
     - 0
     - 0 (ECO's router, third attempt; 3 in the flow's routing)
     - 15,261 (routed)
     - `route-12 <route-12/record.rst>`__
   * - route-13
     - make signoff from an empty build folder, stopped at hand-in in the ECO's second routing attempt; no sign-off
     - -19.75 (flow's final report, before the ECO)
     - -0.05 (flow's final report)
     - -4.40 (flow's final report, FF)
     - 0
     - 1 (ECO's router, first attempt; 3 in the flow's routing)
     - not read
     - `route-13 <route-13/record.rst>`__
   * - route-14
     - make signoff of the mended RTL (commit 80ffae5) from an empty build folder, stopped at hand-in after the flow's final report and continued in the same build folder to its end; SIGNOFF FAIL on slack and clocks
     - -20.23 (sign-off, ECO's result)
     - -0.30 (sign-off)
     - +5.4 (sign-off, FF)
     - 0
     - 0 (ECO's router, second attempt; 1 in the flow's routing)
     - 15,263 (routed)
     - `route-14 <route-14/record.rst>`__
   * - route-15
     - make signoff of commit b1cf8a2 (timing ECO timed on the routed wires) on a copy of route-14's build folder, the flow's stages before the ECO kept; SIGNOFF PASS in both sign-offs, the own port register check failed
     - +10.05 (sign-off, ECO's result)
     - 0 (sign-off)
     - +4.2 (sign-off, FF)
     - 0
     - 0 (ECO's router, second attempt; 1 in the flow's routing)
     - 15,263 (routed)
     - `route-15 <route-15/record.rst>`__
