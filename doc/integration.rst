Integration notes
=================

These notes cover what the chip team needs to place Hognose-OBW and to time and power it from its
views. Ports and behaviour are in doc/interface.rst.

Outline and pins
----------------

The block as released (release 1.2) is an L of 77,318 um2 (``make signoff-outline`` on
clean-7's database) in a bounding box of 462.132 x 207.36 um. Its corners are at (0, 0),
(462.132, 0), (462.132, 207.36), (178.524, 207.36), (178.524, 103.68) and (0, 103.68) um, so its
one notch, 178.524 x 103.68 um, lies in the north-west and is free for the chip.

- West edge, M4 (159 pins between y 4.0 and 99.7 um): the FFT input port, ``rst_n``,
  ``test_mode``, ``scan_en`` and scan inputs.
- East edge, M4 (209 pins between y 83.8 and 203.3 um): the readout and results ports and scan
  outputs.
- North edge, M5 (108 pins between x 182.6 and 458.1 um): the control port, ``ctrl_clk`` (x
  292.8 um), ``ctrl_rst_n``, and the searcher's scan ports above it.
- South edge, M5 (33 pins): ``clk`` at x 231.1 um, and below each tile its scan ports.

A compact outline of 62,806.4 um2 (notch 318.492 x 103.68 um, the same pins on the same edges,
``clk`` at x 299.2 um and ``ctrl_clk`` at x 376.8 um) is in trial behind ``TOP_OUTLINE=compact``
and not released (doc/plan.rst, Compact top outline).

Clocks
------

- ``clk`` (1.0 GHz) and ``ctrl_clk`` (500 MHz) must come from one source. Every rising edge of
  ``ctrl_clk`` must coincide with a rising edge of ``clk``.
- Paths between the two clocks inside the block are synchronous and have no synchroniser, and the
  timing views hold only port arcs, not these paths. The chip must therefore deliver the two
  clocks to the block's pins with an arrival difference of at most 20 ps at every corner. The
  block's constraints add these 20 ps to the setup and hold uncertainty between the clocks, so
  the internal paths hold within that bound.
- Scan shift runs both clock pins at 100 MHz.

Resets
------

- ``rst_n`` and ``ctrl_rst_n`` are asynchronous, active low, and each passes a two-stage
  synchroniser inside the block. ``rst_n`` must stay low for at least 16 ``clk`` cycles and
  ``ctrl_rst_n`` for at least 8 ``ctrl_clk`` cycles, with both clocks running.
- Either reset can be applied alone. The other domain keeps running.
- The receivers of ``rdo_*`` and ``res_*`` take ``rst_n`` as their reset, because a core reset
  can cut either stream (interface specification, Resets).

Test
----

- ``test_mode`` forces every clock gate on and takes both resets straight from their pins.
  ``scan_en`` selects shift. Both must be 0 in use.
- The block has 30 scan chains (``scan_in[29:0]`` to ``scan_out[29:0]``). Chains 28 and 29 shift
  on ``ctrl_clk``, the others on ``clk``. SDFH scan flops have an inverting output, so each chain
  returns its pattern inverted once per flop.

Power
-----

- The block's supply pins are M7 straps of VDD and VSS, a pair every 5.4 um. M8 and M9 belong to
  the chip.
- The block draws 96.6 mW at TT in the base and 96.7 mW in the fade-to-zero revision, about
  138 mA per rail at 0.7 V, or 1.0 W/mm2 over its 462 x 207 um box (run record clean-9).
  Each tile draws 18.6 mW, the searcher 13.4 mW and the top's own cells 8.7 mW.
- The chip runs an M8 mesh over the block: an M8 strap of each net every 10.8 um, crossing every
  M7 strap of that net with a via. signoff/top.toml lists these crossings as the top's feed
  points (written by flow/power_sources.py from the top's M7 straps).
- The static drop budget is 3% per rail, of which 2% is taken inside the top and 1% inside each
  partition. With the feeds above, the top's own drop check reads 0.85% (VDD) and 0.78% (VSS). With
  M8 every 21.6 um it reads 0.89% and 0.82%, and every 43.2 um 0.94% and 1.06% (clean-9), so a
  chip mesh of up to 43.2 um keeps the top within its share at this power. The 10.8 um mesh
  was set when the SRAM macros were counted twice (about 450 mA per rail), and it is the pitch
  that the block is signed off with.

Views
-----

- ``make views`` writes the hand-off views of every level under ``build/LEVEL/views``: the
  abstract (LEF), Liberty at SS, TT and FF, the GDS, the netlist, the SPEF and the constraints of
  both modes (``obw_LEVEL_func.sdc`` and ``obw_LEVEL_shift.sdc``).
- Each Liberty view is written in a session with its corner alone and from the constraints
  without their driving cells, so that a fast view carries fast clock-to-output arcs and no arc
  counts a driver of the port. The clock tree paths of a view give its insertion delay, to which
  the chip balances its clock pins.
- Every pin of a Liberty view carries a 320 ps slew limit, the limit of the kit's cells behind it
  (``max_transition`` on each input, ``default_max_transition`` for the outputs). A level above
  must drive each input within it and load each output so that the view's output slew stays
  within it.
- The top's GDS holds the tiles' and the searcher's layouts; the SRAM macros stay empty boxes,
  since the kit has no layout for them.

Both revisions
~~~~~~~~~~~~~~

The two revisions have the same ports, pins, outline, clocks, resets, scan chains and supply
pins, and the same ID register value (0x4F425701), since the ID sits in the top that both share.
Software tells them apart by behaviour: with DECAY at 1, a count of 1 that no bin refreshes stays
at 1 in the base and reaches 0 at the next sweep of its word in the fade-to-zero revision
(doc/interface.rst, Revisions). The views say which revision they are by their folder in the
hand-off (below).

Figures in these notes that rest on the SRAM macros are estimates. The kit's SRAM models carry a
typical corner only, which the block's sign-off derates by 10% at SS and FF, and the SRAM power
is the plan's 1.5 mW for each 1R1W macro and 1.0 mW for each single-port macro, not a
characterised figure. This holds for the supply current and drop above (the macros draw 62 mW of
the block's 96.5 mW at TT in sram-power-1) and for the macro arcs inside the Liberty views.
Release 1.1's figures (315 mW, about 450 mA per rail) counted each macro a second time with the
kit model's own power.

The fade-to-zero revision changes only the inside of the tile. Its tile is the routed base tile
with the ECO, its searcher is the base searcher, and its top is the base top's database streamed
again with the revision's tile layout and timed with the revision's tile Liberty. The tile keeps
its ports, pin shapes and outline, so both revisions place and route the same way at the chip.

- ``make views-eco`` writes the revision's views under ``build/eco/LEVEL/views`` with the same
  names as the base's. ``build/eco/searcher`` is a link to the base searcher.
- ``make handoff`` gathers both revisions into one folder:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - path under ``build/handoff``
     - contents
   * - ``base/LEVEL/``
     - the base revision's views of tile, searcher and top
   * - ``fade_to_zero/LEVEL/``
     - the fade-to-zero revision's views of the same levels
   * - ``loop_slack.csv``
     - the loop slack of every placement and ECO attempt
   * - ``SHA256SUMS``
     - a checksum of every file above

Each ``LEVEL`` folder holds ``obw_LEVEL.gds``, ``obw_LEVEL.lef``, ``obw_LEVEL_SS.lib``,
``obw_LEVEL_TT.lib``, ``obw_LEVEL_FF.lib``, ``obw_LEVEL.v``, ``obw_LEVEL.spef``,
``obw_LEVEL_func.sdc`` and ``obw_LEVEL_shift.sdc``.
