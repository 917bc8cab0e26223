Soroti-RCU interface specification
==================================

Soroti-RCU takes tiles of four gray source planes (C, M, Y, K) on the tile port, resamples each plane
along displacement curves that cancel skew, bow and magnification error, halftones the result and
sends two beams of 2-bit pulse-width codes per station to the laser drivers. Strips of source rows
are requested on the request port when a station's band cache misses. Configuration arrives as
packets on the tile port. Status and memory BIST are reached through JTAG.

This document states what is seen at the ports and in the registers. The plan (Soroti-RCU plan)
derives the sizes and margins and describes the units.

Ports
-----

Every signal pad is a 3.3 V IHP SG13G2 I/O cell. Inputs are sampled on the rising edge of the clock
named in the table. Outputs are registered.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Side
     - Clock
     - Function
   * - CLK
     - in
     - south
     - (115 MHz)
     - Core clock.
   * - RST_N
     - in
     - south
     - async
     - Chip reset, low active.
   * - TEST_MODE
     - in
     - south
     - static
     - 1 selects scan test.
   * - SCAN_EN
     - in
     - south
     - CLK
     - Scan shift enable, used only with TEST_MODE = 1.
   * - IRQ
     - out
     - south
     - CLK
     - Interrupt, high active.
   * - REQ_CLK
     - out
     - south
     - CLK/2
     - Forwarded request clock.
   * - REQ_DATA[7:0]
     - out
     - south
     - REQ_CLK
     - Request beat, changes on the falling edge of REQ_CLK.
   * - REQ_VALID
     - out
     - south
     - REQ_CLK
     - High through every beat of a request.
   * - REQ_READY
     - in
     - south
     - REQ_CLK
     - The receiver takes the beat at a rising edge of REQ_CLK with REQ_READY high.
   * - TILE_CLK
     - in
     - west
     - (100 MHz)
     - Forwarded tile clock.
   * - TILE_DATA[15:0]
     - in
     - west
     - TILE_CLK
     - Tile word.
   * - TILE_VALID
     - in
     - west
     - TILE_CLK
     - TILE_DATA holds a word.
   * - TILE_AFULL
     - out
     - west
     - TILE_CLK
     - Tile FIFO almost full. The sender synchronizes it.
   * - BD_C, BD_M, BD_Y, BD_K
     - in
     - north, east
     - async
     - Beam detect, rising edge.
   * - PIX_CLK_C, _M, _Y, _K
     - out
     - north, east
     - CLK/18
     - Pixel clock. The laser driver samples on its rising edge.
   * - PIX_DATA_x[3:0]
     - out
     - north, east
     - PIX_CLK_x
     - [1:0] beam 0 code, [3:2] beam 1 code. Changes on the falling edge of PIX_CLK_x.
   * - TCK
     - in
     - north
     - (10 MHz)
     - JTAG clock.
   * - TMS, TDI
     - in
     - north
     - TCK
     - JTAG mode select and data in, sampled on the rising edge.
   * - TDO
     - out
     - north
     - TCK
     - JTAG data out, changes on the falling edge.
   * - TRST_N
     - in
     - north
     - async
     - TAP reset, low active.

Stations C and M face north, Y and K face east. The pad order is given in the plan.

In scan test (TEST_MODE = 1) TILE_DATA[3:0] are the scan inputs of chains 0 to 3, and
PIX_DATA_C[0], PIX_DATA_M[0], PIX_DATA_Y[0] and PIX_DATA_K[0] are their scan outputs.

Clocks and resets
-----------------

