bench-4: the peak workload with rows falling as well as rising
===============================================================

The workload run of the chip testbench (``+test=workload``) had every station's rows rise (DY0
+1/32), so it could not show the underruns of a station whose rows fall. From commit 76efd79 it
prints with C and M rising and Y and K falling (DY0 −1/32, Y0 128 rows further down); the plusarg
``+falling=MASK`` (a bit a station) chooses others. Everything else is as in bench-3: X0 on the
last column of block 0, DX0 1, IY0 1, LINE_LAST 4097, FACET_DELAY 8, BD_HOLDOFF 0, the first
beam-detect edges together once every FIFO is full and each later edge as soon as the modulator is
idle, the tile port busy with fills first and the store at its 2 us promise, eight line pairs.

The runs were made with Verilator on the bench's build command from ``signoff run signoff/soroti.toml
--only bench``, one run a seed (``+seed=N``), on copies of the RTL where BEAM_FIFO_DEPTH differs.

Before and after the mend
-------------------------

.. list-table::
   :header-rows: 1

   * - RTL
     - Case
     - Seeds
     - Result
   * - before commit 76efd79 (prefetches step up from the lowest row pair)
     - Y and K falling, depth 122
     - 1 to 12
     - underruns in all 12: 101 counted underruns in 11 seeds, 84 in seed 10
   * - commit 76efd79 (prefetches step from the near end)
     - Y and K falling, depth 122
     - 1 to 12
     - 0 underruns in all 12
   * - commit 76efd79
     - all rising, all falling, C and Y falling, M and K falling; 12 line pairs; depth 122
     - 1 to 3 each
     - 0 underruns in all 12 runs

Depth
-----

With Y and K falling, at commit 76efd79's RTL and other depths:

.. list-table::
   :header-rows: 1

   * - BEAM_FIFO_DEPTH
     - Seeds
     - Counted underruns
   * - 104
     - 1 to 6
     - 150, 157, 160, 144, 144, 144
   * - 112
     - 1 to 6
     - 25 in each
   * - 116, 118, 120, 128
     - 1 to 6 each
     - 0 in each
   * - 122
     - 1 to 12
     - 0 in each

The derivation (Soroti-RCU plan, Beam FIFO cover) asks for 122 for either sign of the skew, and
the run passes from 116 here against 120 with every station rising (bench-3); near that limit the
order of the requests at the store moves with the depth, so a pass at a smaller depth is not a
margin. BEAM_FIFO_DEPTH stays 122. In seed 1 at 122 the tile port carried 431,478 words of packets
and 90,798 filler words (83% packets) in 5,230 us.
