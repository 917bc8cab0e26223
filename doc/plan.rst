Soroti-RCU plan
===============

Soroti-RCU is the registration-correction image path of a 600 dpi tandem color laser printer. Four
identical stations (C, M, Y, K) resample their gray toner planes along displacement curves that
cancel skew, bow and magnification error, halftone the result against a 16x16 screen and drive two
laser beams each. Source strips are requested on the request port (south) and arrive, together with
configuration packets, on the tile port (west). Each station's pulse-width codes leave with their
own pixel clock, on the north edge for C and M and on the east edge for Y and K.

The chip is one flat IHP SG13G2 design at 115 MHz with twelve SRAMs and 88 pads.
It is implemented as the single level ``soroti``, with the top module ``soroti_chip`` (pads and
core) and the core module ``soroti_core``. The four stations face two different die edges, so a
hardened station would be needed in two orientations. The flat layout avoids that and keeps one
timing and one IR analysis. What is seen at the ports and in the registers is specified in the
Soroti-RCU interface specification.

Station
-------

All station logic runs on CLK. The two beams of a station share one pipeline and take turns at
stage 0. Beam 0 prints the even output lines and beam 1 the odd ones.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - 0
     - displacement engine
     - The beam whose turn it is steps its forward differences and sends a source position
       (sx, sy) in 1/32 pixel to the lookup, provided it has credit.
   * - 1
     - band cache lookup
     - Each bank compares the position with its eight tags and drives its address in the same
       cycle. A miss holds the pixel here and raises a request.
   * - 2
     - band SRAM read
     - Both banks read. The data is captured in flip-flops beside the macro pins.
   * - 3
     - interpolator
     - Two horizontal interpolations (top and bottom row) with fx.
   * - 4
     - interpolator
     - Vertical interpolation with fy and rounding to an 8-bit gray value.
   * - 3, 4
     - halftone
     - Screen SRAM read at (line mod 16, x mod 16), addressed from the stage 2 registers and
       captured beside the macro.
   * - 5
     - halftone
     - The gray value against the three thresholds gives the 2-bit code.
   * - 6
     - beam FIFO write
     - The code enters its beam's FIFO with the line-start bit and the commit mark.

A beam starts a pixel only while its credit counter is above zero. The counter is loaded with
BEAM_FIFO_DEPTH at a page start, falls when the beam starts a pixel and rises when the modulator
removes an entry. It therefore equals the depth less the occupancy and the codes in flight, and a
FIFO never overfills. A beam may lead the other by one column block at most while the other beam
can catch up (the one-block rule of the band cache protocol). The displacement engine starts a new
line pair only after both beams have finished their previous lines, so that a commit takes effect
at the same line pair for both beams.

Bank 0 holds even source rows and bank 1 odd rows. A word holds pixels x and x + 1 of one row, so
one read of each bank gives the 2x2 neighborhood. The bank address is the strip slot times 64 plus
the column. Each bank has eight tags (row pair, column block, valid, fill pending) and does its own
lookup, because for an odd top row the two rows come from adjacent row pairs. When no slot can be
allocated for a miss, the other beam's lookups go ahead. When a beam enters a column block, the
cache prefetches the strips of the next block at the present slope, and retries a prefetch that
found no free slot. When the rest of the line does not reach the next block, it fetches instead the
first block of the beam's next line: the row pairs from that line's start position to 64 pixels on
at the present y slope, at most three strips. Without that, all four stations missed on their next
line's first block together at back-to-back lines, and the peak workload underran. A slot that
waits for a fill, or that holds a strip of a pixel waiting in stage 1, is never a victim. Strips
that a beam reads in its block, and strips prefetched for its block, the next one or its next
line, are kept from other prefetches, and a demand miss takes one of them only when no other slot
is free. A station therefore never stops for want of a slot, whatever the curve (Band cache
protocol).

A strip fill carries 65 pixels of both rows of a row pair, one pixel of each row per word. Both
banks therefore take one write per fill word, which is at most one per CLK cycle, and fill writes
go ahead of lookups. A fill that matches no waiting tag is dropped and counted.

The facet modulator synchronizes BD_x in two flip-flops and detects its rising edge. A facet
counter selects one of eight start delays. A line starts in the low half of the CLK/18 divider, so
that pixel 0 is driven 9 CLK cycles ahead of the first rising edge of PIX_CLK_x. The path from the
synchronizer input to the PIX_CLK_x output register has at most five register stages. Edge timing,
the FIFO read rules and underrun counting are given in the Soroti-RCU interface specification,
Laser ports.

After an underrun each FIFO is read up to the entry that is due at the modulator's next pixel slot.
Missed lines are counted apart from missed pixels, in a due count of line starts, because a count of
pixel slots would discard entries at the modulator's line length while the FIFO can hold lines of
another length. That is the case when a commit changes LINE_LAST during an underrun, because the
engine then applies it some lines before the modulator. The skip count of missed pixels covers the
current line only.

Enabling a station starts a page. The station waits until none of its fills is outstanding, then
clears its tags, beam FIFOs and facet counter, resets its due and skip counts, loads its staged
registers and starts the first line pair. The first beam-detect edge of a page is accepted only with both FIFOs full, so
every page begins with the full FIFO cover. A commit is taken by the displacement engine at the
start of a line pair, and the first entry of each beam's line at that point carries the commit mark.
The modulator applies the new line length, facet count, holdoff and delays at the beam-detect edge
for the marked entry, so the engine and the modulator change at the same line.

Band cache protocol
-------------------

The band cache's fill and replacement rules were model-checked with two Murphi models before and
after its RTL was written (``make model``, outside CI). The rules below are those of the RTL, and
the pipeline model follows them cycle by cycle with both levels of protection under Allocation.

Tags and fills. One tag array of eight slots with two comparator sets serves both banks, because a
fill writes the same slot in both. A slot holds a row pair, a column block, valid and pending, and
for each beam an in-use bit and a kept bit. Valid and pending are never set together. A fill is
matched once, on its header at the station entry. It is accepted when its slot is pending with
the same row pair and column block, and the last data word sets valid. The miss queue holds slot
numbers and a deadline ticket (Request order), and the request port reads the strip's fields
from the tag, which stays pending until its fill.

Launch and lookup. The beams take fixed turns. In each cycle one beam may launch while the other
beam's stage-1 entry is looked up. A beam launches only with an empty stage-1 entry, credit, an
active line and the one-block rule met. The engine steps at launch, so a position travels with its
entry. A hit frees the entry and reads both banks. A miss keeps the entry and looks it up again
two cycles later, so a miss holds only its own beam. A fill data word that writes the banks cancels
that cycle's lookup (no compare, read, update of in-use or kept bits, or demand allocation). A
prefetch may still take a slot in that cycle.

One-block rule. A beam is held while the block of its next pixel lies 2 to 63 blocks to the right
of the other beam's block (modulo 128) and the other beam has an active line and credit. The other
beam's block is that of its entry waiting in stage 1, else that of its next pixel. The rule keeps
the strips that the two beams need within neighboring blocks. A partner without credit moves only
when the modulator removes an entry, and the modulator starts a page only once both FIFOs are full.
Where the two lines of a pair lie two blocks apart (for example with IX0 at 130 columns), a hold
against such a partner would stop the station before its first line, so the leading beam goes on
until its own FIFO is full. With both stage-1 entries empty the two beams are never held together,
because each would have to lie two blocks to the right of the other, and a waiting entry leaves on
its fill, which needs no launch. In printing the credit condition releases beams too. The modulator
takes one code of each beam at a time, so two beams with full FIFOs have launched the same number of
pixels of the line pair, and the trailing beam then has credit only in the cycle after each removal.
Where the two lines of a pair lie two blocks or more apart at the same pixel, the leading beam is
released whenever the trailing beam has no credit, and only the credits keep the beams together.
With X0 0, DX0 1, IX0 0, IDX0 1/32 and LINE_LAST 8191, for example, beam 1 runs i/32 columns ahead
of beam 0 at pixel i, two blocks from pixel 4,096 on, and is released there.

Allocation. At most one slot is allocated a cycle, a demand miss before a prefetch. Slots are
protected at two levels.

- Held slots are never a victim. A slot is held while it waits for a fill, while the lookup of that
  cycle finds its strip, and while an in-use bit marks it. The in-use bits of a beam mark the strips
  of its pixel in stage 1: each lookup of the pixel sets them on both of its strips that are valid
  or pending, and an allocation on the strip that it takes. The first lookup of the beam's next
  pixel replaces them.
- Kept slots are left to the demand miss. A beam's kept bit is set on every strip that its lookups
  find and, for both beams, on every strip allocated. When a beam enters a block, it drops the kept
  bits of strips that lie neither in that block nor in the next. Its first lookup in a line also
  drops those of strips not allocated during its previous line, so that the prefetched first block
  of the line stays while strips of earlier lines that share its block numbers go.

A prefetch takes only a slot that is neither held nor kept. A demand miss takes such a slot when
there is one, and otherwise a kept one. Among the free slots the lowest-numbered empty one is taken
first, then a strip behind the trailing beam, then any other from a rotating pointer, and kept
slots are taken from the same pointer. An empty slot is never held or kept, so the first eight
allocations after a page start take slots 0 to 7 in order.