CLK, TILE_CLK and TCK are asynchronous to one another. REQ_CLK and PIX_CLK_x are divided from CLK
and leave the chip with their data. They clock nothing inside it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - RST_N low
     - Resets the CLK and TILE_CLK domains (asynchronous assertion, synchronous release in each domain).
       While either domain is in reset, TILE_AFULL is 1, REQ_VALID, REQ_CLK, IRQ, PIX_CLK_x and
       PIX_DATA_x are 0, and tile words are dropped. After release every register holds its reset
       value: stations disabled, tags invalid, FIFOs empty, counters zero, screens unloaded. The TAP
       keeps its state and its instruction, and sees the reset late (JTAG, Chip reset and the TAP).
   * - TRST_N low
     - Resets the TAP alone: Test-Logic-Reset state, instruction IDCODE. Stations, ports and BIST keep
       running. A BIST run in progress completes and its result waits for the next MBIST read. An
       MBIST start is dropped if TRST_N falls before the rising TCK edge that ends its Update-DR, and
       goes ahead as if there had been no TAP reset if TRST_N falls 12 ns or more after that edge. In
       between, either can happen. A start that goes ahead runs or is refused, and the next MBIST
       read shows which, except for a refusal by the TAP itself, which TRST_N clears (JTAG).

The board also resets the tile sender and the tile store with RST_N, so both restart at a packet
boundary with no request outstanding. A request cut short by reset is discarded by the store.

No port accepts a transfer while the logic behind it is in reset. The tile port accepts a word in
the first TILE_CLK cycle in which TILE_AFULL is 0 after reset. The request port can start a request
in the first REQ_CLK cycle after reset. The TAP accepts TMS in the first TCK cycle after TRST_N
rises. TRST_N is released without a synchronizer, so its rising edge must either come while TMS is
high, as IEEE 1149.1 recommends, or lie at least 10 ns from a rising TCK edge. Otherwise the
controller, whose state synthesis may encode one-hot, can leave Test-Logic-Reset in an undefined
state.

Tile port
---------

A word is taken on each rising edge of TILE_CLK with TILE_VALID high. Words enter a FIFO of 32
words that crosses into the CLK domain, and one more waits in the read side's output register. TILE_AFULL is 1 while the write side counts 20 or more words
in the FIFO (its count lags the read side, so it errs toward full). The sender must stop within 4
TILE_CLK cycles of seeing TILE_AFULL through its own synchronizer. Words pass an input register
before the FIFO, and a word already moved to the read side's output register is no longer counted,
so TILE_AFULL rises two TILE_CLK cycles after the edge that takes the 21st word that the CLK side
has not yet read. A word that arrives with the FIFO
full is dropped and sets IRQ_STATUS.TILE_OVERFLOW.

Packets follow one another without gaps or padding. A packet takes effect within 43 CLK cycles of
the TILE_CLK edge that takes its last word, unless memory BIST holds the parser. The first word of a packet is a header whose
bits [15:14] give its type. Bits shown as 0 in the formats below are reserved and ignored.

.. list-table::
   :header-rows: 1

   * - Type
     - Packet
     - Words
   * - 01
     - Strip fill
     - 2 header words, 65 data words
   * - 10
     - Register write
     - 1 header word, 1 data word
   * - 11
     - Screen write
     - 1 header word, 2 data words
   * - 00
     - Invalid
     - The word is skipped and IRQ_STATUS.PARSE_ERROR is set.

Strip fill:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
   * - 0
     - [15:14] 01, [13:12] station (0 C, 1 M, 2 Y, 3 K), [11:9] slot, [8:2] column block, [1:0] 0
   * - 1
     - [15:12] 0, [11:0] row pair
   * - 2 + k, k = 0 to 64
     - [7:0] pixel (64 × column block + k) of row 2 × row pair, [15:8] the same pixel of row
       2 × row pair + 1

A fill is accepted when the station's tag of that slot is waiting for a fill with the same row
pair and column block. Otherwise every word of it is dropped, the station's FILL_DROPPED counter
increments and IRQ_STATUS.FILL_DROPPED is set. An accepted fill writes word k − 1 of the slot in
both banks on data word k (k = 1 to 64), and the tag becomes valid after the last word.

