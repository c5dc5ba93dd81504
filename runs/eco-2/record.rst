eco-2: detailed routing of the timing ECO that keeps the routed wires
=====================================================================

The timing ECO was run on the routed database of run route-5, with its
detailed routing changed to route only the nets that the ECO changed and to
keep every other wire. Every session used 4 threads, beside another flow run
on the same machine.

Cause of the violations
-----------------------

The ECO's first session extracted the routed layout for its figures before
the repair, in the session that then wrote ``6_0_eco.odb``. OpenRCX rewrites
the wire of every net when it extracts: the wire of ``net11447`` went from
1,410 to 609 entries of its encoding, and that of ``_039131_`` from 89 to 38.
The detailed router reads such wires back with overlaps and fragments. Its
own checker (``drt::check_drc``) over one window of 20 by 20 um
(x 10 to 30 um, y 100 to 120 um) gave:

.. list-table::
   :header-rows: 1

   * - database
     - markers in the window
   * - route-5 ``6_final.odb`` as written
     - 21 (same-net spacing and end-of-line, as read back)
   * - the same after ``extract_parasitics`` in the session
     - 10,000 each of short, minimum area and rectangle-only (the checker's
       cap), 4,170 metal spacing, 2,495 end-of-line
   * - ``6_0_eco.odb`` of run eco-1 (route-4)
     - the same picture, against 7 on route-4's ``6_final.odb``
   * - ``6_0_eco.odb`` of this run
     - 21, as on ``6_final.odb``

So run eco-1's 1,753,080 violations after a quarter of the first pass were
the kept wires as extraction had rewritten them, and not the form of the
routing. The router itself keeps wires as intended: every net that has a
wire counts as routed, its first three passes leave such nets alone, and the
guides of the database (every net's, 1,043,168 here) let it move a kept net later
where it meets a violation.

Changes
-------

* ``flow/eco.tcl`` reads the parasitics of the flow's final report
  (``6_final.spef``, copied by ``mk/flow_eco.mk``) and no longer extracts.
  Extraction runs only in ``flow/eco_route.tcl``, after ``6_1_fill.odb`` is
  written.
* Global routing runs with ``-allow_congestion``. With 101 hold buffers the
  incremental global router saw overflow and stopped on GRT-0116.
* The guide file is gone. Detailed routing reads the guides of the
  database, as the flow's detailed routing does, and keeps every wire.
* A kept net is routed again when its wire ends on a pin outside the
  7 by 7 gcell window of the pin's preferred access point (3,612 nets here).
  The first pass takes such a pin from the end of the wire and finds no
  access point of it in its window, which stopped the small ECO at 20% of
  the first pass::

    [ERROR DRT-1231] Pin hold_buffer.first_beat\[234\]$_DFF_P_/SE does not have access point

  Both pins that stopped runs eco-1 and eco-2 are scan-enable pins of
  ``SDFHx1`` whose M2 shape spans the window edge at x = 15.96 um and
  99.75 um, and both nets are among the 3,612.
* The stage fails on any router violation, antenna violation or unrouted
  net.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - what was run
     - pin access
     - first pass
     - result
   * - 1
     - small ECO in one session on ``6_final.odb``: hold repair at a margin
       of 30 ps, stopped at 0.05% of the cells (101 hold buffers, 436 cells
       new, resized or moved)
     - not reached
     - not reached
     - global routing stopped on GRT-0116 after 5 minutes
   * - 2
     - as 1, global routing with ``-allow_congestion``; 889 nets without
       wires, every net's guides from the database
     - 31 min 55 s
     - 0 violations at 10% and 20% (16.5 GB)
     - stopped on DRT-1231 at the end of the batch, 20% into the first pass
   * - 3
     - the whole ECO as the stage runs it (``flow/eco.tcl``, then
       ``flow/eco_route.tcl``); 2,149 nets without wires after the repair
       and 3,612 more by the pin check, 1,043,168 guides
     - 32 min 47 s
     - 42,445 violations after 34 minutes, against 71,586 in the flow's own
       first pass (run route-5), peak 16.6 GB
     - stopped at the start of the second pass, 1 hour 11 minutes into the
       session, for want of time

The ECO's repair (``flow/eco.tcl``) took 8 minutes and 4.1 GB. On the flow's
extraction of the routed layout, before the ECO::

  slow corner: setup wns -42.32 tns -207.01, hold wns -33.99 tns -143.49
  fast corner: setup wns 174.33 tns 0.00, hold wns -33.77 tns -971.57
  max slew violations 12, max capacitance violations 0

It moved 34 port registers and 2 leaf buffers, and then::

  [INFO RSZ-0038] Inserted 49 buffers in 40 nets.
  [INFO RSZ-0094] Found 25 endpoints with setup violations.
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0046] Found 964 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 301 hold buffers.
  [INFO FLW-0944] 1037 cells new, resized or moved, wires of 1184 nets removed
  [INFO FLW-0945] 2149 signal nets without wires left to detailed routing

The resizer's own figures moved setup from -42.3 ps (25 endpoints) to
-15.1 ps (11 endpoints) and hold from -34.0 ps to +10.0 ps.

The first pass of attempt 3, by layer::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  Corner Spacing       3    658      0   3256      0   1483      0     94      0      6      0      0
  CutSpcTbl            0      0      0      0    946      0    412      0     63      0     22      0
  EOL                  0    581      0    868      0    281      0     64      0      8      0      2
  Metal Spacing        0    737      0   2270      0    195      0     79      0     37      0      4
  Recheck             32   4785      0   3747      0    912      0    185      0     40      0      1
  Short                0   3886    303   5195     83   1479     66    599     31    170      6     24
  eolKeepOut           0   3924      0   2808      0   1698      0    342      0     54      0      6
  Total wire length = 802859 um.
  Total number of vias = 1209461.

.. list-table::
   :header-rows: 1

   * - figure
     - flow's detailed routing (route-5, 11 threads)
     - ECO, attempt 3 (4 threads)
   * - pin access
     - 11 min 18 s
     - 32 min 47 s
   * - first pass
     - 23 min 4 s, 71,586 violations
     - 34 min 21 s, 42,445 violations
   * - memory in the first pass
     - 16.0 GB
     - 16.6 GB
   * - guides
     - 1,032,701
     - 1,043,168

The first pass of the ECO thus takes about 60% of the CPU time of the
flow's (2 h 13 min against 3 h 38 min), because every worker still reads
every kept wire in its window, and its memory matches the flow's. The second and third passes treat the rerouted
nets as in the first, and only from the fourth do the passes work on
violations alone, so the whole routing should take about 2 hours on 4
threads and somewhat under 1 hour on 11, beside 12 minutes of pin access.
That was not measured.

Not run or not checked
----------------------

The ECO's routing was not run to its end, so the stage's own checks (zero
router violations, ``check_antennas``, no unrouted net), its figures after
the ECO, the flow's last stage of the variant and any sign-off of it were
not reached. Whether the later passes clear the 42,445 violations of the
first without moving many kept nets is open. The pin check removes wires by
the preferred access point alone, so it reroutes more nets than the router
needs (3,612, about 4% of the nets). A first detailed routing on the
untouched database in the same session was not tried, since the cause was
found without it. The repair's session ran with an earlier wording of the
comments in ``flow/eco.tcl``, with the same commands.

After the run
-------------

Two changes to the repair session followed, and neither has been run: the
constraints are read after the parasitics, so that the port delays count
from the register at the mean of the extracted tree, as in sign-off, and the
clock buffers and inverters are marked do-not-touch during the slew and
setup repair, as in the flow after the tree and after global routing.
