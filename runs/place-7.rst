place-7: placement density near the core's utilization
======================================================

route-3's picture showed the logic packed into the middle of the frozen die at a placement density
of 0.70, far from the memories at the north and east edges. This trial placed the floorplan of
place-6 again with a density of 0.58, in a copy of the flow with no other change, at three threads
(floorplan.tcl was not rerun; place.tcl read place-6's 2_floorplan.odb).

.. image:: place-7.png
   :width: 420

The cells now cover the core up to the memories' halos, and setup after placement improved:

.. list-table::
   :header-rows: 1

   * - Run
     - Density
     - Before setup repair (ns)
     - Placed WNS / TNS (ns)
     - Area
   * - place-6
     - 0.70
     - −0.390
     - −0.304 / −1.07
     - 2.74 mm², 54%
   * - place-7
     - 0.58
     - −0.162
     - −0.121 / −0.86
     - 2.76 mm², 54%

The worst endpoints are still station K's prefetch block bits behind the phase register. The
setup takes the density of 0.58. The trial went no further than placement, so the tree, routing
and sign-off of this density are not known.
