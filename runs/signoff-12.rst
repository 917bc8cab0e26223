signoff-12: route-7t's layout signed off as released, every check in one run
===========================================================================

``make signoff-release SIGNOFF_THREADS=6 NUM_THREADS=2`` ran at commit 067d193 in the build folder
of route-7t, from 06:07 to 07:50 (1 h 43 min), at the lowest priority for the kernel's memory
killer, beside a ``make signoff`` from a clean checkout (signoff-13), which was then in global and
detailed routing. make found every stage from synthesis to the sealed and filled GDS up to date by
the content hash of its inputs, so the layout is route-7t's as ``make final`` built it at 54ee724,
whose chain equals this commit's. The run had no ``--record``, so runs/signoff.csv was compared
(record 18 of 18) and not written. The memory in use on the machine peaked at 41.7 GB, at 06:57.

Before it, the routing check alone ran on the same layout (``signoff run signoff/soroti.toml
--only routing``, 861 s) to try the tool row again on signoff 1.6d: it fails as before, on the 64
signal ports' pins on the bond pads (TopMetal2).

Verdict::

    SIGNOFF OPEN soroti (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

The one failing item is the tool row ``soroti:routing:top_layer``, which signoff/pending lists.
Short excerpts of the report are in `signoff-12-report <signoff-12-report.rst>`_ (made by
scripts/signoff_excerpt.py).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack (60 items)
     - setup +0.034 ns (func and bist, slow: station Y ``phase`` to ``u_prefetch.block[12]``), scan
       +2.133 ns; hold +0.023 ns (scan, fast: tile FIFO read pointer into its synchronizer),
       +0.050 ns (func and bist, fast)
   * - drc
     - 863 KLayout rules and density on the filled GDS, 0 markers; 0 shapes of the database
       missing from the GDS, 0 cells differing; 5,959 s, its longest deck (extra0) from 06:15 to
       07:46
   * - lvs
     - 22 of 22
   * - antenna, routing
     - 0 nets over the antenna ratio; 0 router violations, 8.61 m of wire; top_layer open (tool
       row)
   * - ir
     - VDD 1.38% (16.6 mV), VSS 1.20% (14.4 mV) against 1.6%, fed at the supply pads
   * - power
     - 106.3 mW on the workload run, func, typical corner; 100% of 423,341 pins annotated
   * - rtl, equiv
     - 7 of 7 (3 of 59,483 compare points rest on 20,000 random cycles: ``u_core.snapshot[16]``,
       ``[22]``, ``[23]``); 6 of 6
   * - gatesim, bench, coverage, mutants
     - 16 of 16; 13 of 13; 6 of 6; 2 of 2 (survivors 7, 90 and 92 as in signoff-10)
   * - goals, record
     - 3 of 3 (bench underruns 0, beam-detect latency 6 cycles, die area 8,952,064 um²); 18 of 18
   * - clocks, sdc, constrained, exceptions, electrical, corners, parasitics, crossings,
       structure, size, placement, macros, grid, lock, design, power
     - pass

The project's own checks on the same database, from the same make run, all passed: the hand-off
views (GDS, LEF, Liberty at three corners written one corner a session, both netlists, SPEF per
corner, the SDC of each mode, the pinout of 88 pads); the floorplan check; the layout check (decap
12.02%, least window 8.7%; spares 2.63%, furthest flip-flop 117.2 um; keep-out clear; no signal
wire above Metal5; utilization 61.7%; die 2,992 um as frozen); scan shift through the four chains
(9,906 cycles); the four-state reset check (no control output unknown in 453 samples); memory
BIST on the final netlist (12 of 12 SRAMs pass); every fault run; the clock report on the run's
parasitics (CLK flip-flops 3.073 to 4.063 ns at the slow corner, spread 0.990 ns; memories 3.089
to 3.429 ns); and the beam-detect latency at the pads (58.73, 59.14, 57.65 and 57.67 ns for C, M,
Y and K at the slow corner, 6.63 to 6.80 CLK cycles, against 7).

What it decided: route-7t, the layout that make rebuilt from the release's files in an empty build
folder, has a complete sign-off of its own to the release's standard (SIGNOFF OPEN with the tool
row alone), and the metal-only change on it has one too (eco-5). The release's sign-off took
1 h 43 min with six jobs beside a flow run, against 3 h 28 min in signoff-10: there the DRC check
took 12,105 s, here 5,959 s, with its longest deck started eight minutes into the run.
