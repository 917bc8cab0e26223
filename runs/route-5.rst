route-5: the chain with sign-off's capacitance factors
======================================================

``make final BUILD=build/pass5 NUM_THREADS=8`` ran the same RTL (synth-6, the same 89,191 logic
cells as synth-5) through the flow after its wire estimates took sign-off's capacitance factors,
1.12 at the slow corner and 0.88 at the fast one. Every stage read the larger slow-corner
capacitance, so the figures are closer to what sign-off will read, and worse than route-4's at the
same stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - route-4, setup WNS / TNS (ns)
     - route-5, setup WNS / TNS (ns)
     - route-5, hold WNS (ns), fast
   * - placement
     - +0.031 / 0
     - −0.060 / −0.101
     -
   * - clock trees
     - +0.040 / 0
     - −0.309 / −1.130
     - +0.023
   * - global routing, before repair
     - −0.914 / −251.1
     - −1.303 / −434.0
     - −0.067
   * - global routing, after repair
     - −0.058 / −0.572
     - −0.073 / −1.116
     - +0.079

Global routing had no overflow and no antenna violation. Hold repair there inserted 63 buffers,
against 2,532 in route-4, and the utilization is 61%. Decap and spares met every window and every
flip-flop at the spares stage, as before.

The route stage was started again in a later session from the kept global routes (``make final``
at the same sources). Detailed routing reached 0 violations in 27 minutes at eight threads
(32,370 after the first pass), and three rounds of antenna repair took 18 nets to 1, then 0, in
80 minutes for the stage. The finishing stage and the GDS followed. Route repair was not in make's
chain when this pass was built, so its GDS comes straight from detailed routing.

Own checks on the final database and netlist:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - make check-layout
     - fail: decap_windows (4 of 1,774 windows under 8%, least 5.3%), spare_reach (9 flip-flops
       further than 150 um, furthest 160.7 um), die_size (the check measures 3,038.7 um from this
       pass's cells against the frozen 2,992 um); decap share 12.04%, spare share 2.75%, keep-out
       and signal layers pass
   * - make clock-report
     - CLK flip-flops 3.314 to 4.286 ns at slow (0.971 ns spread), memories 3.305 to 3.590 ns
   * - make sim-scan, sim-reset, sim-bist
     - pass: four chains of 4,696 or 4,697 flip-flops as stitched; no control output unknown after
       reset; all twelve memories pass BIST
   * - check-bd-latency (sign-off's SPEF of signoff-6, each corner)
     - pass: worst 59.190 ns, 6.81 cycles beyond the programmed delay (station M, slow)
   * - make check-floorplan
     - pass
   * - the fault runs (check-floorplan-faults, check-layout-faults, check-bd-latency-faults,
       sim-faults)
     - each check fails on its planted faults, as it must

Repair at global routing moved cells after the spares stage, which broke the decap windows beside
the memories and the reach of 9 flip-flops. The fixes (decap kept in place and topped up after
repair, spare grid planned 30 um short) are in route-6 and later passes.
