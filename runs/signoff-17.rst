signoff-17: the release's sign-off of route-14's layout
=======================================================

``make signoff-release SIGNOFF_FLAGS=--record`` ran from 04:51 in the clone of route-14, at commit
465253c (route-14's layout: the RTL of commit 76efd79 and the clock ECO stage of commit 7560907;
later commits change records and documents only). Its stages were all up to date, and the sign-off
(``signoff run signoff/soroti.toml -j 6 --record``) ran on the final database and GDS, with the
views and the project's own checks beside it; the metal-only change was built beside it too
(eco-9). The command ended at 07:35 with **SIGNOFF OPEN**: 28 checks passed, and only routing stayed open, on its tool row top_layer; frozen, rebuilt, levels, faults and record had nothing to judge. Power at the workload's activity is 122.17 mW, wire length 9.42 m, cell area 2.80 mm². The excerpt of its report is `signoff-17-report <signoff-17-report.rst>`_.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-17 (route-14)
     - signoff-16 (route-13)
   * - slack
     - setup +0.0454 ns (func and bist, slow corner, station Y's y axis ``pixel_carry[1]``), hold
       +0.0572 ns (func and scan, fast corner, station M's y axis ``value_high_q[13]`` at its scan
       input); 60 of 60 items
     - setup +0.0376 ns, hold +0.0429 ns
   * - ir
     - pass: VDD 0.50% (6.04 mV), VSS 0.40% (4.81 mV) against 1.6%, with the activity of the
       workload run whose stations Y and K fall
     - VDD 0.497%, VSS 0.394%, every station rising
   * - lvs, antenna, electrical, clocks, corners, parasitics, power
     - pass: LVS 22 of 22, antenna 1 of 1, electrical 28 of 28, clocks 30 of 30
     - pass
   * - drc
     - pass: 3 of 3 (9,781 s)
     - 3 of 3
   * - rtl
     - **pass**, 7 of 7 items, in 7,203 s; only the first reading of the RTL
       (``read_slang-written``) in the check's folder; 3 of 64,904 compare points rest on
       random cycles (``u_core.snapshot[16]``, ``[22]``, ``[23]``), as in rtl-1
     - fail: 4,206 registers' next states, with the optimised second reading
   * - equiv, gatesim, bench, coverage, mutants
     - pass
     - pass
   * - routing
     - open: top_layer counts the 64 signal pins on the bond pads (TopMetal2), under its tool row
     - the same

The rtl check
-------------

The check started at 04:53 with the other checks at six jobs. Its folder held the written reading
from 04:54, and its ABC steps ran from 05:22 to 06:47, while the six jobs were held mostly by the
DRC decks, the layout extraction and the timing runs (a minute's record of the folder and of the
largest processes was kept beside the run). It passed at 06:51, after 7,203 s, with no second
reading. The two failing runs had made their optimised reading about 70 minutes in; this run did
not, though it ran longer. The cause of those failures is still not found (rtl-1).

The project's own checks
------------------------

On the final database, in the same make run: the floorplan check and the layout check passed
(decap 11.79%, least window 8.6%; spares 2.34%, furthest flip-flop 126.1 um; no signal wire above
Metal5; die 2,992 um; utilization 67.1%), the scan shift simulation shifted all four chains of
5,216 flip-flops, the reset and memory BIST simulations passed (all twelve SRAMs), and each fault
run failed on its planted faults. The clock report and the beam-detect latency check, which follow the command in make's run, had not ended when this record was written.
