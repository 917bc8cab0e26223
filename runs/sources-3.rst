sources-3: sign-off of the sources with the request port's window
=================================================================

``make bench BENCH_THREADS=8`` (``signoff run signoff/soroti.toml --only
lock,design,bench,mutants,coverage -j 8``) at commit 8f97e94 (the request port serves round robin
the requests queued within 2.2 us of the oldest, from registered head tickets; the bench's run list
holds ``+test=late_start +ready_low=2``), while route-17's placement stage ran beside it.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        17 of 17 items passed, 311 s
           note: the runs took 117 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     6 of 6 items passed, 368 s
           note: lines: 100.0% by the design's own bench alone, which is what binds at a release
           note: branches: 100.0% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 1001 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
   figures: bench_underruns=0 bench_bd_latency_cycles=6

The three survivors are those of sources-2 (``pixel_odd_row`` of station Y's lookup without reset,
and the modulator's delay counter zero compare at stations M and Y). One drawn mutant lies in the
request port's new logic: bit 7 of a registered head ticket inverted in the age subtraction, caught
by ``test=late_start,ready_low=2``. The bench's runs took 117 s in all against design.json's 40 s,
on a machine shared with the flow; the late_start run took 28 to 30 s in bench-5's first runs, four
side by side.