No pixel can lose its strips once it has looked them up. A pixel needs two strips at most. Each
lookup that runs marks those that are present, and allocates one that is missing when a victim
exists, and from then on both stay held until the pixel leaves, whatever the other beam or the
prefetch allocates. The two strips of one pixel therefore cannot evict each other, nor can the two
beams evict each other's, and the pixel leaves once its fills have landed. The in-use bits hold at
most four slots. Every other slot is free, kept or pending, and a pending slot becomes valid within
the store's promise, so a demand miss always finds a victim in the end. A station therefore keeps
requesting whatever the curve, and a block that needs more strips than the slots hold costs second
fills and underruns but never stops the station.

Prefetch. A beam's first lookup in a block arms a prefetch of up to three strips: the row pairs
that the next block spans at the present slope, or the first block of the beam's next line where
the line ends first. The launch predicts the next block's rows from 64 to 128 pixels on. A line's
first pixel can lie anywhere in its block, so the next block begins sooner, and the prefetch that
this pixel arms reaches from its own row pair to the far end of the predicted range, up to four
strips. Every prefetch asks for its strips in the order in which the beam reaches them: it starts at
the near end of its range (the row pair where the beam enters the block, or at a line's first pixel
the pixel's own row pair on the side of the range) and steps one row pair at a time towards the far
end, upward where the rows rise and downward where they fall. The prefetch has its own comparators,
takes a slot only in a cycle in which the demand lookup allocates nothing, and is retried until it
succeeds or is replaced.

Request order. The request port counts time in steps of 32 CLK cycles on a nine-bit ticket that
wraps after 142 us. A beam's pixel in stage 1 is due at the modulator after the codes that the beam
has launched before it, one every 18 cycles, and the launch counts those as BEAM_FIFO_DEPTH less
the beam's credit (b). A demand miss is therefore due 18b cycles on. A prefetch is due at the first
pixel that it serves, ``lead`` pixels after the pixel that arms it: 64 less that pixel's column in
its block for the next block (the distance at dx 1), or for the first block of the next line the
pixels left in the line plus one, at most 64. Its deadline is taken at the arm, from b and the
lead, and its first two strips carry it; each later strip is due 16 steps (28 pixels) after the
one before, since the strips lie a row pair apart from the near end and, at the steepest specified
skew of 1/32 row a pixel, each strip after the second is first needed 32 pixels or more after the
one before. Both estimates take the next line to start as
soon as the line before ends; a later beam detect only makes the strips due later. Each miss queue
keeps with each entry the earliest deadline of that entry and of every entry queued after it, so
its head shows the queue's earliest deadline: a station's requests go in the order in which it
queued them, and one that is due soon brings forward those ahead of it. The port registers the
four heads' tickets and then which heads are due earliest, comparing tickets by their difference,
and serves those round robin after the station served last; when the registered choice names no
station that still waits, it serves round robin among all that wait. A difference orders two
tickets right while they lie within 256 steps (71 us) of each other. A deadline lies at most
18 x (128 + 64) cycles and two later strips' 32 steps, 140 steps, ahead, so a head due more than
116 steps (32 us) ago can be taken
for one due late; it then goes once the others are served or once its ticket has moved one more
half wrap, and no station waits for ever. The port keeps at most three requests
outstanding, from the load of a request to the fill bus's header of its fill, so a strip that is
due soon finds at most three strips at the store that were sent before it was queued (Beam FIFO
cover). The store sends queued strips back to back, and with two more queued behind the strip
whose header has arrived it stays busy while the port sends the next. The fill protocol model lets
the port send the head request of any station that has one while the store holds fewer than two,
which covers this order.

Page start and BIST. The parser never waits for a station. A page start runs once no tag of the
station is pending, and clears its tags, in-use and kept bits, prefetches, miss queue, FIFOs and
credits. A disable never clears the miss queue. A BIST start request holds the parser at the next
packet boundary, and the decision is taken four cycles later, after any write already on its way
has landed. The tags are cleared at the end of the run. No lookup can run during BIST, because every
station is disabled and no enable can arrive.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Checks
   * - lookup pipeline, cycle by cycle
     - one station, 4 slots, 2 row pairs, 3 blocks a line
     - 1,141,928
     - data, ownership (no slot in use by a looked-up pixel is a victim, and its strips stay kept,
       so no prefetch takes them), order, both stage-1 entries can always leave
   * - messages
     - 2 stations of 2 slots, 3 strips, 2 pages
     - 4,507,680
     - ownership, one request per pending slot, nothing moves during BIST, every fill and page
       start completes, unexpected messages are errors

The pipeline model runs the tight case of 2K slots with K = 2, in which the in-use bits of the
two beams can hold every slot. It has the per-pixel in-use bits, the kept bits of each beam with
their drop on a block entry, the victim order, the prefetch of the next block or of the first
block of the next line, the one-block rule and the fill words that cancel lookups. Each beam's
credit is a bit that falls only at its own launch and rises at any time, so the one-block rule
holds a beam as the RTL does. The model takes about 65 s on four threads. To stay under five
minutes every pixel reads the same two source rows, so it needs both strips of its block and
never a single strip, and no row changes within a block. A prefetch fetches the two strips of a
block, every line runs from block 0 to block 2, fills land in any order, and the victim pointer
and the delays are free. With beam 1 reading one row pair or two, chosen per line, the model took
6.7 million states and 6.6 minutes.

Because every line ends in block 2, whose entry has already dropped the kept bits of blocks 0 and
1, the drop at a line's first lookup of strips not allocated during the previous line would remove
nothing more in the model, which therefore leaves it out. That drop acts only where a line ends
within one block of the next line's start. It affects which slot a prefetch may take, never
whether a pixel keeps its strips, and it is argued under Allocation but not model-checked.

The pipeline model leaves out enable, disable, later page starts and BIST, which the message model
covers. The message model leaves out lookup timing and victim protection (any slot that is not
pending may be taken, which includes every choice that the two levels allow), the 65 data words,
register packets other than ENABLE, screen loading and the resets. Neither model bounds waiting
time, which the peak workload of the testbench measures.

Both models pass with no error. Each fails on a copy with one rule broken, and the check that
fails shows what the rule protects.

.. list-table::
   :header-rows: 1

   * - Model
     - Rule broken
     - Check that fails
     - Rules in the trace
   * - lookup pipeline
     - a pending slot can be a victim
     - pending slot chosen as a victim
     - 13
   * - lookup pipeline
     - a slot with an in-use bit can be a victim
     - slot in use by a pixel in stage 1 chosen as a victim
     - 18
   * - lookup pipeline
     - the first lookup of the next pixel does not replace the in-use bits
     - in-use bits of a beam lie in one block
     - 9
   * - lookup pipeline
     - a lookup runs during a fill write
     - bank read during a fill write
     - 9
   * - lookup pipeline
     - a launch with the entry still waiting
     - no pixel lost or repeated
     - 4
   * - lookup pipeline
     - a prefetch may take a kept slot
     - prefetch evicts a strip of a looked-up pixel
     - 12
   * - lookup pipeline
     - lookups set no kept bits
     - strips of a looked-up pixel are kept for its beam
     - 35
   * - lookup pipeline
     - three slots
     - stage 1 drains
     - 22
   * - lookup pipeline
     - a demand miss never takes a kept slot
     - stage 1 drains
     - 21
   * - messages
     - a page start that does not wait
     - page start with a request queued
     - 13
   * - messages
     - a parser not held by BIST
     - no station enabled and no fill outstanding while BIST runs
     - 8
   * - messages
     - a disable that flushes the miss queue
     - one request per pending slot
     - 8

In the trace of a demand miss that never takes a kept slot, both beams wait in block 1 for the
strip of row pair 1. The other three slots hold the two strips of block 2 and a strip of the next
line's first block, all prefetched and kept by both beams. Neither beam can enter another block to
drop them, so no slot is ever free. This is why a demand miss takes a kept slot when no free slot
is left. Giving up the in-use bits one cycle after the first lookup of the next pixel, instead of
in that cycle, still passes, so the release in the same cycle saves a lookup but is not needed for
progress.

Probe assertions found three cases that the plan's wording did not answer. None corrupts data or
deadlocks. The kept bits answer F1 and F3, and F2 stands open:

- F1: a strip that a waiting pixel needs was allocated by the other beam, which has moved on to the
  next block, and fill writes cancel every lookup of the waiting pixel while the other beam's
  prefetch allocates. The strip stays kept for the waiting beam until it leaves the strip's block,
  so the prefetch takes another slot.
- F2: after a line pair starts, the one-block rule compares against the partner's last pixel of
  the previous line while that pixel waits in stage 1, so for lines under 66 blocks it does not
  hold the beam.
- F3: a prefetched strip of a line's first block lies behind the other beam before the beam's first
  lookup in the line. It was allocated during the beam's previous line, so it stays kept through
  that lookup.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Testbench case
   * - C1 BIST with valid tags
     - ``+test=bist`` (print, disable, BIST, reload the screen, print again)
   * - C3 pending slot as victim
     - ``+test=cache`` (slow sender, lines ending inside a block)
   * - C4 page start without waiting, C14 no tag clear at page start
     - ``+test=config`` (two pages back to back, pixel-exact)
   * - C5 BIST start with a fill outstanding
     - ``+test=bist`` (start while printing is refused)
   * - C8 too few slots, C13 in-use bits never cleared
     - ``+test=underrun`` (odd starting rows), ``+test=workload`` (many blocks) and ``+test=steep``
       (a block that needs more strips than the slots hold)
   * - C12 fill write during a lookup
     - ``+test=workload`` (fills stream in during lookups, pixel-exact)
   * - A disable that flushes the miss queue
     - ``+test=disable_requests`` (disable and enable again with requests still queued)
   * - Two beams that miss on one strip
     - ``+test=shared_miss`` (each strip requested exactly once)
   * - C2, C6, C7, C9, C10, C11
     - no failing case is recorded for these numbers, so no directed case can be written for them
   * - F1, F2, F3
     - ``f1_kept_strip``, ``f2_short_line`` and ``next_line_prefetch`` in
       tests/unit/station_front_tb.sv, because none is visible at the chip's ports (a second
       request of a strip looks like an ordinary refetch, and a launch is internal).
       ``f1_kept_strip`` has the prefetch allocate while a waiting pixel's strip lies behind the
       other beam, and requires that it takes no such strip. ``f2_short_line`` asserts F2 as it
       stands. ``next_line_prefetch`` requires every strip of a line's first block to be held when
       the line launches, with the beams one and two source rows apart.


Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Work
   * - station registers
     - ``station_regs``
     - CLK
     - Staged registers, CTRL, COMMIT, SCREEN_LOADED, page start sequencing
   * - station front end
     - ``station_front``, ``displacement_engine``, ``band_cache``
     - CLK
     - Beam turns and credits, forward differences, tags, lookup, fill writes, miss queue,
       prefetch
   * - interpolator
     - ``interpolator``
     - CLK
     - Bilinear interpolation with 5-bit fractions
   * - halftone
     - ``halftone``
     - CLK
     - Screen SRAM and threshold compare
   * - beam FIFOs
     - ``beam_fifo``
     - CLK
     - Two per station, BEAM_FIFO_DEPTH entries of code, line-start bit and commit mark, in
       flip-flops
   * - facet modulator
     - ``facet_modulator``
     - CLK
     - Beam detect, facet delays, pixel clock, underrun counters
   * - tile port
     - ``tile_port``, ``async_fifo``
     - TILE_CLK, CLK
     - Input registers, a 32-word FIFO with Gray pointers, TILE_AFULL from the write side
   * - packet parser
     - ``packet_parser``
     - CLK
     - Strip fills to the fill bus, register and screen writes to the stations and global
       registers, stop at a packet boundary while memory BIST runs
   * - fill bus
     - ``fill_bus``
     - CLK
     - Registered broadcast of fill words, one more register at each station's entry
   * - request port
     - ``request_port``
     - CLK
     - The four miss queues' first requests by their deadlines, round robin among equal ones, at
       most three requests outstanding, three beats a request, REQ_CLK divider
   * - global registers
     - ``global_regs``
     - CLK
     - IRQ_ENABLE, IRQ_STATUS and the IRQ register
   * - memory BIST
     - ``mbist``
     - CLK
     - March C- at speed, eight band SRAMs in parallel, then four screen SRAMs
   * - JTAG TAP
     - ``jtag_tap``
     - TCK
     - TAP controller and instruction register after IEEE 1149.1 (no boundary-scan register), with
       handshake synchronizers to and from CLK

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Wrapper
     - Count
     - Size (um)
     - Clock to output, slow corner
     - Use
   * - RM_IHPSG13_1P_512x16_c2_bm_bist
     - ``sram_512x16``
     - 8
     - 236.80 x 191.34
     - 6.25 ns
     - Band banks 0 and 1 of each station (``u_bank0``, ``u_bank1``)
   * - RM_IHPSG13_1P_256x32_c2_bm_bist
     - ``sram_256x32``
     - 4
     - 416.64 x 118.78
     - 5.13 ns
     - Halftone screen of each station (``u_screen``), three thresholds in bits 23:0

