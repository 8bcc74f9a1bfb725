Hognose-OBW implementation plan
===============================

Hognose-OBW is the persistence and occupied-bandwidth engine of the analyzer's acquisition ASIC.
The FFT delivers a 512-point spectrum every 160 core cycles, four bins a cycle. The engine keeps
an 8-bit density bitmap of amplitude row against frequency bin, streams it to the display with
decay, and reports once per frame the two edges that hold a programmed share of the averaged
trace's power. It is built in ASAP7 at 1.0 GHz as three hardened levels: the density tile
(``obw_tile``, placed four times), the searcher (``obw_searcher``) and the top (``obw_top``).

The behaviour at every port and register is specified in doc/interface.rst. This note covers the
structure, the sizes and margins, the floorplans and the clocking.

Data flow
---------

- The top registers each FFT beat, frames it into spectra and decides one slot a cycle for every
  tile: a bin, a clear, a sweep or nothing. A distribution strip of three registers carries the
  slots to the four tiles with equal depth.
- Tile *t* handles bins 4 *k* + *t*. It squares and sums I and Q (three stages), maps the power
  through log2, reference and scale to an amplitude row (four stages), forms the bank address
  (one stage) and updates the density word in one cycle.
- The average bank keeps one accumulator per bin. On the last spectrum of a window the tile sends
  the averaged power to the searcher as its trace.
- The searcher forms prefix sums of the 512 trace values into one set of four banks while it
  searches the other set. Each result is two beats on the results stream.
- In idle slots the top sweeps the bitmap one word a cycle. Each word goes to the readout FIFO and
  is written back decayed.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 30 12 16 20

   * - use
     - macro
     - count
     - size (um)
     - wrapper
   * - density banks
     - fakeregfile_128x64 (1R1W)
     - 8 a tile
     - 8.36 x 33.6
     - ``sram_1r1w_128x64``
   * - average bank
     - fakeregfile_128x64
     - 1 a tile
     - 8.36 x 33.6
     - ``sram_1r1w_128x64``
   * - prefix banks
     - fakeram7_128x64 (single port)
     - 8
     - 16.72 x 21.6
     - ``sram_1rw_128x64``

That is 44 macros at 64 amplitude rows (one density bank per eight rows). The installed
behavioural models of both macros are wrong or empty, so the testbench uses our own
(tb/macros). The macros' timing views are typical only. Sign-off derates them by 10%, and every
figure that rests on them is an estimate.

Main sizes
----------

Cell counts
~~~~~~~~~~~

The requirements plan 20,000 cells a tile, 18,000 for the searcher and 10,000 for the top's own
logic, 108,000 placed cells in all. The first synthesis (run synth-1) and placement (run
place-1) gave these counts:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - level
     - planned
     - synthesized
     - placed
   * - tile (each of four)
     - 20,000
     - 11,948
     - 12,351
   * - searcher
     - 18,000
     - 20,822
     - 21,624
   * - top, own logic
     - 10,000
     - 13,324
     - 14,548
   * - all levels
     - 108,000
     - 81,938
     - 85,576

The tile holds what its function needs, so the planned size is corrected to about 12,500 cells
a tile and 86,000 in all, and no logic is added to reach the old figure. AMPLITUDE_ROWS stays at
64. The row count sets the number of density banks (one per eight rows) and so the macro count,
which the requirements fix at 44, while it moves the tile's logic only through the width of the
bank mux. Placed counts are standard cells without taps.

Areas and outlines
~~~~~~~~~~~~~~~~~~

Utilization is the standard-cell area (taps in, fill out) over the core less the macros and their
2 um halos.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - item
     - tile
     - searcher
     - top
   * - macros with halos
     - 9 x 12.36 x 37.6 = 4,183 um2
     - 8 x 20.72 x 25.6 = 4,243 um2
     - the five partitions
   * - cell area, planned
     - 2,400 um2
     - 2,160 um2
     - 1,200 um2
   * - utilization target
     - 54%
     - 52%
     - set by the partitions
   * - core
     - 8,627 um2, 110 x 78 um at 1.4:1
     - 8,397 um2, 100 x 84 um at 1.2:1
     - about 470 x 200 um

The flow sizes each core from the synthesized cell area and the target, so these outlines move
with the netlist. With the synthesized netlists (run place-1) the tile core is 95.63 x 68.31 um
at 53.5% and the searcher core 104.65 x 87.21 um at 51.2%.

Loop budget
~~~~~~~~~~~

The increment and decay loop starts at the density bank's clock and ends at its write port in the
next cycle. Figures are for the SS corner from the Liberty tables, with the macro's 10% derate.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - step
     - ps
   * - macro clock to read data, derated
     - 240
   * - read data wire
     - 20
   * - bank and forward mux
     - 90
   * - lane modify (decay), SLVT
     - 190
   * - late selects on registered controls
     - 40
   * - merge and fan-out to four banks a side
     - 130
   * - write setup
     - 55
   * - setup uncertainty
     - 30
   * - total
     - 795

The remaining 205 ps cover skew and OCV (about 60 ps) and the fade-to-zero change. The base keeps
at least 100 ps of routed loop slack at SS for that change, or its trial cost plus 30 ps if that
is larger. Every restructuring and placement attempt adds a row to runs/loop_slack.csv.

Readout FIFO depth
~~~~~~~~~~~~~~~~~~

A sweep slot issued at edge *s* writes its word into the readout FIFO at edge *s* + 14: three strip
registers, nine tile stages, the top's capture register and the FIFO write. The sweep issues when
occupancy + in flight < depth. A slot whose write edge is the decision edge itself still counts as
in flight, so with ``rdo_tready`` high a sweep every cycle keeps 14 words in flight and one in the
FIFO when the next decision is made, and a depth of 16 is the least that sustains one word a
cycle. READOUT_FIFO_DEPTH is 16, which gives 32 words after each spectrum and two spectra per
amplitude row.

Results
~~~~~~~

A frame's result must leave before the next frame ends, 160 cycles after its last beat when M = 1.
The last beat reaches the searcher 14 cycles after it is on the port, the searcher's fixed
schedule takes SEARCH_LATENCY (104) cycles to the first result beat, and the results FIFO adds
four, so the last beat of the result is on the port 122 cycles after the frame's last input beat.
The results FIFO holds two results (four beats).

