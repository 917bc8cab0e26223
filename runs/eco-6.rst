eco-6: the underrun flag on route-8, with the released patches held in the routing session
==========================================================================================

``make eco-design eco-gds BUILD=<route-8's build folder> NUM_THREADS=4`` and then ``make
eco-signoff`` with the same folder and ``SIGNOFF_THREADS=4`` ran at commit 0a6f73f, from 13:04 to
15:25, on route-8's final database (the layout on which signoff-13's change stalled). The stage
started from its beginning, since its routing script had changed (0a6f73f: the cropped routing
session holds the released wires' patches, read from the final DEF). The clean checkout's chain
of route-9 ran beside it, and its sign-off at four jobs was not recorded (no ``--record``).

The stage:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cropped session
     - Whole chip around the change
   * - 1
     - 7 markers on touched nets (shorts on Metal2 against net13741, net6642 and net9456, a
       spacing marker between two tie nets of spare group 114)
     - not reached
   * - 2
     - 0, with those four released nets routed again
     - 0 markers; database written

Route-8's stalled run had needed eight attempts without an end, and route-7t's change (eco-5) six.
The marker that had stalled route-8's change, against a clock net's Metal2 patch, did not come
back. 39 spare cells were used, 89 nets touched, 0 cells added or moved; the fill step removed
fill around 504 um² of changed Metal2 wiring (and 1,364, 541 and 271 um² on Metal3 to Metal5)
and added 2 squares on Metal4.

The change's side checks, all passed:

- XOR below Metal1: 18 layers drawn, 0 differences (68 s); the fault run fails on the planted
  Activ shape.
- Changed paths (``make eco-report``): setup +1.683 ns at the slowest event flip-flop (station M,
  spare_114_0_dfrbpq_1), +3.201 ns at IRQ_STATUS bit 0; hold +0.275 ns and more at the fast
  corner; 0 slew, load or fanout misses on the change's cells; chip setup +0.035 ns, hold
  +0.053 ns.
- Flag tests and the chip testbench on the change's netlist, the layout check (decap least window
  8.7%, furthest flip-flop 117.2 um from a spare group, die 2,992 um square) and the scan shift
  through the four chains (4,696 and 4,697 flip-flops).

The change's sign-off::

    SIGNOFF OPEN soroti_eco (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, faults

routing is open on the tool row top_layer alone (the 64 bond pads' signal pins on TopMetal2).
Setup +0.035 ns, hold +0.027 ns; DRC 0 markers (7,560 s at four jobs beside the chain), LVS 22 of
22; frozen 7 of 7 (ports, pins, pin order, outline, placement, base layers, clock tree unchanged).
Excerpts: `eco-6-report <eco-6-report.rst>`_ (made by scripts/signoff_excerpt.py).

So route-8 now has a release sign-off (signoff-13, second part) and a change sign-off (eco-6),
both SIGNOFF OPEN with only the tool row pending, in separate runs and at commits fa535c3 and
0a6f73f. Between those commits the change's routing script, its stage's inputs, make's sign-off
targets and the spare-groups stage changed; the last is read by neither run, since route-8's
databases were used as built.