Register write: word 0 is [15:14] 10, [13:11] target (0 to 3 station C, M, Y, K, 4 global),
[10:8] 0, [7:0] address. Word 1 is the data. A write to target 5 to 7 sets IRQ_STATUS.PARSE_ERROR.
A write to an undefined address is ignored.

Screen write: word 0 is [15:14] 11, [13:12] station, [11:8] 0, [7:0] position (16 × (line mod 16)
+ (x mod 16)). Word 1 holds threshold 0 in [7:0] and threshold 1 in [15:8], word 2 threshold 2 in
[7:0]. A screen write to an enabled station is ignored and sets IRQ_STATUS.PARSE_ERROR. A write to
position 255 sets the station's SCREEN_LOADED flag.

While memory BIST runs, the parser stops at the next packet boundary. Words wait in the tile FIFO
and TILE_AFULL stops the sender. Parsing resumes after BIST has cleared the tags.

Request port
------------

A request names one strip in three beats:

.. list-table::
   :header-rows: 1

   * - Beat
     - REQ_DATA
   * - 0
     - [7:6] station, [5:3] slot, [2:0] column block [6:4]
   * - 1
     - [7:4] column block [3:0], [3:0] row pair [11:8]
   * - 2
     - [7:0] row pair [7:0]

REQ_CLK toggles on every CLK rising edge outside reset. REQ_DATA and REQ_VALID change only on the CLK
edge on which REQ_CLK falls. A beat moves at a rising edge of REQ_CLK with REQ_VALID and REQ_READY
both high. REQ_VALID stays high from the first beat to the last, and may stay high into the next
request. The chip samples REQ_READY on the CLK edge on which REQ_CLK rises, which gives the receiver
two CLK cycles (17.39 ns) from a REQ_CLK rising edge to a valid REQ_READY at the pin less the
8.0 ns input budget. Requests go one whole request at a time, and each station's in the order in
which it queued them. Each request is due at the time at which the modulator's slot of the first
pixel that needs its strip comes, which the station estimates when it decides to fetch the strip,
from the codes that its beam has launched and not yet sent, taking its next line to start as soon
as its present line ends. Times are counted in steps of 32 CLK cycles
(278 ns) on a count that wraps every 512 steps (142 us), and two times are compared by their
difference, which orders them right while they lie within 256 steps (71 us) of each other. Each
waiting request of a station counts as due at the earliest of its own time and the times of the
requests that the station queued after it. The chip sends the first waiting request of the station whose waiting
requests are due earliest, round robin after the station served last among stations due in the
same step. It keeps at most three requests outstanding: a request counts from the CLK edge at which
the chip takes it from its station, before its first beat, until the chip has parsed the two header
words of its strip fill, and the next request waits while three count.

The tile store answers requests in order with a strip fill of the same station, slot, row pair and
column block. It accepts at least twelve outstanding requests without holding REQ_READY low, and
may hold REQ_READY low beyond that. The
first word of a strip follows the last beat of its request within 2 us when the store is idle, and
queued strips follow back to back at one word per TILE_CLK.

Laser ports
-----------

Each station sends two beams of one facet together on PIX_CLK_x and PIX_DATA_x. Beam 0 prints the
even output lines (0, 2, 4 ...) and beam 1 the odd ones. Lines hold LINE_LAST + 1 pixels.

BD_x passes through a two-stage synchronizer and an edge detector. Call s the CLK edge at which the
first synchronizer stage samples BD_x high after a low sample. An edge is accepted at s + 2 if,
after s + 1, the station is enabled, the modulator is idle (no line or start delay in progress), the
holdoff has run out, and (for the first edge of a page) both beam FIFOs are full. Other edges are
ignored. A line is in progress up to the edge that drives its outputs to 0 (s + D + 14 + 18 ×
LINE_LAST), so the next edge can be accepted from s' = that edge − 1. A facet counter then selects delay D =
FACET_DELAY[facet] and counts facets modulo FACETS + 1. The first accepted edge of a page is facet
0.