The searcher's schedule is fixed and independent of the data, counted in edges from the capture of
the last mark:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - step
     - edges
   * - last prefix stages and swap
     - 4
   * - total and targets
     - 1
   * - two bisections, interleaved, ten reads each at two edges a read
     - 20
   * - band reads
     - 2
   * - low edge division, 16 quotient bits
     - 16
   * - operand load for the high edge
     - 1
   * - high edge division
     - 16
   * - result formed
     - 1
   * - total
     - 61

The schedule is padded to SEARCH_LATENCY = 104 edges, so that the search can take more pipeline
stages for timing without moving the results at the ports. Frames can come 128 cycles apart, and
the search with both result beats ends within 106 cycles.

Floorplans
----------

Tile
~~~~

- The flow runs south to north. Slots and settings enter on the south edge, and trace and readout
  leave on the north edge.
- The eight density banks stand in four columns of two. From the west edge the order is a bank
  column, a cell channel of about 8 um, a bank column and the middle, and the east side mirrors
  it. Every pin edge faces standard cells.
- The bank mux and the fan-out cells fill the channels, and the merged word is driven to each side
  from its own copy.
- The average bank stands at the north end beside the trace outputs. Row mapping sits in the south
  half, the loop in the middle, and the output registers along the north edge.
- Signals use M1 to M6.

Searcher
~~~~~~~~

- Trace lanes and settings enter on the south edge, results leave on the north edge.
- The eight prefix banks stand in two groups at the west and east edges, each group holding two
  banks of each set, with pin edges facing the middle.
- The prefix adders sit near the south edge, the search and the divider in the middle.
- Signals use M1 to M6.

Top
~~~

- The four tiles stand in one row along the south edge with channels of at most 12 um, and the
  searcher stands above the middle two tiles.
- The FFT pins are on the west edge and feed the strip under the tiles. The control port is on
  the north edge beside the searcher, and the readout and results logic sits in the north-east
  corner next to the output pins on the east edge.
