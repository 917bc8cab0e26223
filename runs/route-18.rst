route-18: the layout with the request port's deadline order and the memories' and pads' diodes (running)
=========================================================================================================

``make final`` ran from 00:17 in a fresh clone of commit 4186839, its build folder an empty folder
under /var/cache: the RTL with the request port's deadline order and its outstanding limit, and the
flow of commit ea4f6a3 (diodes at the memories' and pads' pins placed at global routing, antenna
repairs that release the do-not-touch nets for their run), unchanged since. Stages at their pinned
thread counts (four up to global routing, twelve from detailed routing on). Times are the
database files' times.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - route-18
     - route-17
   * - synthesis
     - 00:18
     - 109,588 logic cells
     - 106,541
   * - floorplan, placement
     - 00:27
     - +0.204 ns, TNS 0; 720 memory pins buffered
     - +0.152 ns
   * - clock tree
     - 00:40
     - +0.190 ns, hold +0.015 ns (fast)
     - +0.207 ns, hold +0.011 ns (fast)
