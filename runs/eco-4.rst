eco-4: the underrun flag with the whole-chip check and the change's vias
=========================================================================

``make eco NUM_THREADS=4`` and ``make eco-gds`` ran the change on route-7r at commit fc6ac13, with
eco-3's two fixes: the stage checks its routes on the whole chip around the change after writing
them back, and the change's GDS takes the top cell's via instances from its stream. A first run
of this version, before a name with brackets could be found again and before a spare group's
clock leaf could be routed again, ended its fourth attempt with 2 markers of those two kinds; the
stage now handles both. The second run took 30 minutes and four attempts.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cropped session
     - Whole chip around the change
   * - 1
     - 4 markers (net6642, net9456) and 1 against the next tie net of group 114
     - not reached
   * - 2
     - 0
     - 12 spacing markers on Metal2, each between a touched net and a released wire beside a
       spare's pin
   * - 3
     - 0, with those 11 released nets and the spare group 114's clock leaf routed again
     - 3 markers against three more released nets
   * - 4
     - 0
     - 0

The last attempt routed 106 nets: the 89 touched nets and 17 released nets beside the change.
Whole-chip markers that involve no touched net are left as released, and there were none within
the change's area. The new flip-flops take their reset from net16404, net16418, net16434 and
net16365 as in eco-3.

The GDS now holds 1,068,050 via instances of 28 kinds from the change's stream. Metal fill was
removed around the changed wires as before (Metal2 287, Metal3 567, Metal4 286 and Metal5 125
shapes, 7 added on Metal4, Metal1 unchanged).

Routing released nets again each time the whole-chip check found a marker beside them took four
attempts, the stage's limit. The cropped session holds the released wires as special wires, and
its router did not keep its spacing rules against them. Holding the wires near the change in
another form might avoid the cascade; that has not been tried.

The change's sign-off
---------------------

``make eco-signoff SIGNOFF_FLAGS=--record NUM_THREADS=8`` started at 18:24 on this database. Its
side checks pass: the XOR below Metal1 (18 layers drawn, 0 differ, 90 s) and its fault run, the
slack of the changed paths (setup +1.712 ns at station M's event flip-flop, hold +0.254 ns, chip
+0.037 and +0.056 ns, 0 slew, capacitance or fanout misses on the change's cells), the chip
testbench with the flag run on the change's netlist (9 of 9), the layout check on the change's
database (signal wires, keep-out, decap, spares and die all pass) and the scan shift through the
four chains as stitched.

``signoff run signoff/soroti_eco.toml`` passed every check that had ended when this record was
written, 1 h 30 min in: lock, design, size, structure, bench, antenna, crossings, equiv,
coverage, frozen (7 of 7), gatesim (18 of 18), placement, grid, macros, power, parasitics (3 of
3), electrical (28 of 28), corners, slack (60 of 60), ir, exceptions, constrained, clocks, sdc,
mutants, rtl (7 of 7) and lvs (22 of 22, where eco-3 had 84 opens and 3 shorts). The routing
check's rule tiles had finished and written an empty list of rule markers (12 in eco-3), but its
line was not yet printed. DRC was still running its longest deck (extra0), which took close to
three hours in earlier runs, so the run cannot end before the session does. It has no verdict,
and the change is not signed off.
