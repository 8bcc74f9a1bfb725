outline-4: the compact outline signed off as a trial, and the three faults it showed
====================================================================================

outline-3 ended with the compact top routed and through the ECO rounds, with no sign-off run.
Its final database was then judged by the sign-off command with a copy of signoff/top.toml
whose files named outline-3's database and GDS and whose feed points were written by
flow/power_sources.py from the compact top's own M7 straps (``--pitch 10.8``). The copy, the
streamed GDS and the run stayed in the trial clone (/var/cache, not committed); the partitions
of that clone had no sign-off runs of their own, so its ``levels`` check failed by
construction.

Sign-off of outline-3's database
--------------------------------

``signoff run`` on the copy (four cores, 1,467 s) ended SIGNOFF FAIL with 25 checks passed and
these failures:

- ``mutants``: 12 of 20 control mutants, the pending row of the released top, with the same
  draw.
- ``levels`` and ``record``: no run of the partitions' own in the clone, and no record row.
- ``clocks``: clock slew at TT 81.9 ps against 60 at ``u_strip.decay[2][7]_reg/CLK``, 35 of
  3,033 clock pins over (35 strip registers of tiles 1 and 2, and bus registers of the control
  port at up to 65.7 ps). Release 1.2's top reads 28.0 ps at most.
- ``electrical``: slew at SS 347.4 ps against 320 at ``hold6194/A``, in both modes.

Everything else passed, DRC (0 violations) and LVS on the compact outline included. Setup read
+21.6 ps at SS and hold +5.8 ps at FF (the flow's own final stage had read -6.9 ps), the IR
drop 0.978% by the command, the port skew 48.2 ps against 50, and the clock latency 520.7 ps at
SS. The worst trace lane, tile 0 to the searcher, had 269.5 ps of setup slack at SS; release 1.2's
worst lane has 429.6 ps (clean-8).

Causes
------

- Clock slew of the strip: the clock regions bin registers into 60 um squares. Placement had
  drawn sample registers of the strip up the channel between tiles 0 and 1, and the square that
  held them with the strip's registers under tile 1 had its centre over the tile. The tree
  builder could not stand its buffers there and stood them in the channel, so a leaf buffer at
  (128.4, 49.7) um drove eight strip registers at x 163 to 178 um, y 14 um, 50 um away.
- Clock slew of the control port and the raised latency: the ``ctrl_clk`` registers lie in two
  bands, the bus registers under the north pins (y 180 to 205 um) and the settings registers in
  the trace channel (y 73 to 98 um), with the searcher between them. Given the pin's whole net,
  the tree builder moved the pin's buffer from the pin to the middle of its registers (a trial
  of the tree builder alone on outline-3's placement moved it from (376.8, 204.3) to (368.6,
  139.1) um) and its obstruction-aware buffers to the trace channel, so the bus registers' clock
  ran 100 um south and back up. Routed, that group read 523 ps at SS against 380 to 460 ps for
  the others, and the routed balance padded every group up to it (186 pads).
- Slew of the net at ``hold6194``: the net runs from a repair buffer in the trace channel at
  (358.6, 98.8) um to the control logic at (359.0, 195.2) um. Routed up the 4.2 um between the
  notch's edge and the searcher's west edge, where no cell can stand, it read 269.9 ps on the
  flow's extraction after its driver was sized and 347.4 ps at sign-off, 1.29 times more. The
  flow extracts the searcher as its abstract, without the wires inside it beside such a route.

Fixes (ba9e0b2, f53ea93)
------------------------

- The registers under the tile row keep clock regions of their own (``region_row_split``).
- The ``ctrl_clk`` registers get regions as the core's do; the pin's buffer stays at the pin,
  and a region root more than half a trunk step from it gets a chain (``ctrl_clk_regions``).
- In the ECO rounds a net whose pins lie on both sides of a partition is held to 320 / 1.35 =
  237 ps on the flow's extraction (``eco_partition_slew_ratio``).
- The global router keeps M2 to M6 out of the strip between the notch's edge and the searcher
  (``routing_keepouts``, flow/routing_keepouts.tcl), so that such nets take M7.

All four apply to the compact outline only; the released outline's settings are unchanged.

Trial of the fixes
------------------

The stages ran by hand in the same clone with four threads, from outline-3's placement, up to
the first ECO round.

