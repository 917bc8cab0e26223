spares-1: spare groups and decap
================================

Spare groups sit on a square grid whose pitch keeps every flip-flop of a tile within 150 um of the
tile's center (10 x 10 on the 1991 um core, 199 um pitch), each on the flip-flop nearest that
center, so that none lands in the keep-out or on a memory. Flip-flops still more than 140 um
from a group would get a group of their own; none did. A group holds units of one
sg13g2_dfrbpq_1, nand2, nor2, inv, mux2 and buf, enough of them for 2.2% of the instances, with
every input tied low by a tie cell for each eight inputs (the kit's fanout limit)::

   spares: 103 groups of 24 cells, 2472 spare cells and 618 tie cells, 2.36% of 104832 instances
   spares: met, 2.36% of instances, every flop within 140.9 um of a group

With their clock pins tied low as well, the spare flip-flops broke the timer's own check::

   Warning: There are 412 unclocked register/latch pins.
     spare_100_0_dfrbpq_1/CLK

Each spare flip-flop now takes its clock from the nearest leaf net of CLK's register tree that
drives fewer than eight pins, after which the check lists no unclocked pin. This, too, was run
on the clock-tree database but not carried through routing: route-1's database still has the
spare clocks tied low.

Decap cells were first created at bin centers and legalized with the logic, which failed at 70%
utilization::

   [INFO DPL-0034] Detailed placement failed on the following 3 instances:
   [INFO DPL-0035]  u_core.u_station_c.g_fifo\[0\].u_fifo.entries\[219\]$_DFF_PN0_

They are now placed by filler_placement into the gaps that the placed logic leaves (sg13g2_fill_1
and fill_2 take the gaps that no decap fits, and go again), so no logic cell moves. The decap is
then thinned bin by bin (50 um) to 12% of the bin's cell area, to leave room for the buffers of
routing repair. Thinning each bin alone left a fifth of the 200 um windows under 8%. A bin now
keeps more where a window around it would fall under 9%:

.. list-table::
   :header-rows: 1

   * - Figure
     - thinned bin by bin
     - thinned with the windows
   * - Decap cells kept
     - 19,903
     - 21,770
   * - 200 um windows inside the core under 8%
     - 257 of 1,287
     - 123 of 1,287
   * - Least share in a window
     - 0.0%
     - 0.0%

The windows that still miss are placement pockets with no room for decap. The worst, at (2015,
2167) um between station Y's upper bank and the north edge, holds 711 cells with 15,424 um² of
area in 16,906 um² of rows (91%), mostly the clock-gated entries of a beam FIFO with three tree
buffers for each gate. The target cannot be met there without room reserved at placement (decap
placed before the clock tree, or a lower placement density in the stations' FIFO regions). The
stage reports the miss and writes the database::

   decap: MISS, 123 of 1287 windows under 8% {(415, 2017) 6.8%} {(815, 2167) 7.2%} {(865, 1867) 5.7%} ...

The routed run below (route-1) used the database thinned bin by bin; the window-aware thinning
was run on the same clock-tree database but not carried through routing.

A check of the routed database found all 3,090 spare and tie cells without supply nets:
global_connect skips cells marked do not touch (ODB-0383), and the stage marked them before
connecting. The stage now connects the supplies first. Their Metal1 rails abut the row rails, so
the layout is joined, but the database's supply check would fail on route-1's database.
