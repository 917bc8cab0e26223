signoff-3: route-3 again, for the physical verdicts
===================================================

signoff-2 was recorded while the kit's DRC and LVS were still running. signoff-3 ran the whole
command again on a copy of route-3's synthesized netlist, routed database, final database, GDS
and final netlist, from a checkout of the commit that took route repair out of the chain, whose
constraints name the chains' first SCD pins from TILE_CLK
(``signoff run signoff/soroti.toml -D build=<copy of route-3> -j 10 --record``).

The machine was shut down during the DRC decks. The run therefore gave no verdict of its own and
recorded nothing; what follows is what its checks had printed by then.

Results printed before the stop
-------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Finding
   * - lock, design, size, bench, structure, placement, coverage, equiv, grid, parasitics,
       corners, macros, power, exceptions, constrained, sdc, ir, mutants
     - pass
     -
   * - gatesim
     - pass
     - 16 of 16
   * - rtl
     - pass
     - 7 of 7
   * - lvs
     - pass
     - 22 of 22: the first LVS pass of the chip
   * - crossings
     - fail, only through its pending row
     - every crossing passed; the row soroti:crossings named a failure that no longer exists, so
       the command failed the row. The row is removed.
   * - antenna
     - open
     - 14 nets, worst ratio 302.8 against 200, among them a memory's A_WEN at 206 (route-3 ran
       no antenna round after detailed routing)
   * - electrical
     - open
     - 19 slew and 2 capacitance violations at the slow corner; worst a memory's A_ADDR[6] at
       1.878 ns, and 75 fF on a memory's A_DOUT
   * - slack
     - open
     - as signoff-2: setup −3.157 ns, 612 endpoints; hold −0.035 ns (func, fast, shift paths
       from a code register to the SCD pin of a held increment register) and −0.148 ns (scan,
       slow, TILE_DATA[3] to a chain's first SCD pin)
   * - clocks
     - open
     - 6 clock pins at up to 208 ps at the typical corner (limit 150 ps)
   * - routing
     - open (tool)
     - ``top_layer`` again counts the bond-pad pins of the signal ports as signal wiring above
       Metal5
   * - drc
     - no verdict
     - the decks below had finished; the rest had not

DRC decks that finished
-----------------------

.. list-table::
   :header-rows: 1

   * - Deck
     - Items
   * - density
     - 0
   * - extra1 to extra5
     - 0
   * - wells
     - 0
   * - front end
     - 0
   * - back end
     - 1,103, every one a recommended pad exit-length rule
   * - extra0, tiled
     - not finished

The back-end items are all of the kit's recommended ``Pad.fR`` rules, at the joints between the
pad cells and their bond pads, for example at (2845, 2171) to (2849, 2205)::

   Pad.fR_M2: Min. recommended M2 exit length is 7.0 um     627
   Pad.fR_TM2                                                124
   Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1               88 each

They lie inside the kit's own pad and bond-pad geometry, which the project places but does not
draw. Whether the command's DRC verdict counts recommended rules was not seen, since the run
stopped first.

Own check on the same layout
----------------------------

``make check-bd-latency`` with the bench's count of 6 cycles and signoff-3's parasitics: pass.
The slowest path from the beam-detect pad to a pixel-clock pad is station M's, 59.491 ns at the
slow corner (6.84 CLK cycles) against the limit of 60.865 ns; at the fast corner 55.136 ns (6.34
cycles).
