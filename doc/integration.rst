Integration notes
=================

``iecc`` is placed four times in the SoC, once for each memory controller.
Its west edge abuts the controller's scheduler and PHY-side port in byte-lane
order, the register port enters on the north edge, and ``clk``, ``rst_n`` and
scan enter at the middle of the east edge. The SoC must provide both clocks,
a core reset that also resets the scheduler and the PHY-side port, and both
supply rails at the contacts listed below.

The hand-off views and reports of the current design come from run
route-15, one ``make signoff`` of the RTL with the mends of design review
rows P1 to P7 and of the timing ECO of commit b1cf8a2, and
``make handoff-reports HANDOFF_RUN=route-15`` after it. Both of its
sign-offs passed every check. One of the project's own checks failed: the
west edge port registers lie 52.0 ps at SS from their mean clock arrival,
against the 30 ps of the specification (Clocks and resets). The block is
therefore not signed off in full, and its record in ``runs/`` gives the
miss.

Outline and orientation
-----------------------

The die is 134.730 um wide and 267.300 um tall (36,013 um2), with the core
1.08 um inside each edge (132.57 x 265.14 um). The block is built and
analysed in one orientation, R0, in which the long west edge faces the
controller.

.. list-table::
   :header-rows: 1
   :widths: 12 14 44 30

   * - edge
     - length (um)
     - signal pins
     - supply contacts
   * - west
     - 267.300
     - scheduler and PHY-side ports, abutted to the controller
     - M6, ends of the horizontal straps
   * - north
     - 134.730
     - register port with ``reg_clk`` and ``reg_rst_n``
     - M7, ends of the vertical straps
   * - east
     - 267.300
     - ``clk``, ``rst_n`` and scan, at the middle
     - M6, ends of the horizontal straps
   * - south
     - 134.730
     - none
     - M7, ends of the vertical straps

The abstract obstructs the whole die on M1 to M7 and on the Vt layers. The
SRAM macros and their halos lie inside the core and have no keep-out of
their own outside it. Nothing of the SoC may be drawn over the block on any
layer. The SoC meets the block only at its edges, with the neighbour's pins
on the west edge, the signal wires to the north and east pins, and the
supply continuations listed under Supply.

The four instances share no signal with each other, so their places
relative to each other are free as far as the block is concerned, and each
needs its own controller on its west edge. The abstract has no ``SYMMETRY``
statement and states no orientation but R0. No mirrored or rotated instance
has been built, timed, checked for DRC or analysed for IR drop. Mirrored
about the x axis, the block would reverse its byte-lane order along the west
edge, so the neighbour would have to be mirrored with it. Mirrored about the
y axis, it would turn the wide edge away from a controller on its west side.
In both cases the supply contacts would lie on other centres than those
listed under Supply. All four instances are therefore placed in R0.

Every pin is centred on a routing track of the block, counted from its
origin: M4 and M5 every 0.048 um from 0.012 um, and M6 every 0.064 um from
0.016 um. An origin on a multiple of 0.192 um in y and 0.048 um in x keeps
these pins on the tracks of an SoC that lays out the kit's tracks from its
own origin. The SoC's own placement grid has not been checked against this.

Pins
----

The block has 1,232 signal pins. Their order is written in
``flow/pin_order.txt``, which lists the groups of each edge south to north
on the west and east edges and west to east on the north edge, the west
edge in the abutting neighbour's order. The placement script reads that
file, and the same file is the source of any full pin list, which is
generated from it and committed with its generator rather than typed. The
positions below are those of the abstract of run route-15, whose 1,232
signal pins stand where they stood in run route-6.

.. list-table::
   :header-rows: 1
   :widths: 10 12 38 10 30

   * - edge
     - layers
     - spacing
     - pins
     - pin centres (um)
   * - west
     - M4, M6
     - even, 0.232 um on average between 2 um margins, each pin on the
       nearest track of its layer
     - 1,134
     - y = 2.124 to 265.164
   * - north
     - M5
     - 1.0 um, centred on the edge
     - 79
     - x = 28.380 to 106.380
   * - east
     - M4, M6
     - 0.5 um, centred on the edge
     - 19
     - y = 129.132 to 138.156

