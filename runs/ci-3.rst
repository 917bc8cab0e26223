ci-3: CI's time and where it goes
=================================

CI passed in 2,161 s on the last landed commit before this record, against an aim of about 20
minutes. Two local runs of the test command measured where the time goes.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Parts
   * - ci-2 (at 66b0ad9)
     - ``make bench NUM_THREADS=8``, ``make unit`` and ``make ci-flow NUM_THREADS=8`` side by
       side, each under ``/usr/bin/time``, at nice 10 beside signoff-10
     - unit 62 s; flow through global placement with its early sign-off and floorplan checks
       741 s; sources' sign-off 2,154 s (bench 1,245 s, coverage 659 s, mutants 2,152 s)
   * - ci-3 (at 2f546e3)
     - ``.ci/run`` with an empty HOME: ``make -j 3 ci NUM_THREADS=4 BENCH_THREADS=12``, beside
       the last hour of signoff-10
     - passes in 1,657 s; bench 753 s, coverage 755 s, mutants 1,655 s

The mutants check sets CI's time. In ci-3 it drew its mutants in a second and verilated both
benches' mutant models in 16 s, and then compiled them: the largest C++ file that Verilator
writes for the mutated design (Vbench_soroti_tb__0.cpp, 11 MB) compiles in one process, from
01:01 to 01:25, whatever the number of cores. The runs of the mutants then took under 5 minutes.
The flow ends well before that, so it now gets 4 threads and the sign-off 12.

CI stays above its aim of about 20 minutes by the compile of that one file, which the sign-off
command builds with its own options. It is listed as open in the README.
