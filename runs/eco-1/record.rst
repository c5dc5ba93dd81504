eco-1: detailed routing of the timing ECO on run route-4
========================================================

The timing ECO's repair (``flow/eco.tcl``) was run again on the routed
database of run route-4, and its detailed routing was moved into a session of
its own, so that a stop on a pin without access point could be retried from
the repaired database instead of in the router's spent state. Both runs used
4 threads, beside the flow's detailed routing of run route-5.

The repair gave the same figures as in run route-4's record. On its own
extraction of the routed layout, before the ECO::

  slow corner: setup wns -50.81 tns -551.89, hold wns -16.72 tns -28.56
  fast corner: setup wns 146.02 tns 0.00, hold wns -16.61 tns -242.19

It moved 11 port registers and 4 leaf buffers, found 48 setup and 720 hold
endpoints, inserted 666 hold buffers, and left 824 cells new, resized or
moved::

  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0032] Inserted 666 hold buffers.
  [INFO FLW-0944] 824 cells new, resized or moved, wires of 1016 nets removed

Routing attempts
----------------

Only the 1,016 nets without wires kept their guides. Pin access found an
access point for every pin (``#stdCellPinNoAp = 0``) in 26 minutes.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - first pass
   * - 1
     - none
     - stopped at 13% on ``[ERROR DRT-1231] Pin read_tracker.g_slot\[7\].addr_q\[7\]$_DFF_P_/SE does not have access point``, a scan-enable pin on a net that the ECO did not touch
   * - 2, new session
     - wires of that net (``net12565``, 56 pins) removed, so it is routed from its guide
     - 0 violations at 20% (16.4 GB), 1,753,080 at 30% (19.7 GB), no change at 50%; stopped there because the machine had 6 GB left beside the flow's run

The second attempt counted exactly as many violations at 30% as the retry
inside the first session of run route-4, so the count does not come from the
router's state after a stop but from the database. With every net guided
(run route-3), the first pass ended with 2.8 million violations. In every
form, the first pass cost about as much as the flow's own (10% in 3 minutes
14 seconds on 4 threads, against 1 minute 51 seconds on 11 threads in the
flow), so keeping wires saves little time.

Decision
--------

The ECO's detailed routing now removes every signal wire and routes every
net from its guide, in a session of its own (``flow/eco_route.tcl``), as the
flow's detailed routing does. That form was not run here: on 11 threads it
takes about as long as the flow's detailed routing (1 hour 43 minutes on run
route-4). What was not run: the ECO's routing to its end, its final stage,
and any sign-off of an ECO result.
