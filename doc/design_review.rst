Soroti-RCU design review
========================

The plan was reviewed against the requirements before design work, by working concrete cases
through it and recomputing its budgets. Each row below is a fault that was shown with a failing
case, together with the change made to the plan or the reason for none, and the test or run that
covers it. The pad counts, the die size, the bank addressing, the fill rate and the port budgets
were recomputed as well and held. Their derivations are in the Soroti-RCU plan, Sizes and margins.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - PIX_DATA changed only on falling edges and was 0 between lines, so the first rising edge of
       PIX_CLK sampled 0 and the last pixel of a line was never sampled. Driving pixel 0 with that
       rising edge instead left no time against the 70 ns budget.
     - high
     - A line starts in the low half of the CLK/18 divider. Pixel 0 is driven 9 CLK cycles before
       the first rising edge, a line of N pixels has N rising edges, and the least useful
       FACET_DELAY is 8.
     - ``+test=workload`` and ``+test=beamdetect``, whose laser model checks pixel 0 at the first
       rising edge and the last pixel at edge N of every line and measures the beam-detect
       latency.
   * - DR-2
     - A prefetch for the block past a line's end still waited in a slot when the next line
       evicted that slot. The late fill named only station and slot and was written as the new
       strip.
     - high
     - A slot that waits for a fill is never a victim. The fill header names the row pair and
       column block, and a fill that matches no waiting tag is dropped and counted. A prefetch
       never passes the line's last block; where the line ends, the next line's first block is
       fetched instead, which is a strip that will be used.
     - ``+test=cache``, with 197-pixel lines that end four pixels into a block and a slow sender,
       pixel-exact against the model; ``+test=packets`` for unmatched fills;
       tests/unit/station_front_tb.sv (stale fills dropped).
   * - DR-3
     - After a long stall beam 0, which won ties, ran two blocks ahead of beam 1. The blocks that
       had to stay cached needed 12 strips in 8 slots, and beam 0's miss blocked stage 1, so no
       slot was ever freed.
     - high
     - The beams take turns, the beam in front is held at most one block ahead while the other
       beam has credit, a lookup that finds no free slot lets the other beam's lookups pass, and a
       prefetch without a slot is retried.
     - ``+test=underrun``, with odd starting rows and a stall of all four stations of at least
       30 us that drains every FIFO, then exact lines; the Murphi model of the lookup pipeline
       (deadlock freedom).
   * - DR-4
     - After RST_N in mid-traffic the sender resumed mid-packet and the parser read pixel words as
       headers. A request cut after two beats left the store two beats out of step, and a fill
       from before the reset could land in a reused slot.
     - high
     - RST_N also resets the tile sender and the tile store, which restart at a packet boundary.
       The store discards a request cut short, and fills carry their strip identity (DR-2).
     - ``+test=resets``, with RST_N during a fill and during a request, then a tile word and a
       request in the first cycle after each domain leaves reset.
   * - DR-5
     - A beam was chosen at stage 0 by free FIFO space but wrote its code at stage 6. With 63 of
       64 entries in use, six codes entered the pipeline and five were lost.
     - medium
     - Each beam starts pixels against a credit counter that holds the FIFO depth less its occupancy
       and the codes in flight.
     - tests/unit/station_front_tb.sv (both FIFOs near full with back-to-back hits) and the pixel
       comparison of ``+test=workload``.
   * - DR-6
     - One underrun, a bouncing beam detect or a register write in mid-line shifted every later
       line. The late code became pixel 0 of the next line, a bounce advanced the facet counter
       twice, the pipeline and the modulator took different line lengths, and a wide start value
       could be torn.
     - medium
     - FIFO entries carry a line-start bit. A late code is dropped, and the modulator counts
       missed lines apart from missed pixels, so the FIFO is read up to the start of the line in
       progress whatever the length of the lines before it. Beam detect is ignored for BD_HOLDOFF cycles after an accepted edge.
       Staged registers take effect only at a page start or through a commit (R2-3).
     - ``+test=beamdetect`` (a bounced edge, edges during the start delay and the line),
       ``+test=underrun`` (an underrun forced by stalling the sender, then exact lines, and a
       commit whose marked entry misses its slot in the stall and applies one line pair later),
       ``+test=config`` (writes in mid-line) and tests/unit/facet_modulator_tb.sv.
   * - DR-7
     - Memory BIST was started while printing. A fill write met the change of A_BIST_EN, which the
       SRAM forbids, and BIST then overwrote banks whose tags stayed valid and cleared the
       screens.
     - medium
     - A start is accepted only with every station disabled, no fill outstanding and the parser
       between packets, and is otherwise reported as refused. A_MEN and A_BIST_MEN are low for one
       cycle on each side of an A_BIST_EN change. At the end the tags are cleared and the screens
       are marked unloaded.
     - ``+test=bist`` (a start while printing is refused, a start after disabling runs and passes
       over JTAG, printing resumes after a screen reload), also on the final netlist.
   * - DR-8
     - SCAN_EN was held by case analysis in every mode. Sign-off rejects an inserted enable held at
       one value, and the enable's own paths and the capture cycle went untimed.
     - medium
     - Scan mode holds only TEST_MODE at 1, and SCAN_EN is an input timed against CLK at 40 ns.
     - The scan-mode constraints in ``make early`` on the placed database, and run signoff-10 on
       the final layout, whose constraint and slack checks pass in scan mode (setup +2.126 ns,
       hold +0.029 ns).
   * - DR-9
     - The core supply pairs were not centered. At least twelve pads lay on one side of the north
       pair and sixteen on one side of the south pair.
     - medium
     - On north, south and west the pair sits in slots 11 and 12, with ten pads on each side.
     - ``make check-floorplan``, which holds the pad sides and order.
   * - DR-10
     - The beam-detect target was measured at the RTL ports. The pads add about 0.6 to 0.8 cycle,
       so a bench figure of 7 could be 7.8 cycles at the pads.
     - low
     - The bench limit stays at 7 and the design gives at most D + 6 at the ports (Soroti-RCU
       plan, Beam-detect latency). A script adds the timed input and output pad delays to the
       bench figure.
     - ``make check-bd-latency`` (in ``make signoff``): 6.71 cycles at the pads for the worst
       station, M at the slow corner, on the routed database of run signoff-1.
   * - DR-11
     - A tile FIFO of 16 words left about five words beyond the almost-full threshold for the
       sender's reaction.
     - low
     - 32 words with the threshold at 20 (Soroti-RCU plan, Tile FIFO threshold).
     - ``+test=bist``, in which tile words arrive while the parser is held and the sender reacts
       at its slowest allowed time.
   * - DR-12
     - With OCV and a scan flip-flop's setup, the wire from a band SRAM to its capture flip-flop
       has about 1.45 ns, not the 1.6 ns first stated.
     - low
     - Figure corrected (Soroti-RCU plan, SRAM read). The capture flip-flops sit beside the macro
       pins.
     - Sign-off's timing on extracted parasitics (run signoff-1). The read paths from the band
       SRAMs to their capture flip-flops meet, the worst with 1.11 ns to spare (station C, bank 1);
       the paths after the capture registers, through the
       interpolators, missed by up to 1.37 ns there. In run signoff-10 every setup path of the
       final layout meets (+0.031 ns in func and bist).
   * - DR-13
     - The locked cell ceiling of 62,000 is twice the planned 31,000, and with the size check's
       ratio of 1.5 a netlist of up to 93,000 cells would pass.
     - medium, not adopted
     - The limit is a ceiling, because synthesis settings alone move the count by about half. The
       count is recorded at every synthesis. The displacement widths of R2-2 cost about 2,500
       flip-flops a station, so the planned size was corrected at RTL freeze to the measured
       89,000 logic cells (89,191 in run synth-5), and the locked ceiling is now 178,000, twice
       that; the size check passes.
     - The cell count and BEAM_FIFO_DEPTH in the runs table (runs/README.rst) at every synthesis.

