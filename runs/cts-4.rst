cts-4: clock trees and scan-mode hold on the current netlist
=============================================================

The clock stage ran by make on the placement of place-5, which repeated place-4 exactly at eight
threads (−0.028 ns, TNS −0.067 ns). The tree alone left setup and hold short at both corners, and
the repair closed both in functional mode, with 1,881 hold buffers at the fast corner::

   tree: setup wns -0.406 tns -9.870 ns (slow), hold wns -0.672 tns -56.263 ns (fast), hold wns -1.184 ns (slow)
   cts: setup wns -0.009 tns -0.009 ns (slow), hold wns 0.014 tns 0.000 ns (fast), hold wns 0.102 ns (slow)

The root delay that balances the gated branches against the free ones took the lag from 0.126 ns
to 0.026 ns in one buffer.

Scan-mode hold
--------------

cts-3 found scan-mode hold short by up to 1.52 ns, unrepaired. A new stage (scan-hold) now loads
the scan-mode constraints on the built tree at both corners and repairs hold there. Timed before
the repair::

   scan_tree: setup wns 2.725 tns 0.000 ns (slow), hold wns -1.468 tns -7818.635 ns (fast), hold wns -2.933 ns (slow)

repair_timing inserted 173 buffers, most of them behind SCAN_EN, and then stopped with 14
endpoints still short::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   scan_hold: setup wns 2.702 tns 0.000 ns (slow), hold wns -0.668 tns -5.290 ns (fast), hold wns -1.032 ns (slow)

All 14 lie directly behind input pads: the SCD pins of the first flip-flop of chains 1 to 3
(TILE_DATA[1] to [3]), and the tile port's input registers and the request port's ready register,
which test mode clocks from CLK. The tester's inputs change at the CLK edge at the pin while the
tree delivers that edge 1.6 to 1.8 ns later at the fast corner::

   0.955 ^ hold16871/X (sg13g2_dlygate4sd3_1)
   0.960 ^ u_core.u_station_c.u_front.u_engine.u_x.line_increment_q[4]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
   1.702   clock network delay (propagated)
  -0.668   slack (VIOLATED)

The stage now gives each endpoint still short a delay cell of its own at its pin, one a round, and
times again. Three rounds closed it (29 delay cells)::

   scan_hold: round 0, 14 endpoints short
   scan_hold: round 1, 12 endpoints short
   scan_hold: round 2, 3 endpoints short
   scan_hold: round 3, 0 endpoints short
   scan_hold: setup wns 2.702 tns 0.000 ns (slow), hold wns 0.024 tns 0.000 ns (fast), hold wns 0.119 ns (slow)

The tile and request input registers are functional paths too, where the cells add about 0.5 ns
at the slow corner to inputs that have several nanoseconds of setup slack. Functional timing is
read again at global routing (route-2).

Clock trees
-----------

Insertion delay and skew over every register and memory clock pin, from the project's own report
(make clock-report, one corner a session, placement parasitics, database 4_spares.odb):

.. list-table::
   :header-rows: 1

   * - Clock, sinks
     - Count
     - Slow: min / mean / max (ns)
     - Slow skew (ns)
     - Fast: min / mean / max (ns)
     - Fast skew (ns)
   * - CLK, flip-flops
     - 18,653
     - 2.985 / 3.538 / 3.843
     - 0.858
     - 1.446 / 1.694 / 1.922
     - 0.476
   * - CLK, memories
     - 12
     - 2.910 / 3.060 / 3.143
     - 0.233
     - 1.440 / 1.506 / 1.575
     - 0.135
   * - TILE_CLK, flip-flops
     - 564
     - 1.391 / 1.529 / 1.562
     - 0.171
     - 0.608 / 0.664 / 0.684
     - 0.076
   * - TCK, flip-flops
     - 220
     - 1.504 / 1.656 / 1.755
     - 0.251
     - 0.732 / 0.814 / 0.898
     - 0.166

The memories are clocked about 0.48 ns ahead of the mean flip-flop at the slow corner, which gives
their read paths the time they need. The tile port's flip-flops also show CLK through the test
clock mux in the functional constraints (the check_setup warning of cts-3), so the report counts
them with TILE_CLK alone.
