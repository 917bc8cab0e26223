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

``signoff run signoff/soroti_eco.toml`` ended at 03:31, after 1 h 38 min, with **SIGNOFF FAIL**:
28 checks passed, among them frozen (7 of 7), gatesim (18 of 18), slack (60 of 60), electrical
(28 of 28), ir, lvs (22 of 22), rtl (7 of 7), mutants and goals (7 of 7: 0 cells added, 0 moved);
routing was open on the tool row top_layer alone (0 router violations); and drc failed on one
marker, its longest deck (extra0) having taken 5,534 s::

    FAIL  drc          3 of 4 items passed, 6122 s
            fail rule/M4Fil.c: 1 of '5.18. M4Fil.c : Min. Metal4:filler space to Metal4 is 0.42 um'
            at (2212.96, 1239.99) in soroti_chip

Diagnosis. At that point a Metal4 fill square that the change's fill step had added,
(2210.0, 1240.0) to (2213.0, 1243.0) um, lay 0.015 um above the Metal4 pad of a supply via array
(VIA_via3_4_5000_440 and VIA_via4_5_5000_440, (2212.925, 1239.695) to (2217.635, 1239.985) um).
The step kept new squares 0.5 um from the top cell's wires, but a via's pads lie in its via cell
below the top cell, so the step did not see them. The released GDS of route-7t holds a fill piece
whose bounding box is (2210.0, 1240.0) to (2214.0, 1244.0) um; the change had removed it, since it
lay within 0.5 um of a changed wire.

Correction, read after this run: the released piece is not a square. The release's fill step sees
the via cells' pads and cut a notch into the piece 0.5 um around the pad (its corner at
(2212.425, 1240.485) um); the first reading took the piece's bounding box for its shape. A
separation check of Metal4 fill against Metal4 at 0.42 um over (2150, 1180) to (2280, 1300) um
finds no pair in route-7t's released GDS, nor in the mended change's GDS. So the release's fill
step has no such fault there.

Fix (eco/fill.py, commit e922104): fill within 0.5 um of a new via pad is removed as well, and new
squares keep 0.5 um from every shape of the layer in and below the top cell, vias' pads included.
``make eco-gds`` streamed the GDS again: Metal2 346, Metal3 546, Metal4 285 and Metal5 99 fill
shapes removed, none added, and the square above is gone.

The change's sign-off ran again on that GDS with ``make eco-signoff SIGNOFF_FLAGS=--record
NUM_THREADS=8`` from 03:55; the first run's figures were not kept in runs/signoff.csv.

The second run ended after 1 h 39 min (03:55 to 05:34, with its side checks) with the verdict line::

    SIGNOFF OPEN soroti_eco (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

DRC passed on the mended GDS (3 of 3 items, 5,918 s, 0 markers); the 1,103 markers where a bond pad meets its I/O
cell (Pad.fR) are the kit's and not counted, as in every earlier run. Every other check passed as
in the first run, and routing stayed open on the tool row top_layer alone, which signoff/pending
lists. Its side checks passed again on the mended GDS (XOR 18 layers, 0 differ, and its fault
run; changed paths; flag tests 9 of 9; layout; scan shift). ``--record`` wrote its figures to
runs/signoff.csv (rows soroti_eco). Short excerpts of the report are in runs/eco-5-report.rst.

So the metal-only change on route-7t is signed off to the same standard as release 1.0:
SIGNOFF OPEN with only the tool row pending. Its base, route-7t's released layout, has had no
complete sign-off of its own (signoff-11), and the change was built on it, not on route-7's.
