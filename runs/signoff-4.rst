signoff-4: full sign-off of route-4
===================================

The run read the synthesized netlist, final database, GDS and final netlist that make built for
route-4 (``signoff run signoff/soroti.toml -j 8 --record``), from a checkout of the commit that
recorded signoff-3, whose bench holds the checks of mutants-3.

The kernel stopped the run's main process for want of memory 35 minutes in, after gate-level
simulation, while route repair trials and other timing sessions ran beside it. The run gave no
verdict and recorded nothing. The checks that had not finished (drc, lvs, routing, rtl and
mutants) were run again with ``--only`` as signoff-4b.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Finding
   * - lock, design, size, structure, bench, equiv, coverage, crossings, placement, grid, power,
       parasitics, corners, macros, exceptions, constrained, sdc, ir, gatesim
     - pass
     - crossings 17 of 17, gatesim 16 of 16
   * - antenna
     - pass (its pending row failed)
     - no net over the ratio; the row soroti:antenna is removed
   * - clocks
     - pass (its pending row failed)
     - no clock pin over the slew limit; the row soroti:clocks is removed
   * - slack
     - open
     - setup −1.980 ns in func and bist (503 endpoints, 143.2 ns in all); hold −0.043 ns on one
       shift path in scan mode
   * - electrical
     - open
     - 13 slew and 23 capacitance violations at the slow corner
   * - drc, lvs, routing, rtl, mutants
     - not finished
     - run again as signoff-4b (below)
   * - frozen, rebuilt, levels, goals, faults, record
     - not run
     - these come after the others and no run of route-4 reached them

Setup
-----

Two groups of paths miss::

   fail setup/func/slow_1p08V_125C: -1.9803 ns (at least 0), REQ_READY to
   u_core.u_request_port.ready_sampled$_DFFE_PN0N_/D; 503 of 38927 endpoints miss, by 143.2 ns in all

REQ_READY reaches its register through six delay cells (4.3 ns). Two come from the scan-input
hold stage and four from hold repair at global routing. The scan constraints let the tester change
REQ_READY at 0 ns after CLK at the pin, which against 3.7 ns of clock insertion asks for about
3 ns of delay at the slow corner, while the functional budget of 8 ns against REQ_CLK leaves about
2.7 ns. The flow's own timing sets a false path from REQ_READY (the forwarded clock's latency is
not reliable with two corners loaded), so hold repair added delay without seeing setup. The two
modes cannot both be met with the tester timing as written.

The other paths start at station Y's phase register and end at the band cache's tag registers.
An o21ai_1 on them drives a 171 fF wire with a transition of 2.55 ns and takes 2.0 ns::

   1  171.2304    2.5524    2.0060    8.4406 ^ _200940_/Y (sg13g2_o21ai_1)

The route repair stage's extraction read 154 fF and −0.287 ns for the same net and endpoint. The
net's capacitance is the same in both SPEF files, but sign-off's slow corner SPEF carries
``*C_UNIT 1.12 PF`` and its fast one ``*C_UNIT 0.88 PF``: sign-off scales the kit's typical
extraction by 12% each way. The flow now does the same, in route repair's extraction and in the
wire estimates of every stage, and route repair then read −0.746 ns on this database, sign-off's
figure.

Hold
----

One shift path in scan mode misses, from station C's staged_delay[92] to a tile FIFO register's
scan input, at all three corners (−0.043 ns fast). The chain passes there from the CLK tree to
TILE_CLK's tree, which CLK drives through the clock mux in test mode. The flow repairs hold with
the functional constraints, where the two clocks are asynchronous, so no stage saw this path.

Electrical
----------

The worst slew is a screen memory's A_ADDR[3] at 0.656 ns (limit 0.595 ns), and the worst
capacitance a screen memory's A_DOUT[18] at 123.1 fF (limit 64 fF), both at the slow corner. The
memory data outputs drive their capture registers over long wires. gain3477/A, behind the o21ai_1
above, is at 2.554 ns against 2.507 ns.

Own checks on the same layout
-----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-floorplan (place-8's placement)
     - pass, and its planted faults fail
   * - check-layout (final database)
     - decap 12.07% (pass), 6 of 1,774 windows under 8% (fail, least 5.3%), spares 2.76% (pass),
       4 flip-flops further than 150 um from a group (fail, furthest 157.8 um), keep-out clear of
       cells and of routing below TopMetal1 (pass), no signal wire above Metal5 (pass), die size
       (fail: 3,034 um at 53% from this pass's cells, against the frozen 2,992 um); its planted
       faults fail
   * - clock-report (sign-off's SPEF)
     - CLK flip-flops 3.157 to 4.114 ns (skew 0.958 ns) at slow, 1.307 to 1.691 ns (0.383 ns) at
       fast; memories 3.181 to 3.464 ns at slow; TILE_CLK 1.409 to 1.456 ns, TCK 1.282 to
       1.488 ns; 564 spare flip-flops counted apart
   * - sim-scan
     - pass, four chains of 4,696, 4,696, 4,696 and 4,697 flip-flops on the final netlist
   * - sim-reset
     - pass, no control output unknown after reset
   * - sim-bist
     - pass, all twelve memories (340 s)
   * - fault runs (sim-faults, check-floorplan-faults, check-layout-faults)
     - each check fails on its planted fault
   * - check-bd-latency (BENCH_CYCLES=6, sign-off's SPEF of each corner)
     - pass; worst station M at the slow corner, 59.778 ns (6.87 cycles) against 60.865 ns; at the
       fast corner 55.248 ns (6.35 cycles)

Decap and spares met every window and every flip-flop at the spares stage (least 9.0%, furthest
144.0 um). Repair at global routing then added 2,532 hold buffers and moved cells, so the rules
need checking again after it.

signoff-4b
----------

``signoff run --only drc,lvs,routing,rtl,mutants -j 3`` on the same files gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Finding
   * - lvs
     - pass
     - 22 of 22; the memories, bond pads and pad cells are black boxes whose pins are compared
   * - routing
     - open (tool)
     - ``top_layer`` again counts the bond-pad pins of the 64 signal ports (TopMetal2) as signal
       wiring above Metal5
   * - rtl
     - pass
     - 7 of 7
   * - mutants
     - pass
     - the survivors are the three equivalent mutants of mutants-3
   * - drc
     - pass
     - 863 KLayout rules and density, 0 violations, in 3 h 23 min at ``-j 3`` (extra0 alone
       2 h 42 min, single-threaded); the GDS holds every shape and cell of the database. The
       1,103 markers where a bond pad meets its I/O cell (Pad.fR) lie inside the kit's black boxes,
       and sign-off notes them and does not count them