.. list-table::
   :header-rows: 1

   * - CLK edge
     - PIX_CLK_x
     - PIX_DATA_x
   * - s + D − 4 + 18i (i = 0 to LINE_LAST)
     - 0
     - codes of pixel i
   * - s + D + 5 + 18i
     - 1
     - unchanged
   * - s + D + 14 + 18 × LINE_LAST
     - 0
     - 0

PIX_CLK_x and PIX_DATA_x stay 0 between lines, while the station is disabled, and in reset. The
first rising edge of PIX_CLK_x at the port therefore comes D + 5 cycles after s, or D + 6 cycles
after the BD_x edge at the port at most, before pad delays. An edge at s' with s' − s at most
BD_HOLDOFF is ignored, so s + BD_HOLDOFF + 1 is the first edge that can be accepted. Disable clears
the holdoff. PIX_CLK_x and PIX_DATA_x are 0 from the CLK edge after the write that disables the
station.

Beam FIFOs and underruns
~~~~~~~~~~~~~~~~~~~~~~~~

Each beam FIFO holds BEAM_FIFO_DEPTH entries of a 2-bit code, a line-start bit (first pixel of a
line) and a commit mark (first pixel of the first line after a commit). A line's pixel slots are the
edges that drive its pixels. The modulator is between lines after the edge that drives the last pixel
of a line and up to the edge that drives pixel 0 of the next. It keeps two counts for each FIFO. The
due count is the number of line starts that the FIFO still owes up to and including the start of the
current line, or of the next line when between lines. It is 1 between lines in normal operation and
0 in a line whose start has been sent. The skip count is the number of the current line's slots, from
pixel 0 on, whose entries have not yet left the FIFO. Call H the head entry of a FIFO that is not
empty. At every CLK edge while the station is enabled, at most one of these rules removes H:

1. H belongs to an earlier line and is discarded when it is a line start with due above 1, or an
   entry that is not a line start with due at 1 or above. A discarded line start lowers due by one.
2. H belongs to the current line and has missed its slot. It is discarded when it is a line start
   with due at 1, at an edge after the one that drives pixel 0 and not after the one that drives the
   last pixel, or when it is not a line start, due is 0 and skip is above 0. Such a discard lowers
   skip by one, and a line start also lowers due to 0.
3. At the edge that drives pixel i, H is sent and removed when it is pixel i of the current line.
   For i = 0 that is a line start with due at 1, which then falls to 0. For i above 0 it is an entry
   that is not a line start with due and skip both at 0. Otherwise code 0 is sent, the FIFO's
   underrun counter increments and skip increases by one, or stays as it is when rule 2 discards an
   entry at the same edge.
4. At the edge that drives the last pixel of a line, due ends one above the value that rules 1 to 3
   leave, and skip ends at 0.

Between lines due is at least 1, so the rest of a line that is longer than the modulator's (after a
deferred commit) is discarded, and the next line start waits at the head for pixel 0. A line missed
as a whole leaves one more start due and is discarded up to the next line start, whatever its length.
The pixels that a shorter line lacks are sent as code 0. A code that misses its slot is therefore
dropped when it arrives, and one error never shifts a later line, whatever line lengths the
displacement engine and the modulator use.

Every code 0 that rule 3 sends counts as an underrun. The underrun counters saturate at 65535 and are
cleared only by RST_N. Page start sets each due count to 1 and each skip count to 0. The due counts
are 16 bits wide and saturate at 65535, which keeps lines in place for up to 65,534 lines missed one
after another. The skip counts are 13 bits wide and never exceed LINE_LAST, since rule 4 clears them
at the last pixel of every line.

Registers
---------

Registers are written by register-write packets. They are read only through the JTAG STATUS
register. Unlisted bits read and reset as 0.

