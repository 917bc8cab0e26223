Soroti-RCU runs
===============

Each row is one run of the flow or of the bench that decided something. The clock tree and
routing runs (cts-1 to route-1) used the database of place-3, whose beam FIFOs held 64 entries. Slack figures are at the
slow corner (1.08 V, 125 C) with 5% derates on cells and nets and 260 ps of setup uncertainty, from
estimated parasitics after placement, or from global routes where the stage is routing. Hold is at
the fast corner (1.32 V, −40 C) unless marked. Cell counts are Yosys's, with buffers, ties, pads
and memories left out (logic cells). Area is standard-cell area with utilization over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - synth-1
     - synthesis
     -
     -
     -
     -
     -
     - 76,023 logic cells, BEAM_FIFO_DEPTH 64
     - `synth-1 <synth-1.rst>`_
   * - place-1
     - detailed placement
     - −1.104
     - −982.3
     - not run
     - not run
     - not run
     - 2.48 mm², 63%
     - `place-1 <place-1.rst>`_
   * - place-2
     - detailed placement
     - +0.001
     - 0.000
     - not run
     - not run
     - not run
     - 2.57 mm², 65%
     - `place-2 <place-2.rst>`_
   * - synth-2
     - synthesis
     -
     -
     -
     -
     -
     - 80,404 logic cells, BEAM_FIFO_DEPTH 64, Kogge-Stone adders
     - `place-1 <place-1.rst>`_
   * - bench-1
     - bench
     -
     -
     -
     -
     -
     - peak workload: 155 underruns
     - `bench-1 <bench-1.rst>`_
   * - synth-3
     - synthesis
     -
     -
     -
     -
     -
     - 86,125 logic cells, BEAM_FIFO_DEPTH 64
     - `bench-1 <bench-1.rst>`_
   * - place-3
     - detailed placement
     - +0.010
     - 0.000
     - not run
     - not run
     - not run
     - 2.61 mm², 65%
     - `bench-1 <bench-1.rst>`_
   * - cts-1
     - clock tree, before repair
     - −0.198
     - −7.3
     - −0.604 (fast)
     - not run
     - not run
     - 69%
     - `cts-1 <cts-1.rst>`_
   * - cts-2
     - clock tree and repair
     - +0.010
     - 0.000
     - +0.004 (fast), +0.037 (slow)
     - not run
     - not run
     - 2.76 mm², 70%
     - `cts-2 <cts-2.rst>`_
   * - cts-3
     - clock tree and repair
     - +0.018
     - 0.000
     - +0.021 (fast), +0.047 (slow)
     - not run
     - not run
     - 2.77 mm², 70%
     - `cts-3 <cts-3.rst>`_
   * - spares-1
     - spare groups and decap
     -
     -
     -
     - not run
     - not run
     - 123 of 1,287 windows under 8% decap
     - `spares-1 <spares-1.rst>`_
   * - route-1
     - detailed routing, filler
     - −0.255 (global routes)
     - −0.78 (global routes)
     - +0.027 (fast), +0.111 (slow)
     - 0
     - 0, no antenna net
     - 2.82 mm², 71%
     - `route-1 <route-1.rst>`_
   * - mutants-1
     - mutation run
     -
     -
     -
     -
     -
     - 23 of 30 and 9 of 20 caught
     - `mutants-1 <mutants-1.rst>`_
   * - synth-4
     - synthesis
     -
     -
     -
     -
     -
     - 88,474 logic cells, BEAM_FIFO_DEPTH 80
     - `bench-1 <bench-1.rst>`_
   * - mutants-2
     - mutation run
     -
     -
     -
     -
     -
     - 27 of 30 and 15 of 20 caught
     - `mutants-1 <mutants-1.rst>`_
   * - place-4
     - detailed placement
     - −0.028
     - −0.067
     - not run
     - not run
     - not run
     - 2.66 mm², 66%
     - `bench-1 <bench-1.rst>`_
   * - coverage-1
     - coverage and mutation run
     -
     -
     -
     -
     -
     - lines and branches 100%; 27 of 30 and 16 of 20 caught
     - `coverage-1 <coverage-1.rst>`_
   * - place-5
     - detailed placement (make, eight threads; repeats place-4)
     - −0.028
     - −0.067
     - not run
     - not run
     - not run
     - 2.66 mm², 66%
     - `cts-4 <cts-4.rst>`_
   * - cts-4
     - clock trees and scan-mode hold (make)
     - −0.009
     - −0.009
     - +0.014 (fast), +0.102 (slow); scan mode +0.024 (fast), +0.119 (slow)
     - not run
     - not run
     - 2.83 mm², 70%
     - `cts-4 <cts-4.rst>`_
   * - spares-2
     - spares and decap (make)
     -
     -
     -
     -
     -
     - decap 10.82%, 96 of 1,366 windows under 8%; spares 2.31%, 143.8 um reach
     - `route-2 <route-2.rst>`_
   * - route-2
     - global and detailed routing (make)
     - −0.636 (global routes)
     - −5.93 (global routes)
     - +0.010 (fast), +0.151 (slow)
     - 0
     - 0 after each routing; antenna nets 31, 4 and 2 after the first three routings
     - 2.89 mm², 72%
     - `route-2 <route-2.rst>`_
   * - signoff-1
     - full sign-off run on route-2's database after its first routing
     - −1.915 (extracted)
     - −408.1 (extracted)
     - met in every mode and corner
     - 0
     - router 0, antenna 31 nets; the kit's DRC and LVS not finished
     - 2.74 mm die, 71.4%
     - `signoff-1 <signoff-1.rst>`_
   * - place-6
     - detailed placement, clock trees, scan-mode hold, spares and decap on the frozen die (make)
     - −0.341 after the tree (via resistance of sign-off)
     - −1.25
     - +0.019 (fast), +0.129 (slow); scan mode +0.021 (fast), +0.151 (slow)
     - not run
     - not run
     - 2.91 mm², 57%; decap 0 of 1,746 windows under 8%; spares 2.69%, 139.1 um
     - `place-6 <place-6.rst>`_
   * - fill-1
     - tiled fill on signoff-1's merged GDS
     -
     -
     -
     -
     - the PDK's density deck: none
     - Activ 40.2%, GatPoly 16.6%, Metal2 37.0%
     - `fill-1 <fill-1.rst>`_
   * - route-3
     - global and detailed routing (make); route repair trial not kept
     - −1.750 (global routes), −2.445 (extracted after detailed routing)
     - −6.92 (global routes), −49.95 (extracted)
     - +0.029 (fast), +0.160 (slow) on global routes; −0.035 (fast) extracted
     - 0
     - router 0, 14 antenna nets; route repair's rerouting 1,405,814 (stopped)
     - 2.99 mm², 59%
     - `route-3 <route-3.rst>`_
   * - place-7
     - detailed placement at a density of 0.58 (trial in a copy of the flow, three threads)
     - −0.121
     - −0.86
     - not run
     - not run
     - not run
     - 2.76 mm², 54%
     - `place-7 <place-7.rst>`_
   * - signoff-2
     - full sign-off run on make's GDS of route-3
     - −3.157 (extracted)
     - −219.2 (extracted)
     - −0.035 (func, fast), −0.148 (scan, slow)
     - 0
     - router 0, antenna 14 nets; the PDK's DRC and LVS still running when recorded
     - 2.99 mm die, 59.6%
     - `signoff-2 <signoff-2.rst>`_
   * - mutants-3
     - mutation run on the frozen RTL, then with the new bench checks
     -
     -
     -
     -
     -
     - 26 of 30 and 16 of 20 caught, then 29 of 30 and 18 of 20
     - `mutants-3 <mutants-3.rst>`_
   * - signoff-3
     - full sign-off run on route-3 again, stopped with the machine during DRC
     - −3.157 (extracted)
     - −219.2 (extracted)
     - −0.035 (func, fast), −0.148 (scan, slow)
     - 0
     - LVS pass; DRC decks that finished clean apart from 1,103 pad exit-length markers
     - 2.99 mm die, 59.6%
     - `signoff-3 <signoff-3.rst>`_
   * - route-4
     - make's chain to the GDS on the RTL after freeze (synth-5, place-8), eight threads
     - −0.058 (global routes), −0.287 (extracted after detailed routing)
     - −0.572 (global routes), −15.2 (extracted)
     - +0.089 (fast), +0.303 (slow) on global routes; +0.045 (fast) extracted
     - 0
     - router 0, antenna 0 after two rounds
     - 3.07 mm², 60%; 89,191 logic cells
     - `route-4 <route-4.rst>`_
   * - signoff-4
     - full sign-off run on make's GDS of route-4, stopped for want of memory after gate-level
       simulation; decks, routing, rtl and mutants again as signoff-4b
     - −1.980 (extracted; −0.746 without REQ_READY)
     - −143.2 (extracted)
     - −0.043 (scan, fast, one shift path); func and bist met
     - 0
     - antenna pass; signoff-4b: DRC 0 (863 rules and density), LVS pass
     - 2.99 mm die, 60%
     - `signoff-4 <signoff-4.rst>`_
   * - repair-2
     - route repair on route-4's routed database with sign-off's capacitance factors, whole chip
       routed again (repair-1, without the factors, stopped)
     - −0.746 before, −0.183 after (extracted)
     - −141.3 before, −4.07 after
     - +0.041 (fast), +0.225 (slow)
     - 0
     - router 0, antenna 0 after one round
     - 13 buffers, 95 resized cells
     - `repair-2 <repair-2.rst>`_
   * - signoff-5p
     - parasitics, slack, electrical, clocks and antenna of repair-2's layout (``--only``)
     - −1.980 (REQ_READY), −0.183 without it
     - −6.05
     - −0.055 (scan, slow, one shift path); func and bist met
     - 0
     - antenna pass; DRC and LVS not run
     - 2.99 mm die
     - `repair-2 <repair-2.rst>`_
   * - route-5
     - make's chain with sign-off's capacitance factors in the estimates, to the GDS (route
       repair not yet in the chain)
     - −0.073 (global routes)
     - −1.116 (global routes)
     - +0.079 (fast), +0.261 (slow) on global routes
     - 0
     - router 0, antenna 0 after three rounds; 4 decap windows short, 9 flip-flops beyond spare
       reach
     - 3.09 mm², 61%, 63 hold buffers
     - `route-5 <route-5.rst>`_
   * - signoff-6
     - full sign-off run on make's GDS of route-5
     - −2.043 (REQ_READY, func and bist)
     - −3.602
     - −0.116 (scan, slow, TILE_DATA[1] to a chain's first SCD); func and bist met
     - 0
     - DRC 0 (863 rules and density), LVS pass, antenna pass; rtl fails (cause not settled)
     - 2.99 mm die, 61%
     - `signoff-6 <signoff-6.rst>`_
   * - route-6
     - make's chain with memory pin buffers, tester timing, scan hold across the two clock trees,
       a 120 um spare grid and route repair, to the GDS
     - +0.002 (extracted, after route repair); −0.189 before it
     - 0 (extracted); −1.169 before route repair
     - +0.063 (fast), +0.222 (slow), extracted
     - 0
     - router 0; 1 antenna net after route repair's single round; 6 decap windows short
     - 3.09 mm², 61%
     - `route-6 <route-6.rst>`_
   * - signoff-7p
     - placement, equivalence, crossings, antenna, parasitics, corners, slack, electrical, clocks,
       constraints and routing of route-6 (``--only``)
     - +0.002 in func and bist; scan +2.138
     - 0
     - +0.063 (fast), +0.222 (slow) in every mode
     - 0
     - slack and electrical pass in every item; antenna 1 net (ratio 237.75); 28,213 routing
       markers; rtl pass (signoff-7r)
     - 2.99 mm die
     - `signoff-7p <signoff-7p.rst>`_
   * - signoff-8r5
     - the rtl check alone (``--only rtl``) at route-5's commit on route-5's netlists
     -
     -
     -
     -
     - rtl pass, 7 of 7 items in 11 min (failed in signoff-6 on the same netlists)
     -
     - `signoff-6 <signoff-6.rst>`_
   * - route-7
     - make's chain with decap held through repair at global routing and three antenna rounds in
       route repair, to the GDS
     - −0.051 (extracted, after route repair); −0.073 before it; −0.225 on global routes
     - −0.053 (extracted)
     - +0.055 (fast), +0.184 (slow), extracted
     - 0
     - router 0; 0 antenna nets; 0 decap windows under 8% (least 8.7%)
     - 3.09 mm², 61.7%
     - `route-7 <route-7.rst>`_
   * - signoff-8s
     - sign-off of the sources (``--only lock,design,bench,coverage,mutants``) at the commit with
       the new directed cases
     -
     -
     -
     -
     - bench 13 of 13, coverage 100% lines and branches, mutants 96.7% and 90%
     -
     - `route-7 <route-7.rst>`_
   * - exp8
     - placement trials on route-7's floorplan: a fence per station's cache beside its banks, and a
       buffer per station on distant memory pin nets
     - −0.217 (buffers, placed); fences −2.951 after one repair round, not converging
     - −0.714 (buffers, placed)
     - +0.023 (buffers, after the tree)
     - 0 (buffers, global routes)
     - not run; neither adopted
     -
     - `route-7 <route-7.rst>`_
   * - route-7 route ECO
     - route-7's databases with the route ECO stage, then the finishing stage and the GDS
       (build/pass7e)
     - +0.031 (extracted)
     - 0
     - +0.054 (fast), +0.179 (slow), extracted
     - 0
     - router 0 on the 10 rerouted nets; 0 antenna nets
     - 3.09 mm², 61.7%
     - `route-7 <route-7.rst>`_
   * - signoff-9p
     - timing, layout, equivalence and rtl checks of the final layout (``--only``)
     - +0.031 in func and bist; scan +2.126
     - 0
     - +0.054 (fast, func and bist), +0.029 (fast, scan)
     - 0
     - slack, electrical, antenna, rtl, equiv, clocks pass; routing rules stopped for want of
       memory
     - 2.99 mm die
     - `signoff-8 <signoff-8.rst>`_
   * - signoff-9r
     - the routing check of the final layout alone (``--only routing``)
     -
     -
     -
     - 0
     - no routing rule marker; top_layer fails on the bond pads' pins (tool row)
     -
     - `signoff-8 <signoff-8.rst>`_
   * - signoff-8p
     - every check but bench, coverage and mutants, on route-7 before its route ECO stage
     - −0.051 (func and bist, 2 endpoints)
     - −0.053
     - +0.055 (fast)
     - 0
     - DRC 0, LVS 22 of 22, gatesim 16 of 16, IR 1.38% and 1.20%, antenna pass, no routing
       marker
     - 2.99 mm die
     - `signoff-8 <signoff-8.rst>`_
   * - eco-1
     - the metal-only underrun flag change on the final layout (``make eco`` and its GDS, XOR and
       slack report), with released nets beside a marker routed again
     - +1.790 on the changed paths (station M's event), chip +0.031
     - 0
     - +0.282 on the changed paths (fast), chip +0.054
     -
     - 0 markers on the change in its second attempt, 0 antenna nets; XOR below Metal1 0
       differences on 18 layers
     - 39 spare cells, 0 cells added or moved
     - `eco-1 <eco-1.rst>`_
   * - signoff-10
     - the release's sign-off: every check on the final layout in one run (``make
       signoff-release`` from a fresh clone at a2b3394, every stage found up to date), with the
       views and the own checks
     - +0.031 in func and bist; scan +2.126
     - 0
     - +0.054 (fast, func and bist), +0.029 (fast, scan)
     - 0
     - SIGNOFF OPEN, only the tool row routing:top_layer; DRC 0 markers, LVS 22 of 22, antenna 0
       nets, gatesim 16 of 16, rtl 7 of 7, IR 1.38% and 1.20%; own checks and fault runs pass
     - 3.09 mm², 61.7%; die 2.99 mm as frozen
     - `signoff-10 <signoff-10.rst>`_
   * - ci-3
     - CI's test command (``.ci/run`` with an empty HOME) at 2f546e3, beside the end of
       signoff-10
     -
     -
     -
     -
     - passes in 1,657 s; mutants 1,655 s, of which the mutant model's largest C++ file compiles
       for 24 minutes
     -
     - `ci-3 <ci-3.rst>`_
   * - cts-5
     - the balancing step for the gated clock branches on route-7r's placement, through global
       routing (flow copy not committed)
     - −0.283 at global routing (−0.225 without the step)
     - −0.989
     - +0.065 (fast)
     - 0
     - not run
     - 151,123 instances (153,321 without the step), 2,255 hold delay cells (4,812); CLK spread
       0.649 ns at the slow corner (0.987)
     - `cts-5 <cts-5.rst>`_
   * - ci-4
     - sources' sign-off (lock, design, bench, mutants, coverage) at 6 threads, before and after
       the bench's tests became separate functions
     -
     -
     -
     -
     - 1,630 s before, 364 s after; same mutants caught by the same runs; flow through global
       placement 696 s at 4 threads
     -
     - `ci-4 <ci-4.rst>`_
   * - ci-5
     - CI's test command (``.ci/run`` with an empty HOME) at 41e580a, beside route repair of
       route-7r
     -
     -
     -
     -
     - passes in 622 s; mutants 426 s, bench 135 s, coverage 140 s
     -
     - `ci-5 <ci-5.rst>`_
   * - route-7r
     - the release's chain rebuilt from an empty build folder (``make grt NUM_THREADS=4``, ``make
       final NUM_THREADS=8``) at 19bb38e, 2 h 48 min
     - +0.036 after the route ECO stage (route repair −0.055)
     - 0
     - +0.056 (fast)
     - 0
     - 0 router violations; figures equal route-7's up to detailed routing, and differ from route
       repair on (route-7: +0.031, route repair −0.051)
     - 89,191 logic cells
     - `route-7r <route-7r.rst>`_
   * - eco-2
     - the metal-only underrun flag change on route-7r, with its XOR, slack report and netlist
       simulations
     - +1.717 on the changed paths (station M's event), chip +0.037
     - 0
     - +0.285 on the changed paths (fast), chip +0.056
     -
     - 0 markers on the change in its second attempt, 0 antenna nets; XOR below Metal1 0
       differences on 18 layers; its sign-off failed parasitics (19 tie nets in pieces) and
       electrical (3 reset buffers at fanout 9) and was stopped
     - 39 spare cells, 0 cells added or moved
     - `eco-2 <eco-2.rst>`_
   * - eco-3
     - the change with eco-2's fixes (reset branch with room under the fanout limit, tie nets
       routed again whole), its side checks and its sign-off
     - +1.719 on the changed paths, chip +0.037
     - 0
     - +0.254 on the changed paths (fast), chip +0.056
     -
     - sign-off: parasitics, electrical, slack and 20 more pass; routing fails on 12 Metal2
       spacing markers beside spares' pins, LVS on 479 vias missing from the change's GDS (84
       opens, 3 shorts); stopped before DRC ended
     - 39 spare cells, 0 cells added or moved
     - `eco-3 <eco-3.rst>`_
   * - eco-4
     - the change with the whole-chip check of its routes and the change's vias in its GDS, and
       its sign-off (not ended)
     - +1.712 on the changed paths, chip +0.037
     - 0
     - +0.254 on the changed paths (fast), chip +0.056
     -
     - stage: 0 markers on the whole chip around the change after four attempts; sign-off: 28
       checks pass including lvs (22 of 22), parasitics and electrical; routing and DRC not ended
     - 39 spare cells, 0 cells added or moved
     - `eco-4 <eco-4.rst>`_
   * - route-7s
     - the release's chain rebuilt again from an empty build folder at 54ee724 (``make grt
       NUM_THREADS=4``, ``make final NUM_THREADS=8``); ended by a machine restart in route repair
     - −0.172 at global routing (route-7: −0.225)
     - −1.504 (−4.267)
     - +0.079 (fast), +0.260 (slow)
     - 0
     - 0 router violations after detailed routing; figures equal route-7's up to the spare groups
     - 89,191 logic cells
     - `route-7s <route-7s.rst>`_
   * - route-7t
     - the release's chain rebuilt a third time from an empty build folder at 54ee724, with a copy
       run through route repair beside it, 2 h 35 min
     - +0.034 after the route ECO stage (route repair −0.030)
     - 0
     - +0.050 (fast)
     - 0
     - 0 router violations; equal to route-7 through detailed routing; the copy repeated every
       stage's figures and steps; route repair differs from route-7's and route-7r's
     - 89,191 logic cells
     - `route-7t <route-7t.rst>`_
   * - signoff-11
     - ``make signoff-release`` on route-7t's layout beside the change's sign-off, at the lowest
       memory priority; stopped by the kernel for memory 66 minutes in
     - +0.034 (func and bist)
     - 0
     - +0.023 (scan, fast)
     -
     - 16 checks had passed (lvs 22 of 22, slack 60 of 60); no verdict; own checks and views pass,
       the latency check failed for want of the report; a partial run then passed gatesim, grid,
       macros, ir and exceptions, routing open on the tool row only; DRC not run
     -
     - `signoff-11 <signoff-11.rst>`_
   * - eco-5
     - the change on route-7t, with the stage's limit raised to eight routing attempts, its side
       checks and its sign-off
     - +1.672 on the changed paths, chip +0.035
     - 0
     - +0.281 on the changed paths (fast), chip +0.050
     -
     - stage: 0 markers on the whole chip around the change in the sixth attempt; XOR below
       Metal1 0 differences on 18 layers; first sign-off SIGNOFF FAIL on one M4Fil.c marker (a
       fill square 0.015 um from a supply via's pad), fill step mended; second sign-off
       SIGNOFF OPEN, only the tool row routing:top_layer pending
     - 38 spare cells, 0 cells added or moved
     - `eco-5 <eco-5.rst>`_
   * - signoff-12
     - ``make signoff-release`` on route-7t's layout, six jobs, beside route-8's chain, 1 h 43 min
     - +0.034 (func and bist)
     - 0
     - +0.023 (scan, fast)
     -
     - SIGNOFF OPEN, 29 checks pass, only the tool row routing:top_layer pending; DRC 0 markers,
       LVS 22 of 22; own checks and views pass
     - 89,191 logic cells
     - `signoff-12 <signoff-12.rst>`_
   * - route-8
     - the chain from a clean checkout at fa535c3 (the first part of signoff-13), 2 h 39 min
     - +0.035 after the route ECO stage (route repair −0.036)
     - 0
     - +0.053 (fast)
     - 0
     - 0 router violations; equal to route-7t through global routing by its log, different from
       detailed routing on; cause found: the spare-groups stage's decap order followed heap
       addresses (fixed in bfd1127, make check-repeat)
     - 89,191 logic cells
     - `route-8 <route-8.rst>`_
   * - signoff-13
     - ``make signoff`` from a clean checkout: route-8, then the release's sign-off at eight jobs
       with the change's stage beside it
     -
     -
     -
     -
     - no verdict: the release's sign-off stopped by the kernel at 46 GB after 23 passing checks;
       the change's stage stalled on one Metal2 spacing marker beside a clock net in all eight
       attempts; the release's sign-off run again alone: SIGNOFF OPEN, 29 pass, tool row only,
       setup +0.035, hold +0.027 ns, DRC 0
     -
     - `signoff-13 <signoff-13.rst>`_
   * - eco-6
     - the change on route-8 at 0a6f73f (the routing session holding the released patches), its
       side checks and its sign-off at four jobs
     - +1.683 on the changed paths, chip +0.035
     - 0
     - +0.275 on the changed paths (fast), chip +0.027
     -
     - stage: 7 markers, then 0 and 0 around the change in two attempts (signoff-13's stall gone);
       XOR below Metal1 0 differences on 18 layers; SIGNOFF OPEN, 30 pass, only the tool row
       pending; DRC 0, LVS 22 of 22
     - 39 spare cells, 0 cells added or moved
     - `eco-6 <eco-6.rst>`_
   * - route-9
     - the chain from a clean checkout at 0a6f73f (the first part of signoff-14), 2 h 32 min; the
       first layout of the fixed decap order
     - −0.071 after the route ECO stage (route repair −0.138)
     - −0.190
     - +0.047 (fast)
     - 0
     - 0 router violations; one memory pin over its slew limit left by route repair
     - 89,191 logic cells
     - `route-9 <route-9.rst>`_
   * - signoff-14
     - ``make signoff`` from a clean checkout at 0a6f73f: route-9, the release's sign-off at six jobs
       with the change's build beside it
     - −0.0707 (func and bist)
     - −0.190
     - +0.047 (fast)
     -
     - SIGNOFF FAIL: slack and electrical (A_REN slew 0.632 against 0.595) fail, routing open on
       the tool row, 26 pass, DRC 0, LVS 22 of 22; own checks pass; the change's stage converged
       in two attempts, its sign-off stopped as it began
     - 89,191 logic cells
     - `signoff-14 <signoff-14.rst>`_
   * - route-9f
     - the route ECO in three rounds (b0948f9) on route-9's route repair database
     - −0.044
     - −0.079
     - +0.047 (fast)
     -
     - no slew, load or fanout miss off the pads; repair inserted no buffer, and each round's new
       routes took back 0.08 to 0.11 ns of the slack that repair reported
     - 89,191 logic cells
     - `route-9f <route-9f.rst>`_
   * - route-9g
     - the route ECO at 2cf198f on route-9's route repair database: buffers allowed from round 2
       with the setup margin widened by round 1's loss
     -
     -
     -
     -
     - stage stopped in round 2 with RSZ-0074 (no global route tree for a net of station K's cache)
     - 89,191 logic cells
     - `route-9f <route-9f.rst>`_
   * - route-9h
     - the route ECO at da6a712: sizing and pin swaps only, margin widened by each round's loss
     - −0.040 after two of three rounds (round 3 not recorded)
     - −0.063
     - +0.047 (fast)
     -
     - no slew, load or fanout miss off the pads; not signed off
     - 89,191 logic cells
     - `route-9f <route-9f.rst>`_
   * - bench-2
     - chip testbench: the workload run as the requirements' peak workload; band cache protection
       levels
     -
     -
     -
     -
     - underruns 153, 67, 75, 0 (seeds 1 to 4) on release 1.0's RTL, 0 on the mended RTL at 88
     -
     - `bench-2 <bench-2.rst>`_
   * - bench-3
     - chip testbench: every station on a block's last column at line-pair starts
     -
     -
     -
     -
     - underruns 212 at depth 104, 0 from 120 (15 seeds); BEAM_FIFO_DEPTH 122 by derivation
     -
     - `bench-3 <bench-3.rst>`_
   * - route-10
     - the mended RTL (depth 104) through spare groups; stopped at global routing (signal 11 in
       remove_buffers)
     - +0.210 (clock tree)
     - 0
     - −0.009 (fast), +0.019 after scan hold
     -
     - rebuffer chains removed: placement −0.208 to +0.160 ns
     - 100,159 logic cells
     - `route-10 <route-10.rst>`_
   * - route-11
     - the mended RTL (depth 120) to global routing; GRT-0228 in its timing repair
     - −4.044 (global routes); −0.278 (clock tree)
     - −1,359
     - −0.598 (fast)
     -
     - fill registers merged across the stations by synthesis
     - 102,247 logic cells
     - `route-11 <route-11.rst>`_
   * - sources-1
     - sign-off of the mended RTL's sources: lock, design, bench, coverage, mutants
     -
     -
     -
     -
     - all pass; mutants 96.7% and 90%, coverage 100%; underruns 0
     -
     - `sources-1 <sources-1.rst>`_
   * - route-12
     - the mended RTL, each station's registers its own, through route repair and two of the route
       ECO's rounds, which do not converge
     - −0.775 (route repair); −0.201 and −0.278 after the ECO's rounds 1 and 2; +0.189 (clock tree)
     - −155.2; −6.8 and −12.8
     - +0.041 (fast)
     - 0
     - 0 (detailed routing)
     - 103,801 logic cells, 66% after global routing
     - `route-12 <route-12.rst>`_
   * - route-13
     - route-12's layout from route repair: route ECO on extracted wires with buffers on long nets,
       clock ECO, finishing stage, sign-off: SIGNOFF FAIL on ir (VDD 1.6092%) and rtl (not
       reproduced run alone)
     - +0.0376 (sign-off); +0.038 (route ECO round 2); −0.775 (route repair)
     - 0
     - +0.043 (fast)
     - 0
     - 0 (route ECO)
     - 103,801 logic cells
     - `route-13 <route-13.rst>`_
   * - signoff-15
     - route-13's layout, each supply port pinned on all its pads; sign-off stopped during DRC
     - +0.038 (clock ECO)
     - 0
     - +0.043 (fast)
     - 0
     - ir passed (failed only on its stale pending row), rtl 7 of 7, LVS 22 of 22
     - 103,801 logic cells
     - `signoff-15 <signoff-15.rst>`_
   * - signoff-16
     - the release's sign-off of that layout: SIGNOFF FAIL on rtl alone, routing open on its tool row
     - +0.0376 (sign-off)
     - 0
     - +0.0429 (fast)
     - 0
     - DRC 3 of 3, LVS 22 of 22; IR VDD 0.497%, VSS 0.394%
     - 103,801 logic cells
     - `signoff-16 <signoff-16.rst>`_
   * - eco-7
     - the metal-only change's sign-off beside signoff-16, stopped by the memory killer after 19
       checks had passed (rtl, slack and frozen among them)
     -
     -
     -
     -
     -
     - 43 spare cells, 101 nets routed again
     - `signoff-16 <signoff-16.rst>`_
   * - eco-8
     - the metal-only change on signoff-16's layout, signed off alone: SIGNOFF OPEN, the tool row
       only
     - +0.0376 (sign-off); +2.030 at the change's flip-flops
     - 0
     - +0.0429 (fast)
     - 0
     - XOR below Metal1 clean; DRC 3 of 3, LVS 22 of 22
     - 43 spare cells, 101 nets routed again
     - `eco-8 <eco-8.rst>`_
   * - bench-4
     - chip testbench: the workload run with Y and K falling at DY0 −1/32
     -
     -
     -
     -
     - underruns in 12 of 12 seeds before the near-end prefetch (commit 76efd79), 0 in 12 after
       at depth 122; 0 from 116 (6 seeds)
     -
     - `bench-4 <bench-4.rst>`_
   * - sources-2
     - sign-off of the sources with the near-end prefetch (commit 76efd79)
     -
     -
     -
     -
     - lock, design, bench (0 underruns with Y and K falling), coverage 100%, mutants 96.7% and 90%
     -
     - `sources-2 <sources-2.rst>`_
   * - rtl-1
     - the sign-off's rtl check apart from a full run, seven ways, on route-14's floorplan database
     -
     -
     -
     -
     - rtl passed in all seven (505 to 3,308 s), each on the written reading alone
     -
     - `rtl-1 <rtl-1.rst>`_
   * - ci-6
     - CI's command at commit 5681958, beside route-14's routing
     -
     -
     -
     -
     - passed in about 31 minutes at nice 19 on the loaded machine
     -
     - `ci-6 <ci-6.rst>`_
   * - route-14
     - the RTL with the near-end prefetch, synthesis to GDS in one make run; the clock ECO's
       useful skew on nine flip-flops
     - +0.045 (clock ECO, extracted)
     - 0
     - +0.057 (fast)
     - 0
     - 0 after detailed routing
     - 104,881 logic cells
     - `route-14 <route-14.rst>`_
   * - eco-9
     - the metal-only change on route-14's layout, built beside signoff-17; its sign-off not run
     - −0.023 (eco report, whole chip); +1.675 at the change's flip-flops
     -
     - +0.057 (fast)
     -
     - XOR below Metal1 clean
     - 40 spare cells, 94 nets routed again
     - `eco-9 <eco-9.rst>`_
   * - signoff-17
     - the release's sign-off of route-14's layout: SIGNOFF OPEN, the tool row only; rtl passes
     - +0.0454 (sign-off)
     - 0
     - +0.0572 (fast)
     - 0
     - DRC 3 of 3, LVS 22 of 22; IR VDD 0.50%, VSS 0.40%
     - 104,881 logic cells
     - `signoff-17 <signoff-17.rst>`_
   * - mutants-4
     - the chip testbench against a one-line fault in the TAP's BYPASS capture
     -
     -
     -
     -
     -
     - caught in every test, with the second BYPASS scan
     - `mutants-4 <mutants-4.rst>`_
   * - ci-7
     - CI's command at commit d4f4e68, with the antenna check's fault run, beside route-15's stages
     -
     -
     -
     -
     -
     - passed in 1,410 s
     - `ci-7 <ci-7.rst>`_
   * - route-15
     - diodes at the memories' and pads' pins, moved by its spares stage; make final stopped in
       route repair; an early strict antenna reading of its detailed routing database
     - −2.683 (routed, extracted)
     - −27.8
     - +0.031 (fast)
     - 0
     - 0 after detailed routing; antenna: one memory at 252 against 200
     - 104,881 logic cells
     - `route-15 <route-15.rst>`_
   * - ci-8
     - CI's command at commit d5872c4, beside route-16's first stages
     -
     -
     -
     -
     -
     - passed in 1,301 s
     - `ci-8 <ci-8.rst>`_
   * - ci-9
     - CI's command at commit 513e315, with the late_start run, beside route-17's clock tree stages
     -
     -
     -
     -
     -
     - passed in 1,394 s
     - `ci-9 <ci-9.rst>`_
   * - bench-5
     - chip testbench: the peak workload with one station behind (``+test=late_start``), on the
       round-robin, oldest-first and windowed request ports
     -
     -
     -
     -
     - underruns in 12 of 60 placements on round robin, 1 of 120 oldest first, 0 of 200 with the
       2.2 us window (commits 0e67287 and 8f97e94)
     -
     - `bench-5 <bench-5.rst>`_
   * - sources-3
     - sign-off of the sources with the request port's window (commit 8f97e94)
     -
     -
     -
     -
     - lock, design, bench (twelve runs, late_start among them), coverage 100%, mutants 96.7% and
       90%
     -
     - `sources-3 <sources-3.rst>`_
   * - route-17
     - the request port's window and the memories' and pads' diodes, synthesis to GDS in one make
       run; stopped in route repair when the session ended, its build folder not kept
     - −1.521 (global routing)
     - −29.3
     - +0.056 (fast)
     - 0
     - 0 after detailed routing; antenna (strict, routed database): none over 200
     - 106,541 logic cells
     - `route-17 <route-17.rst>`_
   * - bench-6
     - chip testbench: the peak workload with the stations' lines starting apart (``+test=apart``),
       on the windowed port and the deadline order; depth and outstanding limit varied
     -
     -
     -
     -
     - window: +case=1 77 underruns, 7 of 66 drawn phases underran; deadline order (commit
       4186839): none in the runs; 110 entries fail one lines-together run
     -
     - `bench-6 <bench-6.rst>`_
   * - route-18
     - the request port's deadline order (commit 4186839) and the memories' and pads' diodes,
       synthesis to GDS in one make run (running: route ECO's third round)
     - −0.611 (route ECO, first round)
     - −26.3
     - +0.056 (fast)
     - 0
     - 0 after detailed routing; one antenna net left
     - 109,588 logic cells
     - `route-18 <route-18.rst>`_
   * - sources-4
     - sign-off of the sources with the request port's deadline order (commit 08de9b4)
     -
     -
     -
     -
     - lock, design, bench (twelve runs, the late_start run with its pages of lines apart),
       coverage 100%, mutants 96.7% and 80%
     -
     - `sources-4 <sources-4.rst>`_
   * - ci-10
     - CI's command at commit 23bd6c9, with the deadline order, beside route-18's global routing
     -
     -
     -
     -
     -
     - passed in 1,141 s
     - `ci-10 <ci-10.rst>`_
