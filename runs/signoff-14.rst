signoff-14: make signoff from a clean checkout at 0a6f73f (route-9)
===================================================================

``make signoff SIGNOFF_FLAGS=--record NUM_THREADS=8`` in a fresh clone of commit 0a6f73f, its
build folder an empty folder under /var/cache, from 13:04. The chain is route-9 (2 h 32 min, to
15:36). The release's sign-off then ran at six jobs with the change's build beside it at the
lowest memory priority. From 15:58 the route ECO trials of route-9f ran beside them too (eight
threads, lowest memory priority); the memory in use peaked at 43.2 GB (16:37), and nothing was
stopped for memory.

The release's sign-off (15:36 to about 17:25)::

    SIGNOFF FAIL soroti (not signed off): 26 passed; failed: slack, electrical; open: routing; not applicable: frozen, rebuilt, levels, faults, record

- slack: setup −0.0707 ns in func and bist at the slow corner, from station K's ``phase`` to
  ``u_cache.tag_pair[10]``; 5 of 38,927 endpoints miss, by 0.190 ns in all (route-9's record
  reads the path). Hold +0.047 ns (fast), scan setup +2.104 ns.
- electrical: one pin over its slew limit in each mode at the slow corner, station C's screen
  memory ``u_screen.u_macro/A_REN``, 0.632 ns against 0.595.
- routing: open on the tool row top_layer alone.
- Passed, among the rest: rtl (7 of 7), gatesim (16 of 16), DRC 0 markers (6,671 s), LVS 22 of 22,
  antenna, IR 1.38% (VDD) and 1.21% (VSS) at 106.3 mW.

Since the verdict is FAIL, the command recorded nothing (record n/a), and runs/signoff.csv keeps
no row of it. Excerpts: `signoff-14-report <signoff-14-report.rst>`_ (made by
scripts/signoff_excerpt.py).

The own checks on route-9's final database all passed: floorplan, layout (least decap window
8.7%, furthest flip-flop 117.2 um from a spare group, die 2,992 um square), scan shift, reset,
BIST, the views, every fault run, the clock report (CLK flip-flops 3.205 to 4.146 ns at the slow
corner, spread 0.941 ns) and the beam-detect latency at the pads (57.65 to 59.13 ns at the slow
corner).

The change's stage, built beside the release's sign-off with the released patches held (0a6f73f),
converged in two attempts on route-9's layout (7 markers in the cropped session in the first,
then 0, and 0 around the change on the whole chip): 38 spare cells, 85 nets touched, 4 released
nets routed again. Its GDS was streamed and filled. Its sign-off would have started from a
release that fails setup by the same path, and was stopped as it began (17:30) so that the machine
could sign off the mended route ECO (route-9f); the target's own wall time line reads 115 min from
the final database, to that stop.

So make signoff from a clean checkout at 0a6f73f gave SIGNOFF FAIL for the release, on a setup
miss and a slew miss that the route ECO stage left; the change's sign-off was not run.
