eco-3: the timing ECO routed to zero violations on run route-6
===============================================================

The timing ECO of commit d4613ab (``make eco``, flow variant ``eco``) was
run on the routed database of run route-6, after that run's sign-off. The
repair session ran on one thread and detailed routing on 5, beside other
work on the machine.

Repair
------

On the flow's extracted parasitics, before the ECO::

  slow corner: setup wns 7.40 tns 0.00, hold wns 9.81 tns 0.00
  fast corner: setup wns 188.09 tns 0.00, hold wns -1.65 tns -1.65

The repair moved the four late ungated port registers to leaves near the
mean and two leaf buffers of the gated tree to the middle of their loads::

  [INFO FLW-0922] read_tracker.in_ready$_DFF_P_ moved from clknet_leaf_16_clk_regs to clknet_leaf_0_clk_regs, 450.6 ps to about 388.1 ps (port mean 389.9 ps)
  [INFO FLW-0942] clkbuf_1_1__f_read_tracker.g_line\[2\].line_gate.gate_part_2_clk moved to the middle of its 13 loads
  [INFO RSZ-0034] Found 19 slew violations.
  [INFO RSZ-0038] Inserted 21 buffers in 18 nets.
  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0046] Found 251 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 238 hold buffers.
  [INFO FLW-0944] 262 cells new, resized or moved, wires of 265 nets removed
  [INFO FLW-0945] 524 signal nets without wires left to detailed routing

Detailed routing
----------------

The router kept every other wire, apart from 4,179 nets whose wire ends on
a pin outside the access window of that pin (the check of run eco-2), and
ended clean after 15 passes in 67 minutes on 5 threads, with 17.3 GB at
its peak::

  34,449  5,354  3,896  1,056  407  258  177  105  48  31  17  15  15  2  0

This is the first time the ECO's detailed routing has ended, and the stage
ran to its GDS. Run eco-2's first pass had 42,445 violations on run route-5
with 2,149 nets to route; here 4,703 nets were routed and the passes
converged like the flow's own.

Result
------

On the extraction of the routed result::

  slow corner: setup wns -122.21 tns -588.69, hold wns 20.75 tns 0.00
  fast corner: setup wns 148.48 tns 0.00, hold wns 7.15 tns 0.00
  max slew violations 14, max capacitance violations 2
  input336/A                            320.00  698.00 -378.00 (VIOLATED)
  wire23004/Y                           320.00  631.37 -311.37 (VIOLATED)

Hold is met at both corners, but setup and slew are far worse than before
the ECO. The worst setup path ends at
``request_pipeline.cache_lookup_addr[23]`` (-122.2 ps at SS in the report of
the variant's final stage). The slew repair ran with the 20% margin that the flow uses on
estimates, so it buffered 18 nets that met both limits on the extracted
wires. In the repair session the new nets have no parasitics (the resizer
warns EST-0027 and falls back to wire-load models), so it could not see
what the buffers' wires would cost, and after routing the buffers
(``wire23002`` to ``wire23005``, ``load_slew23003``) drive wires with up to
698 ps of slew. Sign-off of run route-6 had found no slew or capacitance
miss to repair.

The repair now runs without margin on the routed parasitics (commit
25d9ebc), and run eco-4 repeats the ECO with that change. This result was
not run through sign-off.