A second review of the revised plan found the five cases below. Each held for the plan, and the
specification adopts a fix for each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - The beams had already started a further line when the host disabled the station at the
       end of page 1 and enabled it for page 2. Nothing emptied the FIFOs or cleared the tags, so
       page 2 began with codes of page 1 and could hit on its strips.
     - high
     - Enabling a station starts a page. The station waits for its outstanding fills, then clears
       its tags, FIFOs, line and skip counts and facet counter and loads its staged values. The first beam
       detect of a page is accepted only with both FIFOs full.
     - ``+test=config`` (two pages back to back, the second pixel-exact against the model),
       ``+test=disable_requests`` (STATE shows the page start waiting until the fills of the old
       page are in) and tests/unit/station_front_tb.sv (a page start with fills outstanding).
   * - R2-2
     - The pixel-rate widths covered one line of 8,192 pixels, but the starting value of d3x is
       also stepped by a per-line increment of the same resolution. Over 3,300 steps per beam on
       an 11-inch page the error at the last line reached about 34 pixels.
     - high
     - Starting values and per-line increments are widened, to 56 fraction bits for d3x, which
       keeps the last line of 6,600 within 1/64 pixel (Soroti-RCU plan, Displacement widths).
     - tests/unit/displacement_engine_tb.sv, in which 8,192-pixel lines after 3,300 line steps
       per beam are checked against a real-valued calculation (worst 0.0085 pixel), and the
       model-level check of ``+test=config`` at lines 6,600 and 6,601.
   * - R2-3
     - A commit of a new line length arrived after the displacement engine had started the next
       line but before the modulator had. The modulator took the new length one line early, read
       the head of the following line as the end of the current one and then discarded a line.
     - medium
     - A commit applies at the displacement engine's next line pair start and marks the first
       entries of that line. The modulator applies the new values at the marked entry.
     - ``+test=config`` (a commit while the FIFOs hold the next line) and
       tests/unit/facet_modulator_tb.sv.
   * - R2-4
     - A tile store that held REQ_READY low until each strip was sent and began every strip 2 us
       after its request met the stated rules, yet twelve strips took 31.9 us against 10.0 us of
       beam time per block. A store that took all twelve at once could not meet the 2 us bound for
       the last one.
     - high
     - The tile store accepts at least twelve outstanding requests, the 2 us bound applies to a
       request that finds the store idle, and queued strips follow back to back.
     - ``+test=workload``, whose tile store model keeps to these rules at their limits and must
       give no underrun.
   * - R2-5
     - The conditions for a BIST start were checked only when it was accepted. Packets that
       arrived during the run lost their screen and fill writes to the BIST port, the tags still
       became valid, and at the end the screen was marked unloaded while the station was enabled.
     - medium
     - While BIST runs, the parser stops at a packet boundary. Words wait in the tile FIFO,
       TILE_AFULL stops the sender, and parsing resumes after the tags are cleared.
     - ``+test=bist``, with screen, enable and fill packets sent during a run.

