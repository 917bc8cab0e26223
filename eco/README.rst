Underrun flag engineering change
================================

The change adds the sticky beam FIFO underrun flag UNDERRUN to IRQ_STATUS bit 0, enabled by
IRQ_ENABLE bit 0. Its behaviour is specified in the Soroti-RCU interface specification, section
Registers, Underrun flag. It is a metal-only change on the released database, built from the spare
groups, so the frozen RTL stays as it is and the RTL, model and bench changes are patches.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - underrun_flag.patch
     - RTL change: one event register per station (the OR of its two FIFOs' underruns) and the
       set of IRQ_STATUS bit 0
   * - underrun_flag_model.patch
     - Interrupt model of the reference model, UNDERRUN taken from the underrun counters
   * - underrun_flag_bench.patch
     - Bench run ``+test=flag``, and the end-of-run status check of every run using the model
   * - run_flag_tests.sh
     - Copies rtl/, model/ and tb/ to a build folder, applies the patches and runs the bench
   * - underrun_saturation_tb.sv
     - Bench of the patched modulator alone, through the saturation of both counters
   * - fault_clear_wins.patch, fault_saturated_event.patch
     - Fault cases on the patched RTL, on which the flag run and the saturation bench must fail

The table lists the RTL and bench side of the change. The physical change has its own files
here. ``patch -p1`` applies each patch from the root of the repository. The released bench passes
without the patches, and with them it describes the changed chip, so the underrun and cache runs
then expect UNDERRUN set at their end.

Signals
-------

Names are those of the patched RTL, below ``u_core``. Station x is one of c, m, y and k.

.. list-table::
   :header-rows: 1

   * - Function
     - RTL name
     - Note
   * - Underrun event of FIFO b
     - ``u_station_x.u_modulator.miss[b]``
     - Combinational. The counter increments on ``miss[b]`` while it is below 65535.
   * - Underrun counter of FIFO b
     - ``u_station_x.u_modulator.underrun_count[b]``
     - Netlist: ``u_station_x.underrun_count<b>[k]``, bit k (release 1.0: ``snapshot_source[24 + 44 s + 16 b + k]``)
   * - Station event register (new)
     - ``u_station_x.u_modulator.underrun_any``
     - ``miss[0] | miss[1]``, reset 0
   * - Station event register, per FIFO
     - ``u_station_x.u_modulator.underrun_event[1:0]``
     - Released RTL, output left open, removed by synthesis, not used by the change
   * - IRQ_STATUS
     - ``u_global_regs.irq_status[7:0]``
     - Netlist: ``irq_status[7:0]``. Bit 0 is set by ``underrun_any != 0``.
   * - IRQ_ENABLE
     - ``u_global_regs.irq_enable[7:0]``
     -
   * - IRQ register
     - ``u_global_regs.irq``
     - Netlist: ``irq``, to pad IRQ
   * - Status read, CLK side
     - ``u_handshake_sync.response_data[16]``
     - Netlist: ``snapshot[16]``. Registers are read only through JTAG STATUS, so there is no
       other read data mux.
   * - Status read, JTAG capture
     - ``u_jtag_tap.data_shift[1]``
     - STATUS bit 1

Released netlist
----------------

The synthesized netlist (1_synth.v) and the final netlist (6_final.v) of the routed pass were
searched by name and by tracing the logic cones of the counter and status flip-flops. Everything
that reads the flag survived synthesis, because the hold and clear logic of IRQ_STATUS bit 0 keeps
its flip-flop alive although its value stays 0. What is missing is the set.

.. list-table::
   :header-rows: 1

   * - Part
     - In the released netlist
   * - IRQ_STATUS bit 0 flip-flop ``irq_status[0]$_DFF_PN0_``
     - Present (sg13g2_sdfrbpq_1 after scan insertion). Its D (``_029954_`` in 6_final.v) holds
       the bit and clears it on a write of one. No set input.
   * - IRQ_ENABLE bit 0 flip-flop ``u_global_regs.irq_enable[0]$_DFFE_PN0P_``
     - Present, with its write logic
   * - Bit 0 term of IRQ
     - Present. With every other bit at 0, the D of ``irq`` is 1 exactly when ``irq_status[0]`` and
       ``irq_enable[0]`` are both 1, in both netlists.
   * - STATUS capture ``snapshot[16]`` and ``u_jtag_tap.data_shift[1]``
     - Present, fed by ``irq_status[0]``
   * - Per-FIFO event registers ``underrun_event``
     - Removed
   * - Underrun event ``miss[b]``
     - No net of its own for every FIFO. It is merged into each counter's increment logic,
       where the nets below carry it.

The increment logic of each counter combines a saturation term, which depends on the counter's
own bits alone, with nets that depend on no counter bit. Because the counter at 0 always
increments on an underrun, these nets, evaluated at a count of 0, give ``miss[b]`` exactly, and that
holds whatever the count is. The nets are listed as named in 6_final.v, with the gate that drives
them through any buffers.

.. list-table::
   :header-rows: 1

   * - Station, FIFO
     - Net in 6_final.v
     - Source gate
     - Function
   * - C, 0
     - ``net15232``
     - ``_275953_`` (nand2), at (805, 2336) um
     - not ``miss[0]``
   * - C, 1
     - ``net15252``
     - ``_276430_`` (nand2)
     - not ``miss[1]``
   * - M, 0
     - ``_066609_``
     - ``_298121_`` (nand2)
     - not ``miss[0]``
   * - M, 1
     - ``_067906_``
     - ``_299463_`` (inv)
     - ``miss[1]``
   * - Y, 0
     - ``_085459_``
     - ``_318281_`` (inv)
     - ``miss[0]``
   * - Y, 1
     - ``_085909_``
     - ``_318746_`` (inv)
     - ``miss[1]``
   * - K, 0
     - ``net23258`` and ``net23239``
     - ``_260073_`` (nor2) and ``_265709_`` (nand2)
     - ``miss[0]`` is the AND of the two nets
   * - K, 1
     - ``net15191``
     - ``_260430_`` (inv)
     - ``miss[1]``

In 1_synth.v the same nets are ``_045895_``, ``_046354_``, ``_066610_``, ``_067907_``,
``_085460_``, ``_085910_``, ``_037483_`` with ``_031122_``, and ``_031127_`` (buffered copies of
the same signals). The flip-flop of IRQ_STATUS bit 0 sits at (1570, 2011) um. The source gates of
station K lie about 1.2 mm from it, and those of station C about 0.9 mm.

Gates to build
--------------

The minimum change is four flip-flops, one per station, and about thirteen two-input gates and
inverters, all of kinds that the spare groups hold. The flip-flops hold the events in their true
polarity, because a spare flip-flop resets to 0 and a flop that held an inverted event would set the
flag in the first cycle after every reset.

.. list-table::
   :header-rows: 1

   * - Place
     - Logic
     - Cells
   * - Station C
     - event = NAND(net15232, net15252)
     - 1 NAND, 1 flip-flop
   * - Station M
     - event = NAND(_066609_, INV(_067906_))
     - 1 NAND, 1 inverter, 1 flip-flop
   * - Station Y
     - event = INV(NOR(_085459_, _085909_))
     - 1 NOR, 1 inverter, 1 flip-flop
   * - Station K
     - event = NAND(NAND(net23258, net23239), INV(net15191))
     - 2 NAND, 1 inverter, 1 flip-flop
   * - Status register
     - any = NAND(NOR(qC, qM), NOR(qY, qK)), D of ``irq_status[0]`` = INV(NOR(any, _029954_))
     - 3 NOR, 1 NAND, 1 inverter

Here qC to qK are the outputs of the four new flip-flops. The spares stage ties every input of a
spare cell to a tie-low cell, RESET_B included, so each flip-flop used must get its RESET_B from the
CLK domain's reset (the reset net of a nearby flip-flop of the same station, on a branch with fewer
than 8 loads so that its buffer stays within the fanout limit) as well as its D. Its
clock is already wired to a leaf of CLK's register tree through the group's clock buffer. The new
flip-flops are not on a scan chain, so the chains and their lengths stay as released.

