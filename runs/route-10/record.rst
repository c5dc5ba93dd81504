route-10: make signoff with the RTL's state encoding, stopped in the ECO's routing
===================================================================================

Run route-10 is one ``make signoff`` on a fresh clone of commit b89e4bf with
no build folder, started at 11:30. Against run route-9 it has synthesis
without FSM recoding (``-nofsm``, the cause of route-9's failed proof
against the RTL, design review C12) and the timing ECO's 10 ps setup margin
without buffer removal. The run reached the ECO's detailed routing and was
ended there, in the first retry round, when the work of the day had to
land. No hand-off view, sign-off or own check was run on it, so it decides
nothing about the proof against the RTL on a routed netlist.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis
     - 5 min
     - 78,870 cells, 16,642 um2 (37.9% in flops)
   * - floorplan, placement
     - 19 min
     - passed the flow's checks in both modes
   * - clock tree
     - 15 min
     - setup met, hold +9.6 ps on placement estimates
   * - global routing and repair
     - 36 min
     - no overflow (36.4% of capacity used), setup -4.26 ps (TNS
       -7.26 ps), hold +2.27 ps
   * - detailed routing
     - 2 h 7 min, 18.1 GB
     - 3 violations left on M3 after the last iteration
   * - final report, extracted
     - 12 min
     - setup -19.75 ps at SS (TNS -0.05 ns), hold -4.40 ps at FF
   * - timing ECO, repair
     - 2 min
     - setup repair on 35 endpoints to +10.2 ps (15 cells resized), 17
       hold buffers, 266 cells new, resized or moved, 583 nets left to the
       router
   * - timing ECO, detailed routing
     - 1 h 10 min, then the first retry round
     - 1 violation left, the stage's retry started

Detailed routing took three times as long as in run route-9 (41 min 43 s)
with the same thread count. Two bench compilations shared the machine for
most of it, and the cause was not measured further.

Router violations
-----------------

The flow's routing left three violations on M3, where route-9's left none::

  violation type: Corner Spacing
  	srcs: net:_006585_ net:net13200
  violation type: Metal Spacing
  	srcs: net:VSS net:net23318
  	bbox = (74.2650, 160.9030) - (74.2680, 160.9370) on Layer M3
  violation type: Metal Spacing
  	srcs: net:net13201 net:VDD

The ECO's routing cleared two of them and kept the spacing violation
between ``net23318`` and a VSS rail on M3 through its whole run::

  [WARNING FLW-0957] 1 violations left; wires of 1 nets named in them removed, routing again (round 1)

This is the class of violation that the retry did not clear on route-7's
database (a signal wire against a supply shape on M3), so the pending item
for the ECO stays open. The ECO leaves every other wire of the flow's
routing in place, and a violation that the flow's router leaves next to a
supply rail reaches the ECO unchanged.

Port registers
--------------

Before the ECO the west edge port registers spread over 66.8 ps at SS
(353.0 to 454.2 ps, mean 387.4 ps) in the flow's clock report of the
extracted tree. The ECO's moves of late port registers and the own check
were not reached.

The layout picture ``layout.png`` is the flow's own picture of its routed
database, before the ECO.

Not run
-------

The hand-off views, both sign-offs, the own checks and the record of
figures in ``runs/signoff.csv``. The figures of the README and the
integration notes remain those of run route-9.