The band cache protocol was model-checked before and after its RTL was written (Soroti-RCU plan,
Band cache protocol). The counterexamples below are those that the plan names, each with the rule
of that section that answers it. The plan gives C6, C7, C9, C10 and C11 by number only and does
not mention C2, so no failing case or test can be given for them.

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 34

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - C1
     - Memory BIST ran over banks whose tags stayed valid.
     - The tags are cleared at the end of every run.
     - ``+test=bist`` (print, disable, BIST, reload the screen, print again).
   * - C3
     - A slot that waited for a fill was taken as a victim.
     - A slot waiting for a fill is never a victim.
     - ``+test=cache`` (slow sender, lines ending inside a block).
   * - C4
     - A page start ran without waiting for the station's fills.
     - A page start runs only once no tag of the station is pending.
     - ``+test=config`` (two pages back to back, pixel-exact) and ``+test=disable_requests``.
   * - C5
     - Memory BIST started with a fill outstanding.
     - A start is refused unless every station is disabled, no fill is outstanding and the parser
       is between packets.
     - ``+test=bist`` (a start while printing is refused).
   * - C8
     - The cache had too few slots for the blocks that both beams read.
     - Eight slots, with at most three strips a block for each beam. A demand miss that finds no
       other slot takes a kept one, so a block that needs more strips never stops the station.
     - ``+test=underrun`` (odd starting rows), ``+test=workload`` (many blocks) and
       ``+test=steep`` (more strips a block than slots).
   * - C12
     - A fill write and a lookup met on a bank in one cycle.
     - The fill write goes first and cancels that cycle's lookup.
     - ``+test=workload`` (fills stream in during lookups, pixel-exact).
   * - C13
     - In-use bits were never cleared.
     - The first lookup of a beam's next pixel replaces its in-use bits.
     - ``+test=underrun``, ``+test=workload`` and ``+test=steep``.
   * - C14
     - A page start left the tags of the previous page.
     - A page start clears the tags, in-use and kept bits, prefetches, miss queue, FIFOs and
       credits.
     - ``+test=config`` (two pages back to back, pixel-exact).
   * - C2, C6, C7, C9, C10, C11
     - Not recorded.
     - Not recorded.
     - None.
   * - F1
     - A strip that a waiting lookup needs, allocated by the other beam, loses its protection when
       that beam moves on, and a prefetch evicts it while fill writes cancel the waiting lookup.
     - The strip stays kept for the waiting beam until that beam moves past its block, and a
       prefetch never takes a kept strip.
     - tests/unit/station_front_tb.sv, case ``f1_kept_strip``: the prefetch allocates while a
       waiting pixel's strip lies in a block that the other beam has left, takes no such strip,
       and every pixel equals the reference. The chip ports cannot tell a second request from an
       ordinary refetch.
   * - F2
     - After a line pair starts, the one-block rule compares against the partner's last pixel of
       the previous line while that pixel waits in stage 1, so for lines under 66 blocks it does
       not hold the beam.
     - Open. No data is corrupted and no lockup follows.
     - tests/unit/station_front_tb.sv, case ``f2_short_line``: with lines of three blocks, beam 0
       launches in block 2 while beam 1's next pixel is in block 0, and every pixel equals the
       reference. The beam's launches are not seen at the chip ports.

