eco-3: the underrun flag with its reset and tie-net fixes
=========================================================

``make eco NUM_THREADS=4`` and ``make eco-gds`` ran the change on route-7r at commit 2f79f19,
with the two fixes of eco-2: each new flip-flop takes the nearest reset branch with fewer than 8
loads, and every touched tie net is routed again whole. The stage and its GDS took 12 minutes.

The flip-flops now take their reset from net16404 (station C), net16418 (M), net16434 (Y) and
net16365 (K, as before). Routing the tie nets whole met the next tie net of one group, as an
earlier version of the stage had, and the stage's routing of a released net beside a marker
settled it in the second attempt::

    eco_route: marker Metal Spacing on Metal2 at (1744.9000, 2069.2400) - (1745.0800, 2069.3500) between net:spare_114_tie566_net, net:spare_114_tie567_net
    eco_route: 5 routing violations, 5 on touched nets, 0 nets over the antenna ratio, 0 of them touched
    eco_route: 0 routing violations, 0 on touched nets, 0 nets over the antenna ratio, 0 of them touched

.. list-table::
   :header-rows: 1

   * - Item
     - eco-3
     - eco-2
   * - Spare cells used
     - 39 of 3,240, the same cells
     - 39
   * - Attempts, markers on the change
     - 2; 5, then 0
     - 2; 4, then 0
   * - Nets routed again
     - 92: the 89 touched nets, tie nets included, and 3 released nets beside the change (net6642,
       net9456, spare_114_tie567_net)
     - 64; 27 tie nets kept a trimmed wire
   * - Metal fill removed around the changed wires (Metal2 to Metal5)
     - 270, 521, 252 and 133 shapes; 7 added on Metal4; Metal1 unchanged
     - 250, 425, 191 and 88; 0 added