Every pin reaches 0.2 um into the die from its edge. M4 and M5 pins are
0.024 um wide and M6 pins 0.032 um. On the west and east edges a pin goes on
M6 where its M6 track lies clear of the supply pairs, and on M4 everywhere
else, so the M6 pins lie between the supply pairs (Supply). The west edge
has 204 pins on M6 and 930 on M4.

West edge
~~~~~~~~~

The west edge carries 32 byte-lane groups, byte 0 in the south, with the
command group between bytes 15 and 16. Group b holds, from south to north,
bits 8b to 8b + 7 of ``sch_wdata_data``, then the same bits of
``phy_wdata_data``, then ``phy_wdata_mask[b]``, then bits 8b to 8b + 7 of
``phy_rdata_data`` and of ``sch_rdata_data``, each bus in ascending bit
order. The groups of bytes 3, 11, 19 and 27 end with the lane mask and the
error bit of lanes 0 to 3.

The command group holds, from south to north: ``sch_req_valid``,
``sch_req_ready``, ``sch_req_write``, ``sch_req_addr[0]`` to
``sch_req_addr[27]``, ``sch_wdata_valid``, ``sch_wdata_ready``,
``sch_rdata_valid``, ``sch_rdata_ready``, ``phy_rdata_valid``,
``phy_rdata_ready``, ``phy_wdata_valid``, ``phy_wdata_ready``,
``phy_cmd_valid``, ``phy_cmd_ready``, ``phy_cmd_write``, and
``phy_cmd_addr[0]`` to ``phy_cmd_addr[27]``.

=======  =====================  ====  =======  ================================================================================
group    y of pin centres (um)  pins  M4 / M6  contents
=======  =====================  ====  =======  ================================================================================
byte 0   2.124 to 9.564         33    28 / 5   data bits 0 to 7, mask bit 0
byte 1   9.756 to 17.196        33    27 / 6   data bits 8 to 15, mask bit 1
byte 2   17.436 to 24.848       33    26 / 7   data bits 16 to 23, mask bit 2
byte 3   25.116 to 32.988       35    29 / 6   data bits 24 to 31, mask bit 3, ``sch_wdata_mask[0]``, ``sch_rdata_error[0]``
byte 4   33.228 to 40.668       33    27 / 6   data bits 32 to 39, mask bit 4
byte 5   40.912 to 48.300       33    27 / 6   data bits 40 to 47, mask bit 5
byte 6   48.540 to 55.980       33    27 / 6   data bits 48 to 55, mask bit 6
byte 7   56.220 to 63.660       33    28 / 5   data bits 56 to 63, mask bit 7
byte 8   63.900 to 71.312       33    26 / 7   data bits 64 to 71, mask bit 8
byte 9   71.532 to 78.972       33    28 / 5   data bits 72 to 79, mask bit 9
byte 10  79.212 to 86.652       33    27 / 6   data bits 80 to 87, mask bit 10
byte 11  86.844 to 94.736       35    28 / 7   data bits 88 to 95, mask bit 11, ``sch_wdata_mask[1]``, ``sch_rdata_error[1]``
byte 12  95.004 to 102.444      33    27 / 6   data bits 96 to 103, mask bit 12
byte 13  102.636 to 110.076     33    27 / 6   data bits 104 to 111, mask bit 13
byte 14  110.316 to 117.756     33    28 / 5   data bits 112 to 119, mask bit 14
byte 15  117.968 to 125.388     33    26 / 7   data bits 120 to 127, mask bit 15
command  125.628 to 141.660     70    58 / 12  command links and handshakes
byte 16  141.900 to 149.340     33    28 / 5   data bits 128 to 135, mask bit 16
byte 17  149.532 to 156.972     33    27 / 6   data bits 136 to 143, mask bit 17
byte 18  157.212 to 164.624     33    26 / 7   data bits 144 to 151, mask bit 18
byte 19  164.892 to 172.764     35    29 / 6   data bits 152 to 159, mask bit 19, ``sch_wdata_mask[2]``, ``sch_rdata_error[2]``
byte 20  173.004 to 180.444     33    27 / 6   data bits 160 to 167, mask bit 20
byte 21  180.688 to 188.076     33    27 / 6   data bits 168 to 175, mask bit 21
byte 22  188.316 to 195.756     33    27 / 6   data bits 176 to 183, mask bit 22
byte 23  195.996 to 203.436     33    28 / 5   data bits 184 to 191, mask bit 23
byte 24  203.676 to 211.088     33    26 / 7   data bits 192 to 199, mask bit 24
byte 25  211.308 to 218.748     33    28 / 5   data bits 200 to 207, mask bit 25
byte 26  218.988 to 226.428     33    27 / 6   data bits 208 to 215, mask bit 26
byte 27  226.620 to 234.512     35    28 / 7   data bits 216 to 223, mask bit 27, ``sch_wdata_mask[3]``, ``sch_rdata_error[3]``
byte 28  234.780 to 242.220     33    27 / 6   data bits 224 to 231, mask bit 28
byte 29  242.412 to 249.852     33    27 / 6   data bits 232 to 239, mask bit 29
byte 30  250.092 to 257.532     33    28 / 5   data bits 240 to 247, mask bit 30
byte 31  257.744 to 265.164     33    26 / 7   data bits 248 to 255, mask bit 31
=======  =====================  ====  =======  ================================================================================

