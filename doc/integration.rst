Integration notes
=================

``iecc`` is placed four times in the SoC, once for each memory controller.
Its west edge abuts the controller's scheduler and PHY-side port in byte-lane
order, the register port enters on the north edge, and ``clk``, ``rst_n`` and
scan enter at the middle of the east edge. The SoC must provide both clocks,
a core reset that also resets the scheduler and the PHY-side port, and both
supply rails at the contacts listed below.

Supply
------

The block has one supply domain with the rails ``VDD`` (0.7 V at the typical
corner) and ``VSS``. Its grid ends on M7, the top layer of the stack, so no
metal can reach a strap from above. The SoC can join the grid only where a
strap ends on the die edge, and each such end is a supply pin of the block.
The block has no other supply pins.

.. list-table::
   :header-rows: 1
   :widths: 22 10 48 20

   * - edge
     - layer
     - contacts
     - contacts per rail
   * - north, y = 267.300 um
     - M7
     - upper ends of the vertical straps
     - 74
   * - south, y = 0
     - M7
     - lower ends of the vertical straps
     - 74
   * - west, x = 0
     - M6
     - west ends of the horizontal straps, between the byte-lane pins
     - 148
   * - east, x = 134.730 um
     - M6
     - east ends of the horizontal straps
     - 148

Every strap is 0.544 um wide, and the ``VDD`` and ``VSS`` straps run in
pairs. The centres are as follows, for k counting from 0.

.. list-table::
   :header-rows: 1

   * - layer
     - ``VDD`` centres
     - ``VSS`` centres
     - k
   * - M7
     - x = 1.936 + 1.792 k um
     - x = 2.576 + 1.792 k um
     - 0 to 73
   * - M6
     - y = 2.064 + 1.792 k um
     - y = 2.704 + 1.792 k um
     - 0 to 147

The SoC continues each M7 strap across the north and south edges, and each
M6 strap across the west and east edges, at the strap's own width and
centre. Every contact must be joined, because the block's analysis holds
each one at the rail's nominal voltage. Nothing of the SoC may be drawn over
the block on any layer. The power sources of the sign-off configuration list
every contact, generated from the supply pins of the database.

The west edge abuts the controller's scheduler and PHY-side port, so that
neighbour brings both rails in on M6 at all 148 pairs of west contacts. The
block's M6 signal pins on that edge lie only on the tracks between the pairs,
with centres from y = 3.152 + 1.792 k um to y = 3.408 + 1.792 k um. The
neighbour keeps its M6 signal wires at the boundary on those tracks and its
M6 supply wires on the contacts. The rest of the west-edge pins are on M4,
which carries no supply. Without the west contacts the drop is more than
twice the limit (run ir-1).

The static drop limit is 3% of 0.7 V, 21 mV per rail at the typical corner.
It is counted from these contacts to the pins of the cells and macros inside
the block. The drop in the SoC's grid up to the contacts adds to it and
belongs to the SoC's own budget. Each rail carries about 197 mA, from an
estimated 138 mW at the typical corner with the SRAMs at 2.0 mW for a 64x256
or 256x64 macro and 0.4 mW for a 64x28 macro on top of their Liberty power
(run ir-2).

With all four edges fed, the block's own drop is estimated at 17.6 mV on
``VDD`` and 17.7 mV on ``VSS`` (run ir-2). The figure rests on estimated
power before the clock tree and on typical-only SRAM views, and the
sign-off ir check has not yet been run on a routed database.

Hand-off views
--------------

``make handoff`` writes the views of the routed database into
``build/handoff`` before sign-off. ``make handoff-reports HANDOFF_RUN=RUN``
adds the reports once ``make signoff`` and the own checks have run on the
same database. It stops when a report cannot be made: an input is missing,
the routed database or GDS differs from the files whose digests sign-off
recorded, or the layer check is older than the GDS or did not pass. Every
file below comes from the routed database of run RUN.

.. list-table::
   :header-rows: 1
   :widths: 26 44 14 16

   * - file
     - contents
     - mode, corner
     - made by
   * - ``iecc.gds``
     - routed layout on M1 to M7; the three SRAM masters are empty cells
     - all
     - ``make handoff``, run RUN
   * - ``check_gds_layers.log``
     - the layer check of that GDS, with zero shapes on M8, M9, V7 and V8
     - all
     - ``make check-gds-layers``, run RUN
   * - ``iecc.lef``
     - abstract with the signal pins in the pin order, ``VDD`` and ``VSS``
       at every strap end listed under Supply, and an obstruction over the
       whole die on M1 to M7
     - all
     - ``make handoff``, run RUN
   * - ``iecc_slow.lib``, ``iecc_fast.lib``
     - timing model of the block, each written in a session of its own
     - ``func``, SS and FF
     - ``make handoff``, run RUN
   * - ``iecc.v``
     - netlist of the routed database, without fill and tap cells
     - all
     - ``make handoff``, run RUN
   * - ``iecc.spef``
     - parasitics extracted by the flow, with which the Liberty views were
       written
     - all
     - ``make handoff``, run RUN
   * - ``iecc_SS.spef``, ``iecc_TT.spef``, ``iecc_FF.spef``
     - parasitics extracted by sign-off for the corner
     - SS, TT, FF
     - ``make signoff``, run RUN
   * - ``iecc_func.sdc``, ``iecc_shift.sdc``
     - constraints of the mode as the timer holds them after the clock tree,
       with the port delays counted from the mean clock arrival
     - ``func``, ``shift``
     - ``make handoff``, run RUN
   * - ``timing/MODE_CORNER_setup.rpt``, ``timing/MODE_CORNER_hold.rpt``
     - sign-off's worst setup and hold paths
     - ``func`` and ``shift`` at SS, TT and FF
     - ``make signoff``, run RUN
   * - ``timing/ports_MODE_CORNER.rpt``
     - worst setup and hold path into and out of each port group
       (scheduler, PHY-side port, register port, scan)
     - ``func`` and ``shift`` at SS, TT and FF
     - ``make handoff-reports``, run RUN
   * - ``ir/ir_drop.rpt``
     - worst static drop of each rail and the instances with the largest
       drop, in mV and in percent of 0.7 V
     - TT
     - ``make handoff-reports``, run RUN
   * - ``ir/ir_drop.png``
     - worst drop of each rail in 2 um bins over the die, with a colour
       scale in mV
     - TT
     - ``make handoff-reports``, run RUN

The kit has one set of extraction rules, so the three sign-off SPEF files
hold the same parasitics. The port reports are made in OpenROAD from the
routed database, the mode's constraints and sign-off's SPEF of the corner,
and print the paths and slacks as the timer computes them. The port budgets
of the specification enter as the external delays of the constraints. These
reports judge nothing, and sign-off's verdict on the same run is in its own
reports and in the run record. They read the platform's Liberty as the flow
does, while sign-off reads its own copy of the sequential cells, so a slack
can differ from sign-off's, and sign-off's figure then holds. In ``func``
the scan inputs are held low, so the scan group has no input paths in that
mode. The drop report and map are drawn from sign-off's node voltages. The
list of instances leaves out fill, tap and row-end cells, which draw no
current. Each SRAM macro is one node at its supply pin, so the macro areas
are blank in the map.
