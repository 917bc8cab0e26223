route-8: the chain from a clean checkout, and why make's layouts differed
=========================================================================

``make signoff SIGNOFF_FLAGS=--record NUM_THREADS=8`` ran in a fresh clone of commit fa535c3 in
/work/clean, its build folder an empty folder under /var/cache, from 06:06. This record covers the
chain to the sealed and filled GDS; the sign-offs that followed are signoff-13. The layout stages
ran at the pinned thread counts (four to global routing, eight from detailed routing), the same
as route-7t's. From 06:07 to 07:50 a release sign-off of route-7t (signoff-12) ran beside it, and
from 08:40 a global routing run that was stopped for memory (below).

The chain took 2 h 39 min (06:06 to 08:45).

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - route-8
     - route-7t
   * - synthesis to spare groups
     - 06:23
     - 89,191 logic cells; placement −0.056 / −0.093 ns; clock trees +0.203 / hold +0.023 ns;
       63 scan endpoints padded; spares 2.72% within 116.3 um; every log line equal to route-7t's
     - the same
   * - global routing
     - 06:54
     - −0.225 / −4.267 ns, hold +0.079 ns (fast), +0.261 ns (slow)
     - the same
   * - detailed routing
     - 07:47
     - first iteration 32,705 violations; 0 router violations; 24 antenna nets, then 1, then 0 (two rounds, 34 diodes)
     - first iteration 32,701; 0 after one round
   * - route repair
     - 08:29
     - routed −0.073 / −0.177 ns; 35 nets; 7 antenna nets, 7 diodes; −0.036 / −0.042 ns, hold
       +0.054 ns (fast), +0.181 ns (slow)
     - routed −0.073 / −0.175 ns; −0.030 / −0.044 ns, hold +0.049 ns
   * - route ECO
     - 08:43
     - 2 cells sized up, 14 nets routed again; +0.035 ns, hold +0.053 ns (fast), +0.178 ns (slow)
     - +0.034 ns, hold +0.050 ns
   * - GDS
     - 08:45
     - fill: every density window of Activ and Metal1 to Metal5 within its limits
     - the same

Why the layouts differed
------------------------

Every log line through global routing was equal to route-7t's, and yet detailed routing's first
iteration found 32,705 violations against route-7t's 32,701. The databases were compared by
checksum: synthesis, floorplan, placement, clock tree and scan hold wrote identical files, and the
spare-groups stage did not (4_spares.odb). The DEF of both showed the same decap cells at the same
places, with different names: ``decap_reserved_1`` stood at (1242.24, 2044.98) um in route-7t and
at (2242.56, 1523.34) um here, and so on for 138 lines.

Cause. flow/lib/spares.tcl gathered the places of the reserved decap cells in a Tcl array keyed by
row, and inserted them row by row in the order of the array's names. The keys are the rows' object
handles, whose text holds a heap address, so that order followed the process's memory layout. The
cells were numbered and created in that order, and the router's order follows the database's. So
the layout changed with anything that moved the heap: the checkout's and build folder's paths
here, and between sessions the environment, while a copy of a build folder in one session
(route-7t's copy) repeated. This is the cause recorded as unknown for route-7, route-7r,
route-7s and route-7t.

Two checks confirmed it. Detailed routing of route-7t's own global routing database in a third
folder, during this run and under a different load, found 8,218 violations at 60% and 32,701
after the first iteration, as route-7t had: the router repeats itself on equal input. And the
spare-groups stage, run from route-7t's scan-hold database in two folders whose paths differ in
length, wrote two different databases (checksums 17c2c38e and c2cccde9, neither equal to
route-7t's or route-8's).

Fix (commit bfd1127): the rows are taken in the database's order. The same two-folder run then
wrote equal databases (3a6d998d both times). ``make check-repeat`` now runs that comparison; it
failed on the old stage and passes on the new one. The fix renames the reserved decap cells, so
the layout changes from the spare-groups stage on: route-8 and route-7t are the last layouts of
the old order, and the layout that make builds at bfd1127 and later has not yet been routed or
signed off. Global routing of it was started beside signoff-13 at the lowest memory priority and
was stopped by the kernel for memory during its repair, as intended, before it ended.