North and east edges
~~~~~~~~~~~~~~~~~~~~

The north edge carries the register port on M5, from west to east:
``reg_wdata[0]`` to ``reg_wdata[31]``, ``reg_addr[0]`` to ``reg_addr[7]``,
``reg_write``, ``reg_req``, ``reg_clk`` (x = 70.380 um), ``reg_rst_n``,
``reg_ack``, ``reg_error``, ``reg_irq``, and ``reg_rdata[0]`` to
``reg_rdata[31]``.

The east edge carries, from south to north: ``scan_in[0]`` to
``scan_in[7]``, ``scan_en``, ``clk`` (y = 133.644 um, M4), ``rst_n``
(y = 134.160 um, M6), and ``scan_out[0]`` to ``scan_out[7]``. Under the rule
of the west edge, ``scan_in[3]``, ``scan_in[6]``, ``rst_n`` and
``scan_out[6]`` are on M6 and the other 15 pins on M4.

Port budgets
------------

Each path across the boundary is shared between the neighbour and the
block. The neighbour must meet the budget outside, and the block meets its
own share inside, from the port to its first register or from its last
register to the port, clock arrival included. Both count from the clock edge
at the block's port registers, taken at their mean arrival. The hand-off
constraints take this edge at the register whose arrival lies nearest the
mean of all registers on the clock.

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 14 14 14

   * - ports
     - clock
     - outside, max
     - outside, min
     - inside
     - period
   * - scheduler inputs: ``sch_req_valid``, ``sch_req_write``,
       ``sch_req_addr``, ``sch_wdata_valid``, ``sch_wdata_data``,
       ``sch_wdata_mask``, ``sch_rdata_ready``
     - ``clk``
     - 410 ps
     - 0
     - 420 ps
     - 909 ps
   * - scheduler outputs: ``sch_req_ready``, ``sch_wdata_ready``,
       ``sch_rdata_valid``, ``sch_rdata_data``, ``sch_rdata_error``
     - ``clk``
     - 410 ps
     - 0
     - 420 ps
     - 909 ps
   * - PHY-side inputs: ``phy_cmd_ready``, ``phy_wdata_ready``,
       ``phy_rdata_valid``, ``phy_rdata_data``
     - ``clk``
     - 365 ps
     - 0
     - 464 ps
     - 909 ps
   * - PHY-side outputs: ``phy_cmd_valid``, ``phy_cmd_write``,
       ``phy_cmd_addr``, ``phy_wdata_valid``, ``phy_wdata_data``,
       ``phy_wdata_mask``, ``phy_rdata_ready``
     - ``clk``
     - 365 ps
     - 0
     - 464 ps
     - 909 ps
   * - register inputs: ``reg_req``, ``reg_write``, ``reg_addr``,
       ``reg_wdata``
     - ``reg_clk``
     - 2.0 ns
     - 0
     - 2.8 ns
     - 5.0 ns
   * - register outputs: ``reg_ack``, ``reg_rdata``, ``reg_error``,
       ``reg_irq``
     - ``reg_clk``
     - 2.0 ns
     - 0
     - 2.8 ns
     - 5.0 ns

