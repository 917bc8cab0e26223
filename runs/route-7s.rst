route-7s: a second rebuild of the release's chain, parted at global routing
==========================================================================

The build folder of route-7r was lost with its machine. ``make grt NUM_THREADS=4`` and then
``make final NUM_THREADS=8`` rebuilt the chain from an empty build folder at commit 54ee724, whose
chain equals a2b3394's (route-7) and 19bb38e's (route-7r), with the same thread counts, on a
machine of the same kind (15 cores of an Intel Xeon at 2.60 GHz, 47 GB), with OpenROAD 26Q2 and
Yosys 0.69+post. It ran alone on the machine. The machine was restarted during route repair, and
the run ended there; its build folder was lost with it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - route-7s
     - route-7 and route-7r
   * - synthesis
     - 1
     - 89,191 logic cells
     - the same
   * - floorplan, placement
     - 4
     - −0.056 / −0.093 ns
     - the same
   * - clock trees
     - 4
     - +0.203 ns setup, +0.023 ns hold, slow-corner hold +0.088 ns
     - the same
   * - scan hold
     - 4
     - 63 endpoints padded; +1.466 ns setup, +0.029 ns hold, +0.083 ns slow-corner hold
     - the same
   * - spares
     - 4
     - 180 groups, 2.72% of the cell area, farthest 116.3 um; decap least 8.8% of a window, 0 of
       1,774 windows under 8%
     - the same
   * - global routing
     - 4
     - −0.172 / −1.504 ns, hold +0.079 ns (fast), +0.260 ns (slow), 0 overflow
     - −0.225 / −4.267 ns, hold +0.079 ns (fast), 0 overflow
   * - detailed routing
     - 8
     - 0 router violations, 0 antenna nets, in about 45 minutes
     - 0 router violations (route-7r: −0.073 / −0.177 ns)
   * - route repair
     - 8
     - not ended (machine restarted)
     - route-7 −0.051 / −0.053 ns, route-7r −0.055 / −0.131 ns

Slack figures are the stages' own (setup at the slow corner, hold at the fast corner unless
marked), on the flow's parasitics.

Every stage up to the spare groups gave route-7's figures. Global routing did not: its repair
on global routes inserted 918 buffers on 816 nets (repair_design), then repair_timing removed
14 buffers, inserted 255, resized 294 cells, swapped 220 pins and added 46 hold buffers; the
antenna step went from 165 to 123 violations, added 47 jumpers on 42 nets and 146 diodes, and
left 6. The log of route-7's global routing was not kept, so the step at which the two parted is
not known; the worst path at the end differs.

So make's chain did not repeat exactly at global routing with four threads in that run, where
route-7r had repeated route-7 up to detailed routing. A second global routing run from the same
spare-groups database, started beside it to tell a difference from run to run from one between
machines, was lost with the restart before it ended.

In the next session, two global routing runs from an empty build folder at the same commit
(route-7t and its copy, side by side, four threads each) both gave route-7's figures again:
−0.225 / −4.267 ns, hold +0.079 ns (fast) and +0.261 ns (slow), 918 buffers on 816 nets, 10
removed, 255 inserted, 320 resized, 208 pin swaps and 41 hold buffers; their logs differ only in
run times. Four of five runs (route-7, route-7r and these two) therefore gave route-7's global
routing, and route-7s did not. The cause is not known: route-7s ran the same commit and tool
versions and gave the same figures up to the spare groups, and no record says whether its
machine's processor or load differed.

This record has no layout of its own and no sign-off.
