route-11: the mended RTL to global routing
==========================================

``make final NUM_THREADS=8`` ran in a clone at commit 7d03bb6 (BEAM_FIFO_DEPTH 120, with the buffer
chains removed after setup repair at placement and at the clock tree stage), its build folder
empty under /var/cache. Its make process was stopped by mistake during the clock tree stage, whose
session ran on and wrote its database. That stage's hash was then written from the same inputs,
and make went on from scan hold repair.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-11
     - route-10 (depth 104)
   * - synthesis
     - 102,247 logic cells
     - 100,159 logic cells
   * - placement
     - +0.007 ns, TNS 0 (43 chained rebuffer cells removed)
     - +0.160 ns, TNS 0 (75 removed)
   * - clock tree
     - −0.278 / −8.090 ns, hold +0.020 ns (fast) (95 and 57 removed)
     - +0.210 ns, hold −0.009 ns (83 removed)
   * - scan hold, spare groups
     - hold +0.029 ns (fast); decap least window 8.6%; spares 2.47%, every flip-flop within
       115.5 um
     - hold +0.019 ns; 8.7%; 2.58%, 114.1 um
   * - global routing
     - −4.044 / −1,359 ns, hold −0.598 ns (fast), then GRT-0228 in timing repair
     - stopped in timing repair (signal 11)

The worst path after the clock tree starts at station C's fill register ``u_fill.word_valid_q``
and ends at station Y's ``tag_pair[10]``::

   4.127   ^ u_core.u_station_c.u_front.u_cache.u_fill.word_valid_q$_DFF_PN0_/CLK
   ...
   12.207  ^ u_core.u_station_y.u_front.u_cache.tag_pair[10]$_DFFE_PN0P_/D
   -0.278   slack (VIOLATED)

Each station registers the fill bus and the screen load again (its fill writer's ``*_q``
registers, the band cache's ``fill_address`` and ``fill_data*``, the halftone's ``load_*``), and
the four copies are equal. Synthesis merged them: station C has 4,818 flip-flops and M, Y and K
4,728 each, and the 90 missing ones are C's, which now drive all four stations across the die.
Release 1.0's netlists carry the same merge. A keep attribute set on the flip-flops of those
modules ahead of synthesis left the count unchanged, so the change was not kept.

Global routing then read −4.044 ns. Timing repair at global routing stopped with an edge usage of
65,533 against 3,400 (GRT-0228) when it sized and buffered, and with GRT-0229 when it only sized
(first attempt, commit 441ca4c, since reverted). The stage's database was not written, and the run
ended there.

Open: keeping the per-station registers apart in synthesis, then global routing again.
