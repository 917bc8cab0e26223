signoff-10: the release's sign-off, every check on the final layout in one run
================================================================================

``make signoff-release SIGNOFF_FLAGS=--record NUM_THREADS=6`` ran from a fresh clone at commit
a2b3394, with its build folder a copy of build/pass7e (route-7 with its route ECO stage). make
found every stage from synthesis to the GDS up to date by the content hash of its inputs, so
nothing was built again: the databases are those that ``make final`` built at commit 84dcecb,
whose chain equals a2b3394's. The target then ran ``signoff run signoff/soroti.toml --record`` in
the background and, beside it, the views, the floorplan and layout checks, the three gate-level
simulations and every fault run; the clock report and the beam-detect latency check followed it.
Wall time 3 h 28 min (23:04 to 02:32), exit status 0.

Verdict: **SIGNOFF OPEN**, 28 checks passed; open: routing, whose one failing item is the tool row
``soroti:routing:top_layer``; not applicable: frozen, rebuilt, levels, faults, record (this run
wrote runs/signoff.csv). The excerpt of its report is in `signoff-10-report <signoff-10-report.rst>`_
(made by scripts/signoff_excerpt.py).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack (60 items)
     - setup +0.031 ns (func and bist, slow: station K ``phase`` to ``u_prefetch.pair[9]``), scan
       +2.126 ns; hold +0.029 ns (scan, fast, tile FIFO read pointer into its synchronizer),
       +0.054 ns (func and bist, fast)
   * - drc
     - 863 KLayout rules and density on the filled GDS, 0 markers; 0 shapes of the database
       missing from the GDS, 0 cells differing. 12,105 s, the longest check.
   * - lvs
     - 22 of 22, including every pad and filler macro's edge
   * - antenna
     - 0 nets break an antenna rule
   * - routing
     - 0 opens of 123,128 signal nets, 0 shorts, 0 rule violations; top_layer fails on the 64
       signal ports' pins on the bond pads (TopMetal2), listed as a tool row
   * - ir
     - VDD 1.38% (16.6 mV), VSS 1.20% (14.4 mV) against 1.6%, fed at the supply pads
   * - power
     - 106.3 mW on the workload run, func, typical corner; 100% of 423,349 pins annotated
   * - gatesim
     - 16 of 16: eight bench runs on the synthesized and on the final netlist, from four
       starting states each
   * - rtl
     - 7 of 7: 33 of 33 outputs, 19,367 of 19,370 registers' next states, every clock, reset and
       macro input proved equal to the RTL; 0 differences in 64 random runs of 20,000 cycles
   * - equiv
     - 6 of 6: every register, output and macro input of the final netlist proved equal to the
       synthesized netlist (TEST_MODE and SCAN_EN at 0)
   * - bench, coverage, mutants
     - 13 of 13; lines 1,089 of 1,089 and branches 562 of 562; 29 of 30 mutants caught (96.7%,
       2 proved equivalent) and 18 of 20 in control logic (90%)
   * - goals
     - bench underruns 0, beam-detect latency 6 cycles at the ports (at most 7), die area
       8,952,064 um² (at most 8,952,064)
   * - clocks, sdc, constrained, exceptions, electrical, corners, parasitics, crossings,
       structure, size, placement, macros, grid, lock, design
     - pass

The project's own checks on the same database, from the same make run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-floorplan
     - pass (utilization 54.5% of the core at placement, at most 68%; pads in the plan's order;
       four chains, 18,785 flip-flops)
   * - check-layout
     - pass: decap 12.02%, every 200 um window at 8% or more (least 8.7%); spares 2.63%, the
       furthest flip-flop 117.2 um from a group; keep-out clear of cells and of wiring below
       TopMetal1; no signal wire above Metal5; utilization 61.7%; die 2,992 um square as frozen
   * - clock-report
     - CLK flip-flops 3.046 to 4.053 ns at the slow corner (spread 1.007 ns), memories 3.067 to
       3.419 ns; fast corner 1.248 to 1.652 ns; read on this run's parasitics
   * - check-bd-latency
     - 6.75, 6.80, 6.63 and 6.63 cycles (C, M, Y, K, slow corner) at the pads, at most 7
   * - sim-scan
     - four chains of 4,696, 4,696, 4,696 and 4,697 flip-flops shift as stitched
   * - sim-reset
     - no control output unknown after reset in 453 samples
   * - sim-bist
     - all twelve SRAMs pass memory BIST on the final netlist
   * - fault runs
     - the floorplan, layout, latency, gate-level and pinout checks each fail on their planted
       faults
   * - views
     - GDS, LEF, Liberty at three corners (one session each), netlists, SPEF per corner and the
       SDC of each mode written to build/soroti/views

Memory: the command's own process held 10 to 12.5 GB, and the DRC decks up to 7.6 GB each. A
second sign-off run started beside it (the metal-only change's) was stopped by the machine for
want of memory at 46.8 GB in use (the change's run, which had the lower priority). The two runs
therefore go one after the other, and ``make signoff`` runs them so.

Not covered by this run: the metal-only change, which has its own sign-off (runs/README.rst).