The block's timing assumes a ``BUFx2_ASAP7_75t_L`` driving every input but
the clocks, a ``BUFx4_ASAP7_75t_L`` driving ``clk`` and ``reg_clk``, and a
load of 5 fF on every output. A weaker driver or a heavier load takes time
from the neighbour's budget. The inside shares leave room for the 27 ps of
setup uncertainty, a 5% late derate and 30 ps of spread among the port
registers, as derived in the specification, section Timing budgets.

Hold is checked with a minimum delay of 0 outside every port. An input may
therefore change at the reference edge itself, and an output changes no
earlier than that edge, so the neighbour's hold checks at the boundary must
pass without any delay from the block. The paths from ``rst_n`` and
``reg_rst_n`` have no budget. Inside the block they are bounded by one core
period and have no hold check, because both resets are asserted
asynchronously and released through synchronizers.

In run route-15 every path from or to a port met its inside share in both
modes at every corner, and setup and hold were met at every corner, with
+10.05 ps of setup at SS and +4.2 ps of hold at FF as the worst. No clock-gate enable
depends on an input port in the same cycle (specification, section
Clocking).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 26 30 32

   * - clock
     - period
     - enters at
     - clocks
   * - ``clk``
     - 909 ps (1.1 GHz)
     - east edge, y = 133.644 um, M4
     - the core and the core side of the register bridge
   * - ``reg_clk``
     - 5.0 ns (200 MHz), asynchronous to ``clk``
     - north edge, x = 70.380 um, M5
     - the ``reg_clk`` side of the register bridge

The two clocks meet only in the register bridge, through two-flop
synchronizers and a four-phase handshake, so the SoC can take them from
unrelated sources. In the shift mode both run at 10 ns.

The port budgets count from the edge at the port registers, which is the
edge at the ``clk`` pin delayed by the block's insertion delay. For the
neighbour to keep its whole budget, the SoC's clock must reach the
neighbour's registers that much later than the block's ``clk`` pin. The
arrivals of run route-15 at the slow corner, on the flow's extraction of
the ECO's result, are as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - registers on ``clk``
     - count
     - min (ps)
     - mean (ps)
     - max (ps)
     - spread (ps)
   * - scheduler port registers
     - 617
     - 364.8
     - 384.3
     - 436.5
     - 52.2
   * - PHY-side port registers
     - 614
     - 364.8
     - 384.7
     - 434.1
     - 49.4
   * - all registers on ``clk``
     - 21,599
     - 292.7
     - 396.3
     - 463.7
     - 103.6

The spread is the largest distance from the mean. The latest port
registers, at the ends of the register tree's longest branches, lie 52.0 ps
after the mean of all 1,230 west edge port registers, against the 30 ps that
the inside shares allow (40.0 ps at FF). Sign-off of the same run measures
40.4 ps from the mean at SS, within its own bar of 45.45 ps, and 36.5 and
33.2 ps at TT and FF. The latest is ``read_tracker.fifo_tail[1]``. With these arrivals
every port path still met its inside share (Port budgets). The SRAM clock
pins hang on the register tree, and paths through the macros are estimates,
because the macros' pin loads and timing come from their typical-only views.
The ``reg_clk`` registers are clocked between 129.8 and 143.8 ps after the
``reg_clk`` pin at SS (mean 139.8 ps). The Liberty views that the SoC reads
for its own timing of the boundary are of the same run.

Resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - reset
     - clock
     - resets in the block
   * - ``rst_n``
     - ``clk``
     - the core, apart from the acknowledge on the ``clk`` side of the
       register bridge
   * - ``reg_rst_n``
     - ``reg_clk``
     - the register-port logic on both sides of the crossing

Both resets are asserted asynchronously and released synchronously, each
through its own two-flop synchronizer inside the block, so the SoC can
release them at any time relative to the clocks. Apart from the
synchronizers, every flop takes its reset at a clock edge. Each clock must
therefore run while its reset is held, and ``clk`` must also run during a
register-port reset, which reaches the ``clk`` side of the bridge through a
synchronizer. Both resets must be asserted at power-up.