.. list-table::
   :header-rows: 1

   * - figure
     - outline-3
     - outline-4
   * - ``ctrl_clk`` groups before pads, SS
     - 275.5 ps, one group
     - 131.6, 132.4 and 209.0 ps, three regions
   * - latest group before pads, SS
     - 427.5 ps (a strip region)
     - 412.4 ps (a strip region)
   * - pads on the leaves and in all after the tree
     - 308 and 580
     - 187 and 496
   * - groups after the tree, SS and FF
     - 417.3 to 451.8 ps, 257.0 to 282.0 ps
     - 396.4 to 428.5 ps, 241.6 to 270.6 ps
   * - setup at SS and hold at FF after the tree
     - +7.2 and +10.0 ps
     - +10.3 and +10.0 ps
   * - global route: overflow, setup at SS, hold at FF
     - 0, -0.4 ps, -19.0 ps (outline-2)
     - 0, -22.7 ps, +9.6 ps with the keep-out at the searcher's edge; 0, -57.9 ps (a scan
       input's func-mode path to the results FIFO), +9.3 ps with it extended

The first routes with the keep-out at the searcher's edge still ran such nets up the searcher's
own 2.16 um margin, which its abstract leaves free of obstructions (net2942: 104 um of M3 at x
323 um, 305.7 ps with a BUFx24 driver in round 1); the keep-out was extended to the abstract's
first obstruction (6082808), after which the same net took 92 um of M7 and read 233.1 ps with a
BUFx10.

The second ECO round then stopped with RSZ-0074 (the resizer could not build the tree of net
``_00425_`` from the global routes read back from round 1; 139 RSZ-0075 warnings in round 1,
against none in clean-8's rounds). The setup repair now runs again without buffering when that
happens (4867a20), and rounds 2 and 3 and the final stage ran with eight threads from there.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - detailed route
     - 2,069 s
     - 0 violations; setup +7.3 ps (SS), hold -35.2 ps (FF), 20 pins over the slew limit
   * - ECO round 1 (routed balance)
     - 1,800 s
     - the ``ctrl_clk`` region in the trace channel routed at 522.3 ps at SS (the others 360.8
       to 460 ps) and every group was padded towards it (264 pads, groups at 496.8 to 533.5
       ps); ends at -39.1 ps setup
   * - ECO round 2
     - 950 s
     - RSZ-0074, setup repair again without buffering; ends at -51.5 ps
   * - ECO round 3
     - 852 s
     - ends at -37.8 ps after its repair
   * - final
     - 121 s
     - setup -60.7 ps (SS), hold +5.0 ps (FF), clock latency 513.1 ps (SS); clock pin slew at
       most 22.2 ps

Sign-off of outline-4's database (the same copy of the configuration, with these feed points,
``-j 12``):
SIGNOFF FAIL with 26 checks passed, failing ``mutants`` (12 of 20, as released), ``levels`` and
``record`` (as for outline-3, by construction of the clone) and ``slack``:

- setup at SS -60.7 ps, from ``u_framer.state[0]_reg`` (x 347.4, y 41.6 um, in the channel
  between tiles 2 and 3) to ``u_strip.sample_q[0][28]_reg`` (x 124.1, y 38.9 um), 61 of 6,609
  endpoints missing, 0.966 ns in all. The launching register's clock arrives at 566.4 ps
  through 22 pads, the capturing one at 480.7 ps: the routed balance padded the groups towards
  the late ``ctrl_clk`` region, and the later rounds moved them apart again, so 86 ps of skew
  fall on a 883 ps path with four 110 um wire stages of 138 to 167 ps.

It passed what outline-3 failed: clock slew at most 18.9 ps at TT (against 60; 81.9 ps in
outline-3) and slew at every pin (``electrical``, 13 of 13). DRC (0 violations), LVS, the grid
and the IR drop (0.697% by the command) passed, with hold +1.1 ps at FF, port skew 26.4 ps, the
command's clock skew 45.9 ps and the clock latency 521.8 ps at SS. ``make signoff-outline``
reads 62,806.4 um2 (OUTLINE PASS against 65,700 um2), with 2,492.2 um2 of the top's own cells in
20,920.1 um2 of its own core (11.9%).

Two clean runs of ``make -j2 signoff THREADS=4`` with the compact outline as the default
(2c0c0d9 and f53ea93) were stopped by hand, each when this trial showed a fault that the run
would meet. The default went back to the released outline (61f28c5).

What is left
------------

- The ``ctrl_clk`` region in the trace channel: its chain from the pin (one trunk buffer, which
  legalisation moved to the searcher's north-east corner) routed 210 um round the searcher on M4
  to M6 and came out 80 ps later than its estimate, which set every routed pad target. A chain
  planned along the north band, the logic column and the trace channel, with its repeaters
  there, would route as estimated.
- The ECO's setup repair loses its buffering where the resizer cannot read a net's global
  route back (RSZ-0074, RSZ-0075).
- No sign-off configuration of the compact outline is committed: its feed points come from
  flow/power_sources.py on its own ``3_pdn.odb``.

doc/images/top_compact_routed.png is outline-4's final GDS drawn by flow/layout_image.py.
