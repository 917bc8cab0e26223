place-2: placement with sized buffer trees and setup repair
===========================================================

With the fixes of place-1 the placed chip meets the period at the slow corner::

   Design area 2565910 um^2 65% utilization.
   placed: worst setup slack 0.001 ns, tns 0.000 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - place-2
   * - Worst setup slack
     - −1.104 ns
     - +0.001 ns
   * - Total negative slack
     - −982.3 ns
     - 0.000 ns
   * - Utilization
     - 63%
     - 65%

The worst paths left run from the station Y engine's beam select (u_front.phase) into the second
difference adders. The die is 2721 um square with a 1991 um core, set by the 53% rule rather than
by the pad ring. The four scan chains hold 4,580, 4,580, 4,580 and 4,581 flip-flops.

Not checked in this run: hold (no clock tree yet), routing and congestion. After placement the 33
output pads exceed their 1.2 ns slew limit under the 5 pF board load (2.08 ns), which the sign-off
configuration lists as a board load beyond the pad's limit, and three BIST address pins of the
SRAMs reach 0.71 ns against a 0.6 ns limit, left to the clock tree stage's repair.