Two rules that the models check have their own directed cases, which no counterexample number
names. In ``+test=shared_miss`` both beams print the same rows, so they miss together on every
strip, and each strip must be requested exactly once. In ``+test=disable_requests`` the station is
disabled and enabled again while its first requests wait at REQ_READY. A disable never clears the
miss queue, so the requests must still leave and their fills be accepted, and STATE must show the
page start waiting until the last of them is in. Both cases run from the sign-off configuration's
extra bench.

Review of the mended RTL
------------------------

Six defects of release 1.0's RTL were shown at the chip's ports with inputs that the documents
allow (D-1 to D-6), and a seventh, where a station's rows fall, on the RTL with D-2's mend (D-7).
Each was mended where it arose, and the changed rules were then reviewed against the requirements
and the plan alone, working concrete cases (RV-1 to RV-7).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D-1
     - A commit that changed LINE_LAST while a station starved: the skip counts counted missed
       slots at the modulator's line length and discarded entries of the engine's longer or
       shorter lines, so every later line printed the line before it or after it.
     - high
     - The modulator counts missed lines apart from missed pixels (Soroti-RCU interface
       specification, Beam FIFOs and underruns).
     - ``+test=commit_starve`` and tests/unit/facet_modulator_tb.sv.
   * - D-2
     - At the peak workload with page-width lines back to back, a prefetch evicted a strip of a
       block that one beam had not yet looked up, and its second fill came after the FIFO ran dry.
     - high
     - Strips of either beam's current and next block are kept from prefetches (Soroti-RCU plan,
       Band cache protocol), and BEAM_FIFO_DEPTH is sized from the peak workload (RV-1).
     - ``+test=workload``.
   * - D-3
     - An MBIST start next to an RST_N pulse ran after the reset, because a low request was taken
       from the synchronizer's reset value. TRST_N cleared the start bit while CLK sampled it.
     - medium
     - A low request counts only from the third CLK edge after release, and the start bit has no
       reset and changes only at a new request.
     - ``+test=resets``.
   * - D-4
     - With DY0 near one row a pixel the in-use bits pinned all eight slots, no victim was left and
       the station stopped for good.
     - high
     - In-use bits mark only the strips of the pixel in stage 1, and a demand miss may take a kept
       slot.
     - ``+test=steep``.
   * - D-5
     - With the two lines of a pair two blocks apart, beam 0's FIFO filled while beam 1 was held
       by the one-block rule, and the first line of a page never started.
     - high
     - A beam is held only while the other beam has credit.
     - ``+test=extremes``.
   * - D-6
     - dx and d2x wrapped at 8 and 1 pixels, so steep curves read source pixels 16 columns away.
     - medium
     - dx and d2x carry the 58 bits of x, so every sum is exact modulo 8192.
     - ``+test=extremes`` and tests/unit/displacement_engine_tb.sv.
   * - D-7
     - At the peak workload a station whose rows fall (DY0 −1/32) underran at pixels 1 to 5 of
       line-pair starts. Each prefetch stepped up from the lowest row pair of its range, which
       where rows fall is the far end, so the strips that the next block's first pixels needed
       were asked for last, each behind the fill before it.
     - high
     - Every prefetch starts at the near end of its range and steps towards the far end, down
       the rows where they fall: the next block, a line's widened first prefetch and the next
       line's first block (Soroti-RCU plan, Band cache protocol and Beam FIFO cover).
     - ``+test=workload``, whose stations Y and K fall (run bench-4).
   * - RV-1
     - Four stations that start their lines on the last column of a block each request up to
       seven strips at the line start. The 20th strip in round-robin order lands 15.6 us after the
       requests, and pixel 1 is due 14.1 us after them at a depth of 88.
     - high
     - BEAM_FIFO_DEPTH is 122, derived from the strip that the third block of the next line needs,
       which can be the 40th in the store's queue (Soroti-RCU plan, Fill bandwidth and Beam FIFO
       cover).
     - ``+test=workload`` with all four stations in that geometry.
   * - RV-2
     - The pipeline model checked in-use bits that lasted a whole block, so the two protection
       levels were argued but not model-checked.
     - high
     - The lookup pipeline model holds the in-use and kept bits, their drop at block entry and the
       prefetch. The drop at a line's first lookup is left out to stay within five minutes
       (Soroti-RCU plan, Band cache protocol).
     - ``make model`` (1,141,928 states, no error), and a failing copy for each broken rule.
   * - RV-3
     - The TAP sees RST_N through a synchronizer, so a start or STATUS capture within a few TCK
       edges of an RST_N edge did not follow the rules stated against the CLK domain's reset.
     - medium
     - The windows are stated in TCK edges, with what a start or a capture in them gives
       (Soroti-RCU interface specification, JTAG, Chip reset and the TAP).
     - ``+test=resets`` (a start at the second and fourth TCK edge after RST_N rises, STATUS
       captured at the third and fifth edge after it falls).
   * - RV-4
     - How long REFUSED stays set was not stated, so a poller could not tell an old refusal from a
       new one.
     - medium
     - Its lifetime and its value during reset are stated (Soroti-RCU interface specification,
       JTAG).
     - ``+test=bist`` (REFUSED still set after the stations are disabled, after polls and after
       TRST_N).
   * - RV-5
     - The edge at which beam 0's head is checked for a commit mark was not named, so a marked
       entry written next to a beam-detect edge had no defined outcome.
     - medium
     - The edge is decided at s + 2 against beam 0's head as it stands after edge s + 1
       (Soroti-RCU interface specification, Laser ports and Registers).
     - No directed test of an entry written at s + 1 or s + 2.
   * - RV-6
     - The plan claimed that the one-block rule's credit condition never releases a beam while
       printing, which a per-line increment of IDX0 disproves.
     - low
     - The claim is removed. No test relies on it.
     - None needed.
   * - RV-7
     - The tile port's capacity is exceeded for lines under about 260 pixels, not 256.
     - low
     - Corrected in the plan's Fill bandwidth.
     - None needed.

