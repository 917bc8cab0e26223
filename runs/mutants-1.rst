mutants-1 and mutants-2: mutation score of the bench
====================================================

The first mutation run of the sign-off command missed both bars::

   fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent)
   fail control: 45 % (at least 70), 9 of 20 caught (0 others proved equivalent)

Most survivors sat in one station instance (M, Y or K) for a feature that the bench exercised on
one station only: the holdoff count, a FACET_DELAY below 8, the commit mark and the commit
application on station Y, a stray write into Y0 on station M. Others needed data the bench never
sent: row pairs with bit 10 set, the TILE_AFULL level while the parser is held, and a second
snapshot after an MBIST start.

The bench then drove beam detect with exact edge placement and holdoffs above 1,024 cycles on all
four stations, ran commits on Y as well as C, wrote the displacement words in a scrambled order,
read source rows above 2,048 and checked TILE_AFULL in every TILE_CLK cycle during BIST. Each new
check was seen to fail on a copy of the RTL with the survivor's change. The second run passed::

   all: 90 % (at least 85), 27 of 30 caught (3 others proved equivalent)
   control: 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Draw
     - mutants-1
     - mutants-2
   * - all
     - 23 of 30
     - 27 of 30
   * - control
     - 9 of 20
     - 15 of 20

Survivors of mutants-2, each with the reason no port-level test sees it yet:

- line_register, bit 3 of the line step's zero test stuck at 1 (station M): adds 2⁻⁴⁴ pixel to x
  per line step after a negative increment, which changes a pixel only when a position lies within
  a few such steps of a 1/32 boundary.
- facet_modulator, the delay counter's zero compare off by one (stations M and Y, two draws): the
  counter passes 1 and 0 in consecutive cycles and the state it feeds is only read in the line
  state, so the change looks equivalent; the command's proof ran out of time.
- cache_prefetch, the block compare stuck at 1, and cache_tags, an in-use bit inverted: both change
  only which strips are fetched ahead or kept, so the pixels stay exact. The peak workload is the
  only port-level check of such changes, and it has margin at BEAM_FIFO_DEPTH 80.
- handshake_sync, the completion stuck at 1: the CLK side answers within about 10 cycles, inside
  the TCK cycle that the mutant leaves, and the specification sets no lower bound on that time.

mutants-2 ran at BEAM_FIFO_DEPTH 80.

After the changes at freeze (interpolator and phase copies) the draw changed. Its survivors and
the checks added for them are in mutants-3.
