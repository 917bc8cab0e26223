Soroti-RCU integration notes
============================

Soroti-RCU is delivered as one flat IHP SG13G2 die, top cell ``soroti_chip``, 2,992 um square with a
seal ring and fill. Its 88 pads stand 22 to a side at a pitch of 105 um, and each pad is bonded on a
70 x 70 um bond pad on TopMetal2 outside the pad cell. Every signal pad is a 3.3 V I/O cell. The core
runs at 1.2 V on CLK at 115 MHz, the tile port on its own TILE_CLK at 100 MHz and the TAP on TCK at
10 MHz. What the ports and registers do is specified in the Soroti-RCU interface specification. This
document gives what the package, the board and the tester need.

Pinout
------

Slots count from the west end on the north and south sides and from the north end on the east and
west sides. Bond pad centers are in um from the die's lower left corner. The clock and budget
columns are read from the constraints of each mode. An input delay range is the time after the
clock edge at the pin within which the board changes the input. An output's maximum delay is the
time before the capturing clock edge by which it must be valid at the pin, and a minimum of 0 means
that it holds until that edge. "async" marks a pin without a clock relation, bounded only by a
maximum delay between its pad and the first or last register.

.. include:: pinout.rst
   :end-before: .. scan chains

The pin order is fixed by the floorplan and matches the pad table of the Soroti-RCU plan, Pads.
Input pads are sg13g2_IOPadIn and output pads sg13g2_IOPadOut16mA. No pad is bidirectional, and
TDO is driven low outside the Shift-IR and Shift-DR states instead of being released.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Supply
     - Nominal
     - Pads (side and slot)
     - Feeds
   * - VDD
     - 1.2 V
     - north 11, south 11, west 11, east 3, 11 and 19
     - Core logic and SRAMs
   * - VSS
     - 0 V
     - north 12, south 12, west 12, east 4, 12 and 20
     - Core logic and SRAMs
   * - IOVDD
     - 3.3 V
     - north 3 and 5, east 1 and 22, south 1 and 3
     - Pad ring
   * - IOVSS
     - 0 V
     - north 4, east 2 and 21, south 2 and 4, west 4
     - Pad ring

The six VDD and six VSS pads feed a core ring on TopMetal1 and TopMetal2, from which a TopMetal1
and TopMetal2 mesh and Metal5 straps carry the supply to the Metal1 rails and to the SRAMs. Static
drop is analyzed with current entering at all six pads of each rail against a limit of 1.6% at the
peak workload's power, so every VDD and every VSS pad must be bonded. The sign-off corners are
these.

.. list-table::
   :header-rows: 1

   * - Corner
     - VDD
     - IOVDD
     - Temperature
     - Use
   * - slow_1p08V_125C
     - 1.08 V
     - 3.0 V
     - 125 C
     - Setup and hold
   * - typ_1p20V_25C
     - 1.20 V
     - 3.3 V
     - 25 C
     - Clock slew and power
   * - fast_1p32V_m40C
     - 1.32 V
     - 3.6 V
     - −40 C
     - Hold

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Relation
   * - CLK
     - in, south 10
     - 8.695 ns (115 MHz)
     - Asynchronous to TILE_CLK and TCK
   * - TILE_CLK
     - in, west 13
     - 10 ns (100 MHz)
     - Forwarded by the tile sender with TILE_DATA and TILE_VALID
   * - TCK
     - in, north 2
     - 100 ns (10 MHz)
     - Asynchronous to CLK and TILE_CLK
   * - REQ_CLK
     - out, south 13
     - 17.39 ns
     - CLK divided by 2, forwarded beside REQ_DATA and REQ_VALID
   * - PIX_CLK_C, _M, _Y, _K
     - out, north and east
     - 156.51 ns
     - CLK divided by 18, one for each station, forwarded beside its PIX_DATA

The forwarded clocks clock nothing inside the chip. Their budgets are taken at the pins, so the
receivers see each clock and its data as they leave the package.

- Request port. REQ_DATA and REQ_VALID change on the CLK edge on which REQ_CLK falls, and the tile
  store takes a beat at the next rising edge of REQ_CLK. The chip samples REQ_READY on the CLK edge
  on which REQ_CLK rises, two CLK cycles after the REQ_CLK rising edge that the store answers.
  The chip keeps at most three requests outstanding, from its station to the parsed header of
  their strip fills (Soroti-RCU interface specification, Request port).
- Laser ports. PIX_DATA_x changes on the falling edges of PIX_CLK_x, and the laser driver samples on
  the rising edges. Pixel 0 of a line is driven 9 CLK cycles ahead of the line's first rising edge,
  so it has the same window as the pixels that follow. Between lines PIX_CLK_x and PIX_DATA_x are 0.
- Tile port. TILE_DATA and TILE_VALID are taken on the rising edge of TILE_CLK. TILE_AFULL leaves a
  TILE_CLK register and the sender takes it through a synchronizer of its own.

