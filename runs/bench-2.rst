bench-2: peak workload at page-width lines back to back
=======================================================

The workload run of the chip testbench (``+test=workload``) is now the peak workload of the
requirements. All four stations print at one line per 32 pixels (DY0 +1/32 for C and M, -1/32 for
Y and K, IY0 1, DX0 0.99 to 1.01, the other increments 0) with LINE_LAST 4095, for eight line
pairs. Facet delays are 8 to 47 and BD_HOLDOFF is 0, and each beam-detect edge comes one cycle
before the edge that ends the line, the first that the modulator accepts. REQ_READY stays high,
the sender fills every free tile slot with register writes to an undefined address behind any
waiting fill, and the store takes its full 2 us before the first word of a strip that finds it
idle. The stations start their lines at columns 2, 24, 45 and 63 of a block plus a fraction; the
seed draws the fractions, DX0, the starting rows, the facet delays and the screens. A run is
601,000 CLK cycles (5.23 ms), and the fills take 82% of the tile port's cycles.

On the release RTL (BEAM_FIFO_DEPTH 80) seeds 1 to 3 underrun at line-pair starts after the first,
and seed 4 does not. Seed 1 is the run of the sign-off bench::

   seed 1: K: line pair 1 has 27 pixels sent as 0, the first at line 2 pixel 1
   seed 1: K: line pair 2 has 28 pixels sent as 0, the first at line 4 pixel 1
   seed 1: FIGURE underruns 153
   seed 3: Y: line pair 1 has 38 pixels sent as 0, the first at line 3 pixel 20
   seed 3: Y: line pair 2 has 6 pixels sent as 0, the first at line 5 pixel 65
   seed 3: FIGURE underruns 75

Three causes meet there. A prefetch can evict a strip of a block that one beam has not yet read,
because only pending slots, in-use bits and the lookup's hits are protected. Traces of seed 3 show
the prefetch of Y's second block taking strips of the first block while both beams still read it.
The launch predicts the next block's rows from 64 to 128 pixels on, which can miss the row pair
nearest the line's first pixel in its second block when the line starts well into its first block.
Y starts at column 45, so its second block begins at pixel 19, and the missing strip became a
demand miss on a loaded port. And the second block of a line is requested only when the line's
first pixel is looked up, a FIFO's depth ahead of its slot, so K, whose lines start on a block's
last column, has the FIFO as its only cover while all four stations fetch together.

Fix (commit 9bb75f2): held slots (pending, found by the lookup, or marked by in-use bits that now
cover only each beam's pixel in stage 1) are never victims. Kept slots (strips that a beam has
found in its block and every strip allocated, until the beam moves past the strip's block, the
prefetched first block of a line included) are left to demand misses. The prefetch armed by a
line's first pixel reaches back to that pixel's row pair. With the kept level switched off in a
copy, seed 3 still gives 137 underruns (C, line 2 from pixel 77) and seed 2 gives 1. Without the
reach-back, a version of the run that drew the starting columns at random underran at the first
pixel of the second block (seed 2: 24 underruns, M from pixel 8; seed 3: 22, K from pixel 22). The
remaining cause sets the depth.

.. list-table::
   :header-rows: 1

   * - RTL, BEAM_FIFO_DEPTH
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - Seeds 5 to 8
   * - release, 80
     - 153
     - 67
     - 75
     - 0
     - not run
   * - mended, kept level off, 88
     - 0
     - 1
     - 137
     - 0
     - not run
   * - mended, 32
     - 925
     - 1,236
     - 746
     - 806
     - not run
   * - mended, 64
     - 107
     - 126
     - 0
     - 0
     - not run
   * - mended, 80
     - 0
     - 0
     - 113
     - 0
     - not run
   * - mended, 84
     - 0
     - 0
     - 33
     - 0
     - 0, 6, 0, 0
   * - mended, 88
     - 0
     - 0
     - 0
     - 0
     - 0, 0, 0, 0
   * - mended, 96
     - 0
     - 0
     - 0
     - 0
     - 0, 0, 0, 0
   * - mended, 112
     - 0
     - 0
     - 0
     - 0
     - not run
   * - mended, 128
     - 0
     - 0
     - 0
     - 0
     - not run

BEAM_FIFO_DEPTH is now 88, the least depth without underruns over seeds 1 to 8. Near that depth a
seed does not improve steadily (seed 3 passes at 64 and fails at 80 and 84), since the depth moves
every launch and so the order of the requests at the store. The eight extra entries in each of the
eight FIFOs add 256 flip-flops to the chip.

The same change answers the station that stopped on a steep curve. ``+test=steep`` prints one
station at 1.25 rows a pixel with LINE_LAST 40 and a store that answers in 100 ns::

   release:  C stopped: no request and no line for 30000 cycles after 8 requests and 0 line pairs
   mended:   C: 111 requests, 4 line pairs printed, 0 pixels sent as 0

Commands, from the project root, with BEAM_FIFO_DEPTH edited in rtl/soroti_pkg.sv for the sweep::

   signoff run signoff/soroti.toml --only design,bench -j 3
   build/signoff/soroti/bench/obj/bench +test=workload +seed=N +period_ns=8.695
   build/signoff/soroti/bench/obj/bench +test=steep +period_ns=8.695

The workload run took 19.2 s of wall time and all nine bench runs 29.7 s, and up to 47 s for the
workload alone while other jobs loaded the machine. The IR-drop figure takes its activity
from this run and was not measured again, because that needs the layout, and the cell count at
the new depth was not synthesized.
