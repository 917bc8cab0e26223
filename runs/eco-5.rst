eco-5: the underrun flag on route-7t, and its sign-off
======================================================

``make eco NUM_THREADS=4`` and ``make eco-gds`` ran the change on route-7t's final database at
commit 1b180af, whose ECO scripts equal eco-4's but for the number of attempts that the stage may
make. A first run at e2e9907 stopped after its fourth attempt, the stage's limit then, with 2
markers on touched nets. The markers per attempt were:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cropped session
     - Whole chip around the change
   * - 1
     - 5 markers (shorts on Metal2 between the change's nets and net9456 and net6642, a spacing
       marker between two tie nets of spare group 114)
     - not reached
   * - 2
     - 0
     - 11 markers, each between a touched net and a released net beside it
   * - 3
     - 0, with those 11 released nets routed again
     - 4 markers against four more released nets
   * - 4
     - 2 spacing markers on Metal2 between a released net routed again and two more
     - not reached
   * - 5
     - 0
     - 2 markers against two more released nets
   * - 6
     - 0
     - 0

The first run's four attempts and the second run's first four gave the same markers. The stage
now makes up to eight attempts (eco/eco.mk). The second run took 32 minutes; its sixth attempt
routed 109 nets: the 87 touched nets and 22 released nets beside the change. It used 38 spare
cells (eco-4: 39); the four stations' events are registered in spare_37_2, spare_114_0,
spare_143_2 and spare_164_1, whose resets come from net16404, net16418, net16434 and net16365 as
in eco-3 and eco-4.

The GDS holds 1,068,164 via instances of 28 kinds from the change's stream. Metal fill was removed
around the changed wires (Metal2 327, Metal3 535, Metal4 284 and Metal5 98 shapes, 1 added on
Metal4, Metal1 unchanged).

The cascade of released nets routed again is the one that eco-4 describes: the cropped session
holds the released wires as special wires, and its router does not keep its spacing rules against
them. It converged here in six attempts, against four on route-7r.

The change's sign-off
---------------------

``make eco-signoff SIGNOFF_FLAGS=--record NUM_THREADS=8`` started at 01:53 on this database, at
commit 1b180af. Its side checks pass: the XOR below Metal1 (18 layers drawn, 0 differ, 67 s) and
its fault run; the slack of the changed paths (setup +1.672 ns at station M's event flip-flop
spare_114_0, the others +3.15 to +3.39 ns; hold +0.281 ns at spare_164_1 and more elsewhere;
chip +0.035 and +0.050 ns; 0 slew, capacitance or fanout misses on the change's cells); the chip
testbench with the flag run on the change's netlist (9 of 9); the layout check on the change's
database (signal wires, keep-out, decap 12.02% with the least window 8.7%, spares 2.63%, die);
and the scan shift through the four chains as stitched (9,906 shift cycles).

The release's sign-off try signoff-11 ran beside the change's stage, and beside this run for its
first five minutes, until the kernel stopped it for memory at 01:58; this run went on.

``signoff run signoff/soroti_eco.toml`` had passed, 22 minutes in: lock, design, size, structure,
bench (14 of 14), antenna, placement, crossings, equiv, coverage, frozen (7 of 7), grid, power,
gatesim (18 of 18), parasitics, electrical (28 of 28), corners, slack (60 of 60), macros, ir,
constrained, clocks, sdc and exceptions.
