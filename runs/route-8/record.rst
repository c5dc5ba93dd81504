route-8: make signoff with the port registers' own clock, stopped in the ECO
=============================================================================

Run route-8 is one ``make signoff`` on a fresh clone of commit 2bbd9ab with
no build folder. Against run route-7 it adds the request pipeline's
lookup-loaded registers without clock gates (commit 6d21aea, design review
C10), the slew repair after global routing with 30% margin and again after
the timing repair (a81d8bb), leaf buffers split or moved after the tree and
an ECO that no longer moves clock buffers (2bbd9ab, C11), and the port
registers' own clock on a trunk from the clock port (08fe4b6, run trunk-1).
The flow ran to GDS in 97 minutes; the timing ECO then stopped, and
``make signoff`` ended with exit 2 before the hand-off views and sign-off.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis, floorplan, placement
     - about 10 min
     - 217 clock gates over 32 flops split into 871 more copies
   * - clock tree
     - 4 min 37 s
     - 1,232 port registers on their own clock (66 gates at ``ICGx4``, 166
       registers; 42 trunk and 82 delay buffers); 101 leaves with registers
       over 40 um split, 25 leaf buffers moved to their registers; setup
       +0.8 ps and hold +6.0 ps on placement estimates; west edge port
       registers 17.4 ps from their mean at SS, at 374.7 ps against 374.1 ps
       for all registers
   * - global routing and repair
     - 25 min
     - 196 slew violations repaired (212 buffers), then setup from -48.8 to
       +0.2 ps and 1,241 hold buffers; after the incremental routing
       setup -7.0 ps (TNS -0.07 ns) and hold +9.4 ps
   * - detailed routing
     - 43 min, 18.4 GB
     - 0 violations, 0 antenna violations
   * - final report, extracted
     - 6 min
     - setup -177.5 ps at SS, TNS -59.7 ns; hold -133.5 ps at SS; no slew
       or capacitance violation on signal pins
   * - timing ECO, repair
     - stopped
     - setup repair on 697 endpoints stopped on RSZ-0074 after 40 moves

Port registers after routing
----------------------------

The own clock report of the final database (slow corner, extracted)::

  registers                            count      min     mean      max   spread
  all on clk                           21606    192.5    379.9    433.4    187.4
  scheduler port registers on clk        617    217.7    247.1    298.2     51.2
  phy port registers on clk              609    217.9    243.3    275.5     32.2
  west edge port registers on clk       1225    217.7    245.2    298.2     53.1

After the tree the port registers' mean was 374.7 ps on placement
estimates; routed and extracted it is 245.2 ps, 135 ps before the other
registers. The trunk's delay buffers were set on the estimates after the
tree, where its long wires (one buffer drives taps up to 60 um away) were
much slower than on the extracted routing, and all 85 delay buffers are
still in the final netlist. The worst paths are those between the two
groups::

  -177.5  sch_rdata_ready -> read_tracker.sch_rdata_data[150]   setup, SS
  -133.5  read_tracker.g_slot[36].word_id_q[8]/SI               hold, SS (scan shift)

Global routing's own figures (setup -7.0 ps, hold +9.4 ps) did not show
this, so the trunk cannot be judged before detailed routing. The trunk was
taken out of the flow (commit e999ccb); the port registers are back on the
stock tree.

What the other changes did
--------------------------

- At global routing the setup repair started at -48.8 ps
  (``check_cache.line_dirty[1][8]``) and went through endpoints of the
  check cache, the copy engine and ``request_pipeline.head_spare[5]``
  (-11.3 ps, one of the new select paths at D) to +0.2 ps; after the
  incremental routing the worst slack was -7.0 ps. No clock-gate enable of
  the request pipeline remains. After routing the paths of the port
  registers hide every other.
- Signal slew: no pin over its limit at the final report, where route-7
  had 56 pins up to 411 ps.
- Clock slew: the ECO's report listed 38 register clock pins over 60 ps at
  SS (up to 112.1 ps), all below two of the port clock's ``ICGx4`` gates
  (``read_tracker.g_slot[38]`` and ``g_slot[47]``, 19 flops each, with no
  tree below them). None of the leaves that the tree's step split or moved
  is among them.

Timing ECO
----------

The ECO's setup repair stopped with::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place12248/Y' and net 'net12247' at grid (12255, 91485): found route to 1 pins, expected 11

Commit e999ccb lets the stage go on with a warning (FLW-0958) when setup
repair stops so; the moves made until then stand.

Layout
------

.. image:: layout.png
