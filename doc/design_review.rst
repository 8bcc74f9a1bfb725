Design review
=============

The plan was reviewed against the requirements by engineers who had no part in it. They worked
concrete cases through it and reported only faults that they could show. A second reading of the
plan added cases S1 to S4. Each case below is fixed in the specification (doc/interface.rst) or in
the plan (doc/plan.rst), and the last column names the testbench run, assertion or flow run that
covers it. Testbench runs are named by their ``+test`` argument (doc/verification.rst).

Serious
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - case
     - failing case
     - fix
     - covered by
   * - R1
     - Index -1 read as P(511): band (0, 511) gives 0, a carrier at DC wraps the numerator, a
       reversed band wraps to about 2 :sup:`45`, and an all-zero trace reports 511.99998 as valid.
     - P(-1) = 0 by selection, never by a read. A reversed band gives 0 and a flag. A zero total
       gives edges of 0 and a no-power flag without dividing.
     - ``searcher``
   * - R2
     - Settings copied per spectrum while windows and searches span spectra: a new *m* in
       mid-window gives a sum wider than the trace, and one result pairs the old share with the
       new band.
     - Settings take effect on an apply command, each at its own hand-over point. Band low and
       high are one set.
     - ``settings``
   * - R3
     - The beat count never resynchronises after a reset released in mid-spectrum, a 129-beat
       spectrum or an early TLAST.
     - A spectrum starts at the first beat after a boundary. Malformed spectra are counted,
       restart the window and abandon the frame.
     - ``framing``, ``reset_release``
   * - R4
     - A one-cycle core event can fall between two ``ctrl_clk`` edges, and a control pulse lasts
       two core cycles.
     - Counters and sticky flags live in the core domain. Commands are detected once by their
       rising edge.
     - ``phases``
   * - R5
     - A partition gate closes at the wrong edge: the searcher misses its reset release, and a
       readout valid is held high.
     - Each gate stays on during reset, for a fixed count after it, while anything is in flight,
       and until the output registers have captured valid low.
     - ``backpressure`` (FFT stopped after a spectrum, with and without readout backpressure),
       ``phases`` (1000 idle cycles, then a window), ``make four-state``
   * - R6
     - With M = 1 the first and last spectrum rules disagree and the trace holds the previous
       spectrum.
     - *new* = first ? *p* : accumulator + *p* is written back and the trace is *new* >> *m*.
     - ``searcher``
   * - R7
     - The slack reserved for the fade-to-zero change is smaller than the change costs on the
       loop.
     - The base keeps at least 100 ps of routed loop slack at SS, or the trial change's measured
       cost plus 30 ps. A trial runs on the first placed tile.
     - loop slack record (runs/loop_slack.csv): base +176.1 ps routed (signoff-2), the
       revision +97.4 ps routed after three attempts (eco-1), and the ``tile-eco`` sign-off
       passes (eco-1). The change cost 79 ps against the 58 ps reserved, and the base's reserve
       of 100 ps covered it.
   * - R8
     - Partition gates and trees sit below the top's clock leaf, so partition registers clock
       150 to 300 ps after the top's registers.
     - Partitions are built to an insertion-delay target carried in their views. The top balances
       to pin plus target, and the ``ctrl_clk`` tree matches the ``clk`` leaves.
     - ``make signoff-clock-skew`` on closure-3 (top against partitions 50.1 ps at SS, 38.4 ps at
       FF, limit 100 ps) and ``make signoff-flat-timing`` (passes at SS and FF in both modes).
       Sign-off timing at SS and FF is met in closure-3 (setup +5.8 ps, hold +4.8 ps at FF) and
       closure-4 (+7.7 ps, +4.2 ps).

