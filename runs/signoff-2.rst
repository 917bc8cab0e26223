signoff-2: full sign-off of the frozen die
==========================================

The run read the GDS, database and netlists that make built in build/soroti for route-3
(``signoff run signoff/soroti.toml -j 12 --record``): detailed routing without an antenna round,
then the finishing stage and the GDS with seal ring and tiled fill. make ran those last stages on
the working tree of the commit that took route repair out of the chain, with the functional
constraints of the stages before it, where the chains' first SCD pins had a false path from
TILE_DATA. Sign-off read the later constraints, which bound those paths to 20 ns instead. Both
leave the pins out of functional repair, so the layout does not depend on the difference.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Finding
   * - lock, design, size, placement, bench, structure, coverage, equiv, parasitics, corners,
       macros, gatesim, mutants, exceptions, constrained, sdc, power
     - pass
     - gatesim 16 of 16 on the synthesized and the final netlist
   * - grid
     - pass (its pending row failed)
     - the grid is fed from the supply pads; the row soroti:grid is removed
   * - ir
     - pass (its pending row failed)
     - VDD 1.36%, VSS 1.22% at the workload's power (limit 1.6%); the row soroti:ir is removed
   * - slack
     - open
     - setup −3.157 ns at the slow corner in func and bist, 612 endpoints, mostly station M's
       interpolator; hold −0.035 ns (func and bist, fast) and −0.148 ns (scan, slow) on a few
       scan inputs
   * - electrical
     - open
     - 19 slew and 2 capacitance violations at the slow corner (173, 44 and 11 fanout in
       signoff-1); worst a memory address pin, 1.878 ns against 0.595 ns
   * - clocks
     - open
     - 6 clock pins of station M's engine at up to 208 ps at the typical corner (limit 150 ps);
       the spare flip-flops now pass
   * - antenna
     - open
     - 14 nets, worst ratio 302.8 against 200
   * - crossings
     - fail
     - 16 tile inputs read as asynchronous (below)
   * - routing
     - open
     - ``top_layer`` counts the bond-pad pins of the 64 signal ports (TopMetal2) as signal wiring
       above Metal5, again with this version of the command

Crossings
---------

The bound that keeps the chains' first SCD pins out of functional repair was written from the
TILE_DATA ports. The crossing check then read all 16 tile inputs as asynchronous::

   fail unlisted/func: 16 crossings with no [[crossing]] entry: TILE_DATA[9] (asynchronous) to
   u_core.u_tile_port.input_data[9] (TILE_CLK)

Named from TILE_CLK, the bound leaves the inputs synchronous to their clock. ``signoff run
--only crossings`` on this layout with that change passed (17 of 17), and so did an early run on
route-3's placement (sdc, constrained, exceptions).

Setup
-----

Setup misses by 3.16 ns, in station M's interpolator above all::

   fail setup/func/slow_1p08V_125C: -3.1572 ns (at least 0), u_core.u_station_m.pixel_odd_row$_DFF_PN0_/Q
   to u_core.u_station_m.u_interpolator.top[12]$_DFF_PN0_/D; 612 of 38926 endpoints miss, by 219.2 ns in all

The cause is the placement (route-3, Layout): the logic sits in the middle of the core, and the
interpolator's inputs come from registers beside the memories at the north edge. The route repair
trial reached −0.608 ns on the same endpoint before its rerouting failed, so extraction-based
repair recovers most of the miss once its rerouting works. The next pass places at a density of
0.58 (place-7) and takes the route repair stage with a full reroute.

Own checks on the same layout
-----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-floorplan (place-6's placement)
     - pass, and its planted faults fail
   * - check-layout
     - decap 11.41% (pass), 8 of 1,749 windows under 8% (fail, least 5.6%), spares 2.65% and
       145.7 um (pass), keep-out clear of cells and of routing below TopMetal1 (pass), no signal
       wire above Metal5 (pass), die size (fail: measured from this pass's placement at 54.7%);
       its planted faults fail
   * - clock-report (sign-off's SPEF)
     - CLK flip-flops 3.240 to 4.091 ns (skew 0.851 ns) at slow, 1.424 to 1.807 ns (0.384 ns) at
       fast; memories 3.051 to 3.436 ns at slow; 520 spare flip-flops counted apart
   * - sim-scan
     - pass, four chains of 4,696, 4,696, 4,696 and 4,697 flip-flops on the final netlist
   * - sim-reset
     - pass, no control output unknown after reset
   * - sim-bist
     - pass, all twelve memories (541 s)
   * - fault runs (sim-faults, check-bd-latency-faults)
     - each check fails on its planted fault
   * - check-bd-latency
     - not judged when this was written: it takes the bench's cycle count from the finished
       sign-off run's report
