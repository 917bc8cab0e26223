eco-3: the underrun flag with its reset and tie-net fixes
=========================================================

``make eco NUM_THREADS=4`` and ``make eco-gds`` ran the change on route-7r at commit 2f79f19,
with the two fixes of eco-2: each new flip-flop takes the nearest reset branch with fewer than 8
loads, and every touched tie net is routed again whole. The stage and its GDS took 12 minutes.

The flip-flops now take their reset from net16404 (station C), net16418 (M), net16434 (Y) and
net16365 (K, as before). Routing the tie nets whole met the next tie net of one group, as an
earlier version of the stage had, and the stage's routing of a released net beside a marker
settled it in the second attempt::

    eco_route: marker Metal Spacing on Metal2 at (1744.9000, 2069.2400) - (1745.0800, 2069.3500) between net:spare_114_tie566_net, net:spare_114_tie567_net
    eco_route: 5 routing violations, 5 on touched nets, 0 nets over the antenna ratio, 0 of them touched
    eco_route: 0 routing violations, 0 on touched nets, 0 nets over the antenna ratio, 0 of them touched

.. list-table::
   :header-rows: 1

   * - Item
     - eco-3
     - eco-2
   * - Spare cells used
     - 39 of 3,240, the same cells
     - 39
   * - Attempts, markers on the change
     - 2; 5, then 0
     - 2; 4, then 0
   * - Nets routed again
     - 92: the 89 touched nets, tie nets included, and 3 released nets beside the change (net6642,
       net9456, spare_114_tie567_net)
     - 64; 27 tie nets kept a trimmed wire
   * - Metal fill removed around the changed wires (Metal2 to Metal5)
     - 270, 521, 252 and 133 shapes; 7 added on Metal4; Metal1 unchanged
     - 250, 425, 191 and 88; 0 added
   * - XOR below Metal1 with the rebuilt release's GDS
     - 18 layers drawn, 0 differ, 62 s; the fault run fails on one planted Activ shape
     - 18 layers, 0 differ
   * - Setup, slow corner, changed paths (flow's extraction)
     - worst +1.719 ns (station M's event flip-flop); ``irq_status[0]`` +3.236 ns; chip +0.037 ns
     - +1.717 ns; +3.212 ns; chip +0.037 ns
   * - Hold, fast corner, changed paths
     - worst +0.254 ns (station K's event flip-flop); chip +0.056 ns
     - +0.285 ns; chip +0.056 ns
   * - Slew, capacitance and fanout on the change's cells
     - 0 violations at either corner
     - 0 (but three reset buffers it loaded at fanout 9)
   * - Chip testbench and flag run on the change's netlist
     - 9 of 9 pass (built in 136 s, run in 176 s)
     - 9 of 9
   * - Scan shift through the change's netlist
     - four chains of 4,696, 4,696, 4,696 and 4,697 flip-flops, as stitched
     - the same
   * - Layout check on the change's database (``make check-layout``)
     - passes: decap 12.02% with the least window at 8.7%, spares 2.63% within 117.2 um, keep-out
       clear, no signal wire above Metal5, die 2,992 um as frozen
     - not run

The results from the XOR to the scan shift came from ``make eco-signoff`` at 2f79f19, beside the
change's sign-off (below). The layout check ran by hand on the same database and has since
joined ``make eco-signoff`` as ``eco-layout``.

The change's sign-off
---------------------

``signoff run signoff/soroti_eco.toml -j 8 --record`` passed every check that eco-2's try had
failed or not reached up to the layout: parasitics (3 of 3), electrical (28 of 28), slack (60 of
60), clocks, ir, macros, mutants (96.7% and 90%, the same survivors) and the rest of eco-2's list.
The routing check's top_layer item stood open as the tool row. Two checks failed, and the run was
stopped 48 minutes in, with DRC and the record unfinished::

    FAIL  routing      4 of 6 items passed, 2420 s
            fail rules/Metal_Spacing/Metal2: 12 in .../routing/violations.txt: _036711_ and eco_underrun_any_c_6 at 1497.600 2035.085 um, _045894_ and _047297_ at 927.360 2340.845 um, ...
    FAIL  lvs          19 of 22 items passed, 2522 s
            fail gds/wires: 479 shapes of the database are missing from the GDS: Via1_XY at (2348.64, 1108.38), ...
            fail opens: 84 opens: _045894_ is in 3 pieces, the smallest with wire23306/A (1016.64, 2341.71), ...
            fail shorts: 3 shorts: net16365 [spare_164_1_dfrbpq_1/RESET_B (2342.64, 1109.43)] with eco_underrun_k [spare_164_1_dfrbpq_1/D (2342.64, 1109.43)], ...

The LVS misses come from the change's GDS. The stream places every via as an instance of a via
cell (VIA_Via1_XY and the like), and eco/fill.py took only the top cell's shapes on Metal1 to
Metal5 from the change's stream. The change's new vias were therefore missing (479, hence the 84
opens), and the released vias of the spares' tie nets stayed, joining pins that the change
separates (the 3 shorts, each between two inputs of a spare that had shared one tie net). The XOR
below Metal1 could not see this. The top cell's via instances are now taken from the change's
stream as well.

The 12 spacing markers lie on the database itself: ``drt::check_drc`` on the whole chip around
the change found the same 12 in 81 s. Each is between a touched net and a released wire near a
spare's pin. The cropped routing session holds the released wires as special wires and reported
0 markers against them. The stage now checks the whole chip around the change after writing the
routes back, and a marker there fails the attempt in the same way as one in the cropped session.