Minor
-----

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - case
     - failing case
     - fix
     - covered by
   * - R9
     - The outer banks of a 2 x 2 group face a macro through about 2.2 um, fewer tracks than pins.
     - Four bank columns, each pin edge facing a cell channel.
     - floorplan check (scripts/check_floorplan.py); global-route congestion comes with routing
   * - R10
     - The loop budget was optimistic by about 100 ps.
     - Lanes modified in parallel, selects on registered controls last, a merge copy per side,
       SLVT allowed on the loop.
     - loop slack record (runs/loop_slack.csv)
   * - R11
     - Utilization had no definition.
     - Standard-cell area over the core less macros and their 2 um halos.
     - floorplan check
   * - R12
     - A results FIFO checked per beat splits a frame when the consumer stalls.
     - A result is admitted only when both beats fit.
     - ``backpressure``
   * - R13
     - A clear in mid-window leaves the average low.
     - A clear restarts the window and abandons the frame.
     - ``clears``
   * - R14
     - An 8-word readout FIFO halves the sweep rate, and ungated FIFOs cost idle power.
     - FIFO depth from the counted round trip. Activity gates on the top's register groups.
     - ``workload`` (spectra per row); the idle power script comes with routing
   * - R15
     - Addressing and floorplan only worked at 64 rows.
     - Bank = row / 8, with bank count, mux and floorplan derived from the parameter.
     - ``make rows-48`` and ``make rows-96``, floorplan check

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - case
     - failing case
     - fix
     - covered by
   * - S1
     - After a clear and a silent FFT, the first complete spectrum is discarded while the top
       waits for a TLAST, so a one-spectrum event leaves no count.
     - A cycle with TVALID low is a boundary too, and an early TLAST ends the discard.
     - ``framing``, ``reset_release``, ``clears`` (beat 0 decided at *F* + 128)
   * - S2
     - A command sent as a toggle is created by a reset of one domain alone after an odd number
       of commands.
     - A command is a level for one control cycle whose rising edge the core detects. The core's
       copy of the level is reset to 1.
     - ``resets`` (each reset alone after an apply)
   * - S3
     - Nothing bounds the arrival difference of ``clk`` and ``ctrl_clk`` at the ports, so a
       crossing that closed with a few picoseconds of hold can fail in the chip.
     - The integration notes bound the difference, and the SDC adds it to the uncertainty between
       the two clocks.
     - top_func.sdc (uncertainty between the clocks); sign-off timing in mode ``func`` comes
       with routing
   * - S4
     - An abandon sent directly can overtake the last traces of a frame, so the searcher swaps a
       set holding stale prefixes and sends a wrong result.
     - Abandon travels in slot order with the marks. A first mark restarts the sum and word count.
     - ``clears`` (clears 2 to 12 edges after a frame's beat 127)

Fade-to-zero revision
---------------------

The plan's section on the revision was read against the requirements alone, with the term worked
through every *k*, the loop's structure and timing figures, and the landing on the routed tile.
Cases F1 to F12 are fixed in the plan (Fade-to-zero revision), in the interface specification
(Revisions) or in the scripts named. Several can only be covered by the physical ECO. Run eco-1
took the ECO onto the routed tile (``make eco-tile``), and the revision's tile ends SIGNOFF PASS
in ``tile-eco``. The revision's top has had only part of ``top-eco`` run, and the rows that wait
for it say so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - case
     - failing case
     - fix
     - covered by
   * - F1
     - The width and range of *k* were not given. With a 4-bit field, *k* >= 8 keeps 255 in the
       base and gives 254 in the revision, and a 3-bit select would alias *k* = 8 to 0 and clear
       the bitmap on every sweep. A term without its nonzero test turns 0 into 255.
     - *k* is the 3-bit DECAY field, 0 to 7, and every value is a valid shift. The nonzero test
       keeps 0 at 0, and max(*c* >> *k*, 1) <= *c* keeps the subtraction from wrapping. The
       counts at every *k* are a table of the specification.
     - ``decay`` (0, 1, 2 :sup:`k` - 1, 2 :sup:`k`, 255 and three more counts at every *k*, in
       both revisions). The term without its nonzero test fails ``decay``, ``decay_zero`` and
       ``fade_out`` (verification plan, Revision runs). In ``tile-eco`` (run eco-1) ``decay``
       passes on the revision's expected outputs on the patched RTL, the patched synthesized
       netlist and the ECO netlist.
   * - F2
     - The base budget puts a forward mux ahead of one lane copy, the revision counts 16 copies,
       and the cell count, critical path and cones depend on which is true.
     - The RTL has two copies a lane, one on the read word after the bank mux and one on the
       forward register, and the merge picks one. The budget's "bank and forward mux" is the bank
       mux of the read copy.
     - ``obw_tile_density`` and run loop-conditions-1 (forward paths at +289.9 ps against
       +176.1 ps). The ECO's netlist step in run eco-1 found the count bits, *k* and *s0* in
       all 16 copies of the routed netlist and built a term in each. The loop's worst routed
       path in eco-1 runs through the term of a read copy (lane 1).
   * - F3
     - No outcome was given for a sweep that meets bins on its word, and nothing said why a
       sweep and a bin cannot reach the bank in the same cycle.
     - Every slot has one kind and the same latency through the tile, a slot after the
       write-back of its word takes the forward register, and only a sweep's merge select takes
       the decayed value. The outcomes at *k* = 3 are a table of the specification.
     - ``decay`` at every *k*: bins of beats 120 to 127 on counts of 0 to 2 right before the
       sweep, bins of beats 0 to 7 right after it on counts of 0 to 3 and 2 :sup:`k` - 1 to
       2 :sup:`k` + 1. The saturated meeting (254 and 255) runs at *k* = 7 only. ``samples``
       (back-to-back bins on one count up to 255) gives the base's outputs on the revision. No
       assertion, because a slot has a single kind field. The gate-level simulation of
       ``tile-eco`` (run eco-1) passes ``decay`` and ``samples`` on the ECO netlist from three
       random starts and from all ones.
   * - F4
     - The -28 ps came from two independent placements of a free resynthesis, not the
       hand-mapped term on the routed tile, and left out 240 new loads on the count bits.
     - The plan calls it an estimate, counts the loads, and takes the routed cost from the ECO
       itself. Twice the cost still leaves 90 ps.
     - run eco-1, with rows of runs/loop_slack.csv after placement and after routing for each
       of three attempts. The signed-off attempt has +97.4 ps of routed loop slack at SS against
       the base's +176.1 ps (signoff-2), so the term costs 79 ps, more than the 58 ps budgeted.
       The read copies must rebuild *s0*'s generate term after the AO31, which puts five new
       cells in series ahead of the borrow chain.
   * - F5
     - The plan did not say whether the loop figure is timed as sign-off times it.
       scripts/loop_slack.tcl read routed databases with ideal clocks.
     - The plan states the conditions (SS, func SDC with 30 ps uncertainty and 5% and 10% late
       derates, extracted parasitics, propagated clocks), and the script now propagates the
       clocks after the clock tree.
     - run loop-conditions-1: the script gives the recorded +176.1 ps on signoff-2's tile, where
       it gave +188.8 ps before. On the revision's routed tile the ECO stage's +97.4 ps equals
       the worst setup slack at SS of the ``tile-eco`` sign-off, on the same loop path (run
       eco-1).
   * - F6
     - The term needed bits 7:1 of *c* >> *k*, which synthesis need not keep as nets, and the
       plan had no form that fits the budget without them.
     - The term uses *c* < 2 :sup:`k+1`, from the count bits and *k*. The netlist step finds
       the count bits, *k* and *s0* of each copy by simulated signatures, stops if one is
       missing, and compares the edited netlist with the patched one at every endpoint.
     - run eco-1. The netlist step found every net it needs in all 16 copies and matched the
       edited netlist with the patched one at every endpoint over 2 x 4,096 patterns. In
       ``tile-eco`` the ``rtl`` check proves the patched synthesized netlist equal to the
       patched RTL, and ``equiv`` proves the ECO netlist equal to the patched synthesized
       netlist at all 105 outputs, 1,200 registers and 1,314 macro inputs. Both compare with
       ``scan_en`` at 0 and leave ``scan_out`` out, as for the base.
   * - F7
     - 96 to 112 cells for the term plus bit 0 and its borrow chain cannot fit 150 added cells,
       and the plan did not say what is counted.
     - The hand-mapped term is the only landing, about 128 cells with the decode of *k*. The
       sign-off counts added and moved cells against the base tile's final database.
     - run eco-1: the ``tile-eco`` goals pass with ``cells_added`` 144 (at most 150) and
       ``cells_moved`` 0 (at most 400), with 9 cells removed and none resized. The netlist
       step lists the 144 (16 for the decode of *k*, 112 for the term, 8 AND2 in the read
       copies and 8 inverters).
   * - F8
     - The routed tile is filled, so the new cells had no free site near the lanes, and the
       repair trigger "below the allowance" had no number.
     - Fill comes out before the new cells are placed and goes in again at the final stage, and
       only the new cells move. The trigger is a routed loop slack below +118 ps.
     - run eco-1: the 144 new cells were legalized with no base cell moved, and ``tile-eco``
       passes ``placement``, ``routing`` (0 violations, 446 nets routed again), ``lvs`` and
       ``drc`` (0 markers beyond a stock block's 9,523). LVS traces the GDS's metal and vias to
       the cells' pins, since the kit has no LVS deck, and the DRC deck ran on 36 of the die's
       80 windows. The routed loop slack of +97.4 ps fell below the +118 ps trigger. The
       attempts changed the term's threshold voltage and count nets instead of moving its
       cells, and the slack stayed positive. No step reports the free sites of each lane
       region or the distance from a new cell to its sink.
   * - F9
     - The cone table paired each endpoint with only part of its startpoints, and one row had no
       endpoint.
     - Every endpoint has the same startpoints, listed in one table per side. The netlist step
       takes the changed endpoints from simulation, not from the table.
     - partly covered by run eco-1: the netlist step found 432 endpoints whose function
       changes, all of them write data pins of the eight banks and D pins of
       ``density.forward_word``, the table's endpoints. Not yet covered: no fan-in traversal
       of the routed netlist has been compared with the table's startpoints, and no check
       places every changed cell inside the cones.
   * - F10
     - "Not touched" and "hold is not at risk" had no check, and the new cells' Vt and the SLVT
       share were not given.
     - The frozen check of the sign-off compares the clock tree with the base tile, and hold at
       FF is a sign-off figure. The term is SLVT and the decode of *k* LVT. Four tiles' 512 SLVT
       cells add about 0.6 points to the chip's 9.7% (signoff-4), against 28%.
     - run eco-1: in ``tile-eco`` ``frozen`` finds no change to the clock tree, ports, pins or
       outline against the base tile, and hold at FF is +10.6 ps, the base's figure, on a path
       outside the loop. The netlist step made 128 SLVT cells a tile (the term without its
       decode, the AND2 and the inverters) and 16 LVT for the decode. ``make signoff-slvt``
       on the revision reads 10.4% of the chip's cells (clean-5, clean-6 and clean-7, against
       10.0% in the base), within the 28% limit.
   * - F11
     - The plan implied that the revision's top needs no work, and named no top sign-off, tile
       views or top IR drop.
     - The revision's top is the base top with the revised tile's views and GDS
       (``make eco-top``), with a sign-off configuration of its own that runs the revision's
       bench and the top's IR drop.
     - clean-5, clean-6 and clean-7, each a whole ``top-eco`` run in ``make signoff``. Frozen
       (against the base top), levels and goals pass, and the top bench and gate-level
       simulation pass every run on the revision's expected outputs (``workload``, ``decay``,
       ``passes`` and ``lanes`` on the revision's own). The run ends SIGNOFF OPEN on the
       base top's open items (mutants, the command's IR figure and record). The own top IR
       check reads 0.97% (VDD) and 0.89% (VSS) on the revision's top in clean-7.
   * - F12
     - Nothing said that the revision's bench runs on the patched RTL and the ECO netlist, or
       that *k* = 0 must give the same outputs in both revisions.
     - The revision's sign-off runs its bench on both, with ``decay`` in place of ``phases``.
       ``decay_zero`` must give the base's outputs, and ``fade_out`` takes a count of 5 to 0 in
       exactly five passes at *k* = 3 and leaves it at 5 in the base.
     - ``decay_zero`` and ``fade_out`` in ``make bench-base``, ``bench-fade`` and
       ``bench-fade-pair``, all passing on the RTL. In ``tile-eco`` (run eco-1) the revision's
       twelve runs pass on the patched RTL, and on the patched synthesized netlist and the ECO
       netlist from three random starts and from all ones. The top bench of ``top-eco`` passes
       the twelve runs on the revision's expected outputs, on the RTL and at gate level (clean-5
       to clean-7). ``make bench-fade-gates`` runs ``decay``, ``decay_zero`` and ``fade_out`` with
       every tile as the ECO netlist, from three random starts and from all ones, and all twelve
       pass; with the base's routed netlist ``decay`` and ``fade_out`` fail on ``rdo_tdata``
       from every start (on clean-7's build, and in clean-8 under make signoff).

Top clock tree and resets
-------------------------

The plan's Clocking, Top clock tree and Resets sections were read against the requirements
alone. Cases were worked at SS and FF from the latencies of closure-1's clock tree stage (420.4 to
434.6 ps at SS, 240.3 to 296.0 ps at FF) with assumed cell delays. Cases C1 to C12 are fixed in
the plan (Clocking, Top clock tree, Resets) or by the clock tree scripts of closure-2, and most of
what they asked for was already in the RTL, the SDCs and the integration notes. closure-2 stopped
in detailed routing, and closure-3 continued from its placement. In closure-3 the top was judged
by the sign-off command (timing at SS and FF in modes func and shift) and by the flat timing,
clock skew, scan shift and idle power scripts, and closure-4 repeats it with the crossing
repeaters' supplies joined (run records closure-3 and closure-4). Both sign-off runs fail on
other checks. In closure-3 the timing and clock checks failed only because their pending rows
were no longer needed, and in closure-4 they pass. The revision's top has had no ``top-eco``
sign-off yet, and the rows that wait for it say so.