Station registers (target 0 to 3):

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - 0x00
     - CTRL
     - [0] ENABLE
     - 0
     - Writing 1 while 0 starts a page. Writing 0 disables the station at once.
   * - 0x01
     - COMMIT
     - none
     - 
     - Any write requests a commit of the staged values.
   * - 0x02
     - LINE_LAST
     - [12:0]
     - 0
     - Index of a line's last pixel (pixels per line less one).
   * - 0x03
     - FACETS
     - [2:0]
     - 0
     - Facets per polygon less one.
   * - 0x04
     - BD_HOLDOFF
     - [15:0]
     - 0
     - CLK cycles in which beam detect is ignored after an accepted edge.
   * - 0x08 to 0x0F
     - FACET_DELAY[0..7]
     - [15:0]
     - 8
     - CLK cycles from beam detect to pixel clock start (D above). Values below 8 are not supported
       and act as 8.
   * - 0x10 to 0x4F
     - DISPLACEMENT
     - 16 × 64
     - 0
     - Starting values and per-line increments, 4 words each (below).

All station registers but CTRL and COMMIT are staged. Staged values take effect at a page start, or
after a COMMIT write at the next line pair that the displacement engine starts while no earlier
commit is still waiting at the modulator. A commit takes the values staged at that line pair start,
not those staged at the COMMIT write. The first pixel of each beam's line at that point carries
the commit mark. The modulator applies the new LINE_LAST, FACETS, BD_HOLDOFF and FACET_DELAY at an
accepted beam-detect edge if the head entry of beam 0's FIFO after CLK edge s + 1 is marked (s as in
Laser ports). A marked line start written to an empty FIFO at s + 1 therefore counts, and one
written at s + 2 does not. If the marked entry leaves the FIFO before an accepted edge has found it
there (discarded, or sent during a start delay), the values apply at the next accepted edge. The new
values govern the line that starts at that edge (its delay, its length and the holdoff it starts).
The facet counter then counts with the new FACETS and wraps to 0 when it is at or above FACETS. A
COMMIT pending at a page start is absorbed by the page start.

Page start: when ENABLE goes from 0 to 1, the station waits until no fill of its own is
outstanding, then clears its tags, beam FIFOs and facet counter, resets its due and skip counts,
loads its staged values and starts the first line pair. Enabling a station whose SCREEN_LOADED flag is 0 is refused: ENABLE stays
0 and IRQ_STATUS.ENABLE_REFUSED is set. Disable stops the displacement engine and the laser outputs at once. Requests
already made are still answered, and their fills are accepted or dropped by the usual rule.

Displacement register j (j = 0 to 15) occupies addresses 0x10 + 4j to 0x13 + 4j, least significant
word first. The value is the two's complement number in the register's low W bits, times 2^−F.
Higher bits are ignored.

.. list-table::
   :header-rows: 1

   * - j
     - Name
     - W
     - F
   * - 0, 4
     - X0, Y0 (position of pixel 0 of line 0, source pixels)
     - 58
     - 44
   * - 1, 5
     - DX0, DY0 (first difference)
     - 48
     - 44
   * - 2, 6
     - D2X0, D2Y0 (second difference)
     - 49
     - 48
   * - 3, 7
     - D3X0, D3Y0 (third difference)
     - 57
     - 56
   * - 8 to 15
     - IX0 to ID3Y0, per output line increments of registers 0 to 7, in the same order
     - as register j − 8
     - as register j − 8

Global registers (target 4):

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - 0x00
     - IRQ_ENABLE
     - [7:0]
     - 0
     - Enable of each IRQ_STATUS bit.
   * - 0x01
     - IRQ_STATUS
     - [7:0]
     - 0
     - Sticky event flags, write one to clear.

.. list-table::
   :header-rows: 1

   * - IRQ_STATUS bit
     - Name
     - Set by
   * - 0
     - UNDERRUN
     - An underrun of any beam FIFO (engineering change, see Underrun flag below). Reads 0 on the
       released chip.
   * - 1
     - FILL_DROPPED
     - A fill that matched no waiting tag.
   * - 2
     - PARSE_ERROR
     - An invalid header, an unknown target, or a screen write to an enabled station.
   * - 3
     - TILE_OVERFLOW
     - A tile word that found the FIFO full.
   * - 4
     - BIST_DONE
     - The end of a memory BIST run.
   * - 5
     - ENABLE_REFUSED
     - An enable of a station without a loaded screen.

