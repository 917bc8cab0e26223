rtl-1: the sign-off's rtl check, run apart on the new layout's floorplan database
===================================================================================

The rtl check failed in two full sign-off runs of route-13's layout (route-13's second run and
signoff-16) and passed in a third (signoff-15) and run alone, on the same final netlist and RTL.
The failing runs' check folders held a second reading of the RTL, ``read_slang-optimised``, beside
the ``read_slang-written`` reading that the passing runs used alone. These runs look for the
conditions under which the check leaves its first reading. They read the floorplan database of
route-14 (commit 0a7a2e8: scan flip-flops swapped in, chains not yet stitched) through a build folder
of its own that holds it as ``6_final.odb`` beside the synthesized netlist
(``signoff run signoff/soroti.toml ... -D build=FOLDER``), while the flow's placement, global routing
and detailed routing ran beside them at four to twelve threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks and jobs
     - rtl
     - Readings in the check's folder
   * - 1
     - rtl alone, ``-j 2``
     - pass, 7 of 7, 505 s
     - read_verilog-written (fails on the assertions' syntax), read_slang-written
   * - 2
     - rtl alone, ``-j 1``
     - pass, 537 s
     - the same
   * - 3 to 5
     - three rtl runs side by side, ``-j 2`` each
     - pass in each, 510 to 523 s
     - the same
   * - 6
     - rtl, equiv, gatesim, mutants, crossings, structure and size together, ``-j 6``
     - pass, 923 s
     - the same
   * - 7
     - rtl, equiv, gatesim and mutants together, ``-j 1``, with the configuration's patience cut
       from 4 to 1 in an uncommitted copy
     - pass, 3,308 s
     - the same

Every run passed with the same note: 3 of 64,904 compare points (``u_core.snapshot[16]``,
``[22]`` and ``[23]``, the status snapshot's bits of IRQ_STATUS 0, 6 and 7) rest on 20,000 random
cycles. No run made the optimised reading, so neither the check's job count, nor other logic
checks beside it, nor a quarter of the configured time-outs leads the check there on this netlist.
The runs do not cover what only a full run has beside the check: the layout checks (DRC, LVS,
extraction, power and IR). The cause of the earlier failures is not found.

The synthesis already keeps the flip-flops' names as the check's help asks (``splitnets`` and
``rename -wire t:*DFF*`` before ``dfflibmap``, flow/lib/synth.tcl since the first flow commit): each
flip-flop is named after the net that it drives with Yosys's cell-type suffix, such as
``u_core.irq$_DFF_PN0_``. Where the RTL gives a register's output a second name in an enclosing
module, the net and so the flip-flop can take that name: the flip-flop that drives station C's
``pixel_beam`` (in the RTL, bit 0 of cache_lookup's ``pixel_line_mod16``) is
``u_core.u_station_c.pixel_beam$_DFF_PN0_``, a name of the failing runs' unpaired lists. Run alone,
the check pairs it.
