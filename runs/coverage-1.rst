coverage-1: line and branch coverage of the chip testbench
==========================================================

The first coverage run of the sign-off command over the eight runs of the chip testbench already
passed both bars::

   pass lines 99.354 % (at least 90), 1076 of 1083 covered; not rtl/facet_modulator.sv:165,
        rtl/facet_modulator.sv:250, rtl/facet_modulator.sv:251, rtl/jtag_tap.sv:57 and 3 more
   pass branches 95.782 % (at least 90), 545 of 569 covered; not rtl/beam_launch.sv:224
        (cond_then), rtl/facet_modulator.sv:165 (case), rtl/facet_modulator.sv:250 (if),
        rtl/jtag_tap.sv:54 (cond_then) and 20 more

Sixteen of the 24 missed branches were TAP states that no scan of the bench reached: Pause-DR,
Pause-IR, both Exit2 states and the arcs from Capture straight to Exit1. The others were the rule
that a commit applies at the next accepted edge when its marked entry leaves beam 0's FIFO unseen,
the cap of a prefetch at three strips, which a slope within the specified skew never reaches, the
TEST_MODE arms of the scan output muxes and of the reset synchronizers, and the default arm of the
modulator's three-state case.

The bench now covers the first three:

- ``+test=resets`` reads IDCODE and BYPASS through scans that leave Capture for Exit1, wait in
  Pause-IR or Pause-DR, and pause again in mid-shift. TDO must stay 0 while paused.
- ``+test=underrun`` commits new start delays to station K just before the sender stall. K prints
  the same rows on every line, so its image does not depend on the line pair that takes the commit.
  The stall lasts at least 30 us and until K has started its next line pair, so the marked entry
  misses its slot and is dropped. The bench requires the delays to apply exactly one line pair
  later. The laser model now recognizes a commit by the line's length and its start delay, so a
  commit of delays alone is seen.
- ``+test=beamdetect`` runs Y at one line per 16 pixels, twice the specified skew. The first block
  of a line then spans four row pairs, and its prefetch takes three.

The TEST_MODE arms and the default arm are excluded in the sign-off configuration, each with its
reason. The chip testbench also runs on the scan-stitched netlist, where TEST_MODE would turn
PIX_DATA_x[0] into chain outputs, so it holds TEST_MODE at 0. The scan shift simulation of the
netlist covers scan mode.

Both new checks were seen to fail on a copy of the RTL with a planted fault. A Pause-DR that moves
to Shift-DR with TMS low gave ``IDCODE 150c2000 through Pause-DR``, and a modulator that never
defers a commit gave ``K: commit not applied by line pair 3``.

A first attempt ran Y of ``+test=cache`` at the steeper slope instead. It covered the cap, but
mutant 13 (a wrong victim slot in station Y) then survived, because only the Y traffic of that run
had caught it, so the steep slope moved to ``+test=beamdetect``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Lines
     - 99.354 %, 1076 of 1083
     - 100 %, 1077 of 1077
   * - Branches
     - 95.782 %, 545 of 569
     - 100 %, 558 of 558
   * - Mutants, all
     - 27 of 30
     - 27 of 30
   * - Mutants, control
     - 15 of 20
     - 16 of 20
   * - Bench runs, wall time together
     - 8, 33.3 s
     - 8, 29.8 s
   * - ``--only lock,design,bench,mutants,coverage`` at -j 4
     - 18 min 27 s
     - 18 min 25 s

The extra control catch is mutant 95 (a prefetch of station K that never completes), which now
hangs ``+test=underrun``, where K fetches its strips again on every line. The counterexamples C6,
C7, C9, C10, C11, F1 and F2 of the band cache models still have no directed case.
