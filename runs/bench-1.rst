bench-1: peak workload underruns at back-to-back lines
======================================================

The peak workload run of the chip testbench (four stations, 384-pixel lines, one line per 32
pixels of skew, beam-detect edges about 30 cycles after each line's end) failed its underrun goal::

   M: line pair 1 has 12 pixels sent as 0, the first at line 3 pixel 20
   K: line pair 1 has 19 pixels sent as 0, the first at line 3 pixel 20
   C: line pair 2 has 14 pixels sent as 0, the first at line 5 pixel 54
   FIGURE underruns 155
   FIGURE bd_latency_cycles 6

Every underrun fell on beam 1 early in a line. The prefetch never went past a line's last block,
so at each line pair start both beams of all four stations missed on their new first block in the
same few cycles. Twelve strips of 67 tile words (about 8 us of tile port) plus the store's 2 us
latency outlasted the 10 us that a 64-entry FIFO covers at one code every 18 cycles. With 300
cycles between lines the count fell to 35, and from 700 cycles it was 0. A copy with 96 or 128
entries also gave 0.

Fix: when the rest of a line does not reach the next block, the prefetch fetches the first block
of the beam's next line (the start registers already hold that line's values), under the same slot
rules. It adds no flip-flops and about 370 cells a station. In the same change the beam FIFO
entries lost their per-entry clock gates for load enables, which ran the bench about four times
faster (28 to 116 us of simulated time a second) for about 4,000 more cells.

.. list-table::
   :header-rows: 1

   * - BEAM_FIFO_DEPTH
     - Underruns before
     - Underruns after
   * - 32
     - 274
     - 16
   * - 40
     - not run
     - 16
   * - 48
     - not run
     - 16
   * - 64
     - 155
     - 0

The remaining underruns at 32 to 48 entries all fall in the first line pair of a page, where no
earlier line could prefetch. BEAM_FIFO_DEPTH stays at 64, the least tested depth without
underruns. The count after the change is 86,125 logic cells (synth-3), and placement still meets
the period (place-3: worst slack +0.010 ns).

A later bench with new random patterns found 3 underruns at 64 entries with seed 3 (station C,
line 3, at the start of column block 2), while seeds 1, 7, 11 and a ten-pair run stayed clean. At
80 entries all five ran without an underrun, and BEAM_FIFO_DEPTH is now 80 (synth-4: 88,474 logic
cells; place-4: worst slack −0.028 ns, total −0.067 ns, within the 0.43 ns allowed before
routing).
