outline-1: the compact top outline (arrangement B) at placement
================================================================

Arrangement B of the plan (Compact top outline) stands the searcher above tile 3 with a 26 um
column for the readout, results and control logic east of it, and steps the die in west of the
searcher. ``TOP_OUTLINE=compact`` selects it in flow/top.cfg.tcl and flow/floorplan.py; the
released outline stays the default.

This trial ran the top's stages from floorplan to placement (the commands that
``make place-top TOP_OUTLINE=compact`` prints, with four threads) in a clone of the working tree,
with the tile's and searcher's builds copied from clean-7 and the top's netlist from clean-7.
It ran by hand because a change to flow/floorplan.py also changes the partitions' stage hashes,
and make would have rebuilt both partitions first. It judges the outline only; nothing in it is
a sign-off figure.

Floorplan
---------

::

  core 457.812 x 203.040 um, die 462.132 x 207.360 um
  die steps at (318.492, 103.680) um
  u_tile0 ... u_tile3 at y 17.280, x 22.032, 132.192, 241.920, 352.080 (as released)
  u_searcher R0 at (322.704, 101.520)

``make signoff-outline`` on the placed database::

  die outline 6 corners, 62,806.4 um2; bounding box 462.132 x 207.360 um, 95,827.7 um2
  core 59,932.9 um2, partitions 39,012.8 um2, the top's own 20,920.1 um2 holding 2,068.9 um2 of cells (9.9%)
  OUTLINE PASS: 62,806.4 um2 against at most 65,700.0 um2

.. list-table::
   :header-rows: 1

   * - at placement
     - released (clean-7)
     - arrangement B
   * - die outline
     - 77,318.3 um2
     - 62,806.4 um2 (81.2%)
   * - the top's own core and cells
     - 35,431.9 um2, 2,102.1 um2 (5.9%)
     - 20,920.1 um2, 2,068.9 um2 (9.9%)
   * - setup endpoints failing before repair
     - 288
     - 3
   * - worst setup slack after repair (estimate)
     - -1.6 ps
     - -5.0 ps
   * - slew and capacitance misses found by repair
     - 24 and 3
     - 21 and 4

The worst path is the same in both: the core reset's second synchroniser stage to the strip's
west end (``u_strip.sample_i[0][57]_reg``), which the ECO rounds mended in the released top.

Trace lanes
-----------

The lanes from tile 0 are the longest, about 420 um. Timed on the partitions' SS views with the
placement's estimated wires and ideal clocks, the worst lane of each tile reads::

  tile 0  u_searcher/trace_data[13]   required 839.5  actual 425.1  slack 414.4 ps
  tile 1  u_searcher/trace_data[51]   required 832.4  actual 318.9  slack 513.5 ps
  tile 2  u_searcher/trace_data[82]   required 837.3  actual 212.3  slack 624.9 ps
  tile 3  u_searcher/trace_data[143]  required 856.7  actual 193.6  slack 663.1 ps

Tile 0's lane runs through two BUFx3 repeaters, 230 ps of wire and buffers after the view's
194.7 ps clock-to-output. The views leave far more than the partitions' port budgets, which allow
the top 230 ps for wire and skew between two partitions (finding O1 of the review of this
outline, doc/design_review.rst).

Clock tree and global route
---------------------------

flow/cts.tcl first stopped in the top's own tree script::

  region core 13 (5 1 half): 81 registers at 340.1 95.5
  Error: cts.tcl, 226 no channel reaches 390.203 195.636

The root of a region of the control port's registers north of the searcher stood 0.6 um inside
the band that the trunk planner keeps clear around each partition (halo plus 1 um), so no leg
along its row could reach it. The released outline has no registers over a partition's north
edge. In the trial's copy of flow/top_clock.tcl the legs were then tested against the halos
alone, while new buffers still keep the wider band; that change is not committed. The tree then
built, and the global route ran with the stage's repair (flow/route.tcl up to the detailed
route, outside make).

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - released (clean-7)
     - arrangement B
   * - clock tree
     - latest group before pads, SS
     - 379.2 ps (results)
     - 443.9 ps (the searcher)
   * - clock tree
     - the searcher's branch before pads, SS
     - 315.3 ps
     - 443.9 ps
   * - clock tree
     - clock latency, SS and FF
     - 392.0 and 253.5 ps
     - 448.9 and 286.3 ps
   * - clock tree
     - setup at SS, hold at FF
     - +19.7 ps, +10.1 ps
     - +20.7 ps, +10.1 ps
   * - global route
     - overflow, track use
     - 0, 6.89%
     - 0, 10.67%
   * - global route
     - setup at SS, hold at FF, after repair
     - +20.1 ps, +9.5 ps
     - -62.6 ps, -52.5 ps
   * - global route
     - clock latency, SS
     - 409.1 ps
     - 474.6 ps

The searcher's branch now runs east along the spine and up the channel beside tile 3, 129 ps
longer than released, and every other group is padded up to it. The worst setup path then runs
from ``fft_tvalid`` on the west edge to ``u_gates.strip_enable_reg``, which the placer put in
the logic column at the east end: four BUFx12f across the die, with the port's delay counted
from the registers' mean clock arrival of 534 ps and the register clocked at 430 ps::

  534.3  534.3   clock network delay (propagated)
  450.0  984.3 ^ input external delay
                1421.6   data arrival time
                1359.0   data required time
                 -62.6   slack (VIOLATED)

So B needs its clock pin or trunk moved to even out the searcher's branch against tile 0's
(363.9 ps), as finding O2 weighs, and the gate enables kept near the input stage, before it can
route. Routing is left for the next attempt.

Not done
--------

The column east of the searcher placed densely and spilled into the trace channel above tile 3
(doc/images/top_compact_placed.png). Detailed routing and sign-off have not run on this
outline, and the review's findings O1 and O2 are open.
