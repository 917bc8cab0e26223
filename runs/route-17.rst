route-17: the layout with the request port's window and the memories' and pads' diodes (running)
==================================================================================================

``make final`` ran from 04:52 in a fresh clone of commit 8f97e94, its build folder an empty folder
under /var/cache: the RTL with the request port's window and its registered head tickets, and the
flow of commit d5872c4 (diodes at the memories' and pads' pins placed at global routing). Stages
at their pinned thread counts (four up to global routing, twelve from detailed routing on).

Global routing stopped at 07:20 in its antenna repair, after its timing and hold repair:
repair_antennas would have joined a diode to ``spare_181_tie905``, a spare group's tie net that the
spares stage marks do not touch (ODB-0373). The clone was brought to commit ea4f6a3, whose antenna
repairs release the do-not-touch nets for their run, and ``make final`` went on from 07:22: the
stages up to the spares stage were up to date, and global routing ran again.

A first start at commit 0e67287 was stopped in the clock tree stage: its placement read −1.275 ns
(TNS −4.586 ns) at the request port's four ``eligible`` registers, whose inputs came from the
stations' miss queues across the chip through the age subtraction and two compares in one cycle.
Commit 8f97e94 registers the head tickets first.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - route-17
     - route-14
   * - synthesis
     - 04:55
     - 106,541 logic cells
     - 104,881
   * - floorplan, placement
     - 05:14
     - +0.152 ns, TNS 0; 720 memory pins buffered
     - +0.194 ns
   * - clock tree
     - 05:33
     - +0.207 ns, hold +0.011 ns (fast)
     - +0.111 ns, hold +0.001 ns (fast)
   * - scan hold, spare groups
     - 05:39
     - hold +0.028 ns (fast); decap least window 8.5%, 0 of 1,777 under 8%; spares 2.38%, every
       flip-flop within 114.1 um of a group
     - +0.028 ns; 8.6%; 2.41%, 114.4 um
   * - global routing
     - 08:55
     - 1,328 memory input diodes at fixed sites within 3.0 um of their pins' x, 347 more (memory
       clock inputs, pad inputs, cells driven by memories and pads); −1.201 / −496.6 ns before
       repair, −0.079 ns on repair's estimates (762 cells sized, 754 buffers, 50 hold buffers);
       −1.521 / −29.349 ns after the antenna diodes and the incremental routing, worst at station
       Y's ``fill_dropped_count[3]`` and ``gray[7]`` and station M's interpolator; hold +0.056 ns
       (fast); no overflow; 0 antenna violations left by check_antennas
     - −1.443 / −366.4 ns before repair, −0.009 ns on its estimates, −0.608 / −8.064 ns after

The loss of 1.44 ns between the repair's estimates and the stage's end is 0.8 ns more than
route-14's. Read on 5_1_grt.odb with global-route parasitics at the slow corner, the worst path
(station Y's cache ``fill_address[7]`` to ``fill_dropped_count[3]``, −1.521 ns) ends in weak
drivers on loaded nets: ``gain1918`` (sg13g2_buf_1) driving 0.159 pF with a slew of 0.82 ns, and
``_182912_`` (sg13g2_and2_1) driving 0.230 pF with a slew of 1.46 ns, 1.25 ns of delay alone. The
second (station Y's interpolator to ``gray[7]``, −1.119 ns) is a chain of about forty small gates
with loads under 0.05 pF. Why the first path's nets grew after repair (the diodes, their
legalization or the incremental routing) was not found. Detailed routing started at 08:55 at twelve
threads; its first iteration stood at 60% with 9,054 violations at 09:39, where route-14's whole
detailed routing took 26 minutes. Whether the diodes' fixed sites beside the memories' pins slow its
pin access was not examined. It ended at 10:17 with 0 violations; one antenna round (32 nets)
then left 0, and route repair started. Route repair had not finished when this was written.

Early antenna reading: ``scripts/check_antenna.sh`` read a GDS streamed from 5_route.odb (before
route repair; no fill or seal ring) with that database's DEF, at three threads beside route
repair: the deck ran 3,329 s and found no gate over 200 (0 items, ``PASS antenna_report``), where
route-15's early reading found station M's bank 1 at 252. The reading is of an intermediate
database; the final GDS of this run has not been read. A strict antenna reading of the detailed routing database (as route-15's early reading)
waits for it; the later stages follow in the same make run.