IRQ is registered and equals the OR of IRQ_STATUS AND IRQ_ENABLE. A set event and a clearing write in
the same cycle leave the bit set.

Underrun flag
~~~~~~~~~~~~~

This subsection is the engineering change to the released register map. It is built from spare
cells after release, and on the released chip IRQ_STATUS bit 0 reads 0 and IRQ_ENABLE bit 0 has no
effect.

UNDERRUN is one flag for the whole chip. It is set by every underrun that a beam FIFO's underrun
counter counts (rule 3 of Beam FIFOs and underruns), in either FIFO of any station. A counter that
has saturated at 65535 no longer changes, but each further underrun of its FIFO still sets the flag.
The flag stays set until a register write to IRQ_STATUS with bit 0 at 1 clears it. Writing 0 to bit
0 leaves it as it is.

The event is registered at its station, since a station's modulator can lie more than 1 mm from
the status register. Call t the CLK edge that drives the code 0 of the missed pixel and increments
the counter. UNDERRUN is set at edge t + d, where d is 1 or 2, and IRQ follows one cycle later. The
RTL has d = 1. An implementation may add a second register stage on the way, so verification must
accept either value and must not depend on which one a netlist has.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect on UNDERRUN
   * - Underrun counted at edge t
     - Set at edge t + d.
   * - Register write of IRQ_STATUS with bit 0 at 1, taking effect at edge w
     - Cleared at edge w. An underrun with t + d at or after w sets it again. When t + d = w the
       set takes priority, so the flag does not fall.
   * - RST_N low
     - Cleared, reset value 0. An underrun counted less than d cycles before RST_N falls is lost,
       as its count is.
   * - Page start, station disable
     - None. A disable that stops a line after an underrun has been counted does not cancel it.
   * - Memory BIST start, run and end
     - None.
   * - STATUS or MBIST read over JTAG, TRST_N
     - None. STATUS bit 1 shows the flag.
   * - FIFOs refilled after the underrun
     - None.

With IRQ_ENABLE bit 0 at 1, IRQ is 1 from the cycle after the flag is set until the cycle after it
is cleared. Enabling bit 0 while the flag is set raises IRQ one cycle after the write. With the
flag set and enabled, a clearing write at edge w followed by an underrun at t with t + d > w takes
IRQ to 0 from edge w + 1 to edge t + d + 1. With t + d = w, IRQ stays at 1.

Resampling
----------

Displacement. For output line L (beam L mod 2) the engine holds four values per axis. At a page start
or commit the starting values are S for line 0 (relative to the commit, see above) and S + I for line 1,
and each later line of a beam adds 2I, exactly, in the staged widths. At pixel 0 the pixel-rate
registers take the starting values rounded down to 44 fraction bits. After each pixel,
x ← x + dx, dx ← dx + d2x and d2x ← d2x + d3x, all from the values before the step, and the same for
y. The source position of a pixel is (x, y) rounded down to 1/32 pixel, giving a column c and row r
(the integer parts taken modulo 8192) and fractions fx and fy in 1/32. Row pairs are taken modulo
4096, so the row below row 8191 is row 0.

The pixel-rate registers are two's complement numbers of the widths below, and each sum wraps at
its register's width. The column and row are therefore exact modulo 8192 for all register values,
even where dx and d2x grow beyond the ranges of DX0 and D2X0 along a line.

.. list-table::
   :header-rows: 1

   * - Register
     - W
     - F
   * - x, dx, d2x, y, dy, d2y
     - 58
     - 44
   * - d3x, d3y
     - 45
     - 44

