ci-9: CI's command with the request port's window and the late_start run
=========================================================================

``.ci/run`` ran from a fresh clone at commit 513e315 (the request port's window with registered
head tickets; the bench's twelve runs include ``+test=late_start +ready_low=2``), with an empty
HOME and an empty build folder, at nice 19 from 05:16, beside route-17's clock tree, scan hold and
spares stages (four threads) on the same machine. It runs ``make -j 3 --output-sync=target ci
NUM_THREADS=4 BENCH_THREADS=12``.

It passed in 1,394 s: the sources' sign-off (lock, design, bench 17 of 17 in 357 s, coverage in
395 s, mutants in 943 s), the unit testbenches, the antenna check's fault run, the flow through
global placement, its early sign-off (lock, constrained, sdc and exceptions) and the floorplan
check with its run on planted faults.
