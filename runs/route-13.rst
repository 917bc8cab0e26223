route-13: the route ECO on extracted wires, with buffers on long nets
=====================================================================

``make signoff SIGNOFF_FLAGS=--record NUM_THREADS=8`` ran at commit 015b1bb in the clone that
built route-12, its build folder under /var/cache kept from route-12, from 19:05. Synthesis to
route repair had the inputs of route-12 (their content hashes matched), so make took them as built
and ran the route ECO, the finishing stage, the GDS and the sign-off. The layout stages ran at the
pinned thread counts (eight from detailed routing).

Before it, one round of the new route ECO ran from 18:24 on route-12's route repair database with
four sizing passes; it was stopped at 19:01 during its detailed routing, after its passes had read
−0.164 ns on the extraction from the first pass on.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - route-13
     - route-12
   * - route repair (route-12's database)
     -
     - −0.775 / −155.203 ns, hold +0.041 ns (fast)
     - the same
   * - route ECO, round 1
     - 19:47
     - sizing: 40 cells, −0.164 ns on the extraction after the first pass and the second; a
       ``buf_8`` after station C's ``_103829_`` (nor3_2, 379 um net): −0.052 ns on paper; two
       fanout buffers from repair_design; 81 nets routed again, one diode; −0.047 / −0.142 ns,
       hold +0.042 ns (fast), one fanout miss
     - −0.201 / −6.824 ns (paper +0.031 ns)
   * - route ECO, round 2
     - 20:03
     - margin 0.030 ns (the first round lost −0.005 ns); sizing −0.047 ns, no gain; a ``buf_8``
       after ``_103831_`` (nor3_2, 386 um net): +0.038 ns on paper; 9 nets routed again;
       **+0.038 ns, TNS 0, hold +0.042 ns (fast), +0.213 ns (slow), no slew, load or fanout miss
       off the pads**; the stage ended here
     - −0.278 / −12.849 ns (paper +0.162 ns)
   * - finishing stage, GDS
     - 20:07
     - built
     - not reached
   * - sign-off, first run (commit 015b1bb)
     - stopped at 22:13
     - every setup, hold, slew, load and fanout item met; failed the clock slew at the typical
       corner on one pin (185.95 ps against 150 ps) and the five pending rows of setup and slew,
       under which nothing failed; the metal-only change's stage stopped on a register name
     - not reached
   * - clock ECO (commit 4bc511e)
     - 22:13
     - three clock pins buffered (186, 147 and 146 ps); worst register clock pin 124 ps; setup
       +0.038 ns, hold +0.043 ns (fast), 8 nets routed again
     -
   * - sign-off, second run (commit 4bc511e)
     - 00:36
     - SIGNOFF FAIL: 26 checks pass, DRC and LVS among them, setup +0.0376 ns, hold
       +0.0429 ns; ir fails (VDD 1.6092% against 1.6%), rtl fails (4,206 registers' next
       states; passes run alone); top_layer open under its tool row
     -

Route ECO
---------

Route-12's rounds timed each net that repair touched with no wire: no parasitic estimate was set
up in the round's session, and repair reported EST-0027 ("no estimated parasitics. Using wire load
models") before each pass. Sizing a cell on a long net thus cleared that net's wire on paper, and
each round read its routed slack 0.23 to 0.44 ns below its paper slack. The round now sets up
placement estimates, reads the extraction over them, and reads the extraction again after each
sizing pass; a resized cell keeps its pins and its place, so its nets' routed wires still hold.
Pins are no longer swapped, since a swapped pin's net no longer matches its extraction. The paper
slack and the routed slack then agreed within 5 ps in both rounds.

Sizing alone stopped on station C's band cache tag path, where a nor3_2, the largest nor3, drives a
net of about 380 um and 0.16 pF at a slew of 1.5 ns (the placement estimate of that net is
0.08 pF). The new step ``buffer_long_drivers`` (flow/lib/eco_buffer.tcl) puts a ``buf_8`` next to
each driver on a missing path whose net runs more than 200 um to a load, and the cells are sized
again. Tried on route-12's route repair database before this run, it put 28 buffers on the
missing paths and read −0.049 ns on paper; in the stage, where sizing ran first, each round needed
one.

Nets that repair_design splits for fanout are timed within the round on the part of their old
extraction that still matches (STA-1651 warnings name the pins that no longer do), until the
round's own extraction of its new routes. After round 1 the fanout buffer ``fanout29461`` drove
nine loads against the library's default limit of eight: its eight loads and an antenna diode that
the round's antenna repair added afterwards. Round 2's repair_design split that net again, and no
diode followed. Nothing keeps the diodes from doing the same in another run.

The stage keeps the best round's database and starts each round from it; here the last round was
the best.

First sign-off run
------------------

The record run's sign-off (``signoff run signoff/soroti.toml -j 6 --record``) started at 20:08 on
the finishing stage's database and GDS. By 21:40 it had passed lock, design, size, structure,
antenna, equivalence, placement, coverage, bench, corners, macros, rtl, exceptions, constrained,
sdc and mutants. Its slack and electrical checks found nothing to fail: they failed only on the
pending rows of setup (func, bist) and slew (func, scan, bist), with "nothing fails under the
pending row: remove the row". The routing check failed top_layer on the 64 signal pins of the bond
pads on TopMetal2 again, under its tool row. The clocks check failed the slew at the typical
corner on one register clock pin: station C's x axis ``pixel_carry[0]`` at 185.95 ps against
150 ps, 1 of 21,632 pins. The run was stopped at 22:13, before its DRC, LVS and IR checks had
ended, so that the layout could take the clock ECO.

Beside it, the metal-only change's stage stopped: "no single flip-flop holds register
u_core.snapshot_source[24]". With each station's boundary kept through mapping, the underrun
counters keep their station names (``u_core.u_station_c.underrun_count0[k]``); the stage now looks
them up by those names (commit 57c0139), and make then built the change (101 nets routed again, 7
of them released nets beside the change) and its GDS.

Clock ECO
---------

The clock tree had left ``pixel_carry[0]`` on ``clknet_8_5_0_clk_regs``, an upper-level net whose
other five loads are leaf buffers, 632 um from the net's buf_8 driver. The flow's extraction gives
the same 185.95 ps at the typical corner when that corner alone is loaded, which sign-off does too;
in a session with the slow and fast corners loaded a vertex's slew is the largest of the corners.
The stage ``clock-eco`` reads every register clock pin's slew in a session of its own with the
typical corner, buffers each pin over 140 ps halfway to its net's driver, sizes setup and repairs
hold as the route ECO does, and routes the changed nets. It buffered station C's
``screen_read_data[2]`` (147 ps) and the two ``pixel_carry[0]`` registers (186 and 146 ps).

Second sign-off run
-------------------

``make signoff SIGNOFF_FLAGS=--record NUM_THREADS=8`` ran again at commit 4bc511e in the same
clone from 22:14: make rebuilt the finishing stage and the GDS on the clock ECO's database, and the
sign-off command started at 22:17 and ended at 00:36 with SIGNOFF FAIL. It passed DRC (3 of 3,
after 8,338 s), and by 00:10 it had passed lock, design, size, structure,
equivalence, bench, placement, coverage, crossings, gate-level simulation, antenna, power, LVS
(22 of 22), parasitics, electrical (28 of 28), corners, slack (60 of 60), grid, mutants, macros,
exceptions, clocks (30 of 30), sdc and constrained. Three checks did not pass:

- ir: the static drop of VDD is 1.6092% (19.3 mV) against 1.6% at (2019.8, 687.5) um, with the
  activity of the bench's peak workload run (the first run read 1.6086% there); VSS 1.32%.
- rtl: 4,206 of 20,960 registers' next states and 32 of 1,352 memory inputs (the screen memories'
  A_ADDR of stations M, Y and K) differ from the RTL, and 245 registers of the RTL and 136 of the
  netlist have no partner, with names found on both sides among them
  (``u_core.u_station_c.pixel_beam``, ``u_core.request_taken``). The first run, on the layout
  before the clock ECO, passed every item of this check; equivalence, gate-level simulation (the
  bench on the final netlist) and LVS pass on this layout. The cause is not found.
