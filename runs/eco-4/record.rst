eco-4: the timing ECO without slew margin, and its own sign-off
=================================================================

The timing ECO of commit 25d9ebc was run on the routed database of run
route-6, on a fresh clone whose build folder held only that run's
``6_final.odb``, ``6_final.sdc``, ``6_final.spef``, its synthesized netlist
and the derived platform. The one change from run eco-3 is that slew and
capacitance are repaired without margin on the routed parasitics. The repair
session ran on one thread and detailed routing on 12. The result was then
judged by ``signoff run signoff/iecc_eco.toml -j 10 --record``, the ECO's
own configuration, which shares the design's settings and limits and freezes
ports, logic, pins, pin order and outline against the flow's routed
database, and by the own checks on the ECO's netlist and GDS.

Repair and routing
------------------

::

  slow corner: setup wns 7.40 tns 0.00, hold wns 9.81 tns 0.00
  fast corner: setup wns 188.09 tns 0.00, hold wns -1.65 tns -1.65
  [INFO FLW-0922] read_tracker.in_ready$_DFF_P_ moved from clknet_leaf_16_clk_regs to clknet_leaf_0_clk_regs, 450.6 ps to about 388.1 ps (port mean 389.9 ps)
  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0046] Found 251 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 109 hold buffers.
  [INFO FLW-0944] 237 cells new, resized or moved, wires of 0 nets removed
  [INFO FLW-0945] 481 signal nets without wires left to detailed routing

The slew repair found nothing to do. Four port registers and two leaf
buffers moved as in run eco-3. Detailed routing kept every other wire apart
from the 4,179 nets of the access-window check, and ended clean after 17
passes in 34 minutes, with 18.2 GB at its peak::

  32,470  4,949  3,593  813  335  214  150  93  35  22  18  18  2  2  4  2  0

On the extraction of the routed result::

  slow corner: setup wns 4.17 tns 0.00, hold wns 19.77 tns 0.00
  fast corner: setup wns 188.01 tns 0.00, hold wns 8.06 tns 0.00
  max slew violations 0, max capacitance violations 0

Own clock report of the ECO's result, slow corner, extracted:

.. list-table::
   :header-rows: 1

   * - registers
     - route-6 min / mean / max (ps)
     - eco-4 min / mean / max (ps)
     - eco-4 spread (ps)
   * - scheduler port registers
     - 369.7 / 390.5 / 450.3
     - 368.3 / 389.7 / 437.4
     - 47.7
   * - PHY-side port registers
     - 371.0 / 389.2 / 450.6
     - 369.8 / 388.1 / 414.5
     - 26.4

The latest scheduler-side port register is still 48.5 ps after the mean of
all port registers, against the repair's estimate of about 388 ps for each
moved register, so the specification's 30 ps is not met.

Sign-off of the ECO
-------------------

::

  SIGNOFF FAIL iecc_eco (not signed off): 28 passed; failed: gatesim; not applicable: lock, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - item
     - route-6 (flow)
     - eco-4
   * - setup at SS
     - +6.9 ps
     - +7.0 ps
   * - hold at FF, both modes
     - -1.65 ps, one endpoint
     - +8.1 ps
   * - port registers from their mean at SS
     - 52.9 ps, 4 over the bar of 45.5 ps
     - 39.3 ps, passed
   * - clock slew at TT
     - 71.5 ps on one pin
     - 51.6 ps, passed
   * - gate-level bench
     - ``copy_writebacks`` hangs on the routed netlist
     - the same
   * - frozen
     - not applicable
     - passed: 235 cells added, 2 moved, none removed or resized, 7,466 nets
       rerouted
   * - power, IR drop at TT
     - 69.9 mW, 0.97%
     - 69.9 mW, 0.97%

Every other check passed, slack and clocks among them, so the ECO closes
every timing item of run route-6. The gate-level hang is in the logic that
the ECO does not change (``signoff/pending``, row ``iecc*:gatesim``). The
own checks on the ECO's netlist and GDS passed and failed on their fault
copies: no shapes on M8, M9, V7 or V8, SLVT 5,023 of 92,274 cells (5.4%),
every control output known after each reset, and the shift through all
eight chains.

.. image:: layout.png

``congestion.png`` is the estimated congestion of the ECO's routed database
with its colour scale, drawn by ``scripts/flow_image.tcl``.

``make signoff`` does not yet run the ECO. Sign-off of the design
(``signoff/iecc.toml``) and the hand-off views read the flow's routed
database, and the ECO's result is judged by ``make eco-signoff``.