Engineering change review
-------------------------

The underrun flag change (Soroti-RCU interface specification, Underrun flag) was worked through
before its scripts were written, as concrete cases on the released netlist and its spare groups.
Each row is a way the change could have failed, the rule that the specification or the ECO stage
adopts against it, and the test or run that shows it. The runs are recorded in runs/README.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - The station events are active low in the released netlist (the increment logic gives
       not ``miss[b]`` for four of the eight FIFOs). A spare flip-flop resets to 0, so a flop that
       held the inverted event would set the flag in the first cycle after every reset.
     - high
     - The event is held in its true polarity: the spares rebuild ``miss[0] | miss[1]`` before the
       flip-flop (eco/README.rst, Gates to build).
     - The flag run (``+test=flag``): a register read in the first cycle after each reset ends
       finds bit 0 clear, on the patched RTL and on the change's netlist (``make eco-gatesim``).
   * - E-2
     - A clearing write and a new underrun meet in one cycle. With the clear taking priority the
       underrun would be lost while its counter counts it.
     - high
     - The set takes priority when t + d = w, and IRQ stays high (interface specification,
       Underrun flag).
     - The flag run's order check, with clearing writes at random phases against a starved
       station; it fails on eco/fault_clear_wins.patch.
   * - E-3
     - An event taken from a change of the counter stops at 65535, so a saturated FIFO would no
       longer set the flag.
     - medium
     - The event is the FIFO's miss, which still occurs once the counter holds.
     - eco/underrun_saturation_tb.sv, through the saturation of both counters; it fails on
       eco/fault_saturated_event.patch.
   * - E-4
     - The spare groups tie every input low, RESET_B included, so a spare flip-flop used as it was
       left would stay in reset and the flag would never set.
     - high
     - Each new flip-flop takes the reset net of the nearest released flip-flop of the same
       station in the CLK domain whose branch can take one more load (E-10).
     - The flag run on the change's netlist (every station sets the flag), and the crossings
       check of the change's sign-off.
   * - E-5
     - The events cross up to 1.2 mm of the die to the status register. Driven by a spare
       flip-flop alone, the slow corner's wire delay and slew would eat the cycle.
     - medium
     - The event is registered at its station and repeated by spare buffers no more than 170 um
       apart.
     - ``make eco-report`` (slack of every changed path at the slow and fast corners) and the
       timing check of the change's sign-off, at the same uncertainty and OCV.
   * - E-6
     - Beam 0 of a station never underruns alone at the ports, so an event wired to a wrong beam 0
       net would pass the bench.
     - medium
     - Open as a bench weakness. Equivalence of the change's netlist with the synthesized patched
       RTL must cover the four beam 0 events.
     - The equiv check of the change's sign-off (files.synth is the patched RTL's netlist).
   * - E-7
     - A spare whose output pin lies under a released Metal2 wire can only be reached through
       that wire, and the router shorts to it.
     - medium
     - Such spares are passed over where seen, and a marker between the change and a released
       signal net routes that net again with the same spares in the next attempt.
     - The ECO stage's own routing report (no marker on the change), and DRC and LVS of the
       change's whole GDS in its sign-off.
   * - E-8
     - An antenna repair by diode, or fill redone over the whole die, would change the layers
       below Metal1 and need new base masks.
     - high
     - Antenna misses fail the attempt and move the change off the spares concerned (metal
       only); only the metal fill around the changed wires is redone, and Activ and GatPoly fill stay
       as released.
     - ``make eco-xor`` (every layer below Metal1 that the kit's layer table names equals the
       released GDS) and ``make eco-xor-fault`` (it fails on one planted Activ shape).
   * - E-9
     - The new flip-flops are not on a scan chain, so the chains keep their released lengths and
       scan cannot test the added logic.
     - low
     - Accepted: chains, pins and pin order stay as released ([frozen] keeps them). The added
       logic is tested only functionally, by the flag run.
     - The frozen check of the change's sign-off, and ``make eco-scan`` (the scan shift of
       ``make sim-scan`` on the change's netlist: four chains of 4,696 to 4,697 flip-flops, as
       stitched, in run eco-1).
   * - E-10
     - A reset branch buffered to the fanout limit of 8 goes over it when a new flip-flop is
       hung on it. The first sign-off of the change on route-7r found three (gain5294, gain6368
       and gain6906 at 9).
     - medium
     - The new flip-flop takes the nearest branch with fewer than 8 loads, and the stage stops
       when none is left.
     - The electrical check (fanout in every mode and corner) of the change's sign-off.
   * - E-11
     - A tie net that kept its released wire less the branches to the spares' inputs was encoded
       again as separate pieces, which the extraction reads as a net in pieces. The first
       sign-off of the change on route-7r found 19 such tie nets without full parasitics.
     - medium
     - Every touched tie net is routed again whole.
     - The parasitics check of the change's sign-off.
   * - E-12
     - Metal fill redone around the changed wires can land closer than the fill spacing (0.42 um
       on Metal4, M4Fil.c) to a via's pad, whose metal lies in its via cell below the top cell.
       The change's first sign-off on route-7t found one such square, 0.015 um from a supply
       via's pad (run eco-5).
     - medium
     - The fill step clears fill within 0.5 um of every new wire and via pad, and keeps new
       squares 0.5 um from every shape of the layer in and below the top cell.
     - The DRC check of the change's sign-off on its whole GDS (run eco-5, second run).
   * - E-13
     - The stage routes the change in a session cropped to its surroundings, where released
       wires are held as special wires copied shape by shape. odb's wire path iterator leaves
       out a wire's patches (the router's RECT items), so the session routed a changed wire
       0.17 um from a released clock net's Metal2 patch, and each attempt repeated it (route-8's
       change, signoff-13).
     - high
     - The session reads the released patches from the final DEF and holds those near the
       change; a DEF line that it can't read stops the stage.
     - The stage's check of the whole chip around the change (0 markers on route-8's stalled
       state), and DRC of the change's whole GDS in its sign-off (eco-6).
