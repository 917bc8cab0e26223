route-7r: the release's chain rebuilt from an empty build folder
================================================================

The build folder of route-7 (pass7e), whose final layout signoff-10 signed off as release 1.0, was
lost with its machine. ``make grt NUM_THREADS=4`` and then ``make final NUM_THREADS=8`` rebuilt
the chain from an empty build folder in a fresh clone at commit 19bb38e, whose chain equals
a2b3394's, with the thread counts that route-7's record gives. It ran alone on the machine up to
global routing, and beside CI (ci-5) and the cts-5 trial after that.

The chain took 2 h 48 min, from 12:53 to 15:41, exit status 0.

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Time
     - route-7r
     - route-7
   * - synthesis
     - 1
     - 1 min
     - 89,191 logic cells
     - the same
   * - floorplan, placement
     - 4
     - 7 min
     - −0.056 / −0.093 ns
     - the same
   * - clock trees, scan hold, spares
     - 4
     - 10 min
     - +0.203 ns setup, +0.023 ns hold; 63 SCD pins padded; 2.72% spares within 116.3 um
     - the same
   * - global routing
     - 4
     - 29 min
     - −0.225 / −4.267 ns, hold +0.079 ns, 0 overflow
     - the same
   * - detailed routing
     - 8
     - 56 min
     - −0.073 / −0.177 ns, hold +0.047 ns; antenna rounds 24, 1, 0 nets
     - the same
   * - route repair
     - 8
     - 45 min
     - 4 endpoints, 35 nets; −0.055 / −0.131 ns, hold +0.057 ns; 7 antenna nets, 10 diodes, then 0
     - −0.051 / −0.053 ns, hold +0.055 ns; 8 antenna nets, 11 diodes, then 0
   * - route ECO
     - 8
     - 16 min
     - 2 cells sized up, 4 pin swaps, 12 nets routed again (71, 2, 1, 0 violations); +0.036 ns,
       hold +0.056 ns
     - 2 cells sized up, 3 pin swaps, 10 nets; +0.031 ns, hold +0.054 ns
   * - finishing stage and GDS
     - 8
     - 4 min
     - sealed and filled GDS
     -

Slack figures are the stages' own, on the flow's parasitics up to detailed routing and on the
sign-off extraction after it (setup at the slow corner, hold at the fast corner).

Every stage up to detailed routing gave route-7's figures, and the databases are taken to be the
same. Route repair removes every signal wire and routes the chip again on the kept global routes,
and there the rebuild parted from route-7: one antenna net fewer and a different worst path. The
cause is not known. Its repair found the same 4 endpoints and 35 nets as route-7's, so the
difference lies in the routing of the whole chip that follows. A second run of route repair on
route-7r's detailed-routing database with the same eight threads, which would show whether that
routing repeats itself, was stopped by the kernel for want of memory beside the change's sign-off
(it had the lowest priority), 12 minutes into its routing. A second try beside a later sign-off
of the change was stopped in the same way. The question stays open.

``make pinout`` on the rebuilt final database wrote the same pinout and chain tables as on route-7's
(only the database path in the file's first line differs).

The rebuilt final layout is therefore not the one that signoff-10 signed off. Release 1.0 keeps
signoff-10's figures for route-7's layout; the rebuilt layout has not had a sign-off of its own
and is the base of the metal-only change's sign-off (signoff-10e).
