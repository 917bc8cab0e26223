route-5: the chain with sign-off's capacitance factors, to global routing
=========================================================================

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
flip-flop at the spares stage, as before. Detailed routing had started when this was recorded,
and no later stage of this pass is judged here.
