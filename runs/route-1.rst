route-1: first routing
======================

Global routing ran on Metal2 to Metal5 with the layer adjustments that suit IHP at this size
(0.65 on Metal2, 0.5 on Metal3, 0.15 on Metal4 and Metal5), on the database of spares-1 with the
decap thinned bin by bin.

The router's pin access stopped at once::

   [ERROR DRT-0302] Unsupported multiple pins on bterm BD_C

All 68 pad terminals carry two pins on TopMetal2: the 70 x 70 um bond pad and a 70 x 3 um strip
where it meets the pad. The routing stage now keeps the larger pin of each terminal. The strip
stays in the pad's own layout, so the GDS is unchanged.

Global routing then needed five extra iterations and ended without overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          390491        191129           48.95%             0 /  0 /  0
   Metal3          726680        334572           46.04%             0 /  0 /  0
   Metal4          958641        314300           32.79%             0 /  0 /  0
   Metal5         1185636        228554           19.28%             0 /  0 /  0
   Total          3261448       1068555           32.76%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 10212660 um

Timing on the global routes was far worse than after the tree::

   global_route: setup wns -2.060 tns -94.769 ns (slow), hold wns -0.033 tns -0.065 ns (fast)

The worst paths, in station C's modulator (g_beam[0].skip), ran through a sg13g2_nor4_1 and a
sg13g2_nor2b_1 that each drove about 0.16 pF with slews of 3.9 and 2.1 ns. Those nets span
several hundred um, which the placement estimate had underrated. repair_design mended 19 such
slews and the setup repair brought the worst slack to −0.045 ns (52 buffers, 58 cells sized);
hold took 76 buffers. Antenna repair on the global routes placed 690 diodes and 106 jumpers in
five rounds and left no violation. The diodes and the reroutes after legalization cost 0.21 ns
again::

   grt: setup wns -0.255 tns -0.777 ns (slow), hold wns 0.027 tns 0.000 ns (fast), hold wns 0.111 ns (slow)

.. list-table::
   :header-rows: 1

   * - Figure
     - global route
     - after repair and diodes
   * - Setup WNS, slow
     - −2.060 ns
     - −0.255 ns
   * - Setup TNS, slow
     - −94.8 ns
     - −0.78 ns
   * - Hold WNS, fast and slow
     - −0.033 and −0.034 ns
     - +0.027 and +0.111 ns
   * - Overflow
     - 0
     - 0
   * - Design area
     - 2.77 mm², 70%
     - 2.82 mm², 71%

The ports beside the forwarded clocks, timed one corner at a time on the global routes, kept
their margin: REQ_CLK +0.843 ns setup at slow and +1.172 ns at fast, the pixel clocks at least
+6.25 ns.

With no overflow and eight endpoints of the station modulators' skip counters short by up to
0.26 ns, detailed routing was started on this database (the stage script run directly, because
the spare and decap stage had changed since this database was built).

Detailed routing
----------------

Pin access took about 12 minutes on 8 threads and the first routing 31 minutes, which converged
in seven iterations::

   [INFO DRT-0199]   Number of violations = 31874.
   [INFO DRT-0199]   Number of violations = 7742.
   [INFO DRT-0199]   Number of violations = 6958.
   [INFO DRT-0199]   Number of violations = 183.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 7878122 um.
   [INFO ANT-0002] Found 35 net violations.

The 35 nets over the antenna ratio got 50 diodes, and the second routing (pin access again, then
four iterations, 22 minutes) ended clean once more, with 3 nets still over the ratio::

   [INFO DRT-0199]   Number of violations = 1845.
   [INFO DRT-0199]   Number of violations = 149.
   [INFO DRT-0199]   Number of violations = 74.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 3 net violations.

The 3 nets got diodes in a third routing (pin access again, then four iterations, 17 minutes),
which ended with no violation and no antenna net::

   [INFO DRT-0199]   Number of violations = 148.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   Design area 2816531 um^2 71% utilization.

Each round costs a full pin access (12 minutes here), so the diode margin on the global routes is
raised from 10% to 30%, which the next run must show to leave fewer nets for after routing. The
stage now also writes its database after every routing round. The script was edited while this
run read it, so its last lines failed (global_connect after the last check); the database had
been written by then.

The finishing stage placed filler and wrote 6_final.odb, its DEF and the netlist, and the stream
script merged the kit's cell, pad and SRAM layouts with no cell missing (only the SRAMs' empty
bit-cell placeholders, which the platform allows), added the seal ring and filled Metal1 to
Metal5 and the top metals in about 7 minutes. Activ and poly fill were left out. Not run: DRC,
LVS and density on that GDS, and extraction and timing of the routed design.