C13 was found later, by working the control port's readies through a core reset that starts at a
control edge, and is fixed in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - case
     - failing case
     - fix
     - covered by
   * - C1
     - Groups padded for SS alone spread 55.7 ps at FF, over the 50 ps port bar, because a pad
       shrinks more from SS to FF than trunk wire does. The plan gave the partitions no FF target
       and did not say how much of the 100 ps to a partition its own registers take.
     - Each group is padded by the mean of the pads that SS and FF ask for (closure-2, estimate:
       389.7 to 422.9 ps at SS, 236.7 to 264.0 ps at FF). The plan gives the partitions'
       insertion and register spread at both corners (signoff-4) and both bars at SS and FF. The
       sign-off check judges every port register against the mean, so no table of port pairs is
       kept.
     - Sign-off's ``clocks`` check passes in closure-3 (port skew 20.9 ps at SS and 11.8 ps at
       FF against the 50 ps bar, 55.7 ps at SS in signoff-4) and in closure-4.
       ``make signoff-clock-skew`` passes in closure-3 with 50.1 ps at SS and 38.4 ps at FF
       against its 100 ps limit. The pending row ``top:clocks`` has been removed.
   * - C2
     - A path from a top register to a partition input needs about 94 ps of data delay for hold
       at FF, and nothing said how a partition's port budget refers to the top's clock.
     - Every budget counts from the mean clock arrival at the registers (``at_mean_arrival``), so
       the insertion delay cancels. Each side of a partition port takes 600 ps, which covers
       970 ps plus 130 ps of wire and 100 ps of skew. Hold is budgeted at 0 on both sides and is
       made up by the top's hold repair against the partition's view.
     - tile_func.sdc and searcher_func.sdc (budgets against the mean). Setup and hold are met at
       SS and FF in closure-3's sign-off (setup +5.8 ps at SS, hold +4.8 ps at FF) and in
       closure-4's (+7.7 ps, +4.2 ps). ``make signoff-flat-timing`` passes on closure-3's
       netlists with signoff-2's tile and searcher (func SS setup +5.8 ps, hold +21.0 ps, FF hold
       +4.8 ps). No budget is set for the hold buffers on these ports.
   * - C3
     - With about 420 ps of insertion, an output with 400 ps of output delay seemed to keep only
       about 60 ps for its wire, and an input with a minimum delay of 0 to need about 324 ps of
       hold delay. The plan gave neither the minimum input delay nor where the output registers
       sit.
     - The budgets count from the mean arrival at the registers, so a register spends only its
       distance from the mean. Every input and output has a minimum delay of 0. The input stage
       sits behind the FFT pins and the readout and results registers beside their pins.
     - top_func.sdc. Sign-off's ``sdc`` and ``constrained`` checks passed on these budgets in
       signoff-4 and closure-3. Setup and hold at SS and FF, the ports' paths included, are met
       in closure-3's sign-off (setup +5.8 ps at SS, hold +4.8 ps at FF) and in closure-4's
       (+7.7 ps, +4.2 ps).
   * - C4
     - If the gate enables reset to shut, the tiles, searcher, strip and FIFOs never see a reset
       edge and the output valids come out unknown.
     - Already so in the RTL and now in the plan: from the first edge of a core reset every enable
       is 1, the tiles' gates stay open 13 edges after it and the searcher's 119, and the
       power-on clear follows.
     - ``make four-state`` (reset, 300 idle cycles, a spectrum: 1,028 cycles, no unknown output,
       passed on the RTL at b686ea9), ``resets``, ``reset_release``, ``make top-checks`` (every
       register from a random value), and sign-off's ``gatesim`` from three random starts and
       all ones (passed in signoff-4). ``gatesim`` and the four-state simulation also pass on
       closure-3.
   * - C5
     - The plan gave neither the places of the ``rst_n`` pin and the synchroniser nor the
       reset lengths. The top leaves reset one edge before the tiles, and the FFT port drops
       beats during a reset.
     - The plan gives the pin (west edge), the synchroniser's place in closure-1 (288, 95) um
       with its farthest register 371 um away, the reset's timing, the release at *r* + 2 for the
       top and *r* + 3 for the partitions against the first slot at *r* + 5, and the two edges
       that a core reset needs. Lengths and one-domain resets are in the interface specification
       (Resets).
     - ``resets`` (both resets at their minimum length, each alone and both together in
       mid-traffic, an AXI and an FFT access in the first cycle after each reset),
       ``reset_release``. The reset's paths are met at SS and FF in closure-3's sign-off. Its
       worst setup path (+5.8 ps at SS) runs from the core reset synchroniser's second stage at
       (288, 95) um to the strip's west end, with a launch clock of 414.3 ps and a capture clock
       of 388.0 ps. closure-4's worst setup slack is +7.7 ps.
   * - C6
     - In shift the gate enables come from shifting flops, ``ctrl_clk`` is a divided clock, and
       chains might cross between the clocks. Nothing said how the synchronisers stand in
       shift.
     - Already so and now in the plan: the ICG's SE pin is tied to ``test_mode``, the shift SDC
       declares each clock pin at 10 ns, chains are split by the clock port behind each flop, and
       the synchroniser stages are off the chains, with the resets straight from their pins.
     - ``make signoff-scan-shift`` (a pattern through the top's 30 chains with the tiles' and
       searcher's chains behind the top's gates, 0 wrong bits in signoff-4), which passes again
       at every level on closure-3. Shift timing is met at SS and FF in closure-3's sign-off and
       in ``make signoff-flat-timing`` (shift hold +21.0 ps at SS, +4.8 ps at FF).
   * - C7
     - A chain link from the strip to the framer, between two groups of the top, misses hold at
       FF. signoff-4 showed it: -13.1 ps at SS on ``u_strip.sample_q[0][32]_reg/QN`` to
       ``u_framer.input_data[92]_reg/SI``, whose capture clock was 110 ps late.
     - Groups balanced at both corners (closure-2: 33.2 ps at SS and 27.3 ps at FF on the
       estimate), and every link between groups is a hold endpoint that the ECO stage mends with
       delay cells at its SI pin. No lockup latch.
     - Hold in modes func and shift is met at SS and FF in closure-3's sign-off, the
       strip-to-framer scan path included (worst +4.8 ps at FF), and in closure-4's (+4.2 ps at
       FF, +22.1 ps at SS). The ECO round of closure-3 added no delay cell. The pending row
       ``top:slack`` has been removed.
   * - C8
     - ``ctrl_clk`` shares no path with ``clk``, the arrival difference of the two pins was not
       quantified, and a one-cycle pulse of ``clk`` can fall between two ``ctrl_clk`` edges.
     - The integration notes bound the pins at 20 ps either way, and the SDC adds it to the
       uncertainty between the clocks (50 ps setup, 28 ps hold). The plan gives the SDC form.
       Only levels cross: commands last one control cycle and are detected by their rising edge,
       and status values are held registers of the core (R4, S2, S3).
     - ``phases`` (the FFT started on both phases of ``ctrl_clk`` with every status field read,
       a clear on each phase), ``resets`` (minimum resets at every cycle of a write and a read).
       Hold at FF, the paths between the clocks included, is met in closure-3's sign-off (worst
       +4.8 ps) and in closure-4's (+4.2 ps).
   * - C9
     - Each gate sees the clock up to about 350 ps before the register that launches its enable,
       so a combinational enable from ``fft_tvalid`` would not fit, and no edge-by-edge opening
       was given.
     - Already so in the RTL and now in the plan: every enable is a register, and the plan has
       the first beat's edges. The strip's gate passes the decision edge, and a tile's gate opens
       two edges before its first slot.
     - ``phases`` (1000 idle cycles, then a window), ``clears`` (beat 0 decided at *F* - 1, *F*,
       *F* + 127 and *F* + 128), ``make top-checks`` (idle gates). Setup and hold at SS and FF in
       both modes are met in closure-3's sign-off (+5.8 ps, +4.8 ps at FF) and in closure-4's
       (+7.7 ps, +4.2 ps). The command reports no clock-gating figure of its own.
   * - C10
     - The plan claimed idle power within 15% of full load with no estimate, while the root,
       spine, chains, ungated groups with their pads and the ``ctrl_clk`` tree keep running.
     - The plan lists what runs in idle and gives signoff-4's figure with the grown tree, 7.5% of
       full load at TT with 1.7 of 2.6 mW in clock network cells. The idle bench reads and
       writes the control port.
     - ``make signoff-idle-power``, 7.5% in signoff-4 and 7.7% of full load at TT with the
       planned tree in closure-3.
   * - C11
     - The routed trunk can differ from the estimate, and the plan gave no routed spread limit,
       no number of rounds, no margin, and nothing on the revision's top.
     - The routed balance runs once, in the first of three ECO rounds, in at most four passes,
       with no margin held back, against the two bars at SS and FF. The revision's top is the
       base top's database, so its tree is not balanced again.
     - closure-3, whose routed clock latency was 367.8 ps at SS and 237.9 ps at FF before the
       ECO. After the routed pads of its first round the groups lay between 379.4 and 419.4 ps at
       SS and between 237.7 and 257.5 ps at FF. Port skew met its 50 ps bar in the sign-off of
       closure-3 (20.9 ps at SS) and of closure-4, and ``make signoff-clock-skew`` met its 100 ps
       limit in closure-3 (50.1 ps at SS, 38.4 ps at FF). On the revision's top the port skew
       passes in ``top-eco`` and ``make signoff-clock-skew`` reads 49.9 ps at SS and 36.3 ps at
       FF (clean-7).
   * - C12
     - The target of about 420 ps was set by one ungated region at 425 ps and the strip's
       regions at 398 ps, not by the partitions.
     - The 425 ps region was a region root cloned by the tree builder's repair. The plan now
       takes the target as the latest group at SS before the pads, 398 ps in closure-2. A
       shorter strip spine to bring it lower has not been tried.
     - closure-2's clock tree stage (groups 81 to 398 ps before the pads). closure-3's routed
       groups, padded in its first ECO round, lay between 379.4 and 419.4 ps at SS. A build with a
       shorter strip spine has not been made.
   * - C13
     - A core reset first sampled at a control edge left ``ctl_awready``, ``ctl_wready`` and
       ``ctl_arready`` high for two more ``clk`` cycles, since the channel machines learned of the
       reset from ``core_running``, which they read one control edge late. A write of COMMAND
       and a read presented there were taken inside the reset, and the apply was lost.
     - The interface specification (Resets) states from which cycle the readies are low. The
       channels sample the synchronised core reset with ``core_running`` into one register that
       masks the readies (plan, Resets).
     - ``resets`` (two core resets, first sampled at a control edge and between two, with an
       apply and a read held over each) and ``reset_release``, which both fail on the RTL
       before the change (run record reset-port-1).

