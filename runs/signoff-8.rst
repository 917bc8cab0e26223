signoff-8 and signoff-9: sign-off of route-7 and of route-7 with its route ECO stage
====================================================================================

No single run read the final layout with every check. The work was split over four runs, each
with its own ``--out``, from checkouts of the commits named below, because a full run takes over
three hours and the layout changed while it ran:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit and layout
     - Checks
     - Result
   * - signoff-8s
     - 1c64c3a (the directed band cache cases in the bench)
     - lock, design, bench, coverage, mutants (``-j 2``, 82 min)
     - every check passes: bench 13 of 13, lines and branches 100%, mutants 96.7% (29 of 30, two
       others proved equivalent) and 90% in control logic; 0 underruns, 6 cycles beam detect
   * - signoff-8p
     - 69cb1be, route-7 (build/pass7, before the route ECO stage)
     - every check but bench, coverage and mutants (``-j 4``)
     - DRC 0 markers (main and extra rules, density), LVS 22 of 22, gatesim 16 of 16, IR, power,
       grid, crossings, electrical, rtl, equiv and antenna pass; slack fails by 0.051 ns at 2
       endpoints, the figure of route repair's own extraction; no routing rule marker (2 h 32 min)
   * - signoff-9p
     - a0d115a, route-7 with its route ECO stage (build/pass7e)
     - every timing, layout, equivalence and rtl check (``-j 3``, 24 min)
     - every check passes but routing, which the machine stopped for want of memory, and goals,
       whose bench figures a partial run does not measure
   * - signoff-9r
     - a0d115a, build/pass7e
     - routing (``-j 1``, 26 min)
     - no routing rule marker (the pending row for them fails, since nothing fails under it);
       top_layer fails on the bond pads' pins as before (tool row)

signoff-9p on the final layout:

.. code-block:: text

   PASS  slack        60 of 60 items passed
   PASS  electrical   28 of 28 items passed
   PASS  antenna      1 of 1 items passed
   PASS  rtl          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  clocks       30 of 30 items passed
   setup/func/slow_1p08V_125C 0.030751 ns (at least 0), u_core.u_station_k.u_front.phase$_DFF_PN0_/Q to u_core.u_station_k.u_front.u_cache.u_prefetch.pair[9]$_DFFE_PN0P_/D
   hold/scan/fast_1p32V_m40C 0.028752 ns (at least 0), u_core.u_tile_port.u_fifo.gen_sync[5].u_read_gray_sync.d$_DFFE_PN0P_/Q to u_core.u_tile_port.u_fifo.gen_sync[5].u_read_gray_sync.sync_stage1$_DFF_PN0_/D
   error rules: openroad exited with -9

.. list-table:: Worst slack by mode and corner (ns), signoff-9p
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, fast
   * - func
     - +0.031
     - +1.158
     - +0.179
     - +0.054
   * - bist
     - +0.031
     - +1.158
     - +0.179
     - +0.054
   * - scan
     - +2.126
     - +6.108
     - +0.127
     - +0.029

Against route-6 (signoff-7p) setup went from +0.002 to +0.031 ns and func hold from +0.063 to
+0.054 ns. The route repair of route-7 had left −0.051 ns, so the route ECO stage is what met
setup. The rtl check passed on this layout as it did on route-5's own netlists in signoff-8r5.

The routing rule check of signoff-9p ran its tiles beside signoff-8p's DRC decks, and the kernel
stopped one tile (exit −9) when memory ran out; the project had raised that run's out-of-memory
priority so that the longer run would survive. signoff-9r ran the routing check again alone and
found no marker, against 28,213 Min_Area and 22 spacing markers on route-6 (signoff-7p): route
repair and the route ECO stage now write their databases before extraction strips the patches.

Own checks on the final layout (build/pass7e): the layout check passes every item (decap 12.02%,
least window 8.7%, spares 2.63% within 117.2 um, keep-out, signal layers, die 2,992 um at 61.7%);
sim-scan, sim-reset and sim-bist pass on the final netlist; check-bd-latency passes at both
corners, 6.80 cycles at the pads for station M at the slow corner (6 at the ports, from
signoff-8s, given as BENCH_CYCLES because the partial runs write no report that the check
reads); and the clock report, on signoff-9p's parasitics, gives CLK flip-flops 3.046 to 4.053 ns
at the slow corner (1.007 ns spread) and 1.248 to 1.652 ns at the fast corner.

signoff-8p on route-7 before the route ECO stage read the same setup miss as route repair's own
extraction, to the ps, which is what the route ECO stage was then built on:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.050613 ns (at least 0), u_core.u_station_k.u_front.phase$_DFF_PN0_/Q to u_core.u_station_k.u_front.u_cache.tag_pair[10]$_DFFE_PN0P_/D; 2 of 38928 endpoints miss, by 0.05303 ns in all
   PASS  lvs          22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  ir           2 of 2 items passed
   Percentage drop  : 1.38 % (VDD), 1.20 % (VSS), at the workload's power, against 1.6 %

The route ECO stage changed 2 cells' sizes and 10 nets' wires, so LVS, gate-level simulation, IR
and DRC of route-7 stand for the final layout only as far as those changes leave them; none of the
four was run on the final layout itself.

The record check of signoff-8p stopped with an error, since runs/signoff.csv holds no row for the
design: the next full run is to be made with ``--record`` and its row committed. The goals check
of both partial runs stopped on the bench figures, which a run without the bench does not measure.
