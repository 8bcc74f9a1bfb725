outline-5: the compact outline with a planned ctrl_clk chain
============================================================

outline-4 showed that the ``ctrl_clk`` region in the trace channel set the routed pad target:
its chain from the pin had one trunk buffer, which legalisation moved to the searcher's
north-east corner, and its route went round the searcher on M4 to M6, 80 ps later than the
estimate. From 49f3856 a chain to a region beyond a partition runs east of the partition,
along the north band, down the logic column and west along the trace channel, with a repeater
every trunk step on the way (flow/top_clock.tcl). The stages ran by hand in the trial clone from
outline-3's placement, with eight threads, through the routed balance of the first ECO round.
The ECO rounds, the final stage and sign-off have not run on it.

.. list-table::
   :header-rows: 1

   * - figure
     - outline-4
     - outline-5
   * - ``ctrl_clk`` regions before pads, SS
     - 131.6, 132.4 and 209.0 ps
     - 148.8, 150.3 and 290.2 ps (the chain 261 um long)
   * - pads after the tree
     - 496
     - 454
   * - groups after the tree, SS and FF
     - 396.4 to 428.5 ps, 241.6 to 270.6 ps
     - 396.4 to 429.1 ps, 237.8 to 270.6 ps
   * - setup at SS and hold at FF after the tree
     - +10.3 and +10.0 ps
     - +20.9 and +10.0 ps
   * - global route: overflow, setup at SS, hold at FF
     - 0, -57.9 ps, +9.3 ps
     - 0, -34.3 ps (a scan input's func-mode path to the results FIFO), +10.1 ps
   * - detailed route: violations, setup at SS, hold at FF, clock latency at SS
     - 0, +7.3 ps, -35.2 ps, 391.1 ps
     - 0, -9.3 ps, -17.1 ps, 397.1 ps
   * - routed groups at SS before the routed balance
     - 360.8 to 522.3 ps, the trace channel's ``ctrl_clk`` region at 522.3 ps
     - 360.8 to 434.8 ps, that region at 400.6 ps
   * - pads of the routed balance
     - 264
     - 128
   * - groups after the routed balance, SS and FF
     - 496.8 to 533.5 ps, 302.2 to 342.8 ps
     - 421.4 to 472.2 ps, 263.3 to 297.5 ps

The trace channel's ``ctrl_clk`` region now routes within the other groups, and the routed
balance lifts the tree about 40 ps less than in outline-4. It still spreads the groups over 51
ps at SS after its pads (the ``ctrl_clk`` bus regions to 472.2 ps), against 12 ps of tolerance
in its target; that and the setup path from the framer to the strip are what the next trial has
to settle.
