signoff-16: the release's sign-off of route-13's layout, every supply pad feeding
==================================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit 9cdb3a2 from 04:38 in the clone of
signoff-15, whose stages were all up to date (the final database and GDS of signoff-15). The
sign-off (``signoff run signoff/soroti.toml -j 6 --record``) started at 04:39 and ended at 06:43
with **SIGNOFF FAIL**: 27 checks passed, routing stayed open on its tool row top_layer, and rtl
failed. The excerpt of its report is `signoff-16-report <signoff-16-report.rst>`_.

At 06:10, once the release's sign-off had passed its slack, ir, lvs and routing items and had
only rtl, mutants, the timing checks of constraints and drc left, make itself was stopped and the
metal-only change's sign-off was started beside the running command at the lowest CPU priority
and first in line for the memory killer (eco-7), so that both would end within the session. The
release's own checks had already run beside it; its two late checks were run by hand afterwards
with the arguments that make gives them.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-16
     - route-13's sign-off
   * - slack
     - setup +0.0376 ns (func and bist, slow corner, station K's prefetch block), hold
       +0.0429 ns (func and scan, fast corner, station C's screen input); 60 of 60 items
     - the same
   * - ir
     - **pass**: VDD 0.497% (5.97 mV), VSS 0.394% (4.73 mV) against 1.6%, each rail fed over its
       six bond-pad pins
     - fail: VDD 1.6092% fed at the west pad only
   * - drc, lvs, antenna
     - pass: DRC 3 of 3, LVS 22 of 22 with the supply labels on every supply pad, 0 antenna
       nets
     - pass
   * - power
     - 123.11 mW at the peak workload's activity
     - the same
   * - rtl
     - **fail**: 4,206 of 20,960 registers' next states and 32 of 1,352 memory inputs differ;
       245 RTL and 136 netlist registers without a partner, ``u_core.u_station_c.pixel_beam``
       in both lists
     - the same failure, with the same counts and names
   * - equiv
     - pass: all 21,068 registers, 1,352 memory inputs and 33 outputs of the final netlist proved
       equal to the synthesized netlist
     - pass
   * - routing
     - open: top_layer counts the same 64 signal pins on the bond pads
     - the same

The rtl check
-------------

The final netlist and the RTL of this run are those of signoff-15 (the same content hashes from
synthesis to the final database), where the same command passed rtl with 7 of 7 items (3 of
64,856 compare points resting on random cycles), as it did run alone on route-13's netlist. In
both failing runs the check's folder holds a second reading of the RTL, ``read_slang-optimised``,
made 70 minutes into the check (05:51 here, 23:31 in route-13's), beside the ``read_slang-written``
reading that the passing runs used alone; the failure came 20 minutes after that reading. The
check's outcome thus differs between runs on the same inputs. Its help text adds that proofs are
quicker when flip-flops keep their names (Yosys's ``splitnets`` and ``rename -wire`` ahead of
``dfflibmap``), which the flow's synthesis does not do: the registers carry Yosys's
``$_DFF_PN0_``-style suffixes. That is a change of synthesis and so of the layout; it is not made
here. No pending row is written for the check, since a row under which a later run passes fails
that run.

Late checks
-----------

The clock report on the sign-off's parasitics and the beam-detect latency check ran after the
sign-off on the same final database (see the table of runs for their figures).
