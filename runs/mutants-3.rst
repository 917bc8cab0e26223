mutants-3: survivors of the frozen RTL's draw
=============================================

On the RTL after the changes at freeze, ``signoff run signoff/soroti.toml --only
lock,design,bench,coverage,mutants`` passed both bars with eight survivors::

   all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

Five of them now meet a check in the chip testbench. Each check was seen to fail on a copy of the
RTL with its mutant and to pass on the real RTL:

.. list-table::
   :header-rows: 1

   * - Survivor
     - New check
     - Its failure on the mutant
   * - beam_launch, ``!pair_busy`` inverted in the next line's prefetch (station K)
     - stations C, M and K print three line pairs at half scale during the packets run, where a
       block spans 128 pixels, more than a beam FIFO holds; every strip that a block reads must
       be requested before the beam starts to send the block in front of it
     - ``K: line 2 pixel 0 reads row pair 52 block 0, requested at cycle 8495, not before cycle
       7620``
   * - cache_prefetch, the block compare stuck at 1 (station M)
     - the same check
     - ``M: line 0 pixel 128 reads row pair 30 block 1, requested at cycle 5797, not before cycle
       4915``
   * - cache_tags, bit 5 of the in-use mask inverted (station C)
     - after a page start from an idle station, no slot is named twice in the request port's
       first beat before all eight have been named, since a page start empties every slot and an
       empty slot is taken first
     - ``station 0 took slot 0 again while slots 00100000 stayed empty``
   * - handshake_sync, completion stuck at 1
     - RST_N falls during Update-IR of STATUS, and Capture-DR follows two TCK cycles later; the
       snapshot must read VALID = 0 while the CLK domain is in reset
     - ``STATUS captured two TCK cycles after RST_N fell: VALID 1, IRQ_STATUS 00``
   * - line_register, bit 3 of the line step's zero test stuck at 1 (station M)
     - station M's first line starts 2⁻⁴⁴ below a 1/32 column step and moves by exactly −1/32 a
       line, so a carry that the mutant adds shows in the pixels
     - ``M: line 5 pixel 18 code 2, expected 1 (source row 20 column 28, gray 63)``

The three others are equivalent, and no check at the ports can see them:

- facet_modulator, the delay counter's zero compare off by one (stations M and Y): the start
  count is at least 1, so the counter passes 1 and then 0 in consecutive cycles. The mutant
  changes pixel_index or phase only in the one DELAY cycle with the count at 0, and every reader
  of both is gated by the LINE state.
- cache_lookup, ``pixel_odd_row`` without its reset (station Y): it is loaded in every CLK cycle
  from a register that is reset, and the reset synchronizer holds the domain in reset for at
  least two edges. Its only path to an output needs a valid pixel, which is reset.

The run with the new checks passed::

   all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The bench still reports 0 underruns and 6 cycles from beam detect to the first pixel clock, line
and branch coverage stay at 100%, and the simulated time grew by 2.3%.

Weaknesses
----------

- The prefetch lead and the slot order follow the band cache's prefetch and allocation rules of
  the Soroti-RCU plan, not the interface specification, which leaves the request order free. A
  cache with another policy and the same throughput would fail them.
- The prefetch check tells a prefetch from a demand miss only while a block spans more pixels
  than a beam FIFO holds, that is below a depth of about 120 at half scale. At the largest
  accepted depth of 128 it would pass both prefetch mutants.
- The catch of the in-use mutant depends on slot 5 being named at station C's eighth request in
  the beam-detect run, so a change of that run's stimulus can lose it.
