route-2: global and detailed routing of the current netlist
===========================================================

Global routing ran on the database of the spares stage (run spares-2), built by make from cts-4 with
the scan-mode hold cells in place. It needed 15 extra iterations, against 5 in route-1, and ended
without overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          397414        198694           50.00%             0 /  0 /  0
   Metal3          744178        352027           47.30%             0 /  0 /  0
   Metal4          979413        335234           34.23%             0 /  0 /  0
   Metal5         1213839        247539           20.39%             0 /  0 /  0
   Total          3334844       1133494           33.99%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 10889913 um

Spares and decap (spares-2)
---------------------------

The spares stage met its share and reach, and decap its share, but not every window::

   spares: 108 groups of 24 cells, 2592 spare cells and 648 tie cells, 2.31% of 112218 instances
   decap: 22497 cells kept, 19845 removed
   decap: MISS, 96 of 1366 windows under 8% {(565, 367) 6.8%} {(615, 367) 4.2%} ...
   spares: met, 2.31% of instances, every flop within 138.5 um of a group

The layout check (make check-layout) reads the same figures: 10.82% decap overall, 96 windows
short, the least at (2015, 1517) um with 0.8%. The short windows are of two kinds. Along the
south-west of the core (windows from (565, 367) to (1115, 567)) the cells fill 94 to 95% of the
rows, for example 37,799 of 40,000 um² at (615, 367), which leaves 1,593 um² of decap. Between the
memory columns ((765, 1617), (2015, 1517)) only 4,700 to 9,100 um² of rows remain beside the macros,
and the cells fill 94% of them. Neither leaves gaps for the decap fill. Padding the cells of such
windows before the fill, or decap reserved in those rows before placement, are the fixes for the
next floorplan. This run leaves the miss open.

A first attempt was stopped after the global route, because the functional timing showed the
scan inputs' delay cells as a TILE_CLK to CLK crossing into the first flop of each chain (SCAN_EN
is left free in the flow so that shift paths get hold repair)::

   u_core.u_station_c.u_front.u_engine.u_x.u_line_delta1.held_increment[16]$_DFF_PN0_/SCD   8.34   10.28   -1.94 (VIOLATED)

Repair would have taken the delay cells out again. The stage now sets those paths false in its own
session. They exist only in scan mode, where scan-hold times them, and sign-off's functional mode
holds SCAN_EN at 0.

In the second attempt the worst paths ran from the band caches' read registers through the
interpolators, and from station C's tag registers::

   global_route: setup wns -1.633 tns -575.181 ns (slow), hold wns -0.072 tns -2.014 ns (fast), hold wns -0.005 ns (slow)

Repair on the global routes took setup to −0.033 ns (121 buffers, 94 cells sized, 73 pin swaps)
and hold needed 59 buffers. Antenna repair then placed 486 diodes and 81 jumpers in five rounds
and left no violation. The reroutes after the diodes cost 0.6 ns again::

   grt: setup wns -0.636 tns -5.928 ns (slow), hold wns 0.010 tns 0.000 ns (fast), hold wns 0.151 ns (slow)

The worst path, from a read register of station M's bank 1 to its interpolator, has two weak
drivers on long wires: an o21ai_1 driving 0.100 pF with a 1.5 ns slew (1.23 ns) and an xnor2_1
driving 0.056 pF (0.67 ns). Such nets are repaired best on extracted parasitics after routing, so
detailed routing was started on this database.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1 (FIFO 64)
     - route-2
   * - Setup WNS after repair and diodes, slow
     - −0.255 ns
     - −0.636 ns
   * - Setup TNS, slow
     - −0.78 ns
     - −5.93 ns
   * - Hold WNS, fast and slow
     - +0.027 and +0.111 ns
     - +0.010 and +0.151 ns
   * - Overflow
     - 0
     - 0
   * - Diodes and jumpers
     - 690 and 106
     - 486 and 81
   * - Design area
     - 2.82 mm², 71%
     - 2.89 mm², 72%

Detailed routing
----------------

Pin access took 17.5 minutes on eight threads, and the first routing converged in seven iterations
to no violation::

   [INFO DRT-0199]   Number of violations = 35987.
   [INFO DRT-0199]   Number of violations = 8610.
   [INFO DRT-0199]   Number of violations = 7737.
   [INFO DRT-0199]   Number of violations = 191.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 31 net violations.

The antenna rounds left 4 nets after the second routing and 2 after the third, each round with a
full pin access again. The stage's last round was still running when this record was written, so
make had not yet written 5_route.odb's stamp, 6_final.odb or the GDS of this pass. The database
after the first routing was finished and streamed by the flow's own scripts in a side folder for
the sign-off run (signoff-1). The committed flow has since changed its floorplan (supply pads on
the core nets, the frozen die), so the next make rebuilds from the floorplan.
