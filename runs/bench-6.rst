bench-6: the peak workload with the stations' lines starting apart, and the deadline order
==========================================================================================

The chip testbench's ``+test=apart`` prints the peak workload with the stations' first beam-detect
edges apart. All four stations have FACETS 0, BD_HOLDOFF 0, DX0 and IY0 1 and every other
displacement register 0 except X0, Y0 and DY0; every X0 lies on the last column of a block. The
first edges come once every first fill has landed, each station's a fixed number of CLK cycles
after the first, and every later edge as soon as the modulator is idle, so each station keeps its
phase. The tile port is busy with fills first; the store answers an idle request within 2 us and
sends queued strips back to back, and holds REQ_READY low at times while twelve or more requests
are outstanding (``+ready_low=N``, 2 unless given). A run fails on any underrun.

.. list-table::
   :header-rows: 1

   * - Placement
     - LINE_LAST, FACET_DELAY[0]
     - C: X0, Y0, DY0
     - M
     - Y
     - K
     - First edges (cycles after the first)
   * - ``+case=1``
     - 4100, 9
     - 447.4684, 3476.0169, −1/32
     - 63.5516, 2265.7450, −1/32
     - 2879.6468, 5793.5089, +1/32
     - 1471.4922, 6304.0956, +1/32
     - Y 0, M 45, K 115, C 369
   * - ``+case=2``
     - 4101, 15
     - 1023.5327, 236.9650, −1/32
     - 3711.2004, 5931.7155, +1/32
     - 191.0087, 891.4572, +1/32
     - 2111.4322, 6792.1647, −1/32
     - K 0, Y 176, M 226, C 2,584
   * - ``+case=3``
     - 4099, 14
     - 2431.5870, 131.3018, +1/32
     - 575.1084, 3404.4145, +1/32
     - 2367.0866, 824.6941, +1/32
     - 3839.5496, 6253.2218, −1/32
     - M 0, Y 28, K 644, C 981

``+phase=N`` draws from seed N a LINE_LAST of 4097 to 4101, a FACET_DELAY[0] of 8 to 15, each
station's block (X0 on its last column), Y0 and sign of DY0, and each station's first edge 0 to
3,000 cycles (26 us) after the run's start of printing. ``+pairs=N`` sets the line pairs (7).

The runs were made with Verilator 5.046 (``--binary --timing``, the RTL and bench files of
design.json, the kit's standard-cell and memory models) on copies of the sources, one run each,
outside ``signoff``. The kit's IO cell models do not build under Verilator, so these builds used
pass-through models of the input and output pads (pad to core, core to pad); the bench's own runs
in ``signoff`` (run sources-4) use its build.

RTL under test:

- window: commit 40cb83e, round robin among the head requests queued within 2.2 us of the oldest;
- deadline, four: the earliest deadline first with the prefetch's strips all due at its first
  pixel, at most four requests outstanding (the working tree before commit 4186839);
- deadline: commit 4186839, the prefetch's third and fourth strips due 16 steps later each, at most
  three requests outstanding; the RTL of route-18.

.. list-table::
   :header-rows: 1

   * - RTL
     - Runs
     - Runs that underran
   * - window
     - ``+case=1``, ``+case=2``, ``+case=3`` (7 line pairs)
     - ``+case=1``: 77 counted underruns
   * - window
     - ``+case=2`` and ``+case=3`` at ``+ready_low`` 5 and 20, 10 line pairs
     - ``+case=3 +ready_low=5``: 21
   * - window
     - ``+phase=1`` to 5 and 40 to 100
     - 7 of 66: phases 60 (40), 61 (41), 62 (3), 76 (21), 80 (21), 87 (10) and 94 (9)
   * - window
     - four line pairs: ``+case=1``, phases 60, 61, 62, 76, 80, 87 and 94; ``+case=3
       +ready_low=5`` with five
     - ``+case=1`` 17, phase 60 22, 61 12, 76 7, 80 7, 94 2, ``+case=3`` 11
   * - deadline, four
     - the bench's twelve runs, the three placements, ``+case=3 +ready_low=5 +pairs=10``,
       ``+phase=1`` to 39
     - none
   * - deadline
     - the bench's twelve runs, the three placements, ``+case=3 +ready_low=5 +pairs=10`` and the
       seven phases that underran on the window
     - none
   * - deadline
     - ``+phase=1`` to 80, and ``+test=late_start +ready_low=2 +place=5`` to 20 (lines together)
     - none (96 runs)

Depth and outstanding limit. The same 21 runs (the workload run; late_start at ``+place`` 1 to 4;
``+case`` 1 to 3; ``+phase`` 1 to 13) with BEAM_FIFO_DEPTH and the port's limit changed in copies of
the package and the port:

.. list-table::
   :header-rows: 1

   * - RTL
     - BEAM_FIFO_DEPTH, outstanding
     - Runs that underran, of 21
     - Counted underruns
   * - deadline, all of a prefetch's strips due at its first pixel
     - 110, 2 / 110, 3 / 110, 4
     - 5 / 5 / 5 (the workload run and late_start 1 to 4)
     - 230 / 230 / 267
   * - deadline, all of a prefetch's strips due at its first pixel
     - 116, 2 / 116, 3
     - 3 / 3
     - 62 / 62
   * - deadline (commit 4186839 with the changes)
     - 110, 3
     - 1 (late_start ``+place=1``)
     - 27
   * - deadline (commit 4186839 with the changes)
     - 116, 3 / 116, 4 / 122, 4
     - none
     - 0
   * - deadline (commit 4186839)
     - 122, 3
     - none
     - 0

The workload run was listed three times in these sweeps with ``+verilator+seed`` 1 to 3, which the
bench does not read; the three runs were the same run and are counted once above. Every run whose
geometry has the four lines starting together underran first as the depth fell, and no run with
lines apart underran at 110 or above on the deadline RTL: the runs agree with the plan's bound
(Soroti-RCU plan, Beam FIFO cover), whose worst case is lines that start together.

``scripts/fifo_cover.py`` on the bound: at BEAM_FIFO_DEPTH 122 with three outstanding requests,
least margin 37 cycles at pixel 62 with the other lines 0 pixels ahead (PASS); at 116, −71 cycles
(FAIL, exit 1); at 122 with four outstanding, −40 cycles (FAIL); at 110 with two, −102 cycles.

Bench run list. The bench holds twelve runs at most, so the placements with lines apart run as
later pages of the late_start run (``+test=late_start +ready_low=2``, commit 08de9b4): after its
own seven line pairs the stations are disabled and restarted with ``+case=1`` (four line pairs),
``+case=2`` (four), ``+case=3`` with ``+ready_low=5`` (five) and phase 60 (four). On the window RTL
this run underran 37 times; on the deadline RTL it passes, in 148 s of Verilator wall time.

What was not run: no proof or model check covers the deadline order's cover (the plan's bound
rests on stated assumptions and is evaluated by the script); the drawn phases reach 26 us, not a
whole line; no run has lines with gaps between them (beam detect later than the modulator's idle).