- Trace lanes go up through the channel between the tile row and the searcher.
- Nets from the strip to the tiles and the trace lanes to the searcher run up to 220 um. Each
  partition's view holds its pins to the kit's 320 ps slew limit, so the top's repair buffers
  these nets at placement and again on the global routes. The global routes read the slew of such
  a net up to 1.8 times lower than the extraction does (clean-3's top, run record closure-5), so
  the ECO rounds size drivers and add repeaters where the extraction still shows a pin over the
  limit.
- Signals use M1 to M7.

Compact top outline
~~~~~~~~~~~~~~~~~~~

The released top is an L of 77,318 um2 in a bounding box of 462.1 x 207.4 um (95,828 um2),
measured by ``make signoff-outline`` on clean-7's database. The partitions take 39,013 um2 of it,
and the top's own 35,432 um2 of core outside them hold 2,375 um2 of cells (6.7%). The region east
of the searcher (x 292 to 462 um, y 104 to 207 um) holds only the readout, results and control
logic, 1,210 um2 of cells, and the clock branches to them. We derive the least outline that keeps
everything else as released.

What the outline must hold:

- The tile row as released, 462.132 x 103.680 um (47,914 um2). From the west, it holds the core
  margin (2.16 um), the input stage beside the FFT pins (19.9 um), four tiles of 99.954 um with
  channels of 10.2 um, the east margin (8.0 um) and the core margin. From the south, it holds
  the core margin, the strip (15.1 um), the tiles (72.63 um), the trace channel (11.61 um, with
  the searcher's south halo inside it) and 2.16 um to the searcher's edge.
- The searcher as released, 108.972 x 91.530 um with a 2 um halo, above the trace channel.
- The readout, results and control logic with its repair and clock buffers. At the placement
  density of 0.5 that the top's repair and tree were built with, 1,210 um2 of cells need about
  2,420 um2, a column 26 um wide beside the searcher over the 99 um of usable height (47%).
- The control port's 110 pins on the north edge, and the 209 readout, results and scan pins on
  an east edge. The released pins span 276 um and 119 um.
- Channels of at most 12 um between partitions, the M7 supply straps every 5.4 um over the whole
  outline, and the chip's M8 feed points every 10.8 um.

The upper band therefore needs the searcher, its halos, the logic column and the core margins,
which with the searcher and the step on the block and site grids come to 143.64 um of width over
its 103.68 um of height, 14,893 um2. With the tile row that gives 62,806 um2, 81.2% of release
1.1's outline, whatever the arrangement (outline-1 measured this on a placed database).

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - arrangement
     - outline
     - bounding box
     - nets and clock
   * - released: searcher above tiles 1 and 2, logic in the north-east
     - 77,318 um2, one notch
     - 462.1 x 207.4 um
     - trace lanes up to 189 um (tile 3, clean-7 at placement), readout pins beside their logic
   * - A: the searcher kept, the die stepped in east of the logic column
     - 62,806 um2, two notches
     - 462.1 x 207.4 um
     - trace lanes and clock trunk as released; the readout and results pins move to the
       east-facing notch edge at x 322 um, or crowd onto the tile row's 104 um east edge
   * - B: the searcher above tile 3, with the logic column east of it
     - 62,806 um2, one notch
     - 462.1 x 207.4 um
     - trace lanes from tile 0 up to 304 um (outline-1 at placement); the logic sits next to
       its east pins and the control pins; the searcher's clock branch is about 140 um longer

B keeps a single notch, which a chip floorplan uses best, with every output pin on the die's own
east edge, and we take it. Its cost is the trace lanes of tiles 0 and 1, which run east along
the trace channel to the searcher. On the partitions' views the longest lane has 414 ps of setup
slack at placement (outline-1), but the partitions' port budgets (600 ps of external delay on
each side of a boundary) leave the top only 230 ps for wire and skew between two partitions,
and a 304 um lane takes 150 to 215 ps of wire at the rates of the released trunk and branches,
with up to 40 ps of clock spread on top (design review, Compact top outline, O1).
We keep B and add no constraint file for the lanes. The partitions are not closed again, so
their views give what each side of a lane actually uses, and the top's timing on those views
(with sign-off's extraction, and the flat timing across the hierarchy) judges each lane whole:
on outline-3's routed database the worst lane, tile 0 to the searcher, has 269.5 ps of setup
slack at SS, against 429.6 ps for the worst released lane (clean-8). The 600 ps budgets remain
the partitions' own constraints. A partition that is closed again may use its whole budget only
if the top, timed on its new views, still meets the lane, as the fade-to-zero tile is timed at
its top.

The clk pin stands at 0.65 of the south edge (x 297 um), where the searcher's branch and tile
0's come out alike (404.0 and 405.2 ps at SS before pads, outline-2). At the middle of the edge
the searcher's branch was 80 ps later than tile 0's and set every pad target (outline-1). The 110
control pins take the north edge's 143.6 um on M5, and those above the searcher reach the logic
column through the 12.3 um between the searcher's halo and the die edge. The target is at most
65,700 um2 by the project's own measure (``make signoff-outline``), and B leaves 2,894 um2 of
room.

B has been built through global route. With the clk pin at the middle it missed setup by 62.6 ps
and hold by 52.5 ps (outline-1); with the pin moved it reads -0.4 ps and -19.0 ps, left on the
control port, against +20.1 ps and +9.5 ps released (outline-2), with no overflow. Routed and
through the ECO rounds, sign-off on a copy of the configuration read +21.6 ps of setup and +5.8
ps of hold, but clock slew of 81.9 ps at TT on strip registers and 347.4 ps of slew on a net
from the trace channel to the control logic, with the routed balance lifting every group to
about 520 ps at SS (outline-3, sign-off in outline-4).

As built in the trials (outline-4), B has these features beyond the derivation:

- The readout, results and control logic fills the column east of the searcher and the 12.3 um
  between the searcher's halo and the north edge; the settings registers sit in the trace channel
  beside their loads.
- Between the notch's edge and the searcher's west edge lie 4.2 um where no cell can stand, and
  the searcher's abstract leaves its own 2.16 um margin free. The router keeps M2 to M6 out of
  both (flow/routing_keepouts.tcl), so nets from the trace channel to the control logic climb on
  M7 rather than on M2 and M3 with no room for a repeater.
- The clock tree's changes are under Top clock tree.

With them the clock slew (18.9 ps) and the slew at every pin pass, but setup misses by 60.7 ps
at SS on a path from the framer's state to the strip, through 86 ps of skew that the routed
balance left after padding towards the late ``ctrl_clk`` region in the trace channel
(outline-4). With the chain to that region planned through the logic column, it routes at 400.6
ps, within the other groups, and the routed balance adds 128 pads instead of 264 (outline-5,
not yet through the ECO rounds). B stays behind ``TOP_OUTLINE=compact`` until it passes every
check that release 1.2 passes, and the released outline stays the default.

Clocking
--------

- ``clk`` (1.0 GHz) and ``ctrl_clk`` (500 MHz) are input ports. ``ctrl_clk`` comes from the source
  of ``clk`` divided by 2, and its rising edges coincide with every other ``clk`` edge, so paths
  between the domains are timed synchronously and carry no synchroniser. The functional SDC
  declares ``ctrl_clk`` on its own port as a generated clock of ``clk``. No path joins the two
  ports, so the timer puts both edges at their pins at the same time and gives no common-path
  credit between the two trees.
- The integration notes (Clocks) bound the arrival difference of the two pins at 20 ps either way
  at every corner, so a divider outside the block must make up its own clock-to-output delay. The
  SDC adds these 20 ps to the uncertainty between the clocks (50 ps for setup, 28 ps for hold).
  Inside the block the ``ctrl_clk`` tree is balanced with the groups of ``clk``.
- Only levels cross between the domains. A command is a level for one control cycle whose rising
  edge the core detects once, and the control side reads only counters and flags held in the
  core's registers (interface specification, Registers and Commands and settings). No
  single-cycle pulse of ``clk`` has to be caught by ``ctrl_clk``.
- Scan shift runs both clock pins at 100 MHz. The shift SDC declares each pin as a clock of its
  own at 10 ns, since no chain crosses between them (see `Scan`_). A chain of ``clk`` passes
  through several groups of the top (ungated regions, strip, FIFOs), and each link between two
  groups is a hold endpoint like any other. The functional timing sees these SI pins too, so the
  ECO stage's hold repair mends them, and sign-off times them in mode shift at SS and FF. No
  lockup latch is used.
- Every partition clock goes through one clock gate in the top, placed next to the partition's
  clock pin. The top's strip, readout FIFO and results FIFO have activity gates of their own. Only
  the input stage, the framer and sequencer, the gate enables and the control domain are ungated.
- Every gate is the kit's ICG with its test enable (SE) tied to ``test_mode``, so in test mode
  every gate is open whatever its enable holds. Each enable is a register of ``obw_top_gates`` on
  the ungated ``clk``, never a port or combinational logic. A gate stands ahead of its group's
  pads, so its clock pin sees the edge earlier than the register that launches the enable, by
  about the pads of that register's group. The enable still has the rest of the cycle, and
  sign-off times it as a clock-gating check.
- From the first edge of a core reset every enable is 1, so every gated group and partition sees
  the reset. After the reset the tile gates stay open for TILE_HOLD (13) edges and the searcher's
  for SEARCHER_HOLD (119), and the power-on clear that follows every core reset keeps the strip
  and the tiles open longer.
- Idle. With no spectra every gate is shut, which is what keeps idle power within its limit. A
  tile's gate stays open for STRIP_STAGES + TILE_LATENCY + 1 edges after the decision of its last
  slot or mark, and the searcher's for SEARCH_LATENCY + 2 edges beyond that. The strip's gate is
  open while a slot can be decided or is on its way, and each FIFO's while it holds or awaits a
  word. A cycle is quiet when the core is out of reset, ``fft_tvalid``, ``rdo_tvalid`` and
  ``res_tvalid`` are low and ``clear_done`` is high. Every gate enable is low in a quiet cycle
  that follows 160 quiet cycles (one spectrum period) and is followed by another. Reads, settings
  writes and applies on the control port keep the gates shut. Settings reach a tile only as fields
  of its slots, and the searcher takes its frame settings from registers of the framer, so no
  setting waits for a gated clock. Only a beat or a clear opens the gates, and a clear opens the
  strip's gate at edge *F* - 1, one edge before ``clear_done`` falls, so that the strip takes the
  first clear slot.
- Idle power. The root, the spine, the chains up to the gates, the ungated groups with their pads
  and the ``ctrl_clk`` tree keep running in idle. With the grown tree of signoff-4, idle
  standard-cell power was 7.5% of full load at TT (limit 15%), and clock network cells drew 1.7 of
  its 2.6 mW (make signoff-idle-power, whose idle bench reads and writes the control port). The
  planned tree of closure-2 holds 254 pads and 38 trunk buffers against 514 pads in signoff-4
  (run records closure-2 and closure-1). How many of them run in idle decides the share, so it is
  measured again on the routed top.
- Each partition is built to an insertion-delay target, which its timing views carry at SS and
  FF. In signoff-4 the mean insertion was 148.2 ps for the tiles and 197.2 ps for the searcher at
  SS, and 97.5 ps and 132.4 ps at FF. A tile's own registers spread over about 25 ps and the
  searcher's over 51 to 55 ps at either corner (make signoff-clock-skew). The top's tree brings
  every group of its own registers, and every partition's registers through its pin, to one
  latency at both corners.
- Two bars judge the tree at SS and FF on the routed top. Every register of a partition must lie
  within 100 ps of every ungated register of the top (make signoff-clock-skew), and every register
  on a path to or from a port of the top within 50 ps of their mean, 5% of the period (sign-off,
  clocks).
- Every port budget counts from the mean clock arrival at the registers (``at_mean_arrival`` in
  the SDC), at the top as in each partition. The tree's latency therefore cancels out of the
  budget, and a register spends only its distance from the mean. Every input and output of the top
  has a minimum delay of 0 against that mean. The input stage sits behind the FFT pins, and the
  readout and results registers beside their pins in the north-east corner (see `Floorplans`_).
- Between the top and a partition both ends are registered, and each side budgets 600 ps against
  its own mean arrival. Together they cover the 970 ps left after uncertainty plus 130 ps of
  channel wire and 100 ps of skew. Hold is budgeted at 0 on both sides, so the skew between the
  two ends is made up on the top's side, where the partition's view gives the setup and hold of
  each pin against the clock at its pin. The top's hold repair adds that delay.

A beat opens the gates ahead of the slots that it makes. With the first beat after idle on the
port in the cycle that ends at edge *e*:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - event
   * - *e*
     - The input stage captures the beat, and the strip's enable register takes 1 from
       ``fft_tvalid``.
   * - *e* + 1
     - The strip's gate passes its first edge. The beat is decided and strip stage S0 captures its
       slot. The enables of every tile with a slot or mark, of the searcher on a mark and of the
       readout FIFO on a sweep take 1.
   * - *e* + 2
     - The gates of those tiles, the searcher and the readout FIFO pass their first edge, and S1
       captures the slot.
   * - *e* + 4
     - Each tile's input register captures the slot, STRIP_STAGES edges after its decision.

A tile's gate is thus open two edges before its first slot arrives, and the readout FIFO's 13
edges before the first sweep word is written.

Top clock tree
~~~~~~~~~~~~~~

The tree is planned, not grown. A stage of the trunk (a BUFx16f or BUFx24 driving about 60 um of
M5) costs about 30 ps at SS, a clock gate with its output buffer about 50 ps, and a leaf tree
under a region root of 50 to 150 registers three or four stages (90 to 120 ps). The searcher's
registers sit 197.2 ps behind its pin, and its pin is 100 um from the ``clk`` pin, so no branch
can be much shorter than about 320 ps. The target is therefore no number of its own. It is the
latest group at SS before the pads, and the faster groups are padded up to it at their roots.

- A root buffer stands at the ``clk`` pin (south edge, x = 231 um). It drives a spine along the
  south edge, a BUFx24 every 60 um in both directions. Each terminal takes a chain from the spine
  buffer nearest to it, with a BUFx16f every 60 um. No trunk buffer stands over a partition, and
  no trunk wire crosses a tile, so a chain to a terminal north of the tile row climbs through the
  nearest channel between two tiles, or past an end of the row, from which its last leg passes
  no partition.
- The terminals are the four tile gates and the searcher's gate, each just below its
  partition's clock pin, the readout and results gates beside their FIFOs, the strip's gate
  beside the root, and the region roots of the ungated registers.
- The ungated registers are split into regions of about 60 x 60 um, each with a root buffer at
  its centre; a region with fewer than 24 registers joins a neighbour within 60 um or stays on its
  own. The input stage behind the FFT pins has regions of its own, so that the registers of that
  port share their branches.
- The strip spans the die, so its gate drives a second spine along the strip with the strip's
  regions on it, in the same way.
- The tree builder builds only the leaf trees: under each region root, each FIFO gate and the
  ``ctrl_clk`` pin. A partition gate drives its pin alone.
- The leaves are then padded to the latest leaf of their group at SS, on the placement's
  estimate. Each group is padded at its root (the region root's input, the first pin after a gate,
  or the partition pin) towards the latest group, by the mean of the pads that SS and FF ask for.
  A pad is cell delay and keeps about 0.57 of its SS delay at FF, while trunk wire keeps more, so
  a group padded for SS alone would land early at FF. A group within 12 ps of the target is left
  as it is, and pads come in steps of about 20 ps at SS.
- After detailed routing the groups are balanced once more at their roots on the extracted
  parasitics, in the first of the three ECO rounds, ahead of its timing repair and in at most four
  passes. Leaves are not padded again. The later rounds repair timing on the wires extracted at
  the end of the round before and leave the tree alone. No margin is held back in the target. A
  group that routing makes later raises the others in that round, and the routed tree must meet
  both bars of `Clocking`_ at SS and FF.
- The fade-to-zero revision's top is the base top's routed database with the revised tile's
  layout and views (integration notes, Both revisions), so its tree is the base's and is not
  balanced again.

The first build of this tree (closure-1, clock tree stage, SS) gave these latencies before the
pads, with every partition counted at its registers:

.. list-table::
   :header-rows: 1

   * - branch
     - before pads (ps)
   * - tiles 1 and 2 (next to the root)
     - 281, 297
   * - tiles 0 and 3 (ends of the row)
     - 364, 371
   * - searcher
     - 315
   * - strip regions
     - 210 to 398
   * - ungated regions
     - 81 to 425
   * - readout and results FIFOs
     - 364, 345
   * - ``ctrl_clk`` registers
     - 126

The 425 ps group was a region root that the tree builder's repair had cloned. With pads for SS
alone every group lay between 420.4 and 434.6 ps at SS and between 240.3 and 296.0 ps at FF,
against 587 ps at SS with the grown tree of signoff-4. The 55.7 ps at FF is over the port bar, and
the groups with the most pad were the early ones there. Routed, closure-1 read a hold slack of
-49.8 ps at SS from a chain that crossed tile 2 and from the cloned region root, which led to
routing the chains through the channels.

closure-2 takes the channels and the pads for both corners. Its clock tree stage (placement
estimate) put the groups between 81 and 398 ps at SS before the pads, and after them between
389.7 and 422.9 ps at SS and between 236.7 and 264.0 ps at FF (run record closure-2). closure-2
stopped in detailed routing, and closure-3 continued from its placement. Routed, the tree of
closure-3 came within 30 ps of its estimate (367.8 ps at SS and 237.9 ps at FF), and after the
routed pads its groups lay between 379.4 and 419.4 ps at SS and between 237.7 and 257.5 ps at FF.
Sign-off read a port skew of 20.9 ps, and the own skew script 50.1 ps at SS and 38.4 ps at FF
against the partitions (run record closure-3).

The compact outline builds the same tree with three changes, each found on a trial of that
outline (run records outline-1 to outline-4):

- The ``clk`` pin stands at 0.65 of the south edge, where the moved searcher's branch and tile
  0's come out alike (404.8 and 405.2 ps at SS before pads); at the middle the searcher's was 80
  ps later and set every pad target.
- The ``ctrl_clk`` registers are split into two bands by the searcher: the bus registers under
  the north pins and the settings registers in the trace channel beside their loads. Given the
  pin's whole net, the tree builder moved the pin's buffer to the middle of its registers and
  built every branch in the trace channel, so the bus registers' clock ran 100 um south and back
  up, and the routed latency of that group led every other by about 100 ps. The ``ctrl_clk``
  registers now get regions as the core's do, the pin's buffer stays at the pin, and a region
  root farther than half a trunk step from it gets a chain, which runs round a partition in its
  way through the logic column with its repeaters there (149, 150 and 290 ps before pads,
  outline-5).
- Registers under the tile row keep regions of their own. Placement draws sample registers up
  the channels between tiles, and a square that held them together with the strip's had its
  centre over a tile, where the tree builder could not stand its buffers: the leaf buffers then
  stood in the channel 50 um from strip registers, whose clock slew read 82 ps at TT against 60.

At the tree stage the groups lay between 117 and 412 ps at SS before pads, and after them
between 396.4 and 428.5 ps at SS and between 241.6 and 270.6 ps at FF (outline-4).

Resets
~~~~~~

- ``rst_n`` is synchronised to ``clk`` by a two-stage synchroniser with asynchronous assertion,
  and ``ctrl_rst_n`` to ``ctrl_clk`` likewise. In test mode each reset comes straight from its
  pin. The synchroniser stages are the only flops that are not scan flops. In shift their outputs
  are not used, and both resets are held inactive at the pins.
- ``rst_n`` enters on the west edge near the south-west corner and ``ctrl_rst_n`` on the north
  edge. No constraint places the synchronisers, and placement pulls each one towards the middle
  of its load. In closure-1's placement the core synchroniser stood at (288, 95) um, about 60 um
  east of the die's centre, and its farthest register was the input stage by the FFT pins,
  371 um away. The path from the pin to the synchroniser's asynchronous inputs is bounded at
  500 ps and has no hold check.
- The synchronised core reset is a synchronous reset for every register of the top on ``clk``
  (the top holds 3,033 flops of both domains in closure-1's placement). It is a data net with a
  whole cycle, buffered by design repair as any other net and timed at SS and FF like any other
  path of ``clk``. The top's groups lie
  within about 33 ps of each other at SS (closure-2, estimate), so the reset has the cycle less
  that spread and the uncertainty to cross the die.
- Routed, the reset was the top's worst setup path: +5.8 ps in closure-3 and +7.7 ps in
  closure-4, from the synchroniser at (288, 95) um through 15 buffers to the strip's west end,
  with the capture clock 26 ps before the launch clock. Once the nets from the strip to the tiles
  were buffered for slew (closure-5), its worst path read +69.6 ps in the flow's timing at SS,
  and the top's worst setup path became the readout FIFO's ``rdo_tready`` input (+37.1 ps by the
  sign-off command). A synchroniser placed on the strip near the clock root, or a register stage
  of the reset per region, would give the far ends more room; neither is built.
- Each partition takes its reset from a register of its own in the top (``tile_reset_n``,
  ``searcher_reset_n``), placed near the partition's reset pin, so that the long wire is inside
  the top's cycle and the partition's reset pin sees a local driver. Inside a partition the
  reset is again a synchronous reset, timed from the pin by the partition's port budget.
- If ``rst_n`` is first sampled high at edge *r*, the top works from edge *r* + 2 and the
  partitions from *r* + 3, one edge later. The power-on clear's first slot is decided at *r* + 2
  and reaches a tile's input register at *r* + 5.
- A core reset needs two edges of ``clk`` inside it. At the first the gate enables take 1 and the
  partitions' reset registers take 0, and at the second every gated group and every partition is
  reset. The interface specification (Resets) asks for at least 16 ``clk`` cycles of ``rst_n``
  and 8 ``ctrl_clk`` cycles of ``ctrl_rst_n``. It also gives what a reset of one domain alone
  does, and that the FFT port, which has no TREADY, discards beats during a core reset.
- The control domain's synchronised reset serves the AXI4-Lite channels and the registers.
- The channels learn of a core reset from the synchronised core reset together with the core's
  running flag, sampled at each control edge into one register that masks the three readies and
  every handshake. The running flag alone falls one ``clk`` edge after the core first samples its
  reset, so when that edge is a control edge the port would take a transfer two edges into the
  reset. The synchronised reset asserts asynchronously, and because one register decides both
  channels, a late sample closes or keeps open the whole port and never splits a handshake.

Power
-----

- The partitions carry M1 and M2 rails and M5 and M6 straps, with M6 as their supply pins. The
  macros' M4 supply stripes are crossed by M5 straps.
- The top adds M7 straps, a VDD and VSS pair every 5.4 um, and joins the partitions' M6: a via at
  every crossing of a top M7 strap with a partition's M6 supply pin of the same net. M8 and M9
  belong to the chip.
- The static drop limit of 3% per rail is shared out as 1.0% inside each partition and 2.0% in the
  top, since the drops add. The top's drop is judged with feed points where the chip's M8 straps
  would cross our M7 straps, at the pitch given in the integration notes (10.8 um for each net).
- SRAM power is taken as 1.5 mW per 1R1W macro and 1.0 mW per single-port macro, the whole of
  a macro's power. The sign-off runs time the macros with a copy of the kit's Liberty that has
  no power of its own, since the kit's models would add 5.4 mW to each register file and 2.8 mW
  to each SRAM (run record sram-power-1).
- At TT a tile draws 18.6 mW, 13.5 mW of it in its nine register files, and the searcher 13.4 mW,
  8.0 mW of it in its eight SRAMs. With 8.7 mW in the top's own cells, the whole top draws
  96.5 mW, or 138 mA per rail at 0.7 V, over 0.096 mm2 (sram-power-1, and the same in
  clean-8; 96.6 mW with the top laid out again in clean-9). A tile's pins carry 26.6 mA and the searcher's 19.1 mA. The macros' 62 mW rest on
  the figures above rather than on characterised models, so every power and drop figure is an
  estimate.
- The grid was sized when the macros were still counted twice, at about 450 mA per rail. With
  M7 pairs every 10.8 um the pins ran up to 10.5 um past their last via, and no M8 pitch brought
  the top under 2.0% (own-ir-2). Pairs every 5.4 um bound that overhang, and with M8 every
  10.8 um the drop was about 1% (closure-2). M7 carries almost no signal wire at the top (49 um
  in closure-1), so the denser straps cost no routing.
- At the corrected power the same grid reads 0.36% (VDD) and 0.44% (VSS) with M8 every
  10.8 um, and 0.37% and 0.45% with M8 every 21.6 um, against the 2.0% share (sram-power-1).
  The worst node is now on the top's own M1 rails in the strip, not at a partition's pins. On
  the top laid out again in clean-9 it reads 0.85% and 0.78% with M8 every 10.8 um, and 0.94% and
  1.06% with M8 every 43.2 um. The grid is kept as it is, so it holds the top's share with a
  margin of about twice the drop.

State machines
--------------

Every state machine is of the Moore type described in "Finite State Machine Design" (section
"Moore FSM — Recommended VHDL Design Pattern"): a state register and a next-state block, with
outputs decoded from the state alone. The framer, the search controller and the two AXI4-Lite
channel machines follow it. The ``default`` arm of each next-state case returns to the machine's reset state (SYNC for the
framer, OFF for the AXI4-Lite channels, IDLE for the search controller), which is the form of the mandatory WHEN OTHERS of the same section, so that an unused
encoding (after a scan load, for example) cannot lock a machine. "Synchronous Finite State
Machines; Design and Behaviour" (section 1.1, Models for FSMs) shows the hazard of a Mealy output
that this avoids. Partition ports are registered on both sides, so no combinational path crosses
a partition boundary.

Scan
----

Every flop is a scan flop except the two stages of each reset synchroniser. Chains stay within
one clock domain and hold at most about 400 flops. Each tile and the searcher have four chains,
and the top has ten of its own (eight on ``clk`` and two on ``ctrl_clk``). ``test_mode`` forces
every clock gate on and gives both resets direct control.

RTL freeze
----------

The RTL is frozen at commit db0012e, the last commit that changed rtl/. The first placement and
the first routed runs of the tile and the searcher called for no RTL change. From here on an RTL
change needs a reason from a report, a review finding or a failing test, and the fade-to-zero
revision is kept as a patch in eco/ that make applies to a copy.

One change followed, in the top alone, at commit 2e82fbb. The top registered 23 result bits that
the searcher ties to zero (bits 63:57 and 127:112, reserved in both beats) and needed a static
crossing entry for them. A review of the top found that these flops serve no function, so the
top now drives those bits as constants and stores 106 bits a beat in its results FIFO. The ports'
behaviour is unchanged, and the searcher's RTL and layout stay as they were.

A second change in the top, at commit dc897c7, closes the control port from the first control
edge of a core reset (design review C13, run record reset-port-1). It adds one register to the
AXI4-Lite slave, and the top is laid out again in both revisions from it (clean-9). The tile and
the searcher do not change.


Fade-to-zero revision
---------------------

In the base, a sweep writes each count *c* back as *c* - (*c* >> *k*), so a count below
2 :sup:`k` never decays. In the fade-to-zero revision the decrement of a nonzero count is at
least one, so every count reaches zero after enough sweeps. Both revisions ship, because the
choice waits on the display's approval. The base RTL stays frozen, the revision's RTL is the
patch eco/fade_to_zero.patch, and the reference model takes the revision as an option. The exact
behaviour is given in the interface specification (Density bitmap, Revisions).

Logic on the loop
~~~~~~~~~~~~~~~~~

The change stays inside ``obw_tile_lane``, which a tile holds 16 times. Each of the eight lanes
has one copy on the read word, which comes through the bank mux, and one on the forward word,
which comes straight from ``forward_word_reg``. Both copies of a lane take *k* from the lane's
own ``loop_decay`` register, and the merge of each side picks one result per lane. The base loop
budget's row "bank and forward mux" is therefore the bank mux of the read copy alone. The
forward copy runs in parallel from its register and is far from critical (see `Timing budget`_).

*k* is 3 bits wide, the DECAY register's field 2:0, so it runs from 0 to 7 and every value of
the shifter's select is a valid shift. There is no *k* of 8 or more that could alias.

A copy raises bit 0 of its decrement when the count is nonzero and bits 7:1 of *c* >> *k* are
zero. Those bits are zero exactly when *c* < 2 :sup:`k+1`, so the term is formed from the count
bits and the lane's *k*, and the shifted bits, which synthesis need not keep as nets, are not
needed:

- *c* < 2 :sup:`k+1`, from the inverted count bits under a decode of *k*,
- *c* != 0, from the count bits,
- an AND-OR of both with the base's bit 0 of the shifted count (*s0*), which takes the place
  of *s0* in every net that the base derived from it.

The term was built on the base netlist in this form by the ECO of run eco-1, with 144 cells a
tile and no flop:

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - where
     - cells
     - a tile
   * - each lane, from its own ``loop_decay`` copy
     - ``k1 | k2`` (OR2) and ``k1 & k0`` (AND2), shared by both copies
     - 16
   * - each lane copy
     - *c* < 2 :sup:`k+1` in two OA333, the nonzero test and the test of bits 7:4 in two AND4
       on the inverted count, a NAND2 and an OA21, and the new bit 0 (*d0* = *s0* | term) in
       one AO31, or an AO331 where the base has *s0* only as the inputs of a NOR2
     - 112
   * - each read copy
     - an AND2 for the generate term *d0* & !*c* [0]
     - 8
   * - where the base lacks a polarity of a count bit
     - an inverter
     - 8

In the forward copies the existing NOR2 and OAI21 gates that took *s0* are rewired to *d0*. In
the read copies the loads of the *s0* net move to *d0*, and the generate term of the subtraction
has to be formed again after the AO31 by the new AND2. Nine base cells that were left without
loads are removed. The nonzero test is what keeps a count of 0 at 0 instead of 255. For any
nonzero count, max(*c* >> *k*, 1) <= *c*, so the subtraction never wraps. The shift copies, the
merge selects, the forward register and the readout register are unchanged, and so is every
port.

Every copy computes the term in every cycle, but only a sweep's merge select takes the decayed
value. Increments and kept lanes take the incremented count and the word itself, and the readout
word is the word before its write-back, so only the decayed value of a sweep changes. A sweep
and a bin never reach the bank in the same cycle. Every slot has exactly one kind, and every
slot passes the tile's pipeline with the same latency, so the bank sees slots in the order and
spacing in which the sequencer issued them. A slot that reads the word written back by the slot
before it takes the forward register instead, and the interface specification (Revisions) gives
the outcomes of such meetings in the revision.

The term feeds bit 0 of the subtraction, where its borrow chain starts, so it lies on the loop's
longest path, in series with the borrow chain. It also loads the count bits of every copy with
new input pins. The built term takes 14 a copy, all on the inverted count (bits 7:0 for the two
AND4 and bits 7:5 and 3:1 for the OA333 pair, run eco-1), 224 a tile.

Timing budget
~~~~~~~~~~~~~

Figures are loop slack at SS as the flow's stages report it and runs/loop_slack.csv keeps it. They
are timed under the sign-off conditions: the func SDC with 30 ps of setup uncertainty and late
derates of 5% on cells and nets and 10% on the macros, estimated parasitics at placement and
extracted ones after routing, and propagated clocks once the tree is built. scripts/loop_slack.tcl
times a database the same way. On signoff-2's routed tile it gives the recorded +176.1 ps, and
with ideal clocks +188.8 ps (run record loop-conditions-1). The loop paths that start at the
forward register have +289.9 ps there, so the loop's figure takes the bank read data as its
startpoints.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - item
     - ps
     - run
   * - base loop slack, routed
     - +176.1
     - signoff-2
   * - cost of a free resynthesis of the term at placement (+110.5 to +82.5)
     - -28.0
     - place-1, trial-eco-1
   * - wires to new cells placed beside the loop, and placement noise
     - -30
     - allowance
   * - expected loop slack after the ECO, routed
     - +118
     -

The -28 ps is only an estimate of the cost. It compares two independent placements of a whole
resynthesized tile, not the hand-mapped term on the routed tile, and the 240 new loads on the
count bits come on top. The 30 ps allowance is a margin, not a measured wire length. Even twice
the measured cost would leave 176.1 - 56 - 30 = 90 ps. The routed cost is measured on the ECO
itself. The ECO stage reports the loop slack after placing the new cells and after routing them,
and each attempt adds a row to runs/loop_slack.csv.

The revision must close with positive loop slack at SS in sign-off timing with OCV and no timing
exception on the loop. If the routed ECO's loop slack is below +118 ps, that is, if the term
costs more than 58 ps, the new cells are moved next to the subtraction they feed before any other
repair is tried. The term only lengthens paths from the read data and the forward register, but
the repair's resizing can touch short paths, so hold at FF is judged by the revision's sign-off
like any other figure.

The ECO took three attempts (run eco-1, rows of runs/loop_slack.csv):

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - attempt
     - placed (ps)
     - routed (ps)
     - cost, routed (ps)
   * - 1, term in LVT, count nets taken in name order
     - +156.0
     - +49.6
     - 126.5
   * - 2, term in SLVT, count nets of least logic depth
     - +176.4
     - +60.6
     - 115.5
   * - 3, count nets taken by arrival, nonzero test on the inverted count
     - +222.3
     - +97.4
     - 78.7

The cost is the base's +176.1 ps (signoff-2) less the routed figure. Attempt 1's figure is not
reliable, because its new nets carried their cells' names and the SPEF reader took part of their
parasitics for pins. Attempt 2's path started at a count bit that arrives 50 ps after its
complement. The placed figures come from estimated parasitics and lie above the base's routed
figure, so only the routed figure measures the cost.

Attempt 3 is the one signed off (``tile-eco``, run eco-1). Its routed loop slack of +97.4 ps at
SS is also the tile's worst setup slack in sign-off timing, on the loop path from
``density.density_bank[6]`` read data to a write data pin of bank 2, with no exception on it.
The term costs 79 ps, against the 58 ps budgeted and the 28 ps that trial-eco-1 measured at
placement. The read copies have to rebuild *s0*'s generate term after the AO31, so the path
passes the AND4 of the nonzero test, the NAND2, the OA21, the AO31 and the new AND2 before the
borrow chain, 122 ps from the count bit's inverter to the AND2's output in run eco-1's routed
path. The routed figure is below the +118 ps at which the new cells were to be moved next to the
subtraction. The attempts changed the term's threshold voltage and its choice of count nets
instead of moving cells, and the revision closed with positive slack, so no further repair was
made. Hold at FF is +10.6 ps in ``tile-eco`` (run eco-1), the base's figure, on a path outside
the loop (``reference[3][3]_reg`` to ``row_map.logarithm_reference[1]_reg`` SI).

Landing on the routed tile
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO is a script on the routed base tile. No register is added, removed or renamed, so the
changed cones are bounded by register and macro names. Every endpoint of the loop has the same
startpoints, and only the merge selects differ between the two sides:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - endpoints whose cone changes
     - startpoints of those cones
   * - ``density.forward_word_reg[0]`` to ``[63]`` (D), write data of
       ``density.density_bank[0..3].memory.macro``
     - read data of ``density.density_bank[0..7].memory.macro``, ``density.loop_bank_reg[*]``,
       ``density.forward_word_reg[*]``, ``density.lane_of[*].loop_decay_reg[*]``, the west merge
       selects ``density.west.*_reg``
   * - write data of ``density.density_bank[4..7].memory.macro``
     - the same, with the east merge selects ``density.east.*_reg``

The bank read data is the start of the loop's critical path.

- The hand-mapped term is the only landing that fits the budget. Copying the resynthesized
  cones with bit 0 and its borrow chain takes 8 to 15 cells a copy for the chain alone, 128 to 240
  a tile on top of the term. A free resynthesis of the loop gave 462 cells more for the whole
  tile (run trial-eco-1), and a decrement by one of each merged count where the term is set takes
  about 15 cells a lane on each side of the merge, 240 a tile, before the term itself. In run
  eco-1 the patched netlist's cone of the new bit 0 held 13 to 17 cells a copy down to nets that
  the base also has, with a new borrow chain behind it, so a copy of those cones would have been
  well over 150 cells and the term was built on the base netlist.
- Synthesis keeps no lane net by name. Inside the loop only the registers, the bank pins and the
  merge outputs (``density.west_word``, ``density.east_word``) keep their names. The netlist
  step therefore finds the count bits, the bits of *k* and *s0* of each of the 16 copies by
  simulated signatures, with patterns that run every count through every *k*, and stops the ECO
  if one of them is missing. It then simulates the edited netlist against the patched netlist at
  every endpoint and stops on any difference. The changed endpoints come from that comparison,
  not from the table above, and every changed cell must lie inside the table's cones. In run
  eco-1 the step found these nets in all 16 copies. Where several nets carry one function it
  takes the one that arrives first in the base's extracted timing. It found 432 endpoints whose
  function changes, all of them write data pins of the eight banks and D pins of
  ``density.forward_word``, which are the table's endpoints. The edited netlist matched the
  patched one at every endpoint over 2 x 4,096 patterns, and the sign-off's equivalence check
  proved it register by register. No step yet checks that every changed cell lies inside the
  cones.
- The fillers come out before the new cells are placed and go in again at the final stage. The
  new cells start at the middle of the cells they connect and are legalized with every other
  cell locked, then routed incrementally. In run eco-1, 446 nets were routed again with no
  router violation and no DRC marker beyond those of a stock block.
- At most 150 cells are added and 400 moved in a tile, as the revision's sign-off counts them
  against the base tile's final database. The ECO of run eco-1 added 144 (the term's 128, 8
  AND2 for the read copies' generate term and 8 inverters), removed 9 and moved or resized
  none, so 6 of the 150 are left.
- The term's cells are SLVT, as the rest of the loop, and the decode of *k* is LVT. In run eco-1
  a tile gained 128 SLVT cells (the term without its decode, the AND2 and the inverters) and 16
  LVT. Four tiles' 512 SLVT cells raise the chip's SLVT share from 10.0% to 10.4%
  (``make signoff-slvt`` in clean-5 to clean-7), against the limit of 28%.
- The clock tree is frozen. No flop is added, so the tree gains no sink, and its buffers, nets
  and wires must stay as they are. The sign-off's frozen check compares them, with the ports,
  pins and outline, against the base tile's final database. In ``tile-eco`` (run eco-1) it
  found no change to any of them, and the tile's abstract equals the base's.
- The tile's ports, pins and outline stay as they are, so the revision's top is the base top
  with the revision's tile views and GDS. It has its own sign-off configuration, with the top
  bench on the revision's expected outputs and the top's IR drop with the revised tile.
  ``make signoff`` runs the whole of ``top-eco`` (clean-5 to clean-7). Its frozen check passes
  against the base top, its levels check finds both partitions signed off, its bench passes on
  the revision's expected outputs, and its timing equals the base top's with the same open
  items.

The revision has its own sign-off configuration with the tile's limits, a frozen table against
the routed base tile, and the cell budget above as its goals. Its loop slack is a row of
runs/loop_slack.csv for every attempt. Its bench runs on the patched RTL and on the ECO netlist,
with the base's runs, ``decay`` in place of ``phases``, and the revision's expected outputs where
they differ. The revision benches under make add ``decay_zero``, which must give the base's
outputs, and ``fade_out``, which takes a count of 5 at *k* = 3 to zero in exactly five sweep
passes (verification plan, Revision runs).

``tile-eco`` ends SIGNOFF PASS in run eco-1. Its bench passed the twelve runs on the patched RTL,
and its gate-level simulation passed them on the patched synthesized netlist and on the ECO
netlist. ``decay_zero`` and ``fade_out`` are not among the sign-off bench's runs, so
``make bench-fade-gates`` runs them, with ``decay``, on the routed tiles' netlists (verification
plan, Revision runs).
