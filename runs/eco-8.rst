eco-8: the underrun flag on the mended RTL's layout, signed off alone
=====================================================================

``make eco-signoff SIGNOFF_FLAGS=--record`` ran at commit 9cdb3a2 from 06:51 to 09:00 in the clone
of signoff-16, on the final database and GDS that signoff-16 signed (route-13's layout with each
supply port pinned on all its pads). Its stages were up to date from make's run of signoff-16:
43 spare cells used, 94 nets touched, 101 nets routed again (7 of them released nets beside the
change), 0 cells added or moved. The first run of this sign-off, eco-7, started beside
signoff-16's last hour and was stopped by the kernel's memory killer after 19 checks had passed;
this run had the machine to itself.

The change's side checks, all passed:

- XOR below Metal1: 18 layers drawn, 0 differences (84 s); the fault run fails on the planted
  base-layer change.
- Changed paths (``make eco-report``): setup +2.030 ns at the slowest event flip-flop (station M,
  spare_74_1_dfrbpq_1), +4.059 ns at IRQ_STATUS bit 0; hold +0.311 ns and more at the fast corner;
  0 slew, load or fanout misses on the change's cells; chip setup +0.038 ns, hold +0.043 ns.
- Flag tests and the chip testbench on the change's netlist, the layout check (least decap window
  8.6%, furthest flip-flop 118.4 um from a spare group) and the scan shift through the four
  chains (5,212 flip-flops each).

The change's sign-off::

    SIGNOFF OPEN soroti_eco (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

routing is open on the tool row top_layer alone (the 64 bond pads' signal pins on TopMetal2).
Setup +0.0376 ns, hold +0.0429 ns; IR drop VDD 0.497%, VSS 0.394%; DRC 3 of 3, LVS 22 of 22;
frozen 7 of 7 (ports, pins, pin order, outline, placement, base layers, clock tree unchanged);
rtl 7 of 7 on the patched RTL. Excerpt: `eco-8-report <eco-8-report.rst>`_ (made by
scripts/signoff_excerpt.py). Its figures are in runs/signoff.csv; signoff-16's, from a failed run,
are not.

The change is thus signed off as release 1.0's was (SIGNOFF OPEN with the tool row only), while
the layout that it changes is not: signoff-16 failed its rtl check.
