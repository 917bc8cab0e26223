fill-1: tiled fill on signoff-1's layout
========================================

signoff-1's density deck failed four global rules and 54 windows::

   AFil.g   Activ     32.09%  (min 35)
   GFil.g   GatPoly    9.58%  (min 15)
   M2.j     Metal2    31.91%  (min 35)
   M2Fil.h to M5Fil.h: 16, 14, 11 and 13 windows of 800 x 800 um under 25%

The PDK's fill script had run with its Activ step off, since that step had not finished after 27
minutes on a 3 mm die, and its metal fill left the logic's channels and the band between core
and pads thin. The new tiled fill (plan, Fill) ran on signoff-1's merged GDS (2,739 um die) in
118 to 163 s with 0.8 GB, and the PDK's density deck then reported no violation (24.5 minutes).
Figures are from the fill script and agree with the deck's global figures within 0.05 points.

.. list-table::
   :header-rows: 1

   * - Layer
     - signoff-1, global (%)
     - fill-1, global (%)
     - fill-1, lowest / highest window (%)
   * - Activ
     - 32.09
     - 40.20
     - 35.3 / 43.1
   * - GatPoly
     - 9.58
     - 16.57
     - 12.1 / 25.7
   * - Metal1
     - 45.5
     - 40.85
     - 36.6 / 44.1
   * - Metal2
     - 31.91
     - 36.95
     - 32.1 / 42.6
   * - Metal3
     - 40.7
     - 48.08
     - 29.3 / 55.8
   * - Metal4
     - 41.3
     - 47.24
     - 31.1 / 53.5
   * - Metal5
     - 41.4
     - 47.47
     - 31.1 / 54.0

The PDK's DRC tables for the Activ, GatPoly and metal fill rules found nothing on the filled GDS.
The main and extra decks and LVS were not run on it. Metal2 lies only 2 points above its minimum,
because more Metal2 fill in the logic needs four free tracks. On a placed but unrouted database of
the frozen die, 8 Metal2 windows came out above 75%, where fill takes the place of the missing
routes; the routed die must be read again for that maximum.
