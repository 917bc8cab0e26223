sources-1: sign-off of the mended RTL's sources
===============================================

``signoff run signoff/soroti.toml --only lock,design,bench,mutants,coverage -j 10`` at commit
bc02c1d, whose RTL and chip testbench equal this record's commit (BEAM_FIFO_DEPTH 122).

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 115 s
   PASS  coverage     6 of 6 items passed, 150 s
   PASS  mutants      2 of 2 items passed, 487 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
   figures: bench_underruns=0 bench_bd_latency_cycles=6

Lines and branches are covered at 100%. The three survivors are the equivalent ones of run
mutants-3 (``pixel_odd_row`` without reset, and the modulator's delay counter zero compare at
stations M and Y). The bench has twelve runs; the workload run takes about 21 s of Verilator wall
time and all runs together about 35 s. Gate-level simulation, which repeats the runs on the
netlists, was not run, since no final netlist of this RTL exists.
