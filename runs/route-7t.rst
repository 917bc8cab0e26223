route-7t: the release's chain rebuilt a third time, with a copy run beside it
=============================================================================

The build folder of route-7s was lost with its machine. ``make grt NUM_THREADS=4`` and then
``make final NUM_THREADS=8`` rebuilt the chain from an empty build folder at commit 54ee724,
whose chain equals a2b3394's (route-7). Once the spare-groups stage had ended, a copy of the
build folder ran ``make grt NUM_THREADS=4`` and then ``make route-repair NUM_THREADS=8`` beside
it, to see whether global routing, detailed routing and route repair repeat from run to run on
one machine.

The chain took 2 h 35 min, from 22:16 to 00:51, exit status 0.

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Ended
     - route-7t
     - its copy
     - route-7
     - route-7r
   * - synthesis to spare groups
     - 1, 4
     - 22:30
     - 89,191 logic cells; placement −0.056 / −0.093 ns; clock trees +0.203 / hold +0.023 ns;
       63 scan endpoints padded; spares 2.72% within 116.3 um
     - (copied)
     - the same
     - the same
   * - global routing
     - 4
     - 23:03
     - −0.225 / −4.267 ns, hold +0.079 ns (fast), +0.261 ns (slow); 918 buffers on 816 nets,
       41 hold buffers; antenna violations 173, then 0 after 45 jumpers and 163 diodes
     - the same; log equal but for run times
     - −0.225 / −4.267 ns, hold +0.079 ns
     - the same
   * - detailed routing
     - 8
     - 23:46
     - 0 router violations; 24, then 0 antenna nets
     - the same; log equal but for run times
     - 0 router violations
     - the same
   * - route repair
     - 8
     - 00:32
     - routed −0.073 / −0.175 ns; 35 nets; 4 antenna nets, 4 diodes, then 0; −0.030 / −0.044 ns,
       hold +0.049 ns (fast), +0.163 ns (slow)
     - the same figures and steps
     - −0.051 / −0.053 ns, hold +0.055 ns; 8 antenna nets, 11 diodes
     - −0.055 / −0.131 ns, hold +0.057 ns; 7 antenna nets, 10 diodes
   * - route ECO
     - 8
     - 00:48
     - 2 cells sized up, 4 pin swaps, 12 nets routed again (40, 1, 1, 0 violations); +0.034 ns,
       hold +0.050 ns (fast), +0.168 ns (slow)
     - not run
     - +0.031 ns, hold +0.054 ns
     - +0.036 ns, hold +0.056 ns
   * - finishing stage and GDS
     - 8
     - 00:51
     - 162,446 fillers; fill 0 of 49 windows outside their density ranges on Activ and Metal1
       to Metal5
     - not run
     -
     -

Slack figures are the stages' own: on the flow's parasitics up to detailed routing, and on the
sign-off extraction after it (setup at the slow corner, hold at the fast corner unless marked).

What this settles. On one machine in one session the chain repeats itself: the copy's global
routing, detailed routing and route repair gave the same figures and the same steps as
route-7t's, and its logs differ only in run times. Between sessions it does not: route repair,
which removes every signal wire and routes the whole chip again on the kept global routes, gave a
different result in each of route-7, route-7r and route-7t, after equal figures up to detailed
routing; and route-7s parted already at global routing. Each session ran on a machine of the same
kind, and the records hold nothing that tells the hosts apart. The thread counts were the same in
every run, so the difference is not the thread count; its cause is not known.

So a layout that make rebuilds from an empty build folder is not route-7's, though it is built from
the same committed files, and its figures differ by some picoseconds. route-7t's layout meets setup
and hold on the flow's extraction after its route ECO stage (+0.034 and +0.050 ns). ``make pinout``
on its final database wrote the same pinout and chain tables as on route-7's (only the database path
in the file's first line differs). Its sign-off and the metal-only change built on it are recorded
in their own runs.