Mutant survivors at the top
---------------------------

The sign-off command's mutant check at the top leaves eleven mutants of its draw that no testbench
run catches, eight of them in control logic. None of them has been seen to change a port of the
top, and the command runs its benches on the ports only. Where a survivor breaks a rule of the
specification or the plan inside the top, ``make top-checks`` catches it (run record "Control
mutants at the top", on a copy of the RTL with the change). ``make survivors`` searches each
control survivor formally for an input sequence that makes a port differ, in the specified
environment (run record "Formal search of the control survivors"). A proof that none exists means
that no testbench run can catch the mutant. Numbers are those of mutants.csv.

.. list-table::
   :header-rows: 1
   :widths: 7 27 30 18 18

   * - mutant
     - change
     - why no port shows it
     - port difference (``make survivors``)
     - inside the top
   * - 7
     - ``decay`` of strip stage S1, tile 2, not reset
     - The stale shift reaches tile 2 under an empty slot after a reset, and the tile ignores it.
     - not searched (not a control mutant)
     - slot fields, on tile 0's field, every run but ``resets``
   * - 13
     - searcher takes traces and a last mark outside a frame
     - The top sends traces only on bin slots of a last spectrum, whose beat 0 carries the first
       mark, and a last mark only on beat 127 of such a spectrum.
     - not searched (not a control mutant)
     - none, no specified register changes
   * - 23
     - strip gate held open while no tile is active
     - Only the strip's clock runs more often.
     - not searched (not a control mutant)
     - idle gates, every run but ``reset_release``
   * - 90
     - results admission flag set outside a pair of beats
     - The flag is read only on beat 1, which always follows a beat 0 that sets it.
     - undecided in 2,400 s, and again in 7,200 s
     - none, no specified register changes
   * - 92
     - results FIFO gate always open
     - Only the FIFO's clock runs more often.
     - undecided in 2,400 s
     - idle gates, every run but ``reset_release``
   * - 96
     - ``slot_index`` of strip stage S1, tile 3, not reset
     - The stale index reaches tile 3 under an empty slot after a reset.
     - none exists (proved)
     - slot fields, on tile 0's field, every run
   * - 98
     - an apply acts at edge *E* + 1 and again at *E* + 2
     - The second copy takes the same settings, because the settings registers change only at
       control edges and the next write cannot land before edge *E* + 4. The control port takes
       no transfer during a core reset, so no level is high at the first edge after one.
     - none exists (proved)
     - none, no specified register changes
   * - 100
     - tile 0's clear slots do not write its average bank
     - The first spectrum of the next window writes every word before any spectrum reads one.
     - differs only at the bank's write pins, by the clear's own write (the bank is cut out)
     - average clears, every run
   * - 101
     - ``slot_row`` of strip stage S1, tile 0, not reset
     - The stale row reaches tile 0 under an empty slot after a reset.
     - none exists (proved)
     - slot fields, every run but ``resets``
   * - 102
     - the last mark in strip stage S0 not reset
     - A reset right after a frame's beat 127 sends a last mark on an empty slot, which the
       searcher ignores outside a frame.
     - undecided in 2,400 s
     - slot fields, ``resets``
   * - 107
     - ``slot_i`` of strip stage S0, tile 3, not reset
     - The stale sample reaches tile 3 under an empty slot after a reset.
     - undecided in 2,400 s, and again in 7,200 s
     - slot fields, on tile 0's field, every run

Compact top outline
-------------------

The compact top outline of the plan (Floorplans, Compact top outline) had the same review: a
reviewer given only the requirements and the plan worked the longest nets at SS, the clock
branches at SS and FF, the drop at the farthest partition pin, the scan chains over the new
distances and the derivation itself. The first figures of the derivation came from the released
layout; outline-1 then placed arrangement B.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - Each side of a partition boundary is signed off with 600 ps of external delay, so a
       partition may use 370 ps and a lane between two partitions leaves the top 230 ps for
       wire and the spread of the partitions' clock arrivals. B's lane from tile 0 to the
       searcher exceeds that at the released branches' rate of 0.63 to 0.71 ps/um.
     - medium
     - Kept as B, with no new constraint file. The partitions stand as released, so their
       views give the delay that each side of a lane actually uses, and the top's timing on
       those views, with sign-off's extraction and the flat timing across the hierarchy,
       judges each lane whole. The 600 ps budgets stay the partitions' own constraints; a
       partition that is closed again must be timed at the top on its new views, as the
       fade-to-zero tile is. The plan's Compact top outline section states this.
     - outline-3, signed off on a copy of the configuration in outline-4: the worst lane,
       tile 0 to the searcher, has 269.5 ps of setup slack at SS, against 429.6 ps for the
       worst lane released (clean-8); no release run covers it yet
   * - O2
     - The plan moved the clk pin east with the searcher, which lengthens tile 0's branch and
       the strip's west end by 73 to 104 ps and raises every pad target.
     - medium
     - Kept at the middle, the pin left the searcher's branch 80 ps later than tile 0's and
       set every pad target (outline-1). The pin now stands at 0.65 of the south edge, where
       the two branches come out alike.
     - outline-2: 404.0 ps (searcher) and 405.2 ps (tile 0) at SS before pads, clock latency
       425.1 ps against 392.0 ps released; routed in outline-4, where a ``ctrl_clk`` region,
       not the pin, set the routed pad target and setup missed by 60.7 ps (open)
   * - O3
     - The area figures did not add up (upper band 143.3 against 143.4 um, tile row 47,914
       against 47,920 um2).
     - low
     - The plan gives the widths from the grids and the measured outline, 62,806 um2.
     - outline-1 (``make signoff-outline`` on the placed database)
   * - O4
     - The tile row's make-up did not reproduce its size: about 27 um of width or 5.5 um of
       height were not named.
     - low
     - The plan lists the row's margins, input stage, tiles, channels, strip and trace channel
       from the placed layout.
     - outline-1 floorplan log
   * - O5
     - Counting the searcher's halo outside the trace channel put 14 um between tile 3 and the
       searcher, over the 12 um limit.
     - low
     - The halo lies inside the 11.61 um trace channel, as released.
     - outline-1 floorplan (searcher at y 101.52, tiles' top at 89.91)
   * - O6
     - The plan gave no span, layer or route for the 110 control pins on B's 143.6 um north
       edge.
     - low
     - M5 over the whole north edge, and the 12.3 um north of the searcher's halo carries
       the nets to the logic column.
     - outline-1 placed the pins, and outline-3 routed them with no router violation
   * - O7
     - The released lanes were given as 220 um in one place and 270 um in another, and B's as
       420 um, outside the slew-repair bullet.
     - low
     - Measured figures: 189 um released and 304 um in B, both at placement.
     - outline-1 and clean-7 at placement

Cases that showed no fault: the readout data from tiles 0 to 2 to the logic column, the
strip-to-tile nets, the control pins to their registers, the readout and results outputs, hold
at FF on the long lanes, the clock-gating checks of the searcher's and the column's gates, the
drop at the farthest partition pin (at most 5.4 um to an M7 via and 5.4 um to an M8 feed), the
scan chains (links of at most about 650 um against the 10 ns shift period), the column's density
(47%), the east pins and the reset's reach. The reviewer could not work the sweep decision from
the readout FIFO to the sequencer, the ``rdo_tready`` path or the trace channel's track demand,
since the plan does not place or size them.
