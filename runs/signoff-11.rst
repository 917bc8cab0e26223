signoff-11: a sign-off try of route-7t's layout beside the change's, stopped for memory
======================================================================================

``make signoff-release NUM_THREADS=4`` (without ``--record``) ran at commit e2e9907 on route-7t's
final layout from 00:52, with the lowest priority for the kernel's memory killer (score 1000),
first beside the change's stage and then beside the change's sign-off (eco-5). The aim was a
sign-off of a layout that make rebuilds from an empty build folder, which route-7r's and
route-7s's layouts never had.

At 01:58, 66 minutes in, the kernel stopped the command's own process for want of memory (11.3 GB
resident, 47 GB in use on the machine), and a DRC deck of the same run after it. The change's
sign-off, which has the normal priority, went on. The run has no verdict and no report.

Checks that had ended, with the command's lines:

.. list-table::
   :header-rows: 1

   * - Check
     - Line
   * - lock, design, size, structure
     - 2 of 2, 14 of 14, 2 of 2, 6 of 6 items passed
   * - equiv, placement, bench, antenna, coverage
     - 6 of 6, 3 of 3, 13 of 13, 1 of 1, 6 of 6
   * - power, crossings
     - 5 of 5, 17 of 17
   * - lvs
     - 22 of 22
   * - parasitics, electrical, corners
     - 3 of 3, 28 of 28, 15 of 15
   * - slack
     - 60 of 60

Not ended: DRC, routing, IR, gate-level simulation, mutants, exceptions and the rest. The worst
slacks in the command's timing reports (build/signoff/soroti/timing, read after the stop):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - func, bist
     - +0.034 ns
     - +0.168 ns
     - +1.155 ns
     - +0.050 ns
   * - scan
     - +2.133 ns
     - +0.105 ns
     - +6.112 ns
     - +0.023 ns

Against route-7's (signoff-10): setup +0.034 ns against +0.031 ns, scan hold +0.023 ns against
+0.029 ns.

The own checks of the same make run passed on route-7t's final database: the hand-off views (GDS,
LEF, Liberty at three corners, netlists, SPEF, the SDC of each mode), the floorplan check, the
layout check (decap 12.02%, least window 8.7%; spares 2.63%, farthest flip-flop 117.2 um; no
signal wire above Metal5; die 2,992 um), scan shift through the four chains (9,906 shift cycles),
the four-state reset check (no control output unknown in 453 samples), memory BIST on the final
netlist, and each fault run. The beam-detect latency check failed, since it reads the bench figure
from the command's report, which the stopped run did not write. The clock report ran on the
command's parasitics, written before the stop: CLK reaches its 18,221 flip-flops in 3.073 to
4.063 ns at the slow corner (spread 0.990 ns) and its 12 memories in 3.089 to 3.429 ns.

A partial run followed, at 02:44, beside the change's sign-off and again at the lowest memory
priority: ``signoff run signoff/soroti.toml -j 6 --only grid,gatesim,macros,ir,routing,exceptions
--out build/signoff-7t``, the layout checks that the stopped run had not ended but DRC. It ended
in 22 minutes with SIGNOFF PARTIAL: gatesim 16 of 16, grid 11 of 11, macros 11 of 11, ir 2 of 2
(VDD 1.38%, VSS 1.20% against 1.6%), exceptions 3 of 3, and routing 5 of 6 with only the tool row
top_layer open (0 router violations, 8.61 m of wire).

Between the two runs every check of the configuration has passed on route-7t's layout but these:
DRC, not run (its extra rules take over three hours); mutants, rtl, clocks, sdc and constrained,
not run on this layout (they read the RTL and constraints, which equal signoff-10's); and the
goals, levels and fault runs, which only a whole run makes. So route-7t's layout has no sign-off. A sign-off of the release and one of the change side by side
need more than this machine's 47 GB, as in signoff-10.
