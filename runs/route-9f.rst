route-9f: the route ECO in rounds on route-9's database
=======================================================

``make final`` in a second clone (commit b0948f9) whose build folder held a copy of route-9's
stages up to route repair: make found every stage through route repair up to date by the content
of its inputs, and ran the route ECO and the finishing stage again (17:15 to 18:04, eight
threads, beside signoff-14's last quarter hour). No sign-off has read this database.

.. list-table::
   :header-rows: 1

   * - Round
     - Repair (on the parasitics it starts from)
     - Nets routed again
     - Setup on the new routes' extraction (slow)
     - Slew, load, fanout misses off the pads
   * - 1
     - A_REN's driver sized nor2_1 to nor2_2; 9 cells sized, 13 pin swaps, +0.036 ns reported
     - 46
     - −0.071 ns, −0.177 ns total
     - 0
   * - 2
     - buffers allowed; 11 pin swaps, none inserted
     - 22
     - −0.076 ns, −0.215 ns total
     - 0
   * - 3
     - buffers allowed; 3 cells sized, 10 pin swaps, +0.033 ns reported, none inserted
     - 24
     - −0.044 ns, −0.079 ns total
     - 0

Hold stayed +0.047 ns at the fast corner. The slew miss at station C's screen memory pin is gone
in the flow's report from the first round. The setup misses left are station K's
``u_prefetch.block[9]`` (−0.04 ns), ``block[2]`` (−0.03 ns) and ``pair[11]`` (0.00 ns); station
K's ``tag_pair[10]``, the worst in signoff-14, reads +0.01 ns.

Reading: each round's repair reported slack above its margin, and the new routes took 0.08 to
0.11 ns of it back. repair_timing estimates the nets that it changes from their global routes,
while the detailed routes of those nets, fitted between the released wires, are longer; the
repair never inserted a buffer, since sizing and pin swaps met its target on paper. So a margin
of 0.03 ns can't converge here. Fix, commit 2cf198f: a later round adds the last round's loss
(repair's reported slack less the slack on the new routes) to its setup margin, so that round 2
would repair to about +0.14 ns on paper. Its outcome on the same database is run route-9g.

route-9g: buffers with the widened margin
-----------------------------------------

``make final`` at 2cf198f, the same clone and database (18:08 to 18:33). Round 1 repeated
route-9f's exactly (−0.071 ns, 46 nets). Round 2 took a setup margin of 0.137 ns (0.03 plus the
0.106 ns lost in round 1) with buffers allowed; repair_timing warned that it could not buffer
the drivers ``gain3672`` and ``_179733_`` on station K's tag path (RSZ-0075) and then stopped
with RSZ-0074, no global route tree for a net of the same cone (``_114991_``, driven by
``_180026_``), and the stage failed. So buffers are not inserted on the routed database at all
now (commit da6a712): every round sizes and swaps pins only, with the widened margin.

route-9h: sizing only, with the widened margin
----------------------------------------------

``make final`` at da6a712, the same clone and database, from 18:34.

.. list-table::
   :header-rows: 1

   * - Round
     - Setup margin
     - Repair (reported)
     - Nets routed again
     - Setup on the new routes' extraction (slow)
   * - 1
     - 0.030 ns
     - as route-9f's round 1, +0.036 ns
     - 46
     - −0.071 ns
   * - 2
     - 0.137 ns
     - 12 cells sized, 17 pin swaps, +0.092 ns (2 endpoints under the margin)
     - 58
     - −0.040 ns
   * - 3
     - 0.162 ns
     - running when this record was written
     -
     -

The loss between repair's report and the new routes grew to 0.132 ns in round 2: the more cells
the round sizes, the more nets it routes again, and each comes back longer. Sizing and pin swaps
on the routed database have about 0.04 ns left to give here. The cause-level fix lies upstream:
station K's ``phase`` register reaches its cache through 16 repeaters (2.2 ns) and an
``o21ai_1`` that drives 75 fF, which placement and route repair set up; no run has changed that
yet. route-9h's outcome and a sign-off of its database are not recorded.
