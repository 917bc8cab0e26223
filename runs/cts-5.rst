cts-5: the gated branches balanced, through global routing
==========================================================

The clock stage of the chain leaves its gated branches unbalanced: a gate of one to sixteen
flip-flops gets no branch and clocks them up to 0.7 ns ahead of a gate of a hundred, and hold repair
pads the paths from the shallow branches into the deep ones (Soroti-RCU plan, Clocking). This run
called flow/soroti/clock_balance.tcl at the end of flow/soroti/clock.tcl and ran the clock,
scan-hold, spares and global-route stages with four threads on the placed database of route-7r
(the same netlist and placement as route-7). Everything else equals the chain of release 1.0. The
change was made in a scratch copy of the flow and is not committed, because the release's chain
must still rebuild its database.

The step gave 540 sg13g2_buf_2 cells to the clock inputs of early gates in six rounds::

    clock_balance: round 0, ungated flip-flops at 4.006 ns, 264 of 372 gates early
    clock_balance: round 1, ungated flip-flops at 4.006 ns, 181 of 372 gates early
    clock_balance: round 2, ungated flip-flops at 4.006 ns, 73 of 372 gates early
    clock_balance: round 5, ungated flip-flops at 4.006 ns, 2 of 372 gates early
    clock_balance: 540 buffers ahead of clock gates

.. list-table::
   :header-rows: 1

   * - Figure
     - route-7r (release chain)
     - cts-5 (balanced)
   * - Hold buffers of the clock stage
     - 2,073 (2,419 endpoints)
     - 594 (588 endpoints)
   * - Clock stage, setup WNS slow / hold WNS fast (ns)
     - +0.203 / +0.023
     - +0.196 / +0.025
   * - Scan-hold endpoints padded
     - 63
     - 65
   * - Spare share, least 200 um decap window
     - 2.72%, 8.8%
     - 2.74%, 8.5%
   * - Global routing after repair, setup WNS / TNS slow (ns)
     - −0.225 / −4.267
     - −0.283 / −0.989
   * - Global routing, hold WNS fast / slow (ns)
     - +0.079 / +0.261
     - +0.065 / +0.260
   * - Overflow
     - 0
     - 0
   * - Hold delay cells (sg13g2_dlygate4sd3_1) after global routing
     - 4,812
     - 2,255
   * - Wire repeaters of global-route repair
     - 918 on 816 nets
     - 914 on 814 nets
   * - Instances
     - 153,321
     - 151,123
   * - CLK flip-flops, slow: min / mean / max, spread (ns)
     - 3.129 / 3.785 / 4.117, 0.987
     - 3.603 / 3.939 / 4.253, 0.649
   * - CLK flip-flops, fast: min / mean / max, spread (ns)
     - 1.307 / 1.584 / 1.802, 0.495
     - 1.539 / 1.664 / 1.880, 0.341
   * - CLK memories, slow: mean, lead over the mean flip-flop (ns)
     - 3.322, 0.463
     - 3.406, 0.533

The clock figures come from ``make clock-report`` on each global-route database (global-route
parasitics, one corner a session).

Balancing removed 2,557 of the 4,812 hold delay cells for 540 clock buffers, 2,198 instances in
all, and cut the flip-flops' spread by a third at both corners. The flip-flops that stay late are
those behind gates of four and five levels, which the step cannot make earlier. The worst setup
path at global routing lost 58 ps while the total fell from −4.267 to −0.989 ns. Route-7 went
from −0.225 ns at this point to +0.031 ns at sign-off through route repair and its route ECO
stage, so global routing alone does not say whether the balanced tree closes with more or less
margin. Detailed routing, route repair and a sign-off were not run for this tree.

The release keeps the unbalanced tree, since its database and sign-off (signoff-10) are built
without the step. The step is the first candidate for the next database built from new sources.
