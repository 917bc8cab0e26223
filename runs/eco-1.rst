eco-1: the underrun flag as a metal-only change on the final layout
====================================================================

``make eco-gds eco-xor eco-xor-fault eco-report BUILD=build/pass7e ECO=build/h-eco4/eco
NUM_THREADS=4`` ran the metal-only change (Soroti-RCU interface specification, Underrun flag) on
the released final database of route-7 with its route ECO stage, at commit c4fa456. The stage ran
in 8 min 50 s, the GDS, XOR, fault run and slack report in 6 min 25 s.

Before this run the stage stopped after three attempts with one Metal2 spacing marker (pending
row eco_route). Its first attempts had left shorts between the change's repeater nets and
released signal nets whose Metal2 ran over the spare's output pin (``net13741``, ``net6642``,
``net9456``). Each attempt then moved the change off the spares beside the marker, and with
every buffer of spare group 113 crowded or blocked the third attempt still met a tie net. The
stage now routes the released signal net of such a marker again in the next attempt, with the
same spares, inside the same cropped session.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Markers on the change
     - What the next attempt changed
   * - 1
     - 6 (3 shorts, each reported twice): ``eco_underrun_any_k_10`` with ``net13741``,
       ``eco_underrun_any_k_9`` with ``net6642``, ``eco_underrun_any_y_4`` with ``net9456``
     - the three released nets routed again; no spare left out
   * - 2
     - 0, and 0 changed nets over the antenna ratio
     -

Figures of the written change, from the stage's log and its reports:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Spare cells used
     - 39 of 3,240: 4 flip-flops (one a station), 23 buffers, 6 NAND, 3 inverters, 2 NOR and
       one mux2 (an OR at the status register)
   * - Cells added, removed, resized or moved
     - 0 (the stage compares every instance's master, location and orientation)
   * - Nets touched
     - 89: 62 routed again, 27 tie nets that only lost spare inputs keep their released wire
       less those branches; 3 released nets routed again beside the change
   * - Routing of the change (cropped session)
     - 0 violations, 0 antenna nets
   * - Metal fill around the changed wires
     - Metal2 270, Metal3 440, Metal4 208, Metal5 27 fill shapes removed, 7 added on Metal4;
       Metal1 unchanged
   * - XOR below Metal1 with the released GDS
     - 18 layers drawn below Metal1 (of 240 in the kit's layer table), 0 differ, 73 s
   * - XOR fault run
     - fails on one planted Activ shape of 0.5 x 0.5 um
   * - Setup, slow corner, changed paths (flow's extraction)
     - worst +1.790 ns at station M's event flip-flop (spare_114_0_dfrbpq_1/D); +3.223 ns at
       ``irq_status[0]``; chip +0.031 ns
   * - Hold, fast corner, changed paths
     - worst +0.282 ns (station K's event flip-flop); chip +0.054 ns
   * - Slew, capacitance, fanout on the change's cells
     - 0 violations at both corners

Station events, from the released netlist's increment logic (eco/README.rst, Released netlist):
C on ``_045894_`` and ``_046353_`` (both active low), registered in spare_37_2_dfrbpq_1; M on
``_066609_`` (low) and ``_067906_``, in spare_114_0_dfrbpq_1; Y on ``_085457_`` (low) and
``_085909_``, in spare_143_2_dfrbpq_1; K on ``_030769_`` AND ``_036179_`` and on ``_031126_``,
in spare_164_1_dfrbpq_1. Each flip-flop takes the reset net of the nearest released flip-flop of
its station.

The scan shift simulation of ``make sim-scan`` ran on the change's netlist (7_eco.v, with the
released chain report): chains 0 to 3 shift 4,696, 4,696, 4,696 and 4,697 flip-flops as stitched,
9,906 shift cycles, built in 168 s. ``make eco-scan`` now runs it in the change's sign-off.

``make eco-gatesim`` ran the chip testbench on the change's netlist (the same database, copied
into the change's sign-off folder with its stage hash, at commit 640a4eb): workload, resets, bist,
packets, config, beamdetect, underrun, cache and flag all pass, built in 304 s and run in 350 s.
The saturation bench needs the RTL and was left out, as the runner prints.

Not covered by this run: whole-chip DRC, LVS and timing of the change. Those are the change's
sign-off (runs/README.rst).
