route-4: the frozen RTL through make to the GDS
===============================================

``make final NUM_THREADS=8`` built the RTL after the changes at freeze (synth-5) from a clean
build folder, with the placement density of 0.58 (place-8), the margin on the scan inputs'
hold and a hold margin of 0.1 ns at global routing. Every stage ran at eight threads. An earlier
start of the same pass, stopped with the machine during the antenna rounds, gave the same figures
up to global routing and within 1% at each detailed-routing iteration.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ns), slow
     - Hold WNS (ns), fast / slow
     - Area
   * - synth-5
     -
     -
     - 89,191 logic cells, 19,005 flip-flops, 100,634 buffers
   * - place-8
     - +0.031 / 0
     -
     - 2.77 mm², 54%
   * - clock trees
     - +0.040 / 0
     - +0.023 / +0.085
     - 2.94 mm², 58%
   * - scan-input hold
     - +1.848 / 0 (scan inputs only)
     - +0.027 / +0.080
     -
   * - spares and decap
     -
     -
     - 141 groups, 2.85% of instances, every flip-flop within 144.0 um; decap at least 9.0% in
       every 200 um window
   * - global routing, before repair
     - −0.914 / −251.1
     - −0.082 / −0.099
     - 3.03 mm², 59%
   * - global routing, after repair
     - −0.058 / −0.572
     - +0.089 / +0.303
     - 3.07 mm², 60%, 2,532 hold buffers, no overflow
   * - detailed routing, extracted
     - −0.287 / −15.2
     - +0.045 / +0.239
     -

Global routing reported no overflow and no antenna violation after its own repair. Detailed
routing took 57 minutes (31,834, 7,580, 6,537, 116, 1 and 0 violations), and check_antennas then
found 15 nets. The first antenna round added 19 diodes and routed clean again (172, 8, 4, 0)
with one net left, which the second round cleared. The finishing stage and the GDS with seal
ring and fill took four minutes.

The extracted figure is the route repair stage's extraction, made as sign-off makes it, on the
database after the first antenna round. The worst path starts at station Y's phase register and
ends at the band cache's tag registers. One o21ai_1 on it drives 154 fF of routed wire with a
transition of 2.3 ns and takes 1.8 ns::

   1    0.154    2.296    1.812    8.026 ^ _200940_/Y (sg13g2_o21ai_1)

The same cell was judged sound on the global routes, which hold less capacitance than the
extraction finds.
