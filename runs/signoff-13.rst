signoff-13: one make signoff from a clean checkout, failed on memory and on the change's stage
==============================================================================================

``make signoff SIGNOFF_FLAGS=--record NUM_THREADS=8`` ran in a fresh clone of commit fa535c3 in
/work/clean with an empty build folder under /var/cache, from 06:06 to 10:07 (4 h 1 min), and
ended with exit status 2. The chain to the GDS (route-8) took 2 h 39 min. Then, as the target
then read, the release's sign-off ran at eight jobs with the views and own checks beside it, and
the change's stage ran beside them.

What failed:

- The release's sign-off. At 09:10, 24 minutes in, the kernel stopped the command's own process
  for want of memory; the machine's use had reached 46.3 GB (sampled every 30 s), with the DRC
  decks, the LVS extraction, the change's stage and the own checks running. A global routing run
  of bfd1127's layout, started beside it at the lowest memory priority, had been stopped first, at
  08:58. 23 checks had passed by then (lock, design, size, structure, bench, equiv, coverage,
  placement, antenna, gatesim, power, crossings, grid, parasitics, electrical, corners, slack,
  macros, ir, constrained, sdc, exceptions, clocks). The deck processes went on without their
  parent and were stopped at 09:20. The own checks and views passed, the clock report
  ran (CLK flip-flops 3.052 to 4.058 ns at the slow corner), and the beam-detect latency check
  failed for want of the command's report.
- The change's stage. On route-8's layout its eight routing attempts ended with 13, 5, then 1
  marker on touched nets, and the last marker stayed through every later attempt: Metal2 spacing
  at (2073.02, 1468.00) um between the change's net ``eco_underrun_any_k_4`` (station K's event
  towards the interrupt register) and a clock net of station Y's engine
  (``clknet_4_12__leaf_...u_line_delta2.gated_clk``). The stage routes again only released signal
  nets that a marker names, and leaves out a spare only when the marker lies within 2 um of it; a
  clock net is not routed again, and the marker lies on the wire far from any spare, so the
  attempts that followed had nothing new to try and repeated the marker. ``make eco-signoff``
  built the stage again, as the target does, with the same result, and did not run.

So the target gave no verdict for either part. Its wall time to that point was 82 min from the
final database.

From 09:20 to 10:30 a second ``signoff run`` of the release ran in the build folder of route-7t:
``make -n signoff`` in the working checkout, meant to print the target, ran its recursive make
lines, and so the command itself. It was stopped at 10:30 and decided nothing, but it loaded the
machine beside the change's stage; it did not change any database (the stages' hashes are as
before).

Changes that follow from it:

- make signoff's sign-off runs use six jobs (SIGNOFF_THREADS), as signoff-12 did (peak 41.7 GB
  beside a routing run, 1 h 43 min), and the change's build beside the release's sign-off runs at
  the lowest memory priority, so that the kernel stops it before the sign-off; eco-signoff then
  builds it again.
- The change's stage has no way out of a marker between a changed net and a net that it must not
  route again, away from every spare. That was listed as open in that session; its cause was
  found in the next (below).

The release's sign-off of route-8 then ran on its own: ``make signoff-release SIGNOFF_THREADS=6
NUM_THREADS=2`` in /work/clean, from 10:35 to 12:08 (1 h 33 min), every stage up to date, without
``--record``. Verdict::

    SIGNOFF OPEN soroti (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

routing is open on the tool row top_layer alone. Setup +0.035 ns (func and bist, slow: station K
``phase`` to ``u_prefetch.pair[9]``), scan setup +2.137 ns; hold +0.027 ns (scan, fast: the tile
FIFO's read pointer into its synchronizer), +0.053 ns (func and bist, fast); DRC 0 markers
(5,394 s); IR 1.38%; 106.3 mW. The own checks and views passed on the same database: floorplan,
layout (least decap window 8.7%, furthest flip-flop 117.2 um from a spare group), scan shift,
reset, BIST, every fault run, the clock report (CLK flip-flops 3.052 to 4.058 ns at the slow
corner) and the beam-detect latency at the pads. Excerpts: `signoff-13-report
<signoff-13-report.rst>`_ (made by scripts/signoff_excerpt.py).

So route-8, built by make from a clean checkout, is signed off as released to the same standard
as route-7t, in a second make run; the change has no converged stage on it.

Cause of the change's stall
---------------------------

Found after this run, on route-8's databases. The stage routes the changed nets in a session
cropped to their surroundings, where the released nets near the change are held as special
wires, copied shape by shape with odb's wire path iterator. That iterator gives a wire's
segments and vias but not its patches, the RECT items that the router adds (min-area and
via-enclosure patches; route-8's final DEF holds 241,007 of them). The clock net's wire near the
marker is a via at (2073.12, 1468.74) um with a Metal2 patch that reaches down to 1468.17 um; the
cropped session had the via and not the patch, so its router put the changed net's jog 0.17 um
below it, found no marker, and the check of the whole chip, which sees the patch, did. Each
attempt repeated the same routes.

Fix (commit 0a6f73f): the routing session reads the released patches from the final DEF (a
pass of awk over its NETS section; a line it can't read stops the stage) and adds those near the
change to the held nets' special wires; 23,907 of them lay near route-8's change. The stage
script run once more from route-8's stalled state (its lists of avoided spares and rerouted nets
as the eighth attempt left them) with the fix found 0 markers in the cropped session and 0
markers around the change on the whole chip, and wrote the change's database. The stage from its
beginning on route-8 with the fix is run eco-6.