Band cache. Bank 0 holds even source rows and bank 1 odd rows. A slot holds one strip: 64 columns of
one row pair, with word k of the slot holding pixels k and k + 1 of the column block. Pixel (r, c)
uses column block c div 64, word c mod 64, and row pair r div 2 in bank r mod 2. When r is odd, the
bottom row r + 1 comes from row pair (r + 1) div 2 in bank 0. A pixel leaves the cache when both strips are
valid in the cache. Misses and prefetches raise requests, and a strip can be requested again once
it has left the cache. The order of requests is free, and verification must not depend on it. A
miss always gets a slot once the fills already requested have arrived, so a station keeps
requesting whatever its curve. A block that needs more strips than the cache holds costs
underruns, never a stop.

Interpolation. With left and right pixels a, b of the top row and c, d of the bottom row:
top = a(32 − fx) + b·fx, bottom = c(32 − fx) + d·fx, v = top(32 − fy) + bottom·fy, and
gray = (v + 512) div 1024.

Halftone. The screen word at position 16 × (L mod 16) + (i mod 16), for pixel i of line L, holds
thresholds t0, t1 and t2. L counts output lines from the page start, and a commit does not restart
it. The code is the number of thresholds that gray exceeds.

JTAG
----

The TAP controller and its 4-bit instruction register follow IEEE 1149.1. There is no
boundary-scan register, and the IDCODE's manufacturer field is 0, since no JEP106 code is assigned. Capture-IR loads 0001. TDO is 0
outside the Shift-IR and Shift-DR states, because its pad has no tri-state driver.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0001
     - 32 bits, 0x150C2001 (selected after TAP reset)
   * - MBIST
     - 1000
     - 16 bits
   * - STATUS
     - 1001
     - 185 bits
   * - BYPASS
     - 1111 and every other code
     - 1 bit, captures 0

Data registers shift least significant bit first.

MBIST and STATUS share one snapshot of the CLK-domain status, asked for at every Update-IR that
selects either and every Update-DR while either is selected. The TAP passes each request to the CLK
domain at the rising TCK edge that ends its update. A request is then out for up to 7 TCK cycles,
unless RST_N meets it, and an update that comes while one is out waits for it, joined by any later
update. The snapshot is ready within 5 TCK cycles of being passed on. A poller therefore lets at
least 7 TCK cycles pass between updates and spends at least 5 in Run-Test/Idle between an update and
the next Capture-DR. Capture-DR finds the snapshot complete when it belongs to the latest update, it
is ready, and the TAP has not seen the CLK domain in reset at the edge at which it became ready or
since (Chip reset and the TAP).

MBIST: Update-DR with bit 0 set requests a start. Capture-DR loads [0] RUNNING, [1] DONE, [2]
REFUSED, [3] PASS (done without a fail), [15:4] FAIL for SRAMs 0 to 11 (band SRAMs 2s and 2s + 1
are banks 0 and 1 of station s, SRAM 8 + s is the screen of station s). The snapshot of a start's
own Update-DR shows that start's outcome (RUNNING or REFUSED). A start is accepted only while every
station is disabled, no station has a fill outstanding and the parser is between packets. Otherwise
the CLK domain refuses it. A start during a run is ignored. DONE and the FAIL bits stay until the
next accepted start. While the snapshot is not complete, MBIST reads DONE, PASS and FAIL as 0,
REFUSED as the TAP's own refusal, and RUNNING as 1, or as 0 at a Capture-DR at which the TAP sees
the CLK domain in reset.

REFUSED reads 1 while a refusal stands, the CLK domain's only in a complete snapshot.

.. list-table::
   :header-rows: 1

   * - Refusal
     - Set by
     - Shown from
     - Cleared by
   * - CLK domain
     - A start that fails the acceptance rule
     - The snapshot of that start's Update-DR
     - The next accepted start, RST_N
   * - TAP
     - A start that the TAP does not pass on because it sees the CLK domain in reset
     - The next Capture-DR
     - The next start that the TAP passes on, TRST_N

Nothing else clears a refusal. A poll or a station disable leaves it standing, the CLK domain's
through TRST_N and the TAP's through RST_N and the release.

