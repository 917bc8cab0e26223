ci-10: CI's command with the request port's deadline order
==========================================================

``.ci/run`` ran from a fresh clone at commit 23bd6c9 (the request port's deadline order; the
late_start run with its pages of lines that start apart; the unit testbench's deadline ticket
check and ``scripts/fifo_cover.py`` in ``make unit``), with an empty HOME and an empty build
folder, at nice 19 from 01:12, beside route-18's global routing (four threads) on the same
machine. It runs ``make -j 3 --output-sync=target ci NUM_THREADS=4 BENCH_THREADS=12``.

It passed in 1,141 s: the sources' sign-off (lock, design, bench 17 of 17 in 249 s, coverage in
268 s, mutants in 974 s), the unit testbenches (the station front's 175 deadline tickets with 0
mismatches), the Beam FIFO cover bound (37 cycles of margin at depth 122, and its failing case at
116, −71 cycles), the antenna check's fault run, the flow through global placement, its early
sign-off and the floorplan check with its run on planted faults.
