trunk-1: a clock of their own for the port registers
======================================================

The clock tree and global routing were run again on the placed database of
run route-6, in a flow variant of its own with the flow of commit 66b3632
and the two new scripts ``flow/port_clock_prepare.tcl`` and
``flow/port_clock.tcl``, on three threads. Detailed routing was not run.

Cause
-----

In run route-6 the port registers were spread 31.8 ps from their mean after
the tree and 60.7 ps once routed. The stock tree builder balances gated
against ungated branches coarsely, and the latest port registers
(``write_buffer.out_valid``, ``skid_valid``, ``ready`` and
``read_tracker.in_ready``) sat at the end of its longest branch, fed by one
leaf net from about 55 um away. The earliest sat under a shallow gated
branch, and 20 registers behind ``request_pipeline.s1_gate`` came late
behind a balancing buffer that the builder put ahead of that gate.

Fix
---

Before the tree is built, every port register on ``clk`` (those that the
``sch_``, ``phy_`` and scan ports reach, 1,233 in all) leaves the clock
net: 69 clock gates, resized to ``ICGx4`` so that each drives its 16 to 23
flops without a tree below it, and 120 ungated registers. After the stock
tree, the port clock is built from the clock port: one tap buffer for each
byte-lane group in the 40 um band behind the west edge and for each 15 um
square elsewhere, gates and ungated registers on taps of their own, and a
four-way trunk for each kind with every tap at one depth. Four buffers
ahead of the ungated trunk make up the gate's stage once. Each tap is then
balanced with ``BUFx12`` delay buffers to the mean arrival of the other
registers on the clock, which is the reference of the port budgets::

  [INFO FLW-0916] 1233 port registers on clk; 69 clock gates and 120 registers taken off the clock net
  [INFO FLW-0917] port clock: 30 gate taps, 19 register taps, 42 trunk buffers
  [INFO FLW-0918] port clock: gated taps at 339.5 ps, ungated at 252.4 ps, 4 buffers ahead of the register trunk
  [INFO FLW-0919] port clock round 1: taps from 306.1 to 397.5 ps against 370.0 ps, 60 buffers added
  [INFO FLW-0919] port clock round 2: taps from 360.5 to 397.5 ps against 370.0 ps, 0 buffers added
  [INFO FLW-0920] port clock: port registers at 372.0 ps, other registers at 370.0 ps, 0 buffers ahead of the register tree

(The message numbers are those of the committed scripts; the run printed
them under older numbers.)

Results
-------

Arrivals at the slow corner (SS) and the fast corner (FF) in ps, from the
clock report, on placement estimates after the tree and on global-route
parasitics after global routing. Spread is the largest distance from the
mean.

.. list-table::
   :header-rows: 1

   * - figure
     - route-6, tree
     - trunk-1, tree
     - route-6, global route
     - trunk-1, global route
   * - west edge port registers, SS
     - 32.1
     - 18.3 and 14.5 (scheduler, PHY)
     - 74.3
     - 21.2
   * - west edge port registers, FF
     - 17.5
     - 18.5 and 11.8
     - 60.6
     - 16.7
   * - scan port registers on ``clk``, SS
     - 23.6
     - 8.4
     - 58.3
     - 19.7
   * - port register mean against all on ``clk``, SS
     - 385.5, 388.2
     - 372.0, 373.8
     - 398.0, 401.1
     - 385.3, 386.9
   * - worst setup, SS
     - -39.5
     - +3.9
     - -1.0
     - -24.9
   * - worst hold, SS and FF
     - +16.7, +8.1
     - +18.1, +4.7
     - +20.2, +7.0
     - +12.8, +6.4
   * - hold buffers
     - 5,478
     - 5,889
     - +768
     - +11
   * - overflow
     -
     -
     - 0
     - 0

At global route all port registers moved about 13 ps later, as the whole
tree did. The spread grew where a tap hangs on a long trunk net: the four
registers named above (now under two taps fed by an 86 um net) by 35 ps,
and one gate tap under a 140 um net by 29 ps. No port register's clock path
gained or changed a cell between the tree and global routing. A buffer
partway along each trunk branch over about 40 um, or a rebalance of the taps
on global-route parasitics, would hold that growth; neither has been run.

Still open
----------

- Setup at global route missed by 24.9 ps (TNS -446.8 ps) on 41 endpoints,
  40 of them clock-gate enables in ``read_tracker.g_slot[*].info_gate``,
  whose gates are clocked early (234.8 ps). Route-6 ended global routing at
  -1.0 ps. The cause was not established.
- One ``BUFx12`` adds about 22 ps, so a tap can miss its target by about
  11 ps. Finer cells were not tried.
- Balancing is done at SS only, and the port registers sit 4.5 ps after the
  tree's mean at FF.
- Not run: detailed routing, extraction and sign-off. The routed figures
  decide, since route-6 moved from 31.8 ps after the tree to 60.7 ps once
  routed.
