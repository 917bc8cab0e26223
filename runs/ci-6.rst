ci-6: CI's command with the falling stations in the workload run
=================================================================

``.ci/run`` ran from a fresh clone at commit 5681958 (the near-end prefetch and the workload run
with stations Y and K falling), with an empty HOME and an empty build folder, at nice 19 from 01:33
beside route-14's global routing (four threads) and detailed routing (twelve threads) and the rtl
check's runs of rtl-1 on the same machine. It runs ``make -j 3 --output-sync=target ci
NUM_THREADS=4 BENCH_THREADS=12``.

It passed in about 31 minutes (the log's last write at 02:04): the sources' sign-off (lock, design,
bench in 169 s, coverage in 300 s, mutants in 1,481 s), the unit testbenches, the flow through
global placement, its early sign-off (sdc, exceptions, constrained) and the floorplan check with its
run on planted faults. The mutants check, which ran 487 s alone in sources-1, took most of the time
on the loaded machine; ci-5, beside one eight-thread stage at nice 10, passed in 622 s.
