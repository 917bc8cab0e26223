cts-3: forwarded clocks and the request port
============================================

The ports beside the forwarded clocks are left out of repair in the two-corner session, so they
were timed one corner at a time (make forwarded) on the database of cts-2. The request port
missed its window at the slow corner::

   forwarded REQ_CLK at slow: setup -0.017 ns, hold 7.204 ns

   Endpoint: REQ_VALID (output port clocked by REQ_CLK)
      0.38   12.64 ^ u_core.req_valid$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
      0.27   12.91 ^ gain10245/X (sg13g2_buf_8)
      5.03   17.94 ^ pad_REQ_VALID/pad (sg13g2_IOPadOut16mA)
      ...
      0.35   20.91 ^ u_core.req_clk$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
      0.22   21.13 ^ gain10254/X (sg13g2_buf_8)
      3.67   24.80 ^ pad_REQ_CLK/pad (sg13g2_IOPadOut16mA)

Both registers hang on neighboring leaves of the register tree, so the clock was not the cause.
The pad lines carry the wire delay: placement had left the request port's output registers and
their buffers at about (1378, 1270) um, in the middle of the die, while the pads lie at y = 230
um between x = 1489 and 2326 um. REQ_VALID had about 2 mm of wire to its pad and REQ_CLK about
1.1 mm, which cost 1.36 ns of the 1.4 ns window.

The clock stage now moves each output register of the request port, with the buffers between it
and the pad, to the core row in front of its pad before the tree is built. A buffer beside each
moved register takes its other loads, which stay 1 mm away, and repair_design then mends the
slews of the wires that the move stretched (up to 4.5 ns on the registers' D inputs before it).

.. list-table::
   :header-rows: 1

   * - Port group, setup and hold slack
     - registers where placed
     - registers at their pads
   * - REQ_CLK, slow
     - −0.017 and +7.20 ns
     - +0.725 and +7.98 ns
   * - REQ_CLK, fast
     - +0.870 and +7.87 ns
     - +1.078 and +8.14 ns
   * - PIX_CLK_C, M, Y, K, slow (worst)
     - +6.17 and +76.2 ns
     - +6.17 and +76.2 ns

The pixel ports keep their placement: their window is 8 ns, and their worst setup slack is 6.2
ns.

Scan mode was timed at the fast corner on the same database (a session of its own with the
scan-mode constraints). Hold misses by up to 1.52 ns, with a total of −9,228 ns, almost all of
it at the first flip-flop of each chain (SCD from TILE_DATA) and at the SCE pins (from SCAN_EN).
These inputs are constrained with a minimum delay of 0 against the ideal clock edge, while the
tree delivers CLK 1.3 to 2.1 ns later at the fast corner. The constraints count port budgets from
the clock pin; the sign-off reads them from the mean clock arrival at the registers
(at_mean_arrival), which the constraints do not use yet, so this was not repaired. In one clock
stage run the tile port's flip-flops, which shift on CLK through the clock mux, were timed with
TEST_MODE held at 1: they come 0.46 ns after the mean of the other CLK flip-flops at the slow
corner, so no delay is needed after the mux, and the shift paths into them need hold repair in
scan mode. Hold in scan mode is not repaired by the flow yet.

check_setup also reports the 564 TILE_CLK flip-flops as "register/latch pins with multiple
clocks" in the functional mode, although the clock mux's output carries TILE_CLK alone there
(the case on TEST_MODE reaches its select through the pad). The cause was not found, and the
sign-off's constrained check will see the same warning unless it applies the case first.