``rst_n`` is the controller's core reset, and the SoC must reset the
scheduler and the PHY-side port with it, so that no beat is owed across the
reset in either direction. A core reset clears every control flop of the
core, dirty check lines included, so software flushes the check-byte cache
before it asserts ``rst_n``. It sets ``CTRL.FLUSH`` and waits for
``IRQ_STATUS.FLUSH_DONE``. The flag follows the transfer of the last
write-back command on ``phy_cmd``, and that command's two beats leave on
``phy_wdata`` at most four edges later while ``phy_wdata_ready`` is high, so
the PHY must have taken them before ``rst_n`` is asserted. The block itself
does not wait for them. Retired rows and the next spare row are kept by
software across the reset and loaded again afterwards.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - behaviour at the ports
   * - ``rst_n`` low
     - Every valid and ready output of the scheduler and PHY-side ports is
       low from the assertion on, so nothing is accepted at the first edge
       after it. No new register request is answered. A register access
       already answered completes with its data.
   * - after ``rst_n`` is released
     - The block sweeps the six 64x28 macros to invalid in 64 cycles and
       then sets ``STATUS.SWEEP_DONE``. ``TABLE_DATA`` accesses wait for
       the sweep. ``phy_rdata_ready`` is high at every edge outside reset.
   * - ``CTRL.ENABLE`` low
     - ``sch_req_ready`` and ``sch_wdata_ready`` are low. Read beats already
       owed are still returned. ``ENABLE`` is zero after a core reset, and
       software sets it once it has programmed ``CHECK_BASE``,
       ``SPARE_BASE`` and ``THRESHOLD``, written ``TABLE_INDEX`` and
       reloaded the retired entries and ``NEXT_SPARE``.
   * - register access across a core reset
     - A request made while ``rst_n`` is low is answered after the release,
       with the reset values. A ``TABLE_DATA`` or ``RETIRE_ROW`` access
       still running in the core when ``rst_n`` falls is started again
       after the release, so a table write can take place twice and a row
       can be offered twice. A restarted ``TABLE_DATA`` access reaches set
       0, way 0, because ``TABLE_INDEX`` is reset.
   * - ``reg_rst_n`` low
     - ``reg_ack`` is low from the assertion on. The core's registers keep
       their values. A request in flight completes inside the core and its
       acknowledge is dropped, so a write may or may not have taken effect.
   * - after ``reg_rst_n`` is released
     - A new register request is accepted and answered.

Scan
----

The block is full scan apart from the flops of its reset synchronizers, with
eight chains that never cross between clocks. The chains are ordered by
placement, so their first and last flops lie with their logic and not at
the scan pins on the east edge. In run route-15 one of the 16 chain ends
lies within 20 um of its pin, and the end of the ``reg_clk`` chain
(``regs.ack``, near the north edge) lies 186 um from ``scan_out[7]``.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - chains
     - clock
     - length
   * - ``scan_in[6:0]`` to ``scan_out[6:0]``
     - ``clk``
     - 3,083 or 3,084 flops each
   * - ``scan_in[7]`` to ``scan_out[7]``
     - ``reg_clk``
     - 77 flops

The tester shifts at 100 MHz with ``scan_en`` high and both clocks at 10 ns,
and holds ``rst_n`` and ``reg_rst_n`` high (released) throughout. ``scan_en``
drives the test enable of every clock gate, so gated flops shift as well.
The kit's scan flop has only an inverted output, so every stage inverts the
shifted data, and a chain of odd length returns its pattern inverted. The
pattern generator takes each chain's length and polarity from the routed
netlist of the hand-off views.

In functional mode ``scan_en`` must be held low, and the scan inputs are
then ignored. Every chain ends on the register behind a control output
(``sch_req_ready``, ``sch_wdata_ready``, ``sch_rdata_valid``,
``phy_cmd_valid``, ``phy_wdata_valid``, ``phy_rdata_ready``, a bit of
``sch_rdata_error``, ``reg_ack``, ``reg_error`` or ``reg_irq``), so every
``scan_out`` is known after either reset. The four-state simulation of the
routed netlist of run route-15 found every control output and every
``scan_out`` known after each reset, and a simulation of that netlist
shifted through all eight chains.

