route-3: routing and route repair on the frozen die
====================================================

The pass of place-6 went on by make through global routing (ten threads), detailed routing (ten
threads), a trial of the new route repair stage (fourteen threads) and the finishing and GDS
stages (twelve threads).

Global routing
--------------

The first attempt ran electrical repair on global routes, with the 400 um wire limit and 20%
margins. Every repeater routed its nets again (GlobalRouter::updateDirtyRoutes under
RepairDesign::makeRepeater, read from the running process), and after 50 minutes repair_design
had not left its first iteration. The run was stopped. Electrical repair now runs on placement
estimates before routing, and only timing repair runs on the routes, without a margin since route
repair follows. The second attempt inserted 947 buffers before routing and finished with no
overflow::

   global_route: setup wns -2.828 tns -111.328 ns (slow), hold wns -0.029 tns -0.138 ns (fast), hold wns 0.040 ns (slow)
   grt: setup wns -1.750 tns -6.915 ns (slow), hold wns 0.029 tns 0.000 ns (fast), hold wns 0.160 ns (slow)

The worst paths are station M's interpolator (bank read register, then a subtraction, a 9 x 5 bit
multiplication and an addition into ``top``, about 35 cells of the smallest drive), and the ones
from each station's phase register (place-6). repair_timing reached -0.224 ns on the routes, and
legalizing and routing its cells again gave back 1.5 ns on the interpolator, where the last
nand2_1 ended on a 148 fF wire.

Detailed routing
----------------

Detailed routing took about 60 minutes at ten threads (pin access 13 minutes, then 34,585, 8,529,
7,604, 221, 7 and 3 violations down to 0). check_antennas found 14 nets over the ratio, which the
route repair stage's antenna round takes.

Route repair
------------

Extraction as sign-off makes it showed the routed chip 2.4 ns short::

   routed: setup wns -2.445 tns -49.954 ns (slow), hold wns -0.035 tns -0.171 ns (fast), hold wns 0.052 ns (slow)

Repair on the extracted parasitics resized 116 cells and swapped 68 pin pairs (buffering is
refused on SPEF, RSZ-0075), reaching -0.608 ns at the same interpolator endpoint, and added 127
hold buffers. 1,991 nets were routed again.

The rerouting then failed. The router's first pass over the design ended with 1,405,814
violations, nearly all shorts and minimum-area errors on Metal2 to Metal5, and 8.0 m of wire::

   [INFO DRT-0199]   Number of violations = 1405814.
   Metal Spacing        0  37457      0   5070      0  16484      0   1325
   Min Area             0 318794      0  78215      0  28915      0   1186
   Short                0  30312      7 416212      3 220147      4 250983

The wire length suggests that the router routed most nets again over the wires it had read from
the database. The antenna rounds of route-2, which routed again within the session that had routed
first, did not show this (1,674 violations in their first pass, then 0).
An earlier trial on route-2's database had stopped before that point on DRT-1010, wires to the
memories' and pads' off-grid pins that the router cannot read back; those nets are now rerouted
too. The stage was stopped, and make's chain to the GDS goes from detailed routing to finishing
again. The next trial removes every signal wire after repair and routes the whole chip again on
the kept guides, which costs one detailed routing (about an hour at ten threads).

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ns), slow
     - Hold WNS (ns)
     - Overflow / violations
     - Area
   * - global route, before repair
     - −2.828 / −111.3 (global routes)
     - −0.029 (fast), +0.040 (slow)
     - 0
     -
   * - global route, after repair
     - −1.750 / −6.92 (global routes)
     - +0.029 (fast), +0.160 (slow)
     - 0; 139 diodes
     - 2.99 mm², 59%
   * - detailed route
     - −2.445 / −49.95 (extracted)
     - −0.035 (fast), +0.052 (slow)
     - 0 violations, 14 antenna nets
     - 2.99 mm², 59%
   * - route repair, before rerouting (not kept)
     - −0.608 / −3.0 (repair's own figure)
     - +0.030 (fast)
     - 1,405,814 violations after the first pass
     -

Layout
------

.. image:: final.png
   :width: 420

The picture shows the cause of the long wires. At a placement density of 0.70 in a core that the
frozen die fills to 54%, the placer packs the logic into a blob about 2 mm across in the middle of
the core and leaves the rows along the west, south and east edges empty. The memories stand at the
north and east edges as the floorplan puts them, so the band caches, the interpolators and the
port registers reach them, and the pads, over several hundred micrometres of wire (station M's
interpolator sits between its banks and the blob). On the 2,739 um die of route-2 the logic filled
the core. The next placement takes a density near the core's utilization, so that each station's
logic stays beside its memories and pads.