- routing: top_layer on the 64 pad pins on TopMetal2, under its tool row.

The project's own checks in the same make run, on the final database: the layout check passed
(decap 11.84%, least window 8.63%; spares 2.42%, furthest flip-flop 118.4 um; no signal wire
above Metal5; die 2,992 um), the scan shift simulation shifted all four chains of 5,212
flip-flops, the reset and memory BIST simulations passed, and each fault run failed on its planted
faults. The floorplan check read the final database for the first time and failed scan_chains:
its tracer stopped at the scan hold stage's delay cells (chain 0 after 13 flip-flops). With the
tracer looking through those cells (commit 5a8e7cc) it passes on this database with four chains
of 5,212 flip-flops, and its fault run still fails on every planted item; make's status for this
run is a failure on that check.

``signoff run signoff/soroti.toml --only rtl -j 2`` then ran alone from 00:10 on the same final
netlist and RTL: every item of the check passed (461 s), with the same note as the first run (3
of 64,856 compare points rest on 20,000 random cycles), and only the pending rows that had been
added for it failed, with nothing under them. The full run's rtl failure is therefore not
reproduced; its cause is not found. The static IR drop is listed in signoff/pending; the rtl rows
were taken out again.

The run's figures: setup slack +0.0376 ns, hold slack +0.0429 ns, 211,550 timed endpoints, power
123.11 mW, wire length 9.55 m, cell area 2.80 mm², bench underruns 0. They were written to the
clone's runs/signoff.csv by ``--record`` and are not committed, since the run failed. After the
command, the clock report and the beam-detect latency check ran on the final database: the
latency at the pads is 6.83 cycles beyond the programmed delay at most (station C, slow corner),
against 7. The metal-only change had been built beside the command (its stage and GDS), and its
sign-off started after it, at about 00:45.

Metal-only change
-----------------

On route-13's final database make built the underrun-flag change (commit 57c0139's lookup of the
counters by their station names): 43 spare cells, 94 nets touched, 101 nets routed again, 7 of
them released nets beside the change. Its checks in the make run: every layer below Metal1 of its
GDS equals the release's (18 drawn layers, 0 differ), and the XOR fails on a planted Activ shape;
the changed paths' setup slack is 2.030 ns at least (slow) and hold 0.311 ns at least (fast), with
the chip at +0.038 ns and +0.043 ns in the flow, and no slew, load or fanout miss on the change's
cells; the chip testbench with the flag test passed its twelve runs on the change's netlist (the
saturation unit bench needs the modulator's RTL and is not run there); the layout check passed;
and the scan shift moved all four chains of 5,212 flip-flops. Its sign-off
(``signoff run signoff/soroti_eco.toml``) was still running at 01:40, having passed lock, design,
size, structure, bench (17 of 17), equivalence, frozen, crossings, coverage, antenna, gate-level
simulation (24 of 24) and placement; its DRC, LVS, timing and IR checks had not ended, and no
verdict is recorded.
