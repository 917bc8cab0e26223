bench-3: line-pair starts of four stations on a block's last column
====================================================================

The workload run of the chip testbench (``+test=workload``) now puts every station in the line-start
geometry that needs the deepest FIFO. All four stations print X0 63 plus a fraction, DX0 1, DY0
1/32, IY0 1 and Y0 101 plus a fraction (2,048 rows apart by station), with LINE_LAST 4097, so pixel
0 lies alone on the last column of block 0 and the last pixel alone in block 65. FACET_DELAY is 8,
BD_HOLDOFF 0, and the first beam-detect edges wait until no station asks for anything, so the four
stations start their lines together and stay in step for eight line pairs, each edge one cycle
before the edge that ends the line. The tile port and the store are as in bench-2. The seed draws
the fractions, the screens and the sender's reaction. A run is 606,000 CLK cycles (5.27 ms), and
the fills take 82% of the tile port's cycles.

At every line-pair start each station asks for the first block of its next line (3 strips) when
its last pixel is looked up, for the second block (up to 4) at the next line's pixel 0, and for the
third (3) once the first block's fills have landed and freed slots. Up to 40 requests reach the
store before any of the fourth block, and the store answers them in order. Traces of seed 1 at 118
entries show the strip that C needs at pixel 65 of line 4 as the 40th of a batch whose first
request left with the store idle::

   [1362719.7 ns] request station 1 slot 5 row pair 1077 column block 0, store idle
   ...
   [1372928.8 ns] request station 0 slot 7 row pair 53 column block 2
   [1391497.3 ns] fill sent station 0 slot 7

Pixel 65 was due at 1,391,454 ns, 43 ns before the strip's last word. The review case, pixel 1
waiting for the 20th strip, needs 100 entries; the third block needs 122 by the interface's bounds
(Soroti-RCU plan, Beam FIFO cover). On the RTL at 104 entries::

   [1381342.2 ns] K: line pair 1 has 16 pixels sent as 0, the first at line 2 pixel 65
   [2022820.0 ns] C: line pair 2 has 23 pixels sent as 0, the first at line 4 pixel 65
   FIGURE underruns 212
   BENCH FAIL 1 errors, first: peak workload underran 212 times

and at 88 entries the underruns start at pixel 1::

   [2664297.9 ns] K: line pair 3 has 67 pixels sent as 0, the first at line 6 pixel 1
   FIGURE underruns 948

.. list-table::
   :header-rows: 1

   * - BEAM_FIFO_DEPTH
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - Further seeds
   * - 88
     - 948
     - 1,050
     - 980
     - not run
     - not run
   * - 96
     - 481
     - 504
     - 488
     - not run
     - not run
   * - 104
     - 212
     - 219
     - 208
     - 239
     - not run
   * - 112
     - 33
     - 34
     - 33
     - not run
     - not run
   * - 116
     - 0
     - 0
     - 0
     - 0
     - 5 to 9: 0, 0, 0, 2, 0
   * - 118
     - 2
     - not run
     - 2
     - not run
     - 8: 2
   * - 120
     - 0
     - 0
     - 0
     - 0
     - 5 to 15: 0
   * - 122
     - 0
     - 0
     - 0
     - 0
     - 5 to 9: 0
   * - 124
     - 0
     - 0
     - 0
     - 0
     - 5, 6: 0
   * - 128
     - 0
     - 0
     - 0
     - not run
     - not run

BEAM_FIFO_DEPTH is now 122, the derived depth. The run passes from 120, because a fill takes effect
sooner than the 43 cycles that the derivation allows, and 116 and 118 fail on some seeds that pass
at lower depths, since the depth moves the order of the requests at the store. The 18 entries more
than at 104 add 576 flip-flops. With 122 entries the resets run, which failed at 104 with "no
request and fill in flight together", passes again.

Commands, from the project root, with BEAM_FIFO_DEPTH edited in rtl/soroti_pkg.sv for the sweep::

   signoff run signoff/soroti.toml --only design,bench -j 3
   build/signoff/soroti/bench/obj/bench +verilator+seed+N +test=workload +seed=N +period_ns=8.695
   build/signoff/soroti/bench/obj/bench +test=workload +seed=1 +pairs=3 +trace +period_ns=8.695

The workload run took 21.3 s of wall time and all eleven bench runs 35.4 s. The cell count at 122
entries was not synthesized, and the IR-drop figure, which takes its activity from this run, was
not measured again, because that needs the layout.