Each wrapper holds one macro as ``u_macro``, ties A_DLY high and brings the BIST port out to the
BIST controller. Read data is captured by flip-flops beside the macro pins with no logic between,
and BIST reads return through the same flip-flops. Macros are found in the netlist by master and by
their station instance (``u_station_c``, ``u_station_m``, ``u_station_y``, ``u_station_k``).
Clock gates (``clock_gate``, sg13g2_slgcp_1 with its test enable on SCAN_EN), synchronizers
(``synchronizer``, two flip-flops), reset synchronizers (``reset_synchronizer``) and the clock mux
(``clock_mux``) are wrappers of one function each.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Use
   * - CLK
     - pad, south
     - 8.695 ns (115 MHz)
     - Everything but the tile port's write side and the TAP
   * - TILE_CLK
     - pad, west
     - 10 ns
     - Tile input registers, FIFO write side, TILE_AFULL
   * - TCK
     - pad, north
     - 100 ns
     - TAP
   * - REQ_CLK
     - CLK/2, generated on its output port
     - 17.39 ns
     - Request port budgets
   * - PIX_CLK_C, _M, _Y, _K
     - CLK/18, generated on their output ports
     - 156.51 ns
     - Laser port budgets

CLK, TILE_CLK and TCK are asynchronous to one another. Every crossing between them goes through
the synchronizer wrapper, the Gray-coded tile FIFO or a handshake. SDC clock names equal their
source ports. The divided clocks leave the chip beside their data and clock nothing inside it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Pin
     - Domains
     - Release
   * - chip reset
     - RST_N, low
     - CLK and TILE_CLK
     - Asynchronous assertion, synchronous release through one reset synchronizer per domain. The
       board resets the tile sender and the tile store with the same pin.
   * - TAP reset
     - TRST_N, low
     - TCK
     - Asynchronous. Stations, ports and BIST keep running.

The two domains of RST_N leave reset at different times, so the tile port holds TILE_AFULL at 1
until both synchronizers have released. The effect of each reset at the ports is given in the
Soroti-RCU interface specification, Clocks and resets.

The TAP reaches the CLK domain through one four-phase handshake (``handshake_sync``). At each update
that asks for a snapshot, the TAP raises a request level with the MBIST start bit beside it. CLK
takes the request through a synchronizer and the start bit without one, on the synchronized
request's rising edge, loads the snapshot and raises an acknowledge, which returns through a
synchronizer of its own. The snapshot also crosses without a synchronizer. It has no reset, CLK
loads it on the edge that raises the acknowledge and holds it until the next request, and the TAP
reads it only through an AND with a valid flag. The synchronized acknowledge sets that flag, and
the TAP's own synchronizer of the CLK domain's ready level clears it once it shows the reset. RST_N
therefore leaves a valid snapshot as it is until the TAP sees the reset.

A request that is still raised when the CLK domain leaves reset was launched before or during the
reset, so it gets a snapshot and never a start. CLK tells it from a fresh request by having seen no
low level of the request since the release. The request synchronizer shows its reset value 0, not
a sample, on the first two CLK edges after release, so a low level counts only from the third edge.
With the TAP refusing starts once its own synchronizer shows the reset, no start that the TAP
launches before RST_N rises can run after it. A start that waits behind an earlier request is
launched later, and after a RST_N pulse shorter than two TCK cycles it can be launched after the
release and run. Such a pulse can also leave raised a request whose acknowledge the TAP caught just
before the reset. CLK then loads the snapshot again, up to three CLK cycles after the TCK edge that
sets the valid flag, so the capture at that edge is still masked and the next comes 100 ns later.

A start that the TAP refuses never reaches the CLK domain, so it sets a refusal flag in the TAP,
which the MBIST read ORs with the snapshot's REFUSED. The flag survives the release, so that a host
reading after the reset still sees the refusal, and is cleared by the next start that the TAP
launches, or by TRST_N.

TRST_N clears the request asynchronously and can do so just as CLK takes the start bit, two to three
CLK cycles after the request rose. The start bit therefore has no reset and is loaded only when a
request is launched, so CLK always takes a settled bit, and the TRST_N edge can catch only the
request's synchronizer, which resolves either way. CLK takes the bit within four CLK cycles of the
request's rise or not at all, while the next launch must wait at least two TCK cycles after TRST_N
rises for the CLK domain's ready level to cross again. The first synchronizer stage takes the request
at the first CLK edge after its rise. The rise and the clear reach that stage over the same wire, so
TRST_N falling 12 ns after the launching TCK edge leaves 3.3 ns beyond the CLK period for the
stage's setup and hold time and for the amount by which the TCK input path is slower than that of
TRST_N. A zero-delay simulation cannot show the metastable sample, so the testbench checks only
the outcome, with TRST_N falling 12 and 16 ns after the launching edge.

.. list-table::
   :header-rows: 1

   * - Mode
     - TEST_MODE
     - SCAN_EN
     - Clocks timed
   * - func
     - 0
     - 0
     - CLK, TILE_CLK, TCK, REQ_CLK, PIX_CLK_x
   * - scan
     - 1
     - timed input against CLK
     - CLK at 40 ns (shift and capture at 25 MHz), TCK
   * - bist
     - 0
     - 0
     - CLK, TILE_CLK, TCK, REQ_CLK, PIX_CLK_x, with memory BIST running

Pads
----

Each side has 22 slots. North and south are counted from the west end, east and west from the
north end. The core supply pair sits in slots 11 and 12 on north, south and west, with ten pads on
either side, and east carries three pairs.

