route-12: the mended RTL with each station's registers its own
==============================================================

``make signoff SIGNOFF_FLAGS=--record NUM_THREADS=8`` ran in a fresh clone of commit 2eee088
(synthesis keeps each station's boundary until mapping), its build folder an empty folder under
/var/cache, from 11:03. Its global routing stage stopped with GRT-0228 at 12:13. The same command
then ran again in that clone at commit c488fcf (timing repair at global routing outside the
incremental routing) from 12:36, and make took synthesis to the spare groups from the first
attempt, whose inputs had not changed. The layout stages ran at the pinned thread counts (four to
global routing, eight from detailed routing). CI ran beside detailed routing at the lowest
priority.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - route-12
     - route-11 (merged registers)
   * - synthesis
     - 11:04
     - 103,801 logic cells; 4,937 flip-flops in each station
     - 102,247; station C 4,818, the others 4,728
   * - placement
     - 11:14
     - +0.082 ns, TNS 0
     - +0.007 ns
   * - clock tree
     - 11:23
     - +0.189 ns, hold −0.013 ns (fast)
     - −0.278 / −8.090 ns
   * - scan hold, spare groups
     - 11:26
     - hold +0.029 ns (fast); decap least window 8.6%, 0 of 1,777 under 8%; spares 2.49%, every
       flip-flop within 115.9 um of a group
     - +0.029 ns; 8.6%; 2.47%, 115.5 um
   * - global routing, first attempt
     - 12:13
     - −1.236 / −396.6 ns before repair; repair reached −0.411 ns, then GRT-0228 (edge usage
       65,535 against 3,400) at the end of the incremental routing
     - −4.044 / −1,359 ns, then GRT-0228
   * - global routing
     - 13:18
     - −1.236 ns before repair; −0.654 / −95.155 ns after setup and hold repair (572 buffers, 823
       cells sized, 583 hold buffers), hold +0.089 ns (fast); no overflow; 0 antenna nets after
       four rounds of diodes
     -
   * - detailed routing
     - 14:13
     - first iteration 38,897 violations, 0 at the end; 0 antenna nets
     -
   * - route repair
     - 15:09
     - routed −1.227 / −42.544 ns (340 endpoints; worst ``u_core.bist_band_addr[2]``); repair to
       +0.008 ns on paper; every net routed again; −0.775 / −155.203 ns, hold +0.041 ns (fast)
     -
   * - route ECO
     - (running at 16:45)
     - round 1: 16 cells sized, 24 pin swaps, 78 nets routed again: −0.201 / −6.824 ns, one slew,
       load or fanout miss left off the pads; round 2 with a setup margin of 0.262 ns: 87 cells
       sized, 106 pin swaps, 401 nets routed again: −0.278 / −12.849 ns, hold +0.039 ns (fast);
       round 3 running at 16:45
     -

Synthesis
---------

With each station's hierarchy kept through mapping and flattened after, the four stations have
4,937 flip-flops each, against 4,818 and 4,728 when opt_merge kept station C's copies of the
registers that load the shared fill and screen-load buses. The paths that ran from station C's
fill register to the other stations' tags are gone: none of the detailed worst paths in the
stages' timing reports, from placement to route repair, runs between stations. The stations have 119 more flip-flops each than C had, since constants no longer
reach across the stations' boundaries while they are optimized.

Global routing
--------------

The first attempt ran timing repair inside ``global_route -start_incremental`` and
``-end_incremental``, as route-9 did. repair_timing opens an incremental routing of its own when
the parasitics come from global routes, and the stage stopped at the end of the outer one with
GRT-0228 at an edge usage of 65,535, as route-11 did. With the incremental routing around the
legalization only (c488fcf), the stage finished.

The worst path before repair runs inside station Y's modulator, from ``holdoff_count[0]`` through
the zero test of the holdoff count, the edge acceptance, the commit mux of the facet delay and the
start count's subtraction to ``delay_count[14]``: 44 cells, mostly two-input NOR gates and
inverters (9.0 ns), with the launch clock 0.49 ns later than the capture clock. After
repair the worst endpoints are band cache tags (``tag_pair``, ``tag_block``) of stations C and K.

Route repair
------------

The extracted routes read −1.227 ns at the BIST controller's ``bist_band_addr`` bits and −0.4 ns
or less at the band cache tags. Repair sized 25 cells to +0.008 ns on paper, and every net was
routed again. On the new routes the worst path (−0.775 ns) runs from station M's ``phase``
register through its buffer tree (5.2 ns to the last repeater) into the x axis's ``delta2``
registers. In that tree, ``fanout29457``, a ``buf_1`` that repair_design inserted for a fanout
limit, drives 0.185 pF at a slew of 1.154 ns (0.916 ns of delay). The route ECO's first round
sized such buffers and took the chip to −0.201 ns. The second round, with its margin widened by
the first round's loss (0.232 ns between its paper slack and its routed slack), sized more cells
and read −0.278 ns: the rounds do not converge, and the stage keeps its last round's database.

Open: the route ECO's third round, the finishing stage, and the release's and the change's
sign-off, which had not started by 16:45 and which this session's time does not allow. Setup is
not closed by the route ECO on this layout; the causes to take up before the next layout are
setup at global routing (1.4 ns worse than after the clock tree stage before repair), the full
rerouting of route repair (TNS −42.5 ns before it, −155 ns after), and the ``buf_1`` fanout
buffers on the stations' ``phase`` trees.