Resets
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Domains
     - Use on the board
   * - RST_N, south 8, low
     - CLK and TILE_CLK, asserted asynchronously and released through one synchronizer per domain
     - The system reset. The same signal must reset the tile sender and the tile store, which then
       restart at a packet boundary with no request outstanding.
   * - TRST_N, north 1, low
     - TCK alone
     - Released without a synchronizer, so it must rise while TMS is high or at least 10 ns from a
       rising edge of TCK.

While either domain of RST_N is in reset, TILE_AFULL is 1 and REQ_VALID, REQ_CLK, IRQ, PIX_CLK_x and
PIX_DATA_x are 0. A TAP reset leaves the stations, the ports and a running BIST alone. The
effect of each reset on the registers is given in the Soroti-RCU interface specification, Clocks and
resets.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - TEST_MODE
     - SCAN_EN
     - Clocks
     - Entered by
   * - func
     - 0
     - 0
     - CLK, TILE_CLK, TCK
     - Reset with both test pins low
   * - scan
     - 1
     - 1 to shift, 0 to capture
     - CLK at 40 ns (25 MHz)
     - TEST_MODE held at 1
   * - bist
     - 0
     - 0
     - CLK, TILE_CLK, TCK
     - An MBIST start over JTAG

TEST_MODE and SCAN_EN must be held low on the board in normal use.

Scan test
~~~~~~~~~

With TEST_MODE at 1 a clock mux feeds the TILE_CLK tree from CLK and RST_N drives the clear of every
scanned flip-flop directly, bypassing the reset synchronizers. RST_N must therefore stay high while
the chains shift, and TILE_CLK is not used. The four chains run from
TILE_DATA[3:0] to the bit 0 output of each station's laser port.

.. include:: pinout.rst
   :start-after: .. scan chains

SCAN_EN is timed against CLK, and the tester changes its inputs (SCAN_EN, TILE_DATA, TILE_VALID and
REQ_READY) between 8 ns and 16 ns after the CLK edge at the pin. Outputs are valid from 24 ns after
a CLK edge until the next one. A change of the inputs on the clock edge would need about 3 ns of
hold delay at REQ_READY, which the functional budget of that pin does not leave. The TAP's
flip-flops are not scanned, so JTAG stays usable in scan mode.

Memory BIST through JTAG
~~~~~~~~~~~~~~~~~~~~~~~~

Memory BIST runs March C− at speed on CLK over all twelve SRAMs, the eight band SRAMs in parallel
and then the four screen SRAMs. CLK must run at 115 MHz during the run. The TAP has a 4-bit
instruction register, data registers shift least significant bit first, and the IDCODE is
0x150C2001. Its manufacturer field is 0, since no JEP106 code is assigned, and the chip has no
boundary-scan register.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0001
     - 32 bits, selected after a TAP reset
   * - MBIST
     - 1000
     - 16 bits: [0] RUNNING, [1] DONE, [2] REFUSED, [3] PASS, [15:4] FAIL of SRAMs 0 to 11
   * - STATUS
     - 1001
     - 185 bits of status snapshot
   * - BYPASS
     - 1111 and every other code
     - 1 bit

A tester runs BIST as follows:

1. Bring the chip out of reset with both test pins low and send no tile packets, so that every
   station is disabled and no fill is outstanding. A start is refused otherwise.
2. Reset the TAP and read IDCODE.
3. Load MBIST into the instruction register, shift a data word with bit 0 set and pass Update-DR.
4. Wait at least 5 TCK cycles in Run-Test/Idle, so that the status snapshot completes, then shift
   the data register out. Repeat until DONE is 1. PASS at 1 means that no SRAM failed, and each set
   FAIL bit names a failing SRAM (band SRAMs 2s and 2s + 1 are banks 0 and 1 of station s, SRAM
   8 + s is the screen of station s).

The end of a run clears every tag and every SCREEN_LOADED flag and sets IRQ_STATUS.BIST_DONE, so the
host must load the screens again before it enables a station.

Board loads and drivers
-----------------------

Timing is signed off with a board driver equal to an sg13g2_buf_4 on every input and a 5 pF load
on every output. Both act on the outside pin of the pad. The 5 pF load lies above the 2.1 pF Liberty
limit of sg13g2_IOPadOut16mA at the slow corner, so the sign-off configuration lists every output
pad as a board load beyond its own limit. Its delay tables still cover the load. A board with more
than 5 pF on an output, or with a weaker driver on an input, needs the port budgets timed again.
Setup is checked with 5% on-chip variation on cells and nets, 260 ps of setup uncertainty and 50 ps
of hold uncertainty on every clock.

Process-monitor keep-out
------------------------

The 300 x 300 um area in the core's northwest corner, from (365.28, 2323.32) to
(665.28, 2623.32) um, is kept for the fab's process monitor. It holds no cells and no wiring on
Metal1 to Metal5. Only the TopMetal1 and TopMetal2 supply mesh crosses it.

Hand-off views
--------------

