bench-5: the peak workload with one station behind, and the request port's order
================================================================================

The chip testbench's ``+test=late_start`` prints seven line pairs of 4,099 pixels (LINE_LAST 4098)
back to back on all four stations: FACETS 0, FACET_DELAY[0] 8, BD_HOLDOFF 0, DX0 and IY0 1, every
other displacement register 0 except X0, Y0 and DY0:

.. list-table::
   :header-rows: 1

   * - Station
     - X0
     - Y0
     - DY0
   * - C
     - 3071.0319
     - 1917.6424
     - −1/32
   * - M
     - 1599.6793
     - 5839.7655
     - +1/32
   * - Y
     - 191.3311
     - 2878.9803
     - +1/32
   * - K
     - 3839.3365
     - 1701.9144
     - −1/32

Every X0 lies on the last column of a block. The first beam-detect edges of all four come together
once every first fill has landed, and each later edge as soon as the modulator is idle. The tile
port is busy with fills first, and the store answers an idle request within its 2 us promise and
sends queued strips back to back. While twelve or more requests are outstanding, the receiver
starts a hold of REQ_READY at each REQ_CLK edge with a chance of N in 1,000 (``+ready_low=N``, 20
unless given), and the hold lasts until fewer than twelve are outstanding. ``+place=N`` draws
instead each station's block (1 to 60, X0 on its last column), Y0 (200 to 7,200) and the sign of
DY0 from N. A run fails on any underrun.

The runs were made with Verilator on the bench's build command from ``signoff run
signoff/soroti.toml --only bench``, one run each, on copies of the sources. The RTL under test:

- round robin: the request port of commit f3da432, one request of each station in turn;
- oldest first: commit 12f8e6f, the oldest head request first by a count of the cycles with
  pushes, requests of one age round robin;
- window: commit 0e67287, round robin among the head requests queued within 8 steps of 32 CLK
  cycles (2.2 us) of the oldest; copies with windows of 4 and 16 steps;
- window, registered: commit 8f97e94, the same window computed from head tickets registered at the
  port, the RTL of route-17.

.. list-table::
   :header-rows: 1

   * - RTL
     - Runs
     - Runs that underran
   * - round robin
     - the table's geometry, +ready_low 5, 20 and 100 (seeds 1 to 4), then 1, 2, 3, 5 and 10
       (seeds 1 to 3)
     - 1 of 27: +ready_low=2, seed 1, station M's line 11 from pixel 72 (3 counted underruns)
   * - round robin
     - +place=1 to 60, +ready_low=2
     - 12 of 60 (107 counted underruns), with each of the four stations behind in some, from
       pixel 65 of a line to pixel 72, in line pairs 2 to 6
   * - oldest first
     - +place=1 to 120, +ready_low=2
     - 1 of 120: +place=83, station M's line 13 from pixel 2 (10 counted underruns), which the
       round-robin port passes
   * - oldest first
     - +place=1 to 30 at +ready_low 1 and 5
     - 0 of the 54 runs that finished (6 were stopped)
   * - window of 4, 8 and 16 steps
     - for each, the table's geometry at +ready_low 2, 5 and 20 (seeds 1 to 3), +place=83 and the
       twelve placements that underran on the round-robin port
     - 0 of 22 for each window
   * - window of 8 steps (commit 0e67287)
     - +place=1 to 120 at +ready_low=2; +place=121 to 160 at +ready_low 5 and 20
     - 0 of 200
   * - window of 8 steps (commit 0e67287)
     - the other twelve chip runs and the two directed band cache runs, seed 1
     - all pass; the workload run 0 underruns
   * - window, registered (commit 8f97e94)
     - the table's geometry at +ready_low 2, 5 and 20 (seeds 1 to 3), +place=83 and the twelve
       placements that underran on the round-robin port
     - 0 of 22
   * - window, registered (commit 8f97e94)
     - +place=1 to 120 at +ready_low=2; +place=121 to 160 at +ready_low 5 and 20
     - 0 of 200
   * - window, registered (commit 8f97e94)
     - the other twelve chip runs and the two directed band cache runs, seed 1
     - all pass

In placement 83, the oldest-first port put station M's widened second-block prefetch, queued a few
hundred nanoseconds after the other stations' second blocks, behind all of them: the strip that
beam 1 needed at pixel 2 took place 27 of the line pair's requests and ended about
2.0 + 27 × 0.67 = 20.1 us after the first request, after the pixel was due. The round robin among
requests queued about together keeps the places that the Beam FIFO cover counts for the line-pair
start (Soroti-RCU plan, Beam FIFO cover).

The bench's run list holds ``+test=late_start +ready_low=2`` (seed 1): it underran on the
round-robin port and passes at commit 0e67287. The table's geometry alone did not show the fault
with a receiver that held REQ_READY low at every edge with twelve or more requests outstanding
(seeds 1 to 4): by that receiver's construction the store's backlog stays at about twelve, and a
hold ends as soon as one strip has gone.

What was not run: no proof covers the order (the Beam FIFO cover's argument for it is not
model-checked), BEAM_FIFO_DEPTH was not varied with the new port, and no placement with lines not
starting together was drawn.
