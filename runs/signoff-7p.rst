signoff-7p: timing and layout checks of route-6
===============================================

``signoff run --only placement,equiv,crossings,antenna,parasitics,corners,slack,electrical,clocks,sdc,constrained,exceptions,routing -j 2``
read route-6's final database, GDS and netlists from a checkout of the commit that recorded
route-5's own checks, which holds route-6's constraints. The run is partial, so it signs nothing
off. DRC, LVS, gate-level simulation, the bench, coverage and mutants were not run on route-6.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Finding
   * - placement, equiv, crossings, parasitics, corners, clocks, sdc, constrained, exceptions
     - pass
     - crossings 17 of 17, clocks 30 of 30
   * - slack
     - every item passes (the pending row fails, since nothing fails under it)
     - setup +0.002 ns in func and bist at the slow corner (station Y's tag block), scan +2.138 ns;
       hold +0.063 ns at the fast corner and +0.222 ns at the slow corner in every mode
   * - electrical
     - every item passes (the pending row fails)
     - no slew or capacitance violation at any memory pin; the pads' board load is held to their
       tables as listed
   * - antenna
     - fail
     - 1 net, _106352_ on Metal2, ratio 237.75 against 200
   * - routing
     - fail
     - 28,213 Min_Area markers on Metal2 to Metal4 and 22 Metal2 spacing markers; top_layer fails
       as before (tool row)

Against signoff-4 (route-4), setup went from −1.980 ns to +0.002 ns, hold in scan mode from −0.043
to +0.063 ns, and the memory pins' 13 slew and 23 capacitance violations to none:

.. code-block:: text

   pass setup/func/slow_1p08V_125C 0.002148 ns (at least 0), u_core.u_station_y.u_front.u_cache.u_lookup.beam_block[5]$_DFFE_PN0P_/Q to u_core.u_station_y.u_front.u_cache.tag_block[0]$_DFFE_PN0P_/D
   pass hold/scan/fast_1p32V_m40C 0.062871 ns (at least 0), u_core.u_station_y.u_front.u_launch.pixel_index[13]$_DFFE_PN0P_/Q to u_core.u_station_y.u_front.u_engine.u_y.delta2_high[8]$_DFF_PN0_/SCD
   pass slew/func/slow_1p08V_125C 0 pins over

Routing markers
---------------

The routing check writes the database's nets to DEF, reads them back and runs the router's rule
check. Route-5's nets carried 240,681 patch shapes, route-6's none. Route repair extracted the
layout before writing its database, and extraction drops the detailed router's patches (the
Min_Area fills) from every net's wire: route-5's routed database written to DEF before and after
``extract_parasitics`` in one session gave 240,767 and 86 RECT lines. The router itself had ended
with 0 violations. The stage now writes its database before extracting, which is not yet rerun.
The timing above was read on the layout as written, without the patches.

signoff-7r
----------

``signoff run --only rtl -j 4`` on the same files: pass, 7 of 7 items in 653 s. 3 of 59,483
compare points (u_core.snapshot[16], [22] and [23]) rest on 20,000 random cycles, as on route-4.
