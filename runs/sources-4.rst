sources-4: sign-off of the sources with the request port's deadline order
=========================================================================

``make bench BENCH_THREADS=8`` (``signoff run signoff/soroti.toml --only
lock,design,bench,mutants,coverage -j 8``) at commit 08de9b4 (the request port sends the strips by
their deadlines and keeps three requests outstanding; the late_start run goes on with the
placements of lines that start apart as later pages), while route-18's first stages ran beside it.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        17 of 17 items passed, 266 s
           note: the runs took 116 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     6 of 6 items passed, 294 s
           note: lines: 100.0% by the design's own bench alone, which is what binds at a release
           note: branches: 100.0% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 937 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 80.0% by the design's own bench alone, which is what binds at a release
   figures: bench_underruns=0 bench_bd_latency_cycles=6

A first start at commit 4186839 stopped at the design check: its bench listed sixteen runs, and the
bench may hold twelve. Commit 08de9b4 moved the four runs with lines apart into the late_start run.

Survivors, 5 of 50:

- 8: ``pixel_odd_row`` of station Y's lookup without reset, and 90 and 94: the modulator's delay
  counter zero compare at stations Y and M; the known survivors of sources-2 and sources-3.
- 97: station K's prefetch never finishing a strip (``done`` stuck at 0). The prefetch then asks for
  the first strip of each block alone and the demand lookups fetch the rest; at the chip's ports the
  beam FIFOs still cover every run. The unit testbench of the station front catches it: its check
  that a line's first-block strips are requested before the line launches fails, and so does the
  check added at the commit after this run, that the prefetch allocates at least four strips for
  every demand miss (144 against 5 on the RTL, 69 against 56 on the mutant).
- 91: bit 1 of a prefetch's deadline ticket stuck at 0 in station Y, which moves its deadlines up to
  two steps (0.56 us) early; no chip run shows it. The unit testbench's check added at the commit
  after this run computes every pushed ticket and every head ticket from the plan's rules (Band
  cache protocol, Request order) and fails on a copy with that bit stuck (359 mismatches against 0),
  where the sign-off's mutant run cannot see it, since the unit testbenches are not among its
  benches.
