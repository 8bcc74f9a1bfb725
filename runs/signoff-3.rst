signoff-3: first routed top and its first whole sign-off run
============================================================

The top was taken from its placement through its own clock tree script, routing, the timing ECO,
fill and GDS with the blocks of signoff-2 as views (flow at 64a570e, ECO rounds at 6779734,
8 threads), and then through every check of the sign-off command. runs/signoff-3-top.txt holds
the verdict and the failing items.

Flow stages
-----------

Figures from the flow's stage reports (setup at SS, hold the worse of SS and FF, in ps):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - clock latency at SS
   * - placement (estimate, ideal clocks)
     - +1.3
     - not timed
     - ideal
   * - clock tree (estimate)
     - +5.7
     - +10.0
     - 590.9
   * - global route (estimate)
     - +0.2
     - +10.0
     - 607.7
   * - detailed route (extracted)
     - +32.3
     - -50.6
     - 506.9
   * - ECO round 1 (extracted after fill, final stage)
     - +40.4
     - -36.5 (FF)
     - 604.5
   * - ECO round 2 (extracted)
     - +40.5
     - +0.4 (FF)
     - 604.5

The clock groups are balanced on the placement's estimate, which put the long trunks about 80 ps
slower than the extraction did while the local ``ctrl_clk`` tree came out as estimated: after
detailed routing the ``ctrl_clk`` registers sat at 594 ps and the ungated ``clk`` registers at
501 ps (SS). The first ECO round padded the groups and leaves on the extracted parasitics
(305 pads, 103 hold buffers), but the pads' own wires had no parasitics until the next
extraction, and the final stage showed -36.5 ps of hold at FF on scan paths. The ECO stage now
runs up to three rounds, each a session that times the wires that the previous one routed;
round 2 added 9 hold buffer chains (113 cells) and reached +0.4 ps.

Sign-off
--------

``SIGNOFF FAIL``. DRC (198 of 987 windows, 0 violations beyond the 16 rules that stock blocks
break), LVS, the levels check, slack (setup +27.6 ps at SS, hold +0.4 ps at FF) and the
constraint checks passed; most of the failing checks failed only because their pending rows,
written before the top had a layout, no longer matched a miss. The misses:

- ir: 19.3% (VDD) and 19.5% (VSS) of static drop against 2%, at u_tile0. pdngen's macro grid had
  put no M6 to M7 via on the tiles' supply pins; only partial vias at some block edges joined
  them.
- electrical: 2.5 ns of slew on the ``test_mode`` net, which case analysis had kept from repair.
- clocks: one port register (``tile_reset_n[3]_reg``) 87.5 ps after the mean of the others (limit
  50 ps), and 112.7 ps of slew at ``u_gates.tile_enable[0]_reg/CLK`` at TT (limit 60 ps). Both sat
  behind leaf pads that the routed balance had put at the far end of long leaf wires; the clock
  skew among the top's own registers was 118 ps.
- structure: the control port's constant responses and its unused write data bits were not
  listed.
- mutants: 12 of 20 control mutants caught (bar 14), as before.

The project's own scripts on these final databases (make signoff-scripts): the scan shift passed
at all three levels once the simulated flops had an output delay (802 of 17,472 bits were wrong
without it), the four-state simulation passed, flat timing passed in both modes at SS and FF
(setup +27.0 ps, hold +0.4 ps at FF), and the skew script failed: 125.9 ps at SS and 106.9 ps at
FF between a partition's registers and the top's ungated registers, whose own spread was
607.6 to 702.8 ps at SS. Flat timing reported 239 of 97,783 net drivers without parasitics.

Fixes that followed (576503f)
-----------------------------

- A script puts the core grid's M6 to M7 via at every crossing of a top M7 strap with a block's
  supply pin of the same net: 117 vias a net on most tiles, 160 and 170 on the searcher.
- The clock tree stage builds the fan-out tree of ``test_mode`` as of ``scan_en``.
- The routed balance pads only the group roots, and a pad ahead of pins spread wider than a
  leaf cluster is split into one chain a pin.
- The control port's constant and unread bits are listed under ``[[allow]]`` with their reason.
