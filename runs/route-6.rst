route-6: memory pin buffers, tester timing, and route repair in the chain
=========================================================================

``make final BUILD=build/pass6`` ran the RTL of synth-5 (the same 89,191 logic cells) through the
whole chain with route repair as its last routing stage. Against route-5 it changed five things,
each for a miss of signoff-4 or route-5:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - A buffer beside each memory data output, address input and BIST address and data input,
       just outside the 40 um halo (720 pins)
     - signoff-4: 124.7 fF on A_DOUT against 64 fF and 0.656 ns at A_ADDR against 0.595 ns; the
       flip-flops that take a screen memory's data sat on the far side of the memory
   * - Scan tester inputs change 8 ns or more after CLK (was 0 ns)
     - signoff-4: scan hold at REQ_READY took six delay cells and cost functional setup 1.98 ns
   * - Scan hold margin of 0.2 ns on shift paths between the CLK and TILE_CLK trees
     - signoff-4: −0.043 ns at the fast corner on such a path, which later repair sees only as
       asynchronous
   * - Spare grid planned for 120 um
     - route-5: 9 flip-flops up to 160.7 um from a group after repair at global routing
   * - Route repair in the chain, with a decap top-up before its reroute
     - repair-2: −0.746 ns to −0.183 ns on route-4's database

Stage by stage (slow corner setup, fast corner hold):

.. list-table::
   :header-rows: 1

   * - Stage
     - route-5, setup WNS / TNS (ns)
     - route-6, setup WNS / TNS (ns)
     - route-6, hold WNS (ns)
   * - placement
     - −0.060 / −0.101
     - −0.056 / −0.093
     -
   * - clock trees
     - −0.309 / −1.130
     - +0.203 / 0
     - +0.023
   * - global routing, after repair
     - −0.073 / −1.116
     - −0.141 / −6.482
     - +0.079
   * - detailed routing, extracted as sign-off does
     - not measured
     - −0.189 / −1.169
     - +0.061
   * - route repair, extracted
     -
     - +0.002 / 0
     - +0.063

The memory pin buffers took the memories' read paths out of the worst paths, and the clock tree
stage met setup for the first time since the capacitance factors were taken in. Scan hold padded
63 SCD pins across the two trees in one round. Route repair found 19 setup endpoints on the
extracted layout, touched 44 nets and routed the whole chip again; the router ended with 0
violations, and one antenna round left 1 of 9 nets.

The layout check passes spare_reach (furthest flip-flop 117.2 um, share 2.62%), decap share,
keep-out and signal layers, and fails decap_windows (6 of 1,774 windows, least 5.3%, each beside a
memory, where legalization after repair at global routing pushed decap out of rows crowded with
repeaters) and die_size. sim-scan, sim-reset and sim-bist pass on the final netlist. The clock
report gives CLK flip-flops 3.204 to 4.203 ns at slow, memories 3.181 to 3.483 ns.

Sign-off of this layout is signoff-7p.

Fixes found here and not yet routed: decap held in place through repair at global routing (run
at global routing as route-7: every window at 8.5% or more, setup −0.172 ns after repair from
route-6's spares database, −0.225 ns in make's own run of the chain), and up
to three antenna rounds in route repair.
