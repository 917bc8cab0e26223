route-9: the chain from a clean checkout at 0a6f73f, and its route ECO
======================================================================

``make signoff SIGNOFF_FLAGS=--record NUM_THREADS=8`` ran in a fresh clone of commit 0a6f73f in
/work/clean, its build folder an empty folder under /var/cache, from 13:04 (the first part of
signoff-14). This is the first layout built by make with the spare-groups stage's fixed decap
order (bfd1127). The layout stages ran at the pinned thread counts (four to global routing, eight
from detailed routing). Beside it ran the change's stage and sign-off on route-8 (eco-6, at four
threads and four jobs, lowest memory priority), which slowed global routing.

The chain took 2 h 32 min (13:04 to 15:36).

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - route-9
     - route-8
   * - synthesis to spare groups
     - 13:23
     - 89,191 logic cells; placement −0.056 / −0.093 ns; clock trees +0.203 / hold +0.023 ns; 63
       scan endpoints padded; decap least window 8.8%, 0 of 1,774 under 8%; spares 2.72%, every
       flip-flop within 116.3 um of a group
     - the same figures
   * - global routing
     - 13:55
     - −0.248 / −4.781 ns, hold +0.079 ns (fast), +0.260 ns (slow)
     - −0.225 / −4.267 ns
   * - detailed routing
     - 14:33
     - first iteration 32,615 violations, 0 after six; 14 antenna nets, then 0 after one round
     - 32,705; 24, 1, then 0 antenna nets
   * - route repair
     - 15:15
     - routed −0.252 / −1.698 ns; 7 slew and 2 fanout misses mended, 9 cells sized on paper to
       +0.018 ns; every net routed again; 5 antenna nets, 5 diodes; −0.138 / −0.517 ns, hold
       +0.047 ns (fast), +0.184 ns (slow)
     - −0.036 / −0.042 ns
   * - route ECO
     - 15:33
     - 9 cells sized and 13 pin swaps to +0.036 ns on the old parasitics; 43 nets routed again;
       −0.071 / −0.190 ns, hold +0.047 ns; one slew miss left (below)
     - +0.035 ns
   * - GDS
     - 15:34
     - fill: every density window of Metal1 to Metal5 within 25 to 75%
     - the same

The spare-groups stage wrote a database different from route-8's (its decap cells are named and
created in the database's row order now), and every stage from global routing on differs.

What the route ECO left
-----------------------

The flow's slack after the route ECO equals the sign-off's (signoff-14: −0.0707 ns, 5 of 38,927
endpoints, 0.19 ns in all). The worst path runs from station K's ``phase`` register through a
chain of 16 repeaters (2.2 ns) and an ``o21ai_1`` that drives 75 fF of wire at a slew of 1.13 ns
(0.93 ns of delay; the kit has no larger o21ai) to ``tag_pair[10]`` of its band cache. The other
four misses are station K's ``u_prefetch.block[9]``, ``block[2]``, ``pair[11]`` and station Y's
``u_prefetch.pair[11]``, on the same cones.

Two things went wrong in the stage, and both were read in its log:

- Sizing alone reached +0.036 ns on the parasitics of the routes as they were, and the 43 nets
  that it touched were then routed again: on the new routes' extraction the gain was gone
  (−0.071 ns). Route repair had done the same at larger scale (+0.018 ns on paper, −0.138 ns
  after routing every net again). The stage made one round and had no way to act on the routes
  that it produced.
- The memory's read-enable pin of station C's screen (``u_screen.u_macro/A_REN``, driven by a
  ``nor2_1``) read 0.632 ns against its limit of 0.595 from route repair on.
  The route ECO did not run repair_design, and route repair's repair_design had reported it
  and left it.

Fix, commits 4a59db9 and b0948f9: the route ECO runs in up to three rounds, each a session of
its own on the database and extraction that the round before wrote, until setup is met on the new
routes' extraction and no pin off the pads misses its slew, load or fanout limit. The first round
sizes and swaps pins only, as before; later rounds may insert buffers. Each round runs
repair_design at a 10% margin and sizes the driver of each pin that the last report lists as over
its limit up to the next drive of its kind. A first version that looped in one session stopped in
its second round with RSZ-0074 (the incremental global router could not rebuild a routed net's
tree), so the rounds are separate sessions. The outcome on route-9's database is run route-9f.
