sources-2: sign-off of the sources with the near-end prefetch
=============================================================

``signoff run signoff/soroti.toml --only lock,design,bench,mutants,coverage -j 8`` at commit
76efd79 (prefetches step from the near end of their range; the workload run has stations Y and K
falling), while the flow's placement stages and the depth runs of bench-4 ran beside it.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 242 s
   PASS  coverage     6 of 6 items passed, 285 s
   PASS  mutants      2 of 2 items passed, 616 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
   figures: bench_underruns=0 bench_bd_latency_cycles=6

Lines and branches are covered at 100%. The three survivors are those of sources-1 and mutants-3
(``pixel_odd_row`` without reset, and the modulator's delay counter zero compare at stations M and
Y). The bench noted that its runs took 46 s in all, over design.json's 40 s, on the loaded
machine.