.. list-table::
   :header-rows: 1
   :widths: 12 48 14 12 14

   * - mode
     - ports
     - outside, max
     - outside, min
     - clock
   * - ``shift``
     - ``scan_in[6:0]``, ``scan_out[6:0]``, ``scan_en``, and the scheduler
       and PHY-side ports
     - 2.5 ns
     - 0
     - ``clk``, 10 ns
   * - ``shift``
     - ``scan_in[7]``, ``scan_out[7]`` and the register port
     - 2.5 ns
     - 0
     - ``reg_clk``, 10 ns
   * - ``func``
     - ``scan_out[6:0]``
     - 410 ps
     - 0
     - ``clk``
   * - ``func``
     - ``scan_out[7]``
     - 2.0 ns
     - 0
     - ``reg_clk``
   * - ``func``
     - ``scan_en``, ``scan_in``
     - held low, not timed
     -
     -

The scan budgets count from the mean arrival at the port registers and
assume the drivers and loads of Port budgets.

The ``shift`` constraints hold the SE pin of every scan flop high and leave
``scan_en`` itself free. OpenSTA passes no clock edge through an ``ICGx1``
whose test enable is held at 1, so a constant on ``scan_en`` would leave
every flop behind a clock gate, which is most of the block, untimed in the
shift view. Instead, ``scan_en`` is timed to the test enable of every clock
gate at the 10 ns shift period against ``clk``. This includes the two gates
of ``reg_clk``, whose check therefore assumes that both clocks are in phase
during shift.

In run route-15 sign-off met hold at every corner in both modes, the paths
from the scan inputs included. The worst, into the scan input of
``write_buffer.order_transferred[0]``, met it at FF by 4.2 ps in both
modes, and the worst from ``scan_in[0]`` met it at SS by 8.5 ps. The shift
view ``iecc_shift.sdc`` and the ``shift`` port reports of that run were made
from these constraints, so they time every chain. No path in them is violated at
SS, TT or FF, and the path from ``scan_en`` to the test enables of the clock
gates met setup at SS with 3.50 ns of slack.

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
each one at the rail's nominal voltage. The power sources of the sign-off
configuration list every contact, generated from the supply pins of the
database.

The west edge abuts the controller's scheduler and PHY-side port, so that
neighbour brings both rails in on M6 at all 148 pairs of west contacts. The
block's M6 signal pins on that edge lie only on the tracks between the pairs,
with centres from y = 3.152 + 1.792 k um to y = 3.408 + 1.792 k um. The
neighbour keeps its M6 signal wires at the boundary on those tracks and its
M6 supply wires on the contacts. The rest of the west-edge pins are on M4,
which carries no supply. Without the west contacts the drop is more than
twice the limit (run ir-1).

The static drop limit is 3% of 0.7 V, 21 mV per rail at the typical corner,
for the block and the SoC together. The block's drop counts from these
contacts to the pins of its cells and macros, and the drop in the SoC's grid
up to the contacts adds to it, so the SoC's share of each rail is what the
block leaves. The grid was sized for an estimated 138 mW at the typical
corner, about 197 mA a rail (run ir-2).

.. list-table::
   :header-rows: 1

   * - rail
     - block's drop
     - of 0.7 V
     - left to the SoC
   * - ``VDD``
     - 7.21 mV
     - 1.03%
     - 13.79 mV
   * - ``VSS``
     - 7.04 mV
     - 1.01%
     - 13.96 mV

These figures come from sign-off's ir check of the routed layout of run
route-15, at TT with 70.2 mW from the activity of the bench's workload run
and the supply fed at the die-edge contacts. They are estimates, because the SRAMs have
typical-only views and are taken at their estimated power of 2.0 mW for a
64x256 or 256x64 macro and 0.4 mW for a 64x28 macro on top of their Liberty
power. They supersede the 17.6 mV on ``VDD`` and 17.7 mV on ``VSS`` of run
ir-2, which was estimated on the placed design before the clock tree and
routing. The SoC takes its share from these figures.

Layer use
---------

The block uses M1 to M7 and the vias between them. Signals are routed on M2
to M7, and the SRAM macros use M1 to M4 inside their outlines. M6 and M7
carry both signal routing and the supply grid.

