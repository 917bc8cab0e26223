route-18: the layout with the request port's deadline order and the memories' and pads' diodes (unfinished)
============================================================================================================

``make final`` ran from 00:17 in a fresh clone of commit 4186839, its build folder an empty folder
under /var/cache: the RTL with the request port's deadline order and its outstanding limit, and the
flow of commit ea4f6a3 (diodes at the memories' and pads' pins placed at global routing, antenna
repairs that release the do-not-touch nets for their run), unchanged since. Stages at their pinned
thread counts (four up to global routing, twelve from detailed routing on). Times are the
database files' times.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - route-18
     - route-17
   * - synthesis
     - 00:18
     - 109,588 logic cells
     - 106,541
   * - floorplan, placement
     - 00:27
     - +0.204 ns, TNS 0; 720 memory pins buffered
     - +0.152 ns
   * - clock tree
     - 00:40
     - +0.190 ns, hold +0.015 ns (fast)
     - +0.207 ns, hold +0.011 ns (fast)
   * - scan hold, spare groups
     - 00:44
     - hold +0.028 ns (fast); decap least window 8.7%, 0 of 1,777 under 8%; spares 2.34%, every
       flip-flop within 120.0 um of a group
     - +0.028 ns; 8.5%; 2.38%, 114.1 um
   * - global routing
     - 01:52
     - 1,328 memory input diodes at fixed sites within 3.0 um of their pins' x, 349 more; −2.412 /
       −474.7 ns before repair, −0.066 ns on repair's estimates (736 cells sized, 792 buffers),
       2,235 hold buffers for hold −0.025 ns (fast) with 2,389 endpoints under the 0.1 ns margin;
       −1.598 / −85.98 ns after the legalization, the antenna diodes and the incremental routing,
       worst at station K's modulator ``delay_count``; hold +0.028 ns (fast); no overflow
     - −1.201 / −496.6 ns before repair, −0.079 ns on its estimates, 50 hold buffers, −1.521 /
       −29.349 ns after

Read on 5_1_grt.odb with global-route parasitics at the slow corner, the worst path (−1.598 ns)
runs from station K's modulator ``holdoff_count[0]`` through the count's borrow chain (about 25
NOR, NAND and inverter stages, every load under 0.04 pF) to ``delay_count[13]``, with the capturing
clock 0.45 ns before the launching one. On 4_spares.odb with placement parasitics the same endpoint
read +0.347 ns and its data path was 1.9 ns shorter. Ten of the sixteen cells of the chain looked up
moved between the two databases, by up to 57 um (``_123895_``) and 46 um (``_123891_``): the
detailed placement that legalizes the repair's 792 buffers and the 2,235 hold buffers, in a core
whose free sites the spares stage has filled with decap, pushed them apart (the log warns that
fillers are in place, DPL-0037). That accounts for part of the loss; how much comes from the
global routes' layers against the placement estimate was not separated. Route-17 inserted 50 hold
buffers at the same step and lost 1.44 ns on other paths, so the hold buffers are not the whole
cause. The recovery path from RST_N through the test-mode reset mux to station K's
``bank0_read_data`` read −0.88 ns in scan mode on 4_spares.odb (8.695 ns budget), and +0.50 ns in
function mode on 5_1_grt.odb; in signoff-17 the same path passed scan mode with 2.56 ns. No stage
repairs scan-mode setup, so it is left to the sign-off's reading.

A copy of the global routing stage with a report after each step (2 threads, from the same
4_spares.odb, beside detailed routing) separated the loss: −2.412 ns before repair, −0.066 ns
(TNS −0.33 ns) after the setup repair, −0.066 ns after the hold repair (hold +0.100 ns, fast),
−1.598 ns (TNS −72.9 ns) after the detailed placement and incremental routing that follow, and
−0.066 ns again (TNS −0.08 ns) after a second setup repair on those routes, which left hold at
−0.121 ns (fast). The whole loss comes at the legalization of the repairs' cells: the stage holds
every decap cell FIRM (so that decap stays in the rows beside the memories), and the cells that
the repairs add must push logic aside. The copy's script is not part of the flow.

Detailed routing ran from 01:52 to 02:40 at twelve threads (route-17's took 82 minutes): 0
violations, −1.526 ns (TNS −66.8 ns), hold +0.059 ns (fast). Three antenna rounds left one net:
station K's ``staged_displacement[484]`` at the input of hold buffer ``hold29203``, 284 on Metal2
against 200.

Route repair ran from 02:40 to 03:23: extraction, repair (30 more diodes), routing of every signal
net again on the kept global routes, and read −0.699 ns (TNS −19.8 ns), hold +0.058 ns (fast),
where route-14 read −0.946 ns. Its decap top-up found two 200 um windows under 8% with no free
sites to fill, at (2415, 1967) um with 7.8% and (2465, 1967) um with 7.7%. The route ECO started
at 03:23. Its first round sized to −0.338 ns on the extraction, put seven buffers on long nets
(−0.208 ns on its estimates) and, after routing 357 nets again, read −0.611 ns (TNS −26.3 ns),
hold +0.056 ns (fast), with 14 slew, load or fanout misses off the pads. Its second round, with a
setup margin of 0.433 ns, read −0.361 ns on the extraction after sizing and −0.383 ns (TNS
−5.2 ns) on its estimates after its buffers, and after routing its changed nets read −1.460 ns
(TNS −159.4 ns) with 21 slew, load or fanout misses off the pads: worse than the first round, as
route-14's rounds were not. The stage goes on from the best round's routes. Its third round put
49 buffers on long nets (−0.461 ns, TNS −7.2 ns on its estimates) and was routing 4,779 changed
nets at 05:31, when this was written. The clock ECO and the final stage follow in the same make
run; the session's end stops the run before them, and its build folder lies outside the project.

The stage copy above went on with a second detailed placement and incremental routing after its
second setup repair, and read −0.808 ns (TNS −17.9 ns) with hold −0.121 ns (fast): each
legalization of added cells loses setup again, so repeating the repair does not converge by itself.