STATUS: Capture-DR loads the snapshot asked for at the last Update-IR that selected STATUS or the
last Update-DR while STATUS was selected. Bit 0 is VALID (the snapshot is complete), bits [8:1]
IRQ_STATUS, then for each station in the order C, M, Y, K: UNDERRUN0 (16), UNDERRUN1 (16),
FILL_DROPPED (8, saturating) and STATE (4: [0] ENABLE, [1] SCREEN_LOADED, [2] page start waiting for
fills, [3] commit waiting, from the COMMIT write until the modulator applies the commit or a page
start absorbs it).

Chip reset and the TAP
~~~~~~~~~~~~~~~~~~~~~~

RST_N does not reset the TAP, which sees the CLK domain's reset late. Counting rising TCK edges, the
TAP sees the reset at neither of the first two edges after RST_N falls, at every edge from the
fourth after RST_N falls to the second after RST_N rises, and at no edge from the fourth after
RST_N rises. At the third edge after each, it may see it or not.

A start is refused by the TAP if the TAP sees the reset at the edge that ends its Update-DR, or at
an edge while the start waits to be passed on. No start that the TAP passes on before RST_N rises
runs after the release or leaves REFUSED set, whether its request was still crossing into the CLK
domain or its run had begun. One passed on after the fourth rising CLK edge after RST_N rises is
decided by the acceptance rule. In between, either can happen. A start whose Update-DR ends before
RST_N rises therefore runs after the release only if it waited.

RST_N leaves the last snapshot as it is, so a Capture-DR can still load it with VALID = 1 up to the
first edge at which the TAP sees the reset, which can be the fourth after RST_N falls. An update
while the TAP sees the reset asks for a snapshot that the TAP passes on by the eighth edge after
RST_N rises.

Memory BIST
-----------

A run tests the eight band SRAMs in parallel and then the four screen SRAMs, at speed, with March
C− (⇕w0, ⇑r0w1, ⇑r1w0, ⇓r0w1, ⇓r1w0, ⇕r0) on all-zero and all-one words. Around every change of
A_BIST_EN the SRAM enables A_MEN and A_BIST_MEN are low for one cycle on each side. At the end every
tag is cleared, every SCREEN_LOADED flag is cleared and IRQ_STATUS.BIST_DONE is set.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Fill write and lookup on one bank in one cycle
     - The fill write goes first. The lookup waits a cycle.
   * - Two beams miss on one strip
     - One request is made. The second lookup finds the tag waiting and waits for the same fill.
   * - A fill for a slot that is being evicted
     - A slot waiting for a fill is never a victim. A fill that no longer matches its tag is dropped
       and counted.
   * - Register written mid-line
     - Staged. It takes effect only through a commit or a page start.
   * - COMMIT written while an earlier commit waits
     - The second commit applies at a later line pair, after the modulator has applied the first.
   * - Beam detect during the start delay or a line
     - Ignored.
   * - Beam detect within the holdoff
     - Ignored.
   * - Enable during outstanding fills
     - The page start waits for them.
   * - MBIST start while printing or filling
     - Refused.
   * - MBIST start as RST_N falls or rises
     - Discarded, refused or decided as usual, by the TCK edge at which the TAP would pass it on
       (JTAG, Chip reset and the TAP).
   * - Tile packets during BIST
     - Held in the tile FIFO until BIST ends.
   * - Screen write to an enabled station
     - Ignored, PARSE_ERROR set.
   * - Clearing write to IRQ_STATUS as the event recurs
     - The bit stays set.
   * - Two stations with requests ready
     - The station whose waiting requests are due earliest first, round robin among those due in the
       same step (Request port).
   * - Three requests outstanding
     - The next request waits until the chip has parsed the header of a strip fill (Request port).
   * - Strip fill lost to a tile FIFO overflow
     - Its slot waits for it, and its station's next page start with it, until RST_N. It counts as
       one of the three outstanding requests until RST_N.
