eco-2: the underrun flag on the rebuilt final layout
====================================================

``make eco NUM_THREADS=4`` and ``make eco-gds`` ran the metal-only change (Soroti-RCU interface
specification, Underrun flag) on route-7r, the release's chain rebuilt from an empty build folder,
at commit 1233b95. ``make eco-signoff SIGNOFF_FLAGS=--record NUM_THREADS=8`` then ran the XOR, its
fault run, the slack report and both netlist simulations beside the change's sign-off. The stage
and its GDS took 8 minutes. The sign-off failed two checks and was stopped after 32 minutes, with
DRC, LVS, routing, IR, rtl and mutants unfinished (below); eco-3 carries the fixes.

route-7r places every cell where route-7 did, so the stage took the same 39 spare cells as eco-1.
Its first attempt left two Metal2 shorts, each reported twice, between the change's repeater nets
and released signal nets whose wire runs over the spare's output pin::

    eco_route: marker Short on Metal2 at (1722.6200, 1898.2550) - (1722.8200, 1898.5450) between net:eco_underrun_any_k_9, net:net6642
    eco_route: marker Short on Metal2 at (1748.5400, 2053.2350) - (1748.7400, 2053.5250) between net:eco_underrun_any_y_4, net:net9456
    eco_route: 4 routing violations, 4 on touched nets, 0 nets over the antenna ratio, 0 of them touched

The second attempt routed net6642 and net9456 again with the change and ended clean. eco-1 met the
same two nets and a third, net13741, whose wire route-7r's route repair had laid elsewhere.

.. list-table::
   :header-rows: 1

   * - Item
     - eco-2 (route-7r)
     - eco-1 (route-7)
   * - Spare cells used
     - 39 of 3,240
     - the same cells
   * - Attempts, markers on the change
     - 2; 4, then 0
     - 2; 6, then 0
   * - Nets routed again
     - 64: the change's 62 and 2 released nets beside it; 27 tie nets keep their wire
     - 65: the change's 62 and 3 released nets; 27 tie nets keep their wire
   * - Metal fill removed around the changed wires (Metal2 to Metal5)
     - 250, 425, 191 and 88 shapes; 0 added; Metal1 unchanged
     - 270, 440, 208 and 27; 7 added on Metal4
   * - XOR below Metal1 with the rebuilt release's GDS
     - 18 layers drawn, 0 differ, 77 s; the fault run fails on one planted Activ shape
     - 18 layers, 0 differ
   * - Setup, slow corner, changed paths (flow's extraction)
     - worst +1.717 ns (station M's event flip-flop); ``irq_status[0]`` +3.212 ns; chip +0.037 ns
     - +1.790 ns; +3.223 ns; chip +0.031 ns
   * - Hold, fast corner, changed paths
     - worst +0.285 ns (station K's event flip-flop); chip +0.056 ns
     - +0.282 ns; chip +0.054 ns
   * - Slew, capacitance and fanout on the change's cells
     - 0 violations at either corner
     - 0
   * - Chip testbench and flag run on the change's netlist
     - 9 of 9 pass (built in 139 s, run in 182 s)
     - 9 of 9
   * - Scan shift through the change's netlist
     - four chains of 4,696, 4,696, 4,696 and 4,697 flip-flops, as stitched
     - the same

The flag tests ran with the bench whose tests are separate functions (run ci-4). The saturation
case needs the modulator's RTL and runs only on the patched RTL.

The change's sign-off
---------------------

It passed lock, design, size, structure, bench, placement, antenna, equiv, crossings, coverage,
frozen (7 of 7), grid, gatesim (18 of 18), power, corners, slack (60 of 60), exceptions, clocks,
constrained and sdc, and failed two checks::

    FAIL  parasitics   0 of 3 items passed, 1070 s
            fail slow_1p08V_125C: 19 of 123091 loaded nets have no or partial parasitics (unrouted or open?): spare_165_tie824_net, spare_164_tie817_net, spare_152_tie758_net, spare_150_tie749_net, spare_150_tie748_net and 14 more
    FAIL  electrical   19 of 28 items passed, 1070 s
            fail fanout/func/slow_1p08V_125C: 3 pins over; worst gain5294/X 9 (at most 8), gain6368/X 9 (at most 8)

The fanout misses are the reset branches that three of the new flip-flops joined (net5293,
net6367 and net6905, each already at 8 loads, and gain6906 the third). The stage took the nearest
branch of the same reset source without counting its loads, and its own slack report only looked
at the change's cells. It now takes the nearest branch with fewer than 8 loads.

The 19 tie nets are those that kept their released wire less the branches to the spares' inputs,
with more than one shape left. The stage encoded the kept shapes again as separate paths, one a
shape, without junctions between them, so the extraction found each such net in pieces. Tie nets
that kept a single shape, or were routed again, were read whole. Every touched tie net is now
routed again whole.
