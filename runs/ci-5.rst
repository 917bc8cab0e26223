ci-5: CI's command after the bench's tests became separate functions
====================================================================

``.ci/run`` ran from a fresh clone at commit 41e580a with an empty HOME and an empty build folder,
at nice 10 beside route repair of route-7r (eight threads) on the same machine. It runs ``make -j 3
--output-sync=target ci NUM_THREADS=4 BENCH_THREADS=12``.

It passed in 622 s, against 1,657 s in ci-3.

.. list-table::
   :header-rows: 1

   * - Part
     - ci-3
     - ci-5
   * - bench check
     - 753 s
     - 135 s
   * - coverage check
     - 755 s
     - 140 s
   * - mutants check
     - 1,655 s
     - 426 s
   * - Whole command
     - 1,657 s
     - 622 s

The sources' sign-off gave the same result as before: lines and branches 100%, mutants 96.7% over
all modules and 90.0% in control logic with survivors 7, 90 and 92, figures underruns 0 and
beam-detect latency 6 cycles. The early sign-off of the flow through global placement and the
floorplan check with its fault run passed. The flow through global placement, its early sign-off
and the floorplan checks now set CI's time.
