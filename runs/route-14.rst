route-14: the layout of the RTL with the near-end prefetch
==========================================================

``make final`` ran from 00:18 in a fresh clone of commit 0a7a2e8 (the RTL of commit 76efd79:
prefetches start at the near end of their row-pair range; the routing stages pinned at twelve
threads), its build folder an empty folder under /var/cache. The clock ECO stage's useful-skew step
(commit 7560907) was pulled into the clone while the route ECO ran, before make reached the clock
ECO stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - route-14
     - route-12 and route-13
   * - synthesis
     - 00:20
     - 104,881 logic cells, 21,084 flip-flops
     - 103,801
   * - floorplan, placement
     - 00:30
     - +0.194 ns, TNS 0; 720 memory pins buffered
     - +0.082 ns
   * - clock tree
     - 00:41
     - +0.111 ns, hold +0.001 ns (fast)
     - +0.189 ns, hold −0.013 ns (fast)
   * - scan hold, spare groups
     - 00:45
     - hold +0.028 ns (fast); decap least window 8.6%, 0 of 1,775 under 8%; spares 2.41%, every
       flip-flop within 114.4 um of a group
     - +0.029 ns; 8.6%; 2.49%, 115.9 um
   * - global routing
     - 01:40
     - −1.443 / −366.4 ns before repair; repair reached −0.009 ns on its estimates (577 cells
       sized, 539 buffers, 50 hold buffers); −0.608 / −8.064 ns after the antenna diodes and the
       incremental routing, hold +0.045 ns (fast); no overflow
     - −1.236 ns before repair, −0.654 / −95.2 ns after
   * - detailed routing
     - 02:16
     - 9,049 violations after the second iteration, 0 at the end (26 minutes at twelve threads);
       one antenna round (19 nets), then 0
     - 38,897 after the first iteration, 0 at the end (55 minutes at eight threads)
   * - route repair
     - 03:04
     - routed −0.907 / −9.126 ns; repair on paper, every net routed again; −0.946 / −19.106 ns,
       hold +0.057 ns (fast)
     - −1.227 / −42.5 ns, then −0.775 / −155.2 ns
   * - route ECO
     - 04:20
     - round 1: 10 buffers on long nets, 113 nets routed again, −0.416 / −1.230 ns; round 2
       (margin 0.030 ns): sizing read −0.404 ns on the extraction and the routes −0.593 ns, set
       aside; round 3 (margin 0.218 ns) from round 1: −0.590 / −2.048 ns, set aside; round 1 kept,
       hold +0.057 ns (fast), no slew, load or fanout miss off the pads
     - +0.038 ns, TNS 0 in two rounds (route-13)
   * - clock ECO
     - 04:39
     - no clock pin over 140 ps at the typical corner; nine flip-flops that missed setup got one
       to five ``sg13g2_buf_2`` before their clock pins (21 buffers), 42 nets routed again:
       **+0.045 ns, TNS 0, hold +0.057 ns (fast), +0.190 ns (slow)**
     - three clock pins buffered for slew (route-13)
   * - finishing stage, GDS
     - 04:45
     - built
     - built

Route repair and route ECO
--------------------------

After route repair the worst path ran from station Y's ``phase`` register through its buffer tree
(4.6 ns to the last repeater) into the y axis's ``delta2_low`` registers (−0.946 ns), as station M's
did on route-12. The route ECO's first round mended it and left station Y's modulator: from
``delay_count[0]`` through the zero test that shares the count's decrement chain (ten NOR and
inverter stages, 2.5 ns), the first pixel edge, the last pixel edge and the skip count's update to
``g_beam[1].skip[12]``, 51 cells whose second half crosses the station on long wires (buffers of
0.05 to 0.09 pF). The launching flip-flop's clock arrives 0.34 ns after the capturing one's. Sizing
found nothing more on that path in rounds 2 and 3.

Clock ECO
---------

The clock ECO stage now delays the clock of each flip-flop that still misses setup, by up to six
``sg13g2_buf_2`` before its clock pin, one at a time while the miss stands and while the paths that
the flip-flop launches keep a margin above the miss. Tried by hand on round 1's database
(``BUILD=... openroad flow/lib/clock_eco.tcl`` on a copy), it found nine misses and put one to five
buffers before each clock pin; each endpoint then read +0.036 to +0.115 ns, with its launched paths
at +0.479 ns or more, before hold repair (three hold buffers) and routing. The stage in make's run
did the same on the same database and read +0.045 ns on its own extraction after routing.

.. list-table::
   :header-rows: 1

   * - Flip-flop (capture)
     - Buffers
     - Setup before, after (ns, on paper)
     - Paths it launches (ns, on paper)
   * - station Y modulator ``g_beam[1].skip[12]``
     - 5
     - −0.416, +0.043
     - +0.479
   * - station Y y axis ``delta2_low[28]``
     - 5
     - −0.338, +0.115
     - +4.790
   * - station Y y axis ``delta2_low[57]``
     - 4
     - −0.330, +0.036
     - +4.874
   * - station K band cache ``tag_pair[8]``
     - 2
     - −0.089, +0.104
     - +0.618
   * - five more (station Y ``skip[11]``, ``delta2_low[26]``, ``delta2_low[55]``, its lookup's
       ``current[1]``; station K ``tag_pair[7]``)
     - 1 each
     - −0.025 to −0.000, +0.065 to +0.100
     - +0.745 or more
