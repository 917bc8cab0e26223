place-6: the frozen die, via resistance and repair margins
===========================================================

This pass runs the current netlist (synth-4) by make on the floorplan of the frozen die (2,992 um)
with the grid fed from its pads. It also carries the fixes that signoff-1 called for:

- The flow's estimates now take 20 ohms per cut on Via1 to Via4, as sign-off's extraction does,
  in place of the platform's 2 ohms. Setup is repaired to a margin of 0.2 ns, slew and capacitance
  with 20% margins, and no net may run longer than 400 um unbuffered (signoff-1 had an o21ai_1
  driving 243 fF over 545 um, 2.86 ns).
- Global placement is timing-driven.
- The root buffers of sixteen gated branches drove 16 loads, twice the kit's fanout limit. The
  clock stage now puts such loads behind buffers of eight (28 buffers).
- The spares stage clocks spare flip-flops from buffers of their own and inserts decap into full
  rows (plan, Power grid).
- The scan inputs' SCD pins of the chains' first flip-flops no longer count as functional
  TILE_CLK to CLK paths (constraints, tile port).

Results
-------

Figures are estimates from placement parasitics at the slow corner. Because the via resistance
changed, they are not comparable with place-5 and cts-4 (2 ohms a cut).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ns)
     - Hold WNS (ns)
     - Area
   * - placement
     - −0.304 / −1.07
     - not timed
     - 2.74 mm², 54%
   * - clock tree, before repair
     - −0.356 / −2.01
     - −0.701 (fast), −1.320 (slow)
     -
   * - clock tree, after repair
     - −0.341 / −1.25
     - +0.019 (fast), +0.129 (slow)
     - 2.91 mm², 57%
   * - scan-mode hold
     - +2.426 (scan mode)
     - +0.021 (fast), +0.151 (slow)
     - 2.91 mm², 57%

The worst endpoints after the tree are four bits of station K's prefetch count, reached from the
front end's phase register over a buffer tree of about 3.4 ns::

   u_core.u_station_k.u_front.u_cache.u_prefetch.count[2]$_DFFE_PN0P_/D   11.82   12.16   -0.34 (VIOLATED)

The phase register toggles every cycle and selects the beam in the engine, the lookup, the prefetch
and the launch logic of its station, so its net reaches most of the station. The same register
started the worst paths of station Y in signoff-1.

Scan-mode hold needed delay cells on 7 endpoints in two rounds, against 29 in cts-4, because the
functional repair no longer pads the SCD pins behind TILE_DATA.

The spares stage put 130 groups of 24 cells (2.69% of 116,106 instances, every flip-flop within
139.1 um of a group) with 130 clock buffers and 105 feeding buffers. Decap was short in 17 windows
after the first fill and in none after two rounds of insertion into the rows (least 8.8%, 1,746
windows)::

   decap: round 1, 17 windows under 8.5%, 170 decap cells put into the rows of 36 bins
   decap: round 2, 3 windows under 8.5%, 48 decap cells put into the rows of 24 bins
   decap: met, 0 of 1746 windows under 8%
