repair-1 and repair-2: route repair on route-4's routed database
================================================================

The route repair stage (flow/lib/route_repair.tcl) ran on copies of route-4's routed database,
outside make's chain, at six threads. It extracts the layout as sign-off does, repairs electrical
violations, setup and hold on those parasitics, legalizes only the new and resized cells, and then
removes every signal wire and routes the whole chip again on the kept global routes. Rerouting
only the changed nets had ended its first pass with 1.4 million violations on route-3.

repair-1 extracted without sign-off's capacitance factors and read −0.287 ns. Its repair reached
+0.007 ns with 8 resized cells and 9 pin swaps, far short of what sign-off then reported for the
same layout (−0.746 ns at the same endpoint, signoff-4). It was stopped during its detailed routing.

repair-2 scaled the extraction by 1.12 at the slow corner and 0.88 at the fast one, as sign-off's
SPEF files do, and read sign-off's figure::

   routed: setup wns -0.746 tns -141.269 ns (slow), hold wns 0.050 tns 0.000 ns (fast), hold wns 0.221 ns (slow)

Electrical repair inserted 13 buffers and resized 2 cells. Setup repair resized 95 cells and
swapped pins on 81; buffering is refused on extracted parasitics (RSZ-0075). It reached −0.000 ns
on its own parasitics. The locked legalization failed, so every cell was legalized and 386 nets
were counted as touched. Detailed routing of the whole chip took 54 minutes with pin access
(31,987, 7,637, 6,657, 178 and 0 violations), and one antenna round of 24 minutes put in 7 diodes
and left no net over the ratio. The extraction afterwards read::

   route_repair: setup wns -0.183 tns -4.073 ns (slow), hold wns 0.041 tns 0.000 ns (fast), hold wns 0.225 ns (slow)

.. list-table::
   :header-rows: 1

   * - Database
     - Setup WNS / TNS (ns), slow
     - Hold WNS (ns), fast
   * - route-4, detailed routing
     - −0.746 / −141.3
     - +0.050
   * - repair-2, after repair on the same wires
     - −0.000 / −0.0
     - met
   * - repair-2, routed again and extracted
     - −0.183 / −4.07
     - +0.041

The new wires cost 0.18 ns, on station C's line engine and station M's cache tags. These figures
leave out REQ_READY, which the flow's timing does not repair (signoff-4). The stage is not yet in
the chain to the GDS.

Sign-off of the repaired layout
-------------------------------

The finishing stage and the GDS ran on repair-2's database in a folder of their own, and
``signoff run --only parasitics,slack,electrical,clocks,antenna`` read them (signoff-5p)::

   fail setup/func/slow_1p08V_125C: -1.9799 ns (at least 0), REQ_READY to
   u_core.u_request_port.ready_sampled$_DFFE_PN0N_/D; 83 of 38927 endpoints miss, by 6.045 ns in all

Without REQ_READY the worst endpoint is station C's delta2_high[14] at −0.1825 ns, the stage's own
figure, and the other 82 endpoints add up to the stage's −4.07 ns. Slew violations fell from 13 to
3 and capacitance violations from 23 to 21 (memory data outputs, up to 124.7 fF against 64 fF).
The scan-mode hold path of signoff-4 misses by 0.055 ns. Antenna and clocks pass; both failed only
through their pending rows, which that checkout still held. DRC and LVS of this layout were not
run.
