route-7: decap held through repair, three antenna rounds, and the route ECO stage
=================================================================================

``make final BUILD=build/pass7`` ran synth-5's netlist through the chain at the commit that holds
decap cells FIRM while repair at global routing legalizes its cells, gives route repair up to
three antenna rounds and writes route repair's database ahead of its extraction. Stages up to
global routing ran with four threads, detailed routing, route repair and the finishing stage with
eight. The route ECO stage was then added to the chain, and ``make final BUILD=build/pass7e`` took
route-7's databases up to route repair (the stage hash reads content only, so none was built
again) and ran the new stage, the finishing stage and the GDS.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, slow (ns)
     - Hold WNS, fast (ns)
     - Notes
   * - placement
     - −0.056 / −0.093
     -
     - 720 memory pins buffered
   * - clock trees
     - +0.203 / 0
     - +0.023
     -
   * - scan hold
     -
     - +0.029
     - 63 SCD pins padded in one round
   * - spares and decap
     -
     -
     - 180 groups, 2.72% of instances, reach 116.3 um; 0 of 1,774 windows under 8%
   * - global routing, after repair
     - −0.225 / −4.267
     - +0.079
     - 0 overflow; every window at 8.5% decap or more
   * - detailed routing, extracted as sign-off does
     - −0.073 / −0.177
     - +0.047
     - 0 violations in 1 h 39 min; antenna rounds 24, 1, 0 nets
   * - route repair, extracted
     - −0.051 / −0.053
     - +0.055
     - 4 endpoints, 35 nets, whole chip routed again (0 violations); 8 antenna nets, 11 diodes,
       then 0; 0 decap windows under 8.5%
   * - route ECO, extracted (trial on a copy)
     - +0.031 / 0
     - +0.054
     - 2 cells sized up, 3 pin swaps, 10 nets routed again, 0 violations, 0 antenna nets

Route repair's two misses were station K's ``u_front.u_cache.tag_pair[10]`` (−0.051 ns) and
station Y's ``u_prefetch.block[9]`` (−0.002 ns). A third round of route repair would route the
whole chip again, which moved the worst path by tens of ps each time (route-6: −0.189 to +0.002
ns, route-7: −0.073 to −0.051 ns). The route ECO stage instead sizes cells and swaps pins on the
routed database, without new buffers, and routes only the nets of the changed cells. Its router
kept every other wire: the first pass ended with 37 violations over the die and the fourth with
0. Earlier attempts to route a read database again (route-3) had found every net without the
router's patches, because the session had extracted parasitics before routing; this stage
extracts in a session of its own.

The layout check on route-7's final database passes every item: decap 12.02% with the least
200 um window at 8.7%, spares 2.63% within 117.2 um of every flip-flop, keep-out, signal layers,
and the frozen 2,992 um die at 61.7% utilization. sim-scan (187 s), sim-reset (37 s) and sim-bist
(292 s) pass on its final netlist.

Repeaters and the lookup-to-tag paths
-------------------------------------

Repair at global routing inserted 918 buffers on 816 nets (815 long wires, 24 slew and 3
capacitance violations) and, at its 0.1 ns hold margin, about 2,600 hold delay cells, although its
last line reports 41. The repeaters are owed to length: 531 of those nets were within 450 um from
driver to farthest pin after the spares stage, repaired at placement to just under the 400 um
limit and stretched by later moves. By driver, 212 sit on configuration enables to clock gates,
202 on shared logic (mainly the request port registers to their pads, which the clock stage moves
to the pads and repairs without a wire limit), 130 on station to shared logic, 173 on memory pins
and 106 on the scan enable tree. Of the memory-pin repeaters, 51 sit on station C's
``u_fill.fill_data0`` and ``fill_data1``, which synthesis merged for all four stations and which
drive the data pins of all eight band memories, 39 on the screens' merged ``load_data`` and 36 on
the BIST band address. 271 of the 917 stand within 60 um of a memory.

A per-station buffer on each distant memory pin net, with wire repair at 340 um during placement
(run exp8), halved the repeaters added at global routing (463) but added 1,429 more at placement,
more of them beside the memories, and cost 0.16 ns at placement and 0.39 ns after the clock tree.
It was not adopted.

The worst path of route-6 (+0.002 ns) ran from station Y's ``u_lookup.beam_block[5]`` to
``tag_block[0]``: 33 stages over 1,558 um with 8 repeaters, crossing three times between the
lookup rows and the tag rows (266, 291 and 291 um). The lookup keeps 1.65 ns or more to every
bank address pin, and the margin is lost in the tag update, which runs 1.3 to 3.6 mm with up to 23
repeaters. A placement fence that kept each station's cache logic beside its banks (run exp8)
started placement 1 to 7 ns worse than no fence and did not converge in one variant, because
synthesis merged the fill registers and the fill match of the four stations, so the cache's paths
join every station and the core's dropped-fill count combinationally. It was not adopted. A fence
can pay only once each station keeps its own fill registers and registers its fill match, which
is an RTL change.

Not checked or found open
-------------------------

- The memory pin buffers are not marked do-not-touch: placement names them ``memory_pin_N``, but
  insert_buffer appends a number, and 720 STA-0349 warnings in route-7's placement log show that
  ``set_dont_touch`` found none. Marking them stops the following repair (RSZ-3006).
- The route ECO stage's figures come from a trial on a copy whose script was edited while it ran
  (OpenROAD reads a script as it goes, so the lines after detailed routing came from the edited
  file, in the same order). ``make final BUILD=build/pass7e`` runs the committed stage.