.. list-table::
   :header-rows: 1

   * - Slot
     - North
     - East
     - South
     - West
   * - 1
     - TRST_N
     - IOVDD
     - IOVDD
     - TILE_AFULL
   * - 2
     - TCK
     - IOVSS
     - IOVSS
     - TILE_DATA[15]
   * - 3
     - IOVDD
     - VDD
     - IOVDD
     - TILE_DATA[14]
   * - 4
     - IOVSS
     - VSS
     - IOVSS
     - IOVSS
   * - 5
     - IOVDD
     - BD_Y
     - TEST_MODE
     - TILE_DATA[13]
   * - 6
     - TMS
     - PIX_DATA_Y[3]
     - SCAN_EN
     - TILE_DATA[12]
   * - 7
     - TDI
     - PIX_DATA_Y[2]
     - IRQ
     - TILE_DATA[11]
   * - 8
     - TDO
     - PIX_CLK_Y
     - RST_N
     - TILE_DATA[10]
   * - 9
     - BD_C
     - PIX_DATA_Y[1]
     - REQ_READY
     - TILE_DATA[9]
   * - 10
     - PIX_DATA_C[3]
     - PIX_DATA_Y[0]
     - CLK
     - TILE_DATA[8]
   * - 11
     - VDD
     - VDD
     - VDD
     - VDD
   * - 12
     - VSS
     - VSS
     - VSS
     - VSS
   * - 13
     - PIX_DATA_C[2]
     - BD_K
     - REQ_CLK
     - TILE_CLK
   * - 14
     - PIX_CLK_C
     - PIX_DATA_K[3]
     - REQ_DATA[0]
     - TILE_VALID
   * - 15
     - PIX_DATA_C[1]
     - PIX_DATA_K[2]
     - REQ_DATA[1]
     - TILE_DATA[7]
   * - 16
     - PIX_DATA_C[0]
     - PIX_CLK_K
     - REQ_DATA[2]
     - TILE_DATA[6]
   * - 17
     - BD_M
     - PIX_DATA_K[1]
     - REQ_DATA[3]
     - TILE_DATA[5]
   * - 18
     - PIX_DATA_M[3]
     - PIX_DATA_K[0]
     - REQ_DATA[4]
     - TILE_DATA[4]
   * - 19
     - PIX_DATA_M[2]
     - VDD
     - REQ_DATA[5]
     - TILE_DATA[3]
   * - 20
     - PIX_CLK_M
     - VSS
     - REQ_DATA[6]
     - TILE_DATA[2]
   * - 21
     - PIX_DATA_M[1]
     - IOVSS
     - REQ_DATA[7]
     - TILE_DATA[1]
   * - 22
     - PIX_DATA_M[0]
     - IOVDD
     - REQ_VALID
     - TILE_DATA[0]

The sides hold 64 signal pads (31 inputs, 33 outputs), 6 VDD, 6 VSS, 6 IOVDD and 6 IOVSS.

.. list-table::
   :header-rows: 1

   * - Pad
     - Cell
     - Instance name in ``soroti_chip``
   * - input
     - sg13g2_IOPadIn
     - ``pad_<PORT>``, brackets written as ``_N`` (``pad_TILE_DATA_15``)
   * - output
     - sg13g2_IOPadOut16mA
     - ``pad_<PORT>``
   * - core supply
     - sg13g2_IOPadVdd, sg13g2_IOPadVss
     - ``pad_vdd_<side><slot>``, ``pad_vss_<side><slot>`` (``pad_vdd_e3``)
   * - I/O supply
     - sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss
     - ``pad_iovdd_<side><slot>``, ``pad_iovss_<side><slot>`` (``pad_iovss_w1``)
   * - corner, filler, bond pad
     - sg13g2_Corner, sg13g2_Filler*, bondpad_70x70
     -

Side letters are n, e, s and w. Every output drives a 5 pF board load, which is above the 2.1 pF
limit of sg13g2_IOPadOut16mA at the slow corner (the 30 mA pad allows 2.6 pF), so the outside pin
of every output pad is listed in the sign-off configuration as a board load beyond the pad's own
limit. In TEST_MODE, ``soroti_chip`` drives PIX_DATA_x[0] from the scan outputs of the core.

Floorplan
---------

::

                     north pads:  IO  JTAG  C  VDD VSS  C  M  IO
       +---------------------------------------------------------------+
       | keep-out   | TAP |  station C             station M           |
       | 300 x 300  |     |  bank0 lookup bank1     bank0 lookup bank1 |
       |------------+     |  screen, halftone, modulator at its pads   |
  west |                                              +----------------| east
  IO   |  tile                                        |  station Y     | IO, VDD VSS
  tile |  port     ===== fill bus, cell channels ===> |                | Y
  VDD  |  parser                                      |----------------| VDD VSS
  VSS  |                                              |  station K     | K
  tile |           BIST   registers                   |                | VDD VSS
       |                  request port                |                | IO
       +---------------------------------------------------------------+
          south pads:  IO  TEST_MODE .. CLK  VDD VSS  REQ_CLK REQ_DATA REQ_VALID

The 300 x 300 um area in the core's northwest corner is kept for the fab's process monitor. It
carries a placement blockage and routing blockages on Metal1 to Metal5, and only TopMetal1 and
TopMetal2 cross it. At the planned die size north and west slots 3 to 5 face it. North puts its
three IO supply pads there and west its IOVSS pad. TILE_DATA[14] and TILE_DATA[13], and the pads in
slots 1 and 2 beside the corners, escape through the channel between the pad ring and the core.

Stations C and M lie along the north edge east of the keep-out, with the TAP between the keep-out
and station C. Stations Y and K lie along the east edge. The two banks of a station face each
other across the channel that holds its tag lookup, so the one-cycle lookup reaches both address
buses over a short distance. The screen SRAM faces the halftone logic, and the modulator's output
flip-flops sit at the station's pads. SRAMs are placed in R0 or MX, with their signal pins on
Metal2 along one long edge, and carry 40 um halos.

The tile port sits at the west center, beside TILE_CLK. The fill bus runs from there through
standard-cell channels to the four stations and never over a macro, because macros block Metal1 to
Metal4 and Metal5 carries both the grid straps and the lookup wires. The request port and the CLK
input sit at the south center. Signals are routed on Metal1 to Metal5 only.

Power grid
----------

The grid is fed by six VDD and six VSS pads, one pair centered on each of north, south and west and
three pairs on east. A core ring on TopMetal1 and TopMetal2 in the channel inside the pad ring joins
them. Standard cells take their supply from Metal1 rails, which are strapped on Metal5 (horizontal).
The Metal5 straps also cross the vertical Metal4 supply pins of every SRAM and connect to them.
TopMetal1 (vertical) and TopMetal2 (horizontal) form the mesh
above. The Metal1 rails and Metal5 straps stop at the keep-out. Strap widths and pitches are set
from the static IR analysis against the budget below.

Decap cells make up at least 8% of standard-cell area in every 200 um window of placed logic and
are inserted before detailed routing. Spare groups (flip-flops, NAND, NOR, inverters, a mux and a
buffer, with inputs tied) make up at least 2% of instances. Every flip-flop must lie within 150 um
of a group, which a square grid of groups meets with a pitch of at most 150 um x 1.414 = 212 um.
The grid is planned for 120 um (a pitch of at most 170 um), because a group's cells spread when
they are legalized and repair at global routing moves flip-flops by up to 20 um (route-5). A
group sits on the flip-flop nearest its grid point, so none falls in the keep-out or on a memory,
and a flip-flop still further than 120 um from every group gets a group of its own. The size of
a group follows from the instance count at placement.

Rows beside the memories and in dense logic can be too full for 8% of decap (a row more than about
92% occupied has no room for it). The spares stage therefore counts decap in 200 um windows after
filling the gaps, and where a window stays under 8.5% it inserts decap cells into its rows in
proportion to their cell area, shifting the logic along its own row and never across rows.
Repair at global routing and route repair add and move cells after that. Decap cells are held in
place while those cells are legalized, since legalization otherwise pushed them out of the crowded
rows beside the memories (6 windows under 8% in route-6, none with decap held). Both stages then put
decap cells into the free sites of any window that has fallen under 8.5%, up to 9%.

Each spare group has its own clock buffer (sg13g2_buf_4) for every eight spare flip-flops. It taps
the nearest leaf net of CLK's register tree that has a load to spare, through a buffer beside the
leaf and a repeater every 250 um where the leaf is further than 40 um away. Spare flip-flops hung
directly on leaf nets had clock slews of up to 366 ps, over twice the limit. Spare flip-flops have
no timing paths, so the clock report counts them apart.

Clocking
--------

CLK, TILE_CLK and TCK each have one tree, built after placement. CLK enters at its south pad and
drives two H-trees from the core's center. One serves the ungated flip-flops. The other serves the
twelve memories and the 372 clock gates, which the tree builder takes as macro sinks, and below
each gate the builder adds a branch of its own, sized by the gate's fanout. TILE_CLK passes the
test clock mux at the tile port (``u_core.u_tile_clock_mux``), the only clock mux, whose test
input is a leaf of CLK's memory tree. TCK feeds the TAP from its north pad. Spare flip-flops are
left out of every figure below.

The figures are from the clock report (``make clock-report``, with SPEF naming sign-off's
parasitics folder) on route-6's final database and sign-off's extraction of it (signoff-7p), at
the slow corner unless the fast one is named.

Insertion delay
~~~~~~~~~~~~~~~

