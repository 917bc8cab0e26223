cts-2: timing repair after the tree
===================================

Repair after the tree runs with the slow and fast corners loaded in one session: setup at slow,
then hold at fast with a margin of 30 ps. In the first complete run the tree still used
sg13g2_buf_16, and the hold repair ended with setup far off::

   [INFO RSZ-0032] Inserted 2394 hold buffers.
   Design area 2864005 um^2 72% utilization.
   cts: setup wns -1.712 tns -13.415 ns (slow), hold wns 0.019 tns 0.000 ns (fast), hold wns 0.079 ns (slow)

The worst path (into u_station_y.g_fifo[0].u_fifo.count[5]) ran through sg13g2_o21ai_1 cells
whose outputs drove 0.04 to 0.06 pF with 0.6 to 0.9 ns slews on fanouts of one, that is long
wires. Legalization at 72% utilization had moved cells up to 245 um (after the tree) and 237 um
(after the hold buffers), and no setup repair followed the last legalization.

Fixes: the tree uses sg13g2_buf_8 only (69% instead of 71% after the tree, the largest move 110
um), and setup is repaired once more after the hold buffers are legalized.

.. list-table::
   :header-rows: 1

   * - Figure
     - buf_16 tree
     - buf_8 tree, setup repaired last
     - and register tree balanced (cts-1)
   * - Setup WNS, slow
     - −1.712 ns
     - +0.041 ns
     - +0.010 ns
   * - Setup TNS, slow
     - −13.4 ns
     - 0.000 ns
     - 0.000 ns
   * - Hold WNS, fast and slow
     - +0.019 and +0.079 ns
     - +0.004 and +0.037 ns
     - +0.004 and +0.037 ns
   * - Hold buffers
     - 2,394
     - 2,302
     - 2,192
   * - Utilization
     - 72%
     - 70%
     - 70%

Slack here is from placement parasitics with the ports beside the forwarded clocks left out of
repair (see cts-3). Not checked in these runs: scan mode, and the forwarded clocks at a single
corner.
