route-4: every register kept, scan chains ending on reset flops, and the timing ECO
===================================================================================

The frozen RTL was taken again from synthesis to GDS at commit c8f41fb.
Synthesis now keeps every register, so that the rtl check can pair the
netlist with the RTL. The other changes since run route-3 came from its
sign-off: each scan chain ends on a flop with a synchronous reset, the
``shift`` constraints hold both resets released, and the slew repair after
global routing keeps a margin of 20%. Detailed routing ran on 11 threads,
every other stage on 8. The timing ECO on the routed database (``make eco``)
was run for the first time on this database.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - synthesis
     - 11
     - every register kept (+273 cells against route-3's synthesis)
   * - floorplan and placement
     - 17
     - scan chains of 3,085 or 3,086 flops on ``clk`` and 77 on ``reg_clk``
   * - clock tree
     - 16
     - 218 gates over 32 flops split into 872 more copies; setup -36.9 ps
       on 404 endpoints before repair, hold +8.1 ps with 4,574 hold buffers
   * - global routing
     - 28
     - no overflow; after the slew repair (92 misses, 131 buffers, 26
       resized) setup -74.4 ps, TNS -4.19 ns, hold -11.2 ps
   * - detailed routing
     - 103
     - clean after ten passes, 17.3 GB
   * - final stage and GDS
     - 19
     - setup -59.5 ps (TNS -1.59 ns), hold -16.6 ps at the fast corner

The scan chains now end on a flop that either reset clears::

  [INFO FLW-0906] scan chain 0: 3085 flops on clk, check_cache.read_pins\[0\]\[20\]$_DFFE_PP_ to request_pipeline.head_spare\[4\]$_SDFF_PN0_, 4714 um between flops
  [INFO FLW-0906] scan chain 7: 77 flops on reg_clk, regs.reg_rdata\[29\]$_DFF_P_ to regs.irq_sync.sync_out$_SDFF_PN0_, 145 um between flops

Global routing::

  M2              729101        302346           41.47%             0 /  0 /  0
  M3              993399        511709           51.51%             0 /  0 /  0
  M5              745594        218784           29.34%             0 /  0 /  0
  M6              232415         44921           19.33%             0 /  0 /  0
  M7              238637         27699           11.61%             0 /  0 /  0
  Total          3725989       1345086           36.10%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 971573 um

The congestion picture (``congestion.png``) shows the same hot spots as run
route-3, over the read tracker's slot registers and the check-cache tags. A
global-route trial on route-3's tree with layer adjustments of 0.6 on M2,
0.45 on M3 and 0.2 above ended with 6,367 overflowing edges, 6,215 of them on
M6 behind the west edge, where the supply straps take most tracks, so the
stock adjustments stay.

Detailed routing, violations after each pass::

  71,752  19,674  16,523  2,154  416  85  64  44  44  0
  Total wire length = 793872 um.
  Total number of vias = 1164515.

With 11 threads it took 1 hour 43 minutes against 1 hour 57 minutes on 8
threads in route-3.

Layout
------

.. image:: layout.png

Clock arrivals
--------------

The own clock report now finds port registers through up to 16 cells, so
those behind strings of hold buffers count too (618 scheduler and 609 PHY
port registers, against 396 and 499 found in route-3). Slow corner,
extracted:

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - min (ps)
     - mean (ps)
     - max (ps)
     - farthest from the mean (ps)
   * - all on ``clk``, SRAMs included
     - 21,611
     - 253.0
     - 363.5
     - 413.2
     - 110.6
   * - scheduler port registers
     - 618
     - 321.4
     - 353.9
     - 401.5
     - 47.5
   * - PHY-side port registers
     - 609
     - 321.3
     - 356.6
     - 396.1
     - 39.4
   * - register port registers on ``reg_clk``
     - 74
     - 132.6
     - 142.1
     - 143.5
     - 9.5

Sign-off before the ECO
-----------------------

The whole sign-off ran to its end on this routed database
(``signoff run signoff/iecc.toml -j 8 --record``, configuration of commit
c8f41fb, 67 minutes) and wrote ``runs/signoff.csv``::

  SIGNOFF FAIL iecc (not signed off): 25 passed; failed: rtl, electrical; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - item
     - route-3
     - route-4
   * - setup in ``func`` at SS
     - -60.2 ps, 137 endpoints
     - -50.9 ps, 84 of 45,358 endpoints
   * - hold at SS / TT / FF
     - -11.9 / -29.7 / -36.9 ps
     - +4.4 / -7.6 / -16.6 ps (3 and 64 endpoints at TT and FF)
   * - ``shift`` output budget
     - -2.02 ns from ``rst_n``
     - met (+7.07 ns at SS)
   * - slew and capacitance
     - up to 0.376 ns on 195 pins
     - met
   * - port registers from their mean at SS
     - 71.3 ps, 9 over 45.5 ps
     - 39.1 ps, none over
   * - clock slew at TT
     - 113.2 ps on 13 pins
     - 63.4 ps on 8 pins
   * - proof against the RTL
     - fails (merged flops)
     - every item passes
   * - IR drop at TT
     - 0.97% VDD, 1.55% VSS
     - 1.03% VDD, 1.01% VSS

The worst setup path runs from ``sch_req_valid`` into the enable of
``request_pipeline.s1_gate``, a gate whose clock arrives with almost no tree
above it, so the enable loses the tree's depth. The hold misses are shift
paths into read-tracker slot registers at FF. Electrical and rtl passed
every item of their own and failed only on their stale pending rows, which
are removed. DRC passed on the 76 of 378 windows that the command drew, with
181,855 markers in the 17 rules that stock blocks break too. Three mutants
survive (``signoff/pending``).

Own checks on the same netlist and GDS (``make -k signoff-checks`` on the
variant ``base``): no shapes on M8, M9, V7 or V8; SLVT 5,261 of 87,706 cells
(6.0%); the four-state simulation left ``scan_out[2]`` unknown after either
reset (1,432 samples), because chain 2 ended on
``check_cache.job_line[2][4]``, a flop whose active-high synchronous clear
Yosys had inferred from functional logic. Chains now end only on flops with
an active-low clear, from the next placement on.

Timing ECO
----------

The ECO stage (``make eco``, ``flow/eco.tcl`` of commit 7132f92 with the
port-register step inline) was run on this routed database on 6 threads.
Before the ECO, on its own extraction of the routed layout::

  slow corner: setup wns -50.81 tns -551.89, hold wns -16.72 tns -28.56
  fast corner: setup wns 146.02 tns 0.00, hold wns -16.61 tns -242.19
  max slew violations 0, max capacitance violations 0

It moved 11 ungated port registers from leaves of about 395 ps to leaves
near the port mean of 355 ps, and 4 leaf buffers to the middle of their
registers::

  [INFO FLW-0922] read_tracker.in_ready$_DFF_P_ moved from clknet_leaf_14_clk_regs to clknet_leaf_2_clk_regs, 395.9 ps to about 358.3 ps (port mean 355.3 ps)
  [INFO FLW-0942] clkbuf_1_1__f_write_buffer.g_beat\[4\].beat_gate.gate_part_3_clk moved to the middle of its 8 loads on clknet_1_1__leaf_write_buffer.g_beat\[4\].beat_gate.gate_part_3_clk

Repair then left setup at -11.2 ps on 4 clock-gate enables and met hold with
a 10 ps margin (666 hold buffers), and 824 cells were new, resized or moved,
so the wires of 1,016 nets were removed. Detailed routing recomputed the pin
access of the whole design (25 minutes) and stopped in its first pass::

  [ERROR DRT-1231] Pin read_tracker.g_slot\[7\].addr_q\[7\]$_DFF_P_/SE does not have access point

The script removed that net's wires and routed again, and the second first
pass ended with 4,534,174 violations. The cause is not yet traced. The run
was stopped after 1 hour 25 minutes. Sign-off, the own checks and the hand-off views read the flow's
routed database until the ECO routes clean. What was not run: the ECO's
final stage, and any sign-off of an ECO result.