.. list-table:: Mean insertion delay by stage (ns), route-6
   :header-rows: 1

   * - Stage
     - CLK, ungated flip-flops
     - CLK, flip-flops behind gates
     - CLK, memories
     - TILE_CLK
     - TCK
   * - Port to pad output, with the board's driver
     - 0.685
     - 0.685
     - 0.685
     - 0.492
     - 0.532
   * - Clock mux
     -
     -
     -
     - 0.270
     -
   * - Tree (buffer levels)
     - 3.130 (19 to 20)
     - 2.451 (14 to 15)
     - 2.657 (15)
     - 0.676 (4)
     - 0.915 (4 to 6)
   * - Clock gate
     -
     - 0.190
     -
     -
     -
   * - Branch below the gate (buffer levels)
     -
     - 0.450 (0 to 5)
     -
     -
     -
   * - Arrival at the clock pins
     - 3.816
     - 3.777
     - 3.343
     - 1.440
     - 1.448
   * - Arrival at the fast corner
     - 1.573
     - 1.550
     - 1.385
     - 0.578
     - 0.596

Of the 0.685 ns at the CLK pad, 0.297 ns is the board's driver that the constraints put on every
input, and 0.388 ns is the pad cell, which drives a wire of about 1.5 mm to the roots at the
core's center. The first tree buffer takes 0.45 ns with that wire, and every further level adds
0.13 to 0.17 ns. The CLK trees are deep because they span the whole core with clusters of at most
eight sinks, the kit's fanout limit, and a buffer at least every 150 um. The register tree's 1,044
clusters need eight H-tree levels. Its four upper levels run 250 to 800 um each and take 12
buffers between them, and the root delay of the clock stage, two root buffers and the leaf buffers
make up the rest of its 19 to 20 levels. TILE_CLK and TCK serve 564 and 220 flip-flops near their
pads in four to six levels.

Spread
~~~~~~

.. list-table:: Arrival at the clock pins (ns), route-6
   :header-rows: 1

   * - Sinks
     - Count
     - Min
     - 10%
     - Median
     - 90%
     - Max
     - Spread
   * - CLK, ungated flip-flops
     - 6,237
     - 3.600
     - 3.734
     - 3.820
     - 3.907
     - 4.026
     - 0.426
   * - CLK, flip-flops behind gates
     - 11,984
     - 3.133
     - 3.505
     - 3.832
     - 3.954
     - 4.091
     - 0.958
   * - CLK, memories
     - 12
     - 3.160
     - 3.161
     - 3.410
     - 3.459
     - 3.464
     - 0.304
   * - TILE_CLK
     - 564
     - 1.421
     - 1.430
     - 1.440
     - 1.448
     - 1.451
     - 0.030
   * - TCK
     - 220
     - 1.295
     - 1.434
     - 1.449
     - 1.461
     - 1.496
     - 0.202

On the global routes the report gives CLK's flip-flops 3.204 to 4.203 ns, and sign-off's
extraction gives 3.133 to 4.091 ns, a spread of 0.958 ns. Nearly all of it lies between the
gated branches. The builder balances the memory tree at the gates' clock inputs, which arrive
within 2.98 to 3.38 ns, and then builds each gate's branch alone, with as many levels as its
fanout needs. No step compares the branches with each other. The clock stage's own balancing
moves only the ungated tree's mean onto the gated mean (to within 0.009 ns at that stage), so the
shallow and the deep branches stay on either side of it.

.. list-table:: CLK flip-flops behind gates by branch depth, route-6
   :header-rows: 1

   * - Levels below the gate
     - Gates
     - Flip-flops
     - Arrival, min / mean / max (ns)
     - Fast corner, mean (ns)
   * - 0
     - 16
     - 16
     - 3.133 / 3.327 / 3.544
     - 1.367
   * - 2
     - 280
     - 4,585
     - 3.444 / 3.598 / 3.908
     - 1.477
   * - 3
     - 56
     - 5,131
     - 3.627 / 3.878 / 4.027
     - 1.590
   * - 4
     - 18
     - 2,010
     - 3.779 / 3.900 / 4.016
     - 1.603
   * - 5
     - 2
     - 242
     - 3.990 / 4.012 / 4.091
     - 1.650

The sixteen gates without a branch each clock a single flip-flop, the last word of a
displacement register. Gates of 3 to 45 flip-flops, most of them the station registers' words, get
two levels. Gates of 63 to 160 flip-flops in the displacement engines and the modulators get three
to five, as do three gates of 45 and one of 16. The earliest flip-flop is
``u_core.u_station_k.u_regs.g_displacement[2].g_word[3].word`` at 3.133 ns, the latest
``u_core.u_station_m.u_front.u_engine.u_y.u_line_delta3.carry`` at 4.091 ns. Neither a region nor
the memories cause the spread. Each station's gated flip-flops spread by 0.72 to 0.85 ns and its
ungated ones by 0.32 to 0.42 ns, and the memories lie inside the flip-flops' range.

The memories' lead of about 0.45 ns over the mean flip-flop is kept, because it adds to the band
SRAM read budget (see Sizes and margins, SRAM read). The spread between gated branches is not
intended.

Cost of the spread
~~~~~~~~~~~~~~~~~~

The spread costs no setup on the worst paths. Of the 200 worst setup paths at the slow corner,
198 run between ungated flip-flops and two end behind a gate of three levels, with clock skew
(capture less launch) between −0.120 and +0.153 ns and +0.017 ns on average.

It costs hold delay cells. Route-6 holds 4,849 cells (sg13g2_dlygate4sd3_1), 63 of them scan-hold
pads, and 2,167 scan inputs (SCD) are driven directly by one. The clock report follows each cell
to the registers that it feeds and takes the hold path at the first of them.

.. list-table:: Hold delay cells of route-6 by the branches of their hold path, fast corner
   :header-rows: 1

   * - Launch branch
     - Capture branch
     - Cells
     - Mean skew (ns)
   * - 2 levels
     - 3 levels
     - 1,165
     - +0.124
   * - 2 levels
     - 4 levels
     - 1,151
     - +0.150
   * - 2 levels
     - 5 levels
     - 195
     - +0.194
   * - 2 levels
     - ungated
     - 51
     - +0.110
   * - 0 levels
     - 2 to 5 levels, ungated
     - 18
     - +0.081 to +0.294
   * - equal depth (ungated, 2, 3, 4 or 5 levels)
     - the same
     - 1,803
     - 0.000 to +0.070
   * - others (memories, TILE_CLK, TCK, ports, untimed)
     -
     - 466
     -

About 2,580 cells (53%) sit on paths from a shallow branch into a deeper one, where the capture
clock comes 0.12 to 0.19 ns later at the fast corner and 0.31 to 0.46 ns later at the slow
corner. At the clock stage, where hold is first repaired, 1,646 of its 2,073 cells lay on such
paths. One of them shifts from ``u_core.u_station_y.staged_displacement[819]`` (gate of two
levels) into the scan input of ``u_line_delta3.carry`` in the same station (gate of four levels).
Both gates hang on the same leaf of the memory tree, and at the fast corner the capture clock
comes 0.30 ns later before pessimism removal and 0.16 ns after it.

The cells between branches of equal depth are not owed to the branch depths. Route-6 had 2,204
delay cells after the clock, scan-hold and spares stages and 4,849 after global routing, whose
repair works to a hold margin of 0.1 ns on its own estimates (its log reports only 67 hold
buffers). Most of the equal-depth cells came with that repair. On the clock stage's database the
branches of four levels shared 141 cells among themselves, against 1,006 in the final layout.

Balancing the gated branches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A balancing step for the gated branches is written to follow the root delay at the end of the
clock stage. Each round it gives every gate whose flip-flops arrive more than 0.08 ns before the
ungated flip-flops' mean one sg13g2_buf_2 at its clock input, for at most six rounds, on placement
estimates. Delay can only be added, so the branches of four and five levels stay late.

Run cts-5 called the step on release 1.0's placement and ran the chain through global routing. It
added 540 buffers and took the flip-flops' spread at the slow corner from 0.987 to 0.649 ns on
global routes, and the hold delay cells after global routing from 4,812 to 2,255. Setup at global
routing moved from −0.225 to −0.283 ns, with the total from −4.267 to −0.989 ns. The clock stage of
release 1.0 does not call the step, because the release's database is built without it, and the
step has not been taken through detailed routing and sign-off.

Timing closure
--------------

Sign-off extracts the routed layout with the PDK's OpenRCX rules and 20 ohms per cut on Via1 to
Via4, and scales the extracted capacitance by 1.12 at the slow corner and by 0.88 at the fast one.
The flow estimates parasitics with the platform's layer values, the same via resistance and the
same capacitance factors, repairs to a setup margin of 0.2 ns with 20% slew and capacitance
margins, and buffers any net longer than 400 um. Without the factors, route-4 met setup within
0.06 ns on its global routes and missed by 0.75 ns at sign-off (signoff-4).

After detailed routing, a route repair stage extracts the layout as sign-off does, repairs setup
and hold on those parasitics, legalizes only the new and resized cells, and routes the whole chip
again on the kept global routes. Rerouting only the changed nets in a new session ended its
first pass with 1.4 million violations on route-3, whose session had extracted the layout before
routing and so had stripped every wire's patches. On route-4's database the stage read sign-off's figure of -0.746 ns at the same
endpoint. Its repair and the new routes took setup to -0.183 ns on its own extraction, with no
router or antenna violation (repair-2). The stage is part of the chain to the GDS. On route-6 it
found 19 setup endpoints on the extracted layout, and sign-off then read +0.002 ns (signoff-7p).
The stage writes its database before its closing extraction, because OpenRCX's extraction leaves
every net's wire without the router's patches (route-6: 28,213 Min_Area markers at sign-off).

