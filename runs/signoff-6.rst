signoff-6: full sign-off of route-5
===================================

``signoff run signoff/soroti.toml -j 3`` read the synthesized netlist, final database, GDS and
final netlist that make built for route-5, from a checkout of the commit that recorded signoff-4b
(route-5's sources). It ran every check to the end in 3 h 13 min, beside route-6's later stages.
Verdict: SIGNOFF FAIL (25 passed; failed: rtl; open: routing, slack, electrical).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Finding
   * - lock, design, size, structure, placement, equiv, antenna, crossings, lvs, coverage, bench,
       grid, macros, power, ir, parasitics, corners, exceptions, clocks, constrained, sdc,
       gatesim, mutants, goals
     - pass
     - LVS 22 of 22, crossings 17 of 17, gatesim 16 of 16, mutants 96.7% and 90%
   * - drc
     - pass
     - 863 KLayout rules and density, 0 violations; the 1,103 Pad.fR markers inside the kit's pad
       cells are not counted
   * - slack
     - open
     - setup −2.043 ns on REQ_READY in func and bist (23 endpoints, 3.602 ns in all); scan hold
       −0.116 ns at the slow corner from TILE_DATA[1] to a chain's first SCD, and −0.055 ns at the
       fast corner on the shift path from station C into the tile FIFO
   * - electrical
     - open
     - 10 slew violations at the slow corner (worst A_BIST_DIN of station M's bank 1, 0.707 ns
       against 0.595 ns) and 12 capacitance violations (worst A_DOUT of station C's screen,
       114.4 fF against 64 fF)
   * - routing
     - open (tool row)
     - rules, opens and shorts pass; top_layer counts the bond-pad pins
   * - rtl
     - fail, new
     - 3,727 of 19,066 registers' next states and 272 of 1,352 memory inputs differ; 527 registers
       of the RTL and 149 of the final netlist have no partner
   * - frozen, rebuilt, levels, faults, record
     - not applicable
     - the run wrote its figures and compared none

route-5 was built with the tester timing, memory pins and scan hold of route-4, so its slack and
electrical misses are those that route-6 was built to remove (signoff-7p).

The rtl check
-------------

On route-4 (signoff-4b) the same check proved 19,367 of 19,370 registers and every memory input
against the same RTL. route-5's synthesized netlist is byte for byte route-4's, the equiv check
(final netlist against it) passes here, and so do the 16 gate-level simulations of the final
netlist. This time the check also read the RTL through an optimising Yosys pass (its folder
read_slang-optimised), which it had not done on route-4. It names station M's pixel registers
(u_core.u_station_m.pixel_beam first) among the RTL's registers with no partner, and station C's
among the netlist's, although the final netlist holds registers of both names. The cause is not
settled here. The same check on route-6 (signoff-7r, ``--only rtl``, 11 minutes) proved 7 of 7
items, as on route-4, with no optimising read. The failure was not seen again, so it has no
pending row.

signoff-8r5 ran the rtl check again (``--only rtl``) at route-5's own commit, on route-5's own
synthesized and final netlists in build/pass5, with one job and nothing else of the sign-off
running. It passed 7 of 7 items in 11 minutes: 19,367 of 19,370 registers and all 1,352 memory
inputs proved, and 0 differences in 64 random runs of 20,000 cycles, as on route-4 and route-6.
Nothing in route-5's netlists differs, then, between the run that failed and the one that
passed. What differs is the check's own path. In signoff-6 it took 3 h 10 min against 11
minutes, and it read the RTL a second time, 3 hours after its first read, through the
optimising read (``synth -run coarse:fine; opt -full``), which merges registers that compute the
same next state. That read counted 19,066 registers against 19,370, and the merged names (station
M's pixel registers under station C's) are those that it reports as unpaired. signoff-6 ran
beside route-6's detailed routing and route repair, on a loaded machine, and the record of why
the check went to its second read is not kept in its folder. The failure is therefore put down
to the check's fallback read, not to the design. The rtl check stays in every full sign-off.