.. list-table::
   :header-rows: 1
   :widths: 10 30 42 18

   * - layer
     - signals
     - supply grid
     - grid's share for each rail
   * - M1
     - cell pins only
     - rails under the cell rows
     -
   * - M2
     - routing
     - rails under the cell rows
     -
   * - M3
     - routing
     -
     -
   * - M4
     - routing, west and east pins
     - supply pins of the SRAM macros
     -
   * - M5
     - routing, north pins
     - 0.12 um straps, a pair every 2.016 um
     - 6.0%
   * - M6
     - routing, west and east pins
     - 0.544 um straps, a pair every 1.792 um, contacts on the west and east
       edges
     - 30%
   * - M7
     - routing
     - 0.544 um straps, a pair every 1.792 um, contacts on the north and
       south edges
     - 30%

The M6 and M7 pairs leave 7 of every 28 tracks to signals. Global routing of
run route-15, whose flow stages before the ECO are those of run route-14,
used 19.6% of what remains on M6 and 9.6% on M7, without overflow. Nothing
is drawn above M7. The layer check of the routed GDS of run route-15 (the
ECO's result) found zero shapes on M8, M9, V7 and V8 in every cell. The three
SRAM masters are empty cells in that GDS, so the check covers the block's own
shapes, and the masters' abstracts use M1 to M4 only.

Hand-off views
--------------

``make handoff`` writes the views of the timing ECO's result, which is the
routed database that sign-off reads, into ``build/handoff`` before sign-off.
``make handoff-reports HANDOFF_RUN=NAME`` adds the reports once
``make signoff`` and the own checks have run on the same database. It stops
when a report cannot be made: an input is missing, the routed database,
GDS or the constraints of a mode differ from the files whose digests
sign-off recorded, the view of a mode is older than its constraints, or the
layer check is older than the GDS or did not pass. Every file below comes
from the ECO's result of run route-15, whose ``make signoff`` wrote the views
and sign-off's files, and the reports were made on its build folder
afterwards (``make handoff-reports HANDOFF_RUN=route-15``).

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
     - ``make handoff``, run route-15
   * - ``check_gds_layers.log``
     - the layer check of that GDS, with zero shapes on M8, M9, V7 and V8
     - all
     - ``make check-gds-layers``, run route-15
   * - ``iecc.lef``
     - abstract with the signal pins in the pin order, ``VDD`` and ``VSS``
       at every strap end listed under Supply, and an obstruction over the
       whole die on M1 to M7
     - all
     - ``make handoff``, run route-15
   * - ``iecc_slow.lib``, ``iecc_fast.lib``
     - timing model of the block, each written in a session of its own
     - ``func``, SS and FF
     - ``make handoff``, run route-15
   * - ``iecc.v``
     - netlist of the routed database, without fill and tap cells
     - all
     - ``make handoff``, run route-15
   * - ``iecc.spef``
     - parasitics extracted by the flow, with which the Liberty views were
       written
     - all
     - ``make handoff``, run route-15
   * - ``iecc_SS.spef``, ``iecc_TT.spef``, ``iecc_FF.spef``
     - parasitics extracted by sign-off for the corner
     - SS, TT, FF
     - ``make signoff``, run route-15
   * - ``iecc_func.sdc``, ``iecc_shift.sdc``
     - constraints of the mode as the timer holds them after the clock tree,
       with the port delays counted from the mean clock arrival
     - ``func``, ``shift``
     - ``make handoff``, run route-15
   * - ``timing/MODE_CORNER_setup.rpt``, ``timing/MODE_CORNER_hold.rpt``
     - sign-off's worst setup and hold paths
     - ``func`` and ``shift`` at SS, TT and FF
     - ``make signoff``, run route-15
   * - ``timing/ports_MODE_CORNER.rpt``
     - worst setup and hold path into and out of each port group
       (scheduler, PHY-side port, register port, scan)
     - ``func`` and ``shift`` at SS, TT and FF
     - ``make handoff-reports``, run route-15
   * - ``ir/ir_drop.rpt``
     - worst static drop of each rail and the instances with the largest
       drop, in mV and in percent of 0.7 V
     - TT
     - ``make handoff-reports``, run route-15
   * - ``ir/ir_drop.png``
     - worst drop of each rail in 2 um bins over the die, with a colour
       scale in mV
     - TT
     - ``make handoff-reports``, run route-15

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