Each round of route repair moves the worst path by tens of ps (route-7: −0.073 to −0.051 ns), so
the last misses are taken by a route ECO stage of up to three rounds. Each round extracts its input
database in a session of its own and reads those parasitics over placement estimates in a second
session on the unextracted database. It sizes cells to a setup margin of 0.03 ns (widened by the
last round's loss), reading the extraction again after each sizing pass, so that a resized cell's
nets keep their routed wires and only new nets are estimated; pins are not swapped, since a swapped
pin's net no longer matches its extraction. Where sizing stops short, each driver on a missing path
whose net runs more than 200 um to a load gets a buf_8 beside it. The round legalizes the changed
cells only, routes only their nets and keeps every other wire; the stage keeps its best round. On
route-13 the first round took −0.775 ns to −0.047 ns and the second to +0.038 ns, each round's
routed slack within 5 ps of its paper slack, with one buffer a round, each after a nor3_2 that
drove about 380 um (route-13). Before the extraction was read again between passes (route-12),
repair timed every net it touched with no wire, and the rounds lost 0.23 to 0.44 ns between paper
and routes.

A clock ECO stage follows: every register clock pin whose slew at the typical corner exceeds
140 ps (sign-off's limit is 150 ps) gets a buf_8 halfway between it and its net's driver, and only
the changed nets are routed again. On route-13 the clock tree had left three flip-flops of station
C on upper-level clock nets; the worst read 186 ps, 632 um from its net's driver, and 124 ps after
the stage (route-13).

Each memory data output, address input and BIST address and data input has a buffer of its own
just outside the memory's 40 um halo, inserted after global placement. Without them the nets ran
around the memory or along its edge from pins that repair had judged on estimates, and sign-off
found 124.7 fF on a data output against 64 fF and 0.656 ns at an address pin against 0.595 ns
(signoff-4).

Each signal input of a memory or pad also has an sg13g2_antennanp in the row nearest its pin, and
each cell input that a memory or pad output drives has one beside its cell, from global routing on;
every later stage that adds cells adds a diode for each new such pin. The antenna rule counts a
net's metal against the gates that it joins, layer by layer, and a driver or diode protects a gate
only from the layer at which the metal joins it. The memories' abstracts give check_antennas too
little of their own wire (up to 41% of the limit on an input), and the pads' abstracts give none, so
a net across a block's edge can break the rule in the GDS while check_antennas passes. The diodes at
the memories' inputs take fixed sites at global routing, in the first four rows outside the halo
and within 3 um of their pins' x, and legalization moves the cells that they cover, so that the
wire from a pin reaches a diode before it runs along the memory's edge to the rest of its net. ``make check-antenna`` reads the final GDS in that stricter
way.

Placement runs at a density of 0.58, close to the core's utilization of about 54%. At 0.70 the
placer packed the logic into the middle of the frozen die, away from the memories at the north and
east edges, and station M's interpolator missed setup by 3.16 ns (signoff-2).

Fill
----

The GDS step fills Activ with GatPoly bars, and Metal1 to Metal5, in tiles of 200 um: Activ squares
of 3.4 x 3.0 um crossed by a 4.0 x 2.2 um GatPoly bar on a 5.0 x 4.0 um pitch outside every cell
(1.2 um clear of it), and metal squares and pieces of 1 to 4.5 um kept 0.5 um from wires. Nothing
is filled outside the seal ring, over the pads, over the SRAMs or in the process-monitor keep-out.
The PDK's own fill script adds TopMetal1 and TopMetal2. Its Activ step had not finished after 27
minutes on a 3 mm die, and its metal fill left Metal2 at 31.9% of the die (35% minimum) and 54
windows of 800 um under 25% on Metal2 to Metal5 in run signoff-1. On that database the tiled fill (run fill-1)
reached Activ 40.2%, GatPoly 16.6%, Metal2 37.0% and at least 29% in every window of Metal3 to
Metal5, and the PDK's density deck found nothing, in about two minutes.

Scan
----

Scan runs in TEST_MODE on four chains at 25 MHz on CLK. Chain k starts at TILE_DATA[k] and ends at
PIX_DATA_C[0], PIX_DATA_M[0], PIX_DATA_Y[0] or PIX_DATA_K[0] for k = 0 to 3. The chains are
balanced and stitched by placement, and chain k ends at its station's pads. No chain ends on
the first stage of a synchronizer. In TEST_MODE the clock mux wrapper feeds the TILE_CLK tree from
CLK and the reset synchronizers are bypassed by RST_N, so every scanned flip-flop shifts on CLK.
TAP flip-flops are not scanned and the TAP stays usable during test. The scan-mode constraints hold
only TEST_MODE by case analysis and time SCAN_EN as an input against CLK at 40 ns.

The tester applies its inputs (SCAN_EN, TILE_DATA, TILE_VALID and REQ_READY) between 8 ns and 16 ns
after the CLK edge at the pin, and strobes outputs within 16 ns either side. An earlier input change
would need about 3 ns of hold delay at REQ_READY at the slow corner, where the functional budget
against REQ_CLK leaves about 2.7 ns, so the two modes could not both be met (run signoff-4).

Sizes and margins
-----------------

The figures below are derived, except where a run is named.

Die and core
~~~~~~~~~~~~

The die is square and its side is set by the pad ring.

.. list-table::
   :header-rows: 1

   * - Item
     - um
   * - 22 pads of 80 um
     - 1,760
   * - I/O fillers between neighbors (23 gaps)
     - 30
   * - pad row
     - 1,790
   * - corner cells, 2 x 180
     - 360
   * - bond pads and seal-ring offset, 2 x (70 + 70)
     - 280
   * - die side
     - 2,430
   * - inner edge of the pad ring, 2,430 - 2 x (140 + 180)
     - 1,790
   * - channel for the core ring and pin escape, 2 x 45
     - 90
   * - core side
     - 1,700

Fillers separate every pair of neighboring pads, because some of the kit's supply pads break its
rules where they abut another pad. The core is 2.89 mm², or 2.80 mm² without the keep-out.
Utilization is the area of the placed standard cells (before decap and filler) and the SRAMs over
the core area less the keep-out. At 53% the core holds 1.484 mm², of which the SRAMs take
0.560 mm². The die therefore stays pad-limited while the standard cells take less than 0.924 mm²,
which is about 30 um² per planned cell with buffers, clock gates and scan flip-flops counted in the
area. Beyond that, the side is that of a core at 53% utilization plus 730 um for the channel, the
pad ring, the bond pads and the seal ring, or sqrt((A + 0.560 mm²) / 0.53 + 0.09 mm²) + 0.73 mm for
a standard-cell area A. The final die size is set at RTL freeze from the utilization measured on
the placed design.

The first floorplans were sized from the synthesized netlist of run synth-4, which holds 1.578 mm²
of standard cells: a core of 2,009 um and a die of 2,739 um. The runs up to route-2 use that die.

RTL freeze
~~~~~~~~~~

The RTL is frozen at the netlist of run synth-4 (BEAM_FIFO_DEPTH 80). Placed with scan flip-flops,
clock gates and timing repair (run place-5), it holds 2.102 mm² of standard cells, as the layout
check (make check-layout) measures on the placed database. With the SRAMs' 0.560 mm² the 53% rule
gives a core of 2,261 um and a die of 2,991 um, larger than the pad ring's. The die size at freeze
is therefore 2,991 um square. The placed utilization in the 2,739 um die is 67.6%, so the
floorplans of the runs up to route-2 are smaller than the frozen size, and the next floorplan takes
2,991 um. Later RTL changes need a reason from a report, a review finding or a failing test.

Changes after freeze:

- Interpolator, stage 3. Sign-off's setup report of signoff-2 ends its worst paths (-3.157 ns,
  eight endpoints) at station M's ``top`` register: the row-parity register drives the swap of the
  two bank words through a 230 fF buffer tree, and the swapped word then passes a subtraction, a
  9 x 5 multiplication and an addition. Each bank's word is now weighted as a(32 - fx) + b fx, in
  one adder tree of two products, and the parity swaps the two sums at the register. The latency
  and the values are unchanged: tests/unit/run_interpolator_change.sh simulates the frozen and
  the current module over all 2^22 combinations of one bank word, fx and the parity (the other
  bank's word a permutation of the first) and found no difference; its fault case, a copy that
  weights with 31 - fx, differs on 4,194,302 of them.
- Phase copies. The same run's timing on its extracted layout shows station Y's prefetch block
  registers 1.94 ns short, behind a chain of 27 buffers from the station's ``phase`` register,
  which drives 567 beam selects in the synthesized netlist. Each displacement axis, the cache
  lookup and the prefetch now read a copy of ``phase`` of their own, a register loaded with its
  next value, so equal to it on every cycle. The beam launch keeps the original.

SRAM read
~~~~~~~~~

Read data is captured by a scan flip-flop beside the macro in the cycle after the read.

.. list-table::
   :header-rows: 1

   * - Term (ns)
     - Band SRAM
     - Screen SRAM
   * - period
     - 8.695
     - 8.695
   * - setup uncertainty
     - -0.26
     - -0.26
   * - clock to output at the slow corner, with 5% OCV
     - -6.56 (6.25 x 1.05)
     - -5.39 (5.13 x 1.05)
   * - setup of sg13g2_sdfrbpq_1 at the slow corner
     - -0.42
     - -0.42
   * - left for the wire
     - 1.45
     - 2.63

The band read leaves about 1.45 ns for the wire, so the capture flip-flops sit beside the macro
pins. The stage 1 path ends at the macro's address pins, whose setup at the slow corner is
negative, so the tag compare, the slot select and the wire to the macro share the whole period
less the uncertainty.

Fill bandwidth
~~~~~~~~~~~~~~

At the steepest specified skew of one line per 32 pixels, a 64-pixel column block drifts by two
source rows. The two beams' 2x2 neighborhoods then span at most five rows, which lie in at most
three row pairs, so a station needs at most three strips per block. A strip fill is 2 header words
and 65 data words.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - tile words per station and block, 3 x 67
     - 201
   * - tile words for four stations
     - 804
   * - beam time per block, 64 x 18 x 8.695 ns
     - 10.0 us
   * - tile port capacity in that time at 100 MHz
     - 1,002 words
   * - tile port load, 804 / 1,002
     - 80%

At the peak workload lines follow back to back, each beam-detect edge coming as soon as the
modulator is idle. A line of n pixels can touch n/64 + 1 column blocks, so at the steepest skew the
four stations need about 80.27% × (1 + 64/n) of the tile port (804 of the 1,001.7 words that it
carries in a block's 10.017 us), more than its capacity for lines of 260 pixels and fewer. The target of no underrun is therefore
stated for lines of 4,096 pixels and more (82% of the port), which include a page-width line at
600 dpi (about 5,000 pixels).

Inside a line, when all four stations enter a block together, their twelve requests (three beats
each, 70 ns a request at the port) wait at once, three of them at the store and the rest in the
stations' miss queues. The tile store answers the first within 2 us and sends the rest back to
back, since the port sends the next request as each fill's header arrives, so the last strip ends
2.0 + 12 × 0.67 = 10.0 us after the requests. The prefetch asks for a block while the beams are still sending the block before, which
gives 10.0 us, and a full FIFO covers more (below).

Line-pair starts load the store most. A line that ends alone in its last block asks for the first
block of the beam's next line only when that last pixel is looked up, one FIFO's depth ahead of its
slot (Band cache protocol). The next line's first pixel arms the prefetch of its second block, up to
four strips because a line can start anywhere in its block. Its third block follows as soon as the
fills of the first block land and free their slots, a few microseconds later. When all four
stations start their lines together on the last column of a block, each asks for up to 3 + 4 + 3
strips, and up to 40 requests wait before any strip of the fourth block is asked for. The port
keeps three of them at the store and sends the others by their deadlines as fills arrive, and the
store sends the strips back to back, so the 40th strip ends 2.0 + 40 × 0.67 = 28.8 us after the
first request. From the fourth block on, the four stations
need 8.0 us of fills for every 10.0 us of beam time, so the store catches up by about 2 us a block.
The beam FIFOs cover the line start (Beam FIFO cover). At a page start the first beam detect waits
for full FIFOs, so the page start absorbs any delay.

In the peak workload run, with lines of 4,098 pixels back to back and every line starting on the
last column of a block, the fills took 83% of the tile port's cycles (run bench-4, seed 1).

Beam FIFO cover
~~~~~~~~~~~~~~~

A beam takes one code every 18 CLK cycles, so a full FIFO of N codes covers N × 18 × 8.695 ns =
0.157N us without a new code. Inside a line the prefetch runs one block ahead, so a strip may
arrive 10.0 us plus that cover after its request, against the 10.0 us worst case above.

Line-pair starts set the depth. The last pixel of a line is launched as the modulator sends the
pixel N slots before it, and the request for the next line's first block leaves at least 10 cycles
later. With FACET_DELAY at its least useful value of 8 and lines back to back, pixel 0 of the next
line is driven 21 cycles after the last pixel of the line before, so pixel p of the next line is due
18(N + p) + 10 cycles after that first request at the earliest. The strip in place k of the store's
queue ends 2.0 + 0.67k us after the first request, takes effect within 43 cycles (Soroti-RCU
interface specification, Tile port), and its waiting pixel reaches the FIFO within 7 more cycles.
The request port sends strips by their deadlines (Band cache protocol, Request order) and keeps at
most three requests at the store. The strips that the store sends before the one that pixel p of a
station needs are therefore those due no later than it, of every station, and at most three that
were at the store when it was queued. The ticket's steps round a deadline by up to two steps
(3.6 pixels), so the count takes in the strips due up to 3.6 pixels after pixel p. The depth must
cover every pixel against the count of strips due by it.

When the four stations start their lines together on the last column of a block (the place at
which the most strips fall due soonest), each station's strips fall due as follows: the first
block's first two at pixel 0 and its third 28 pixels later; the second block's widened four at
pixel 1, 1, 29 and 57; and from the third block on, two at each block's first pixel (65, 129 ...)
and the third 28 pixels later.

.. list-table::
   :header-rows: 1

   * - Pixel p of the next line
     - Strips due by p + 3.6, four stations
     - With three at the store
     - p due after the first request (cycles)
     - Least depth N
   * - 1, second block
     - 16
     - 19
     - 18N + 28
     - 96
   * - 28, third strips of the first two blocks
     - 24
     - 27
     - 18N + 514
     - 103
   * - 62, within two steps of the third block
     - 36
     - 39
     - 18N + 1,126
     - 120
   * - 126, fourth block
     - 48
     - 51
     - 18N + 2,278
     - 108
   * - 190, fifth block
     - 60
     - 63
     - 18N + 3,430
     - 95

The third block binds at N = 120. With four requests at the store it would need 125, which is why
the port keeps three. The skew has either sign, and the table holds for both: each prefetch asks for
its strips from the near end of its range (Band cache protocol, Prefetch), so where rows fall the
strips of a block come in the mirror order of those where rows rise. At pixel 1 a beam on an odd
row r needs row pairs (r − 1)/2 and (r + 1)/2 in both cases: where rows rise the widened prefetch of
the second block starts at (r − 1)/2 and steps up, and where they fall it starts at (r + 1)/2 and
steps down, so they are its first two strips, which carry the prefetch's deadline, either way.

Lines that start at any phase. When the other stations' lines start x pixels before a station's,
their strips due by that station's pixel p are those due by their own pixel p + x. Their first
requests came 18x cycles earlier, and the store, busy from the first of them, has had those cycles
too. Beyond a line-pair start a station's strips fall due three per 64 pixels, so three stations'
strips take 6.0 us of the store's time for every 10.0 us of line, and the extra pixels bring more
time than strips, except where the first strips of the others' next block fall just inside them.
``scripts/fifo_cover.py`` evaluates the bound for every pixel p up to 256 and every x up to 512
pixels in quarter pixels, with all three other stations x ahead (a station less far ahead counts
fewer strips in the same time); beyond those ranges the counts repeat every block and the margin
grows by 4 us a block. At BEAM_FIFO_DEPTH 122 and three outstanding requests its least margin is 37
cycles, at p = 62 with x = 0: lines that start together are the worst case. At 116 it finds −71
cycles, and with four outstanding requests at 122 −40 cycles. ``make unit`` runs it on the RTL's
depth and limit, and again at 116, where it must fail. The bound rests on these
assumptions, which are argued here and not model-checked: each prefetch asks for the most strips
that its rules allow (three a block, four for the widened second block) and no demand miss adds
one; the store is busy from the earliest first request (a busy time that starts later counts fewer
strips); and a station's strips are queued in the order of their deadlines, so that the earliest
deadline of a queue, which the port reads at its head, is the head's own.

Before the port sent strips by their deadlines it took them in the order in which the stations
queued them, and a station whose lines started a few microseconds after the others' queued its
line-start strips, due within a pixel or two, when the others queued blocks due 10 to 20 us later,
which then went first or took turns with them (run bench-6). A line's first block is requested one
FIFO's depth before its first pixel, whenever that comes, so no order of queueing times can keep
the strips' places for every phase.

BEAM_FIFO_DEPTH is 122, whose full FIFO covers 122 × 18 × 8.695 ns = 19.1 us. The rule was to set
the depth within 32 to 128 to bring the chip nearest 31,000 cells, which would give 32, but the
underrun target binds. Each entry holds four flip-flops (code, line-start bit, commit mark) with a
load enable. The peak workload runs put every station in the geometry of the table. With the
mended port and the depth changed in the package alone (run bench-6):

.. list-table::
   :header-rows: 1

   * - BEAM_FIFO_DEPTH
     - Runs with underruns, of 21
     - Most underruns in one run
   * - 110
     - 1 (late_start, placement 1)
     - 27
   * - 116
     - none
     - 0
   * - 122
     - none
     - 0

The 21 runs are the workload run, late_start at placements 1 to 4, and the run with lines that
start apart at its three fixed placements and at phases 1 to 13. The runs pass at depths below the
bound's 120 because the bound takes every prefetch at its most strips and every fill at the
interface's 43 cycles.

Beam-detect latency
~~~~~~~~~~~~~~~~~~~

Let s be the CLK edge at which the first synchronizer stage samples BD_x high. The first
rising edge of PIX_CLK_x leaves the output register D + 5 cycles after s, where D is the programmed
delay. The BD_x edge at the port precedes s by at most one cycle, so the latency at the ports is at
most D + 6 cycles before pad delays. The input and output pads add 0.6 to 0.8 cycle (5.2 to 7.0 ns)
at the slow corner, which gives at most D + 6.8, within the target of D + 7 at the pads. The CLK
pad and tree delay is common to the sampling and the launching edge and cancels. The target holds
for programmed delays of 8 or more, the least useful value. The bench figure is taken at the ports,
and a project script adds the timed pad delays to it.

Displacement widths
~~~~~~~~~~~~~~~~~~~

Positions are needed to 1/32 pixel, so the accumulated error must stay below 1/64 pixel over a line
of n = 8,192 pixels and over the longest page of 6,600 lines (11 inches at 600 dpi). Beam 0 and
beam 1 each step their starting values 3,300 times, by twice the per-line increment.

The pixel-rate registers x, dx, d2x and d3x take their starting values truncated to 44 fraction
bits and then add exactly. An error in d3x grows by n(n - 1)(n - 2)/6 = 9.2e10 over the line, which
dominates the growth by n(n - 1)/2 = 3.4e7 for d2x and by n for dx. Truncation to 44 bits therefore
costs at most 2^-44 x 9.2e10 = 5.2e-3 pixel, or 1/192. 44 is the least width that keeps this term
below half of the allowance (1/128 pixel), since 43 bits would give 1.04e-2.

The starting values are stepped at line rate in their own widths. An increment that the host
truncates to F fraction bits is off by up to 2^-F, and the start value of the last line by 6,600
times that. For d3x this error is again multiplied by 9.2e10 along the line.

.. list-table::
   :header-rows: 1

   * - Error term
     - Fraction bits
     - Error (pixel)
   * - pixel-rate truncation, 2^-44 x 9.2e10
     - 44
     - 5.2e-3
   * - d3x start after 6,600 lines, 6,600 x 2^-56 x 9.2e10
     - 56
     - 8.4e-3
   * - d2x start after 6,600 lines, 6,600 x 2^-48 x 3.4e7
     - 48
     - 7.9e-4
   * - dx and x starts
     - 44
     - below 1e-5
   * - total
     -
     - 1.44e-2, below 1/64 = 1.56e-2

The d3x term must fit in what the others leave, 1.56e-2 - 5.2e-3 - 7.9e-4 = 9.6e-3 pixel. That
needs 2^-F <= 9.6e-3 / (6,600 x 9.2e10) = 1.6e-17, or F >= 55.8, so the start and increment of d3x
carry 56 fraction bits. With the 44 bits of the pixel rate the same page would drift by
6,600 x 2^-44 x 9.2e10 = 34 pixels. A page longer than 6,600 lines keeps this accuracy when the host
commits fresh starting values at least every 6,600 lines. The widths of every register are given in
the Soroti-RCU interface specification, Registers.

At the pixel rate x, dx and d2x have the 58 bits of X0 and d3x has 45 bits, all with 44 fraction
bits (Soroti-RCU interface specification, Resampling). Every sum is therefore exact modulo 2^14
pixels, and the column and row modulo 8192, whatever values the registers reach. dx and d2x need
that width because they leave the staged ranges of DX0 and D2X0 (magnitudes 8 and 1) along a line where
d2x or d3x is large, for example with DX0 at 7.9 and D2X0 at 0.05, or with D3X0 at 0.3. d3x does not
change along a line. Each sum is split into a low and a high half of 29 bits, and the low half's
carry enters the high half one cycle later, so no pixel-rate adder is wider than 29 bits and a
carry.

Tile FIFO threshold
~~~~~~~~~~~~~~~~~~~

The tile FIFO holds 32 words and raises TILE_AFULL when the write side counts 20 or more. Words
still arrive after the count reaches 20.

.. list-table::
   :header-rows: 1

   * - Delay
     - TILE_CLK cycles
   * - TILE_AFULL output register
     - 1
   * - sender's synchronizer
     - 2
   * - sender's reaction
     - 4
   * - word held in the input register
     - 1
   * - total, words after the threshold
     - 8

The FIFO then holds at most 28 words, and the remaining four cover the pad delays and a sender whose
synchronizer samples one cycle late. The write side sees reads through a Gray pointer that lags by
up to three TILE_CLK cycles (one register in the CLK domain and two synchronizer stages), so its
count errs toward full and never hides an overflow. The lag instead delays the restart. When the
count falls below 20, the FIFO still holds at least 15 words. A sender with the same reaction time
needs about 100 ns to resume, in which the fill path takes at most 12 words. The fill path therefore
does not run dry at the restart.

A packet's last word reaches its effect within a bounded number of CLK cycles, counted from the
TILE_CLK edge that takes it into the input register. The parser takes one word a CLK cycle unless
memory BIST holds it, so each word that waits ahead costs one cycle, and at most 33 can wait (32 in
the FIFO and one in the output register).

.. list-table::
   :header-rows: 1

   * - Step
     - CLK cycles
   * - FIFO write on the next TILE_CLK edge, 10 ns
     - 2
   * - write pointer synchronizer, one sample lost to a changing bit
     - 3
   * - output register load, parser register
     - 2
   * - words waiting ahead
     - 33
   * - fill path to the bank write and tag (register and screen writes land sooner)
     - 3
   * - total
     - 43

The words ahead drain while the pointer crosses, so the sum is an upper bound.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Budget
     - Launch and capture
     - Left after 0.26 ns uncertainty
   * - REQ_DATA, REQ_VALID
     - output 7.0 ns against REQ_CLK
     - launched as REQ_CLK falls, taken at its next rise 8.695 ns later
     - 1.4 ns of skew between REQ_CLK and its data at the pins
   * - REQ_READY
     - input 8.0 ns against REQ_CLK
     - captured on the CLK edge of the next REQ_CLK rise, 17.39 ns later
     - 9.1 ns for the REQ_CLK output path, the input pad and the wire
   * - PIX_DATA_x
     - output 70 ns against PIX_CLK_x
     - launched as PIX_CLK_x falls, taken at its next rise 78.25 ns later
     - 8.0 ns of skew between PIX_CLK_x and its data at the pins
   * - TILE_DATA, TILE_VALID
     - input 4.5 ns against TILE_CLK
     - captured on the next TILE_CLK rise
     - 5.2 ns beyond the TILE_CLK pad and tree for the input pad and wire
   * - TDO
     - output 40 ns against TCK
     - launched as TCK falls, taken at its next rise 50 ns later
     - 9.7 ns for the TCK tree, the register and the pad
   * - TDI, TMS
     - input 40 ns against TCK
     - captured on the next TCK rise
     - 59.7 ns

The request port forwards REQ_CLK beside its data and changes REQ_DATA and REQ_VALID on the CLK edge
on which REQ_CLK falls. REQ_READY is captured two CLK cycles after the REQ_CLK rising edge that the
receiver answers. A one-cycle capture would leave 8.695 - 8.0 - 0.26 = 0.44 ns, less than the pad
delays alone. The constraint is a multicycle path of two cycles, and a testbench assertion holds
the design to sampling REQ_READY only on the CLK edges on which REQ_CLK rises.

The pixel port has the same form at CLK/18. Pixel 0 is driven 9 CLK cycles (78.26 ns) before the
first rising edge, so it has the same window as the pixels that follow.

Throughput
~~~~~~~~~~

On hits a station starts one pixel per clock. Its two beams need 2/18 = 0.111 pixel per clock, so
a station has nine times the rate it needs, and the spare rate refills the FIFOs after misses. A
fill to one station at the full tile rate takes one bank write every 10 ns, 87% of its CLK cycles,
and still leaves 13% for lookups against the 11% that the beams need.

IR drop
~~~~~~~

Static drop must stay under 2% per rail at 1.25 times the power of the peak workload (all four
stations at full rate under maximum skew with continuous tile fill, lines back to back). Static drop scales with
current, so at the workload's own power the limit is 2% / 1.25 = 1.6%, the specification's
``ir_drop_pct``. The activity comes from the bench's workload run, which is that workload: all four
stations at one line per 32 pixels with lines of 4,098 pixels back to back for eight line pairs,
every line starting on the last column of a block and the beam-detect edges of all four together,
the tile port busy at full rate with fills first, and the store at its 2 us promise. The chip is
flat, so the whole 1.6% belongs to one level.

Cell count
~~~~~~~~~~

The plan first estimated about 31,000 cells as Yosys counts them, buffers, ties, pads and memories
aside, with about 6,500 a station. That estimate came before the displacement widths were derived.
The displacement registers, whose widths follow from the precision bound above (56 and 48 fraction
bits for 1/64 pixel over 6,600 lines), take 1,672 flip-flops a station with 848 staged flip-flops
beside them, and the engine with its adders is about 7,000 cells a station. The planned size was
therefore corrected at RTL freeze to the measured 89,000 logic cells at BEAM_FIFO_DEPTH 80 (89,191
in run synth-5). The sign-off limits hold a ceiling of 178,000, twice the corrected size, because
synthesis settings alone move the count by about half.

Engineering change
------------------

After release, a metal-only change built from the spare groups adds a sticky FIFO-underrun flag to
the interrupt. The released design already brings the underrun event of each FIFO to its status
counter and reserves IRQ_STATUS bit 0 and its enable, so the change rewires spare cells only and
the layers below Metal1 stay identical to the released GDS.