With the event registered at the station the flag is set one cycle after the counter increments,
as in the RTL. A second register stage near the status register, which the specification allows,
costs four more flip-flops or one after the OR.

Verification
------------

``sh eco/run_flag_tests.sh`` builds the bench with Verilator on the patched RTL and runs every run
that design.json lists, ``+test=flag`` and the saturation bench. Given a netlist (a file ending in
.v) instead of an RTL folder, it runs the same bench on that netlist, which is how the netlist of
the change is checked. The saturation bench needs the RTL and is then left out, as the runner
prints. ``--unpatched`` runs the frozen RTL without the RTL patch, and ``FAULT=PATCH`` applies a
fault case on top of the patched RTL.

The flag run starves each station in turn with no other station printing, and checks the flag and
IRQ after the FIFOs have refilled, across a station disable and the next page start, memory BIST, a
write of 0 to the bit, IRQ_ENABLE, repeated reads and RST_N, and a register write in the first
cycle after reset.

The order of a clearing write and an underrun is checked against a starved station with clearing
writes at random phases. A write on the edge of the set must leave IRQ high, a low time of 18
cycles would show that the clear won, and every low time from 0 to 17 cycles must occur, so that
the sweep is seen to reach the edge of the set. The run also times each IRQ rise against the pixel
slot that caused it and accepts 1 or 2 cycles of event latency.

The saturation bench (underrun_saturation_tb.sv) runs the patched modulator alone until both
counters have saturated, and checks in every cycle that the station event equals the OR of the
per-beam event registers, which register the same misses.

.. list-table::
   :header-rows: 1

   * - Case
     - Must fail
   * - ``--unpatched``
     - ``flag`` (the flag never sets), ``underrun`` (its end check expects the flag), ``saturation``
       (no station event to build)
   * - ``FAULT=eco/fault_clear_wins.patch``
     - ``flag``, on the order check alone
   * - ``FAULT=eco/fault_saturated_event.patch``
     - ``saturation``

In the stalls of the flag run beam 1 underruns alone, since it prints one row further down the page
and reaches a new row pair first. Beam 0 underruns only together with beam 1, in the starved
station of the order check, and no port-level stimulus found makes it underrun alone (a page whose
rows rise along the line starves both beams at the line start). A beam 0 event wired to a wrong net
in the change's netlist therefore passes this bench, and equivalence of that netlist with the
synthesized patched RTL must cover the four beam 0 events.

On the frozen RTL with the patches, every run of design.json, the flag run and the saturation
bench pass, and each case of the table above fails as listed. On the released final netlist the
workload run passes and the flag run fails, as it must before the change. The bench builds in about
5 minutes on RTL and 9 minutes on the netlist, with two threads. On the change's netlist of run
eco-1 (7_eco.v), ``make eco-gatesim`` passes every run of design.json and the flag run (9 of 9,
built in 304 s, run in 350 s), and ``make eco-scan`` shifts all four chains as stitched.
