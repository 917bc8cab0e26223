signoff-1: first full sign-off run
==================================

The run read the routed database of route-2 after its first detailed routing, before the antenna
rounds, finished by the flow's own finishing and streaming scripts in a folder of its own
(``signoff run signoff/soroti.toml -D build=build/soroti-r1 -j 10 --record``), so that sign-off
could start while make went on with the antenna rounds. The flow was that of the commit before the
floorplan fix below: die 2,739 um, supply pads on ring nets of their own.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Finding
   * - lock, design, bench, size, placement, structure, coverage, equiv, crossings, parasitics,
       macros, corners, exceptions, constrained, sdc, gatesim, power
     - pass
     - gatesim: 16 of 16 on the synthesized and the final netlist; equiv and crossings on the
       final netlist with scan, spares and hold cells
   * - antenna
     - fail
     - 31 nets over the ratio (worst 246.7 against 200), the ones that the antenna rounds after
       this database repair
   * - grid
     - fail
     - ``fed/VDD`` and ``fed/VSS``: no block pin and no power.sources (below)
   * - ir
     - error
     - no feed points, for the same reason
   * - slack
     - fail
     - setup in func and bist at the slow corner, −1.915 ns, 1,130 of 38,931 endpoints, −408 ns in
       all; hold passes in every mode and corner, scan mode included
   * - clocks
     - fail
     - clock slew 366 ps against 150 ps at the typical corner on 14 spare flip-flops' clock pins
   * - electrical
     - fail
     - 173 slew, up to 44 capacitance and 11 fanout violations a mode and corner
   * - mutants
     - pass
     - 27 of 30 and 16 of 20 caught
   * - routing
     - fail
     - the router's rules, opens, shorts and die items pass; ``top_layer`` counts the 64 signal
       ports' pins on the bond pads (TopMetal2) as wiring above Metal5, which a padded chip cannot
       avoid (a 'tool:' row; the layout check's ``signal_wires`` finds no signal wire above Metal5)
   * - rtl
     - pass
     - 7 of 7; three of 59,423 compare points (u_core.snapshot[16], [22], [23]) rest on random
       cycles rather than a proof
   * - drc, lvs, goals, record
     - not finished
     - still running (the kit's DRC with its extra rules, Magic's extraction for LVS) when this
       record was written; their verdicts are not known here

Unfed grid
----------

The grid check found both supplies without a terminal::

   fail fed/VSS: has no block pin (define_pdn_grid -pins) and no power.sources
   fail fed/VDD: has no block pin (define_pdn_grid -pins) and no power.sources

The pads' supply pins were on ring nets that connect_by_abutment had named
(IO_CORNER_NORTH_WEST_INST.vdd_RING), because the global connections ran after it and
global_connect leaves connected pins alone. The core ring therefore found no VDD or VSS pad to
strap to, and every database up to this one has a core grid that no pad feeds. The floorplan now
makes the global connections before the pad ring is abutted. On the new floorplan the grid check
passes (grid 11 of 11, macros 11 of 11), and the floorplan check, which had excused missing
terminals, now counts the six VDD and six VSS pads on the core nets and fails on the old floorplan::

   FAIL supply_VDD               shapes of VDD connected and fed from its terminals
   FAIL supply_pads_VDD          0 of 6 sg13g2_IOPadVdd pads on VDD

Setup
-----

Sign-off's timing on extracted parasitics (slow corner with 1.12 times the nominal capacitance)
is far worse than the flow's estimate on global routes (−0.636 ns). By block, the worst misses
are::

   107 endpoints  -1.915 ns  station C displacement engine (two from TILE_DATA into SCD)
    64 endpoints  -1.838 ns  station Y band cache prefetch (from the front end's phase register)
   201 endpoints  -1.553 ns  station C band cache
     6 endpoints  -1.366 ns  station M interpolator (bank read registers)
   239 endpoints  -1.058 ns  station M band cache
   186 endpoints  -0.693 ns  station K band cache

The two worst endpoints are the first flip-flops of scan chains 1 and 3, whose SCD pins the
scan-hold stage delayed. Sign-off times them in functional mode as a TILE_CLK to CLK crossing,
because case analysis on SCAN_EN does not remove the setup check at SCD. The rest are the band
cache and engine paths of every station, longest in C and M, whose logic the keep-out crowds. The
flow repairs on estimated parasitics with nominal RC, so it does not see the miss.

Fixes for the next pass: the frozen die of 2,992 um (67.6% placed utilization falls to about 52%),
repair against the slow corner's RC as sign-off extracts it, and the functional constraints of
the scan inputs' SCD pins. The spare flip-flops need their clock from a buffer of their own rather
than a long wire from a leaf.

Own checks on the same database
-------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-layout
     - decap share 10.79% (pass), 102 of 1,366 windows under 8% (fail), spares 2.30% and 145.3 um
       (pass), keep-out clear of cells and of routing below TopMetal1 (pass), die 2,739 um against
       2,991 um at freeze (fail)
   * - clock-report
     - CLK flip-flops 2.797 to 3.728 ns (skew 0.930 ns) at slow, 1.225 to 1.711 ns (0.486 ns) at
       fast; memories 2.692 to 2.918 ns at slow
   * - check-bd-latency
     - pass at both corners, worst station M at slow, 58.327 ns (6.71 cycles) beyond the programmed
       delay against 60.865 ns (7 cycles); sign-off's SPEF of each corner
   * - sim-scan
     - pass, four chains of 4,696, 4,696, 4,696 and 4,697 flip-flops
   * - sim-reset
     - pass, no control output unknown after reset
   * - sim-bist
     - pass, all twelve memories

The latency check first crashed OpenROAD (signal 11) when it asked for the arrival at CLK's outside
pad pin on this routed database. That pin is on the net of the port where the clock is defined, so
the script now takes its edge as 0 there.
