cts-1: first clock trees
========================

The first tree was built from the placed database of place-2 with leaf clusters of at most 8
sinks, a buffer every 100 um and sg13g2_buf_16 as root buffer. The tree builder splits CLK into a
tree for sinks with insertion delay and a tree for flip-flops, and it put all 884 clock gates and
the twelve SRAMs on the first one, which it clusters with its own defaults::

   [INFO CTS-0011]  Clock net "clk" for macros has 909 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 3981 sinks.
   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 833.3 um.
   [INFO CTS-0098] Clock net "clk"
   [INFO CTS-0101]  Average sink wire length 3131.45 um
   [INFO CTS-0102]  Path depth 14 - 15
   Buffers used:
     sg13g2_buf_16: 4179
     sg13g2_buf_8: 2529

CLK reached its flip-flops between 2.76 and 4.32 ns at the slow corner, and the buffers took
utilization from 65% to 71%. Clusters of four gates spread over 833 um gave long leaf wires, and
the builder used the root buffer as sink buffer too.

Two runs followed. The clock gates are now clustered like flip-flops (8 sinks within 60 um),
and sg13g2_buf_8 is the only tree buffer, with a buffer every 150 um. That left the skew at
about 1.3 ns, because the builder puts the gates at the leaves of its first tree and does not
count the branches below them. A latency histogram of tree-2 at the slow corner showed it:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Clock pin arrival (slow)
   * - clock gate inputs
     - 2.8 to 3.5 ns, most at 3.0 ns
   * - flip-flops behind gates (13,776)
     - 3.25 to 4.25 ns, most at 3.5 to 3.75 ns
   * - other flip-flops (3,981)
     - 3.25 to 3.5 ns
   * - SRAM clock pins
     - 3.0 to 3.25 ns

The register tree now gets the missing delay at its root: the stage measures the mean arrival of
both groups and adds one sg13g2_buf_8 at a time ahead of the register tree until the lag is
under 80 ps::

   clock: flip-flops behind gates 0.365 ns after the others (13776 and 3981)
   clock: flip-flops behind gates 0.265 ns after the others (13776 and 3981)
   clock: flip-flops behind gates 0.167 ns after the others (13776 and 3981)
   clock: flip-flops behind gates 0.068 ns after the others (13776 and 3981)

Figures right after the tree, before repair (CLK, setup at slow, hold at fast):

.. list-table::
   :header-rows: 1

   * - Figure
     - tree-1
     - tree-2 (gates clustered, buf_8)
     - tree-3 (register tree balanced)
   * - Tree buffers
     - 6,707 (4,179 buf_16)
     - 6,426
     - 6,429
   * - Utilization after the tree
     - 71%
     - 69%
     - 69%
   * - CLK insertion delay, slow
     - 2.76 to 4.32 ns
     - 2.70 to 4.03 ns
     - 2.72 to 4.02 ns
   * - CLK skew, slow and fast
     - 1.56 and 0.75 ns
     - 1.32 and 0.68 ns
     - 1.30 and 0.74 ns
   * - Setup WNS
     - −0.187 ns
     - −0.191 ns
     - −0.198 ns
   * - Hold WNS
     - −0.647 ns
     - −0.604 ns
     - −0.604 ns
   * - Hold buffers after repair
     - not run
     - 2,302
     - 2,192

Balancing the means moved 80% of the flip-flops by 0.34 ns but left the extremes, so the
reported skew hardly changed. It saved 5% of the hold buffers. The remaining spread comes from
gated branches of very different size (3 to 150 flip-flops behind one gate) and was not worked
on. Most hold repairs are on shift paths (Q straight to SCD of the next flip-flop of a chain).

TCK has 233 sinks at 1.51 to 1.78 ns (0.27 ns skew) and TILE_CLK 584 sinks at 1.38 to 1.83 ns
(0.44 ns), both at the slow corner.