``make views`` builds the chain through the final stage and writes the views into views/ of the
build folder. ``make do-views`` writes them from a final database and GDS already in the build
folder. Each corner's timing model and each mode's constraints are written in an OpenROAD session
of its own, because a session with several corners loaded gives a fast view the slow corner's clock
latency and clock to output.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - soroti_chip.gds
     - Released layout with seal ring and fill, a copy of the final GDS
   * - soroti_chip.lef
     - Abstract of the die. The pins lie on the bond pads, each supply port with the bond pads of
       all six of its pads. An obstruction covers the die on every layer from Metal1 to TopMetal2,
       over the bond pads too.
   * - soroti_chip.v
     - Netlist without supply pins. Cells without signal pins are left out (fill, decap, I/O
       filler, corners and supply pads).
   * - soroti_chip.pg.v
     - Netlist with supply pins. Only fill, I/O filler and corners are left out.
   * - soroti_chip_CORNER.spef
     - Parasitics of the routed layout at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
   * - soroti_chip_CORNER.lib
     - Timing model in func mode at each corner
   * - soroti_chip_MODE.sdc
     - Constraints of func, scan and bist as read on the final netlist, with propagated clocks
   * - pinout.rst
     - The pinout table above, from the same database

The parasitics are extracted as sign-off extracts them: the kit's OpenRCX rules with 20 ohms per
cut on Via1 to Via4, and the capacitance scaled by 1.12 at the slow corner and by 0.88 at the fast
one. The timing models are written from the functional constraints on those parasitics, without the
board drivers, the derates and the clock uncertainty, which the analysis that reads a model
applies itself. Setup and hold at an input are single values for an ideal edge at the pin, and
clock to output is tabled against the load. REQ_CLK and PIX_CLK_x appear in the models as outputs
timed from CLK, like their data, because their generated clocks are left out of the models'
constraints. A model that relates an output to its own generated clock is rejected by OpenSTA.

``make pinout`` writes the pinout and chain tables of these notes again from the final database, or
from the one named by DATABASE. It stops without writing when the database is missing, when a pad cell, a
pad position, a port or its constraints cannot be classified, or when a scan chain cannot be traced
from its scan-in pad to its scan-out pad. ``make pinout-faults`` runs it on a missing database and
on a database with planted faults, and fails unless each fault is reported.

Open items
----------

The RTL at the README's commit mends seven defects of release 1.0's RTL, among them the request
port's order, which now sends the strips by their deadlines whatever the phase between the
stations' lines (Soroti-RCU plan, Beam FIFO cover), and no layout of that RTL has been finished. The last finished layout, route-14, is of the RTL before the request port's
change. It passed the sign-off command with only the tool row open (run signoff-17: SIGNOFF OPEN),
but its GDS breaks the antenna rule at three memory inputs when the memories' own metal and gates
are counted (Soroti-RCU plan, Timing closure), and its metal-only change is not signed off on it.
The request port's request order differs between the two RTLs (Soroti-RCU interface
specification, Request port). The figures
below are release 1.0's, at the commit that the README names. Its sign-off run, signoff-10, read the final layout (route-7 with its route ECO stage) with
every check and gave SIGNOFF OPEN, with one tool row open.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Database of the views and of the pinout and chain tables
     - route-7 with its route ECO stage
     - route-7, signoff-10
   * - Sign-off verdict
     - SIGNOFF OPEN: 28 checks pass; routing:top_layer stays open as a tool row, since the check
       counts the bond pads' signal pins on TopMetal2 (no signal wire lies above Metal5)
     - signoff-10
   * - Setup and hold slack in func, scan and bist at the slow and fast corners
     - setup +0.031 ns (func and bist, slow), hold +0.029 ns (scan, fast)
     - signoff-10
   * - DRC, LVS and antenna on the final GDS
     - DRC 0 markers with density, LVS 22 of 22, 0 antenna nets by the sign-off command's check;
       the stricter reading with the memories' own metal was not run on it
     - signoff-10
   * - Static IR drop of VDD and VSS at the peak workload's power
     - VDD 1.38%, VSS 1.20% against 1.6%
     - signoff-10
   * - Beam detect to the first pixel clock edge at the pads
     - 6.80 cycles beyond the programmed delay (station M, slow corner), at most 7
     - signoff-10 (check-bd-latency)
   * - Decap in every 200 um window
     - every window at 8% or more, the least 8.7%
     - signoff-10 (check-layout)
   * - Memory BIST on the final netlist
     - all twelve SRAMs pass (sim-bist)
     - signoff-10
   * - Layout that make builds from an empty build folder
     - route-7 and route-7t came from a decap order that followed heap addresses (since fixed);
       route-7t is signed off as released (SIGNOFF OPEN, tool row only, setup +0.034 ns, scan
       hold +0.023 ns), as is route-8. make's layout with the fixed order (route-9) failed its
       sign-off on setup (−0.0707 ns, station K's band cache) and one memory pin's slew (A_REN of
       station C's screen, 0.632 ns against 0.595); the route ECO's rounds reach −0.044 ns with
       the slew mended in the flow, not yet signed off
     - signoff-12, signoff-13, signoff-14, route-9f
   * - Underrun flag (metal-only change)
     - built from 38 or 39 spare cells, XOR below Metal1 clean, flag and scan tests pass on its
       netlist; signed off (SIGNOFF OPEN, only the tool row routing:top_layer pending) on
       route-7t and on route-8; on route-9 its stage converged and its sign-off was not run
     - eco-5, eco-6, signoff-14
