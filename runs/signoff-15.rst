signoff-15: route-13's layout with every supply pad feeding its rail
=====================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit 8bfcee7 from 02:38 in a new clone, its
build folder under /var/cache kept from route-13. Synthesis to the route ECO had route-13's inputs
(their content hashes matched), so make ran the clock ECO stage again (a comment in its script had
changed since route-13), the finishing stage, the GDS and the sign-off. The sign-off was stopped
at 04:37, during its DRC, after every other check had ended; no verdict was written.

Cause of route-13's drop miss
-----------------------------

Route-13's sign-off read 1.6092% of static drop on VDD at (2019.8, 687.5) um, against 1.6%. The
ir check feeds a net over its port's pins on pads, and its script for VDD listed one feed point:
the bond pad at (70, 1505) to (140, 1575) um, that of the west VDD pad. ``place_io_terminals``
gives each supply port the bond pad of one of its pads only; the views stage already added the
other five to the abstract, but the final database, which sign-off reads, kept one. The drop was
therefore that of a chip with one VDD pad bonded, measured at the far east of the core, while the
chip has six VDD and six VSS pads, all to be bonded (Soroti-RCU integration notes, Supplies).

The finishing stage now gives VDD, VSS, IOVDD and IOVSS a pin on the bond pad of every one of their
pads (six each), before the database, DEF and GDS are written; the views stage no longer adds
them. The grid, the cells and the wiring are route-13's: the clock ECO gave the same three buffers,
setup +0.038 ns and hold +0.043 ns (fast).

Result
------

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-15
   * - ir
     - its drop items passed, with VDD and VSS each fed over six pin shapes on TopMetal2 at the
       pads; the check failed on the pending row of route-13's VDD miss alone ("nothing fails under
       the pending row: remove the row"). The drop figures are signoff-16's, since the run was
       stopped before it wrote its report.
   * - lvs
     - 22 of 22, with the supply labels on all the supply pads
   * - rtl
     - 7 of 7 (route-13's full run had failed it; see signoff-16)
   * - routing
     - open on the tool row top_layer: the same 64 signal pins on the bond pads
   * - every other check but drc
     - passed (26 checks); drc was still running when the run was stopped

The pending row of the VDD drop was removed (commit 9cdb3a2) and the sign-off started again as
signoff-16, with the metal-only change's sign-off after it. The project's own checks and their
fault runs, run beside it on the final database, all passed or failed on their planted faults as
they should.
