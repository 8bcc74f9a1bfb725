signoff-4: the top rebuilt with its supply vias, test mode tree and root-only routed balance
===========================================================================================

The top was rebuilt from its power grid with the flow at 576503f (supply vias to the blocks'
pins, fan-out tree of ``test_mode``, pads split ahead of spread pins, routed balance at group
roots only), 6 threads. Its first ECO round ran as of 6779734 (buffer removal on), its second and
third as of e535c9e, after the second round had stopped twice (RSZ-0074, then signal 11 in
makeBufferedNetGroute) on the removal of a buffer of a 12-pin net whose pins lie within a few
microns. runs/signoff-4-top.txt holds the verdict and the failing items.

Flow stages (ps; setup at SS, hold the worse corner):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
   * - clock tree (estimate)
     - +19.3
     - +10.1
   * - detailed route (extracted)
     - -11.7
     - -28.9
   * - ECO round 1: 32 root pads, 196 hold buffers
     - -27.7
     - -15.7
   * - ECO round 2
     - -1.6
     - -13.6
   * - ECO round 3
     - +4.8
     - -13.1

The routed balance now moved the groups from 498 to 581 ps at SS with 32 pads, against 305 pads
in signoff-3.

Sign-off
--------

``SIGNOFF FAIL``; every failing check but those below failed only on pending rows written before
the top had a layout. DRC (198 of 987 windows), LVS, structure, levels and the constraint checks
pass. Clock slew at the top's registers fell from 112.7 to 23.1 ps and the skew among its own
registers from 118 to 82 ps. The misses:

- slack: hold -13.1 ps at SS, -8.5 ps at TT and -5.3 ps at FF on one scan path,
  ``u_strip.sample_q[0][32]_reg/QN`` to ``u_framer.input_data[92]_reg/SI``, whose capture clock
  arrives 110 ps after its launch clock at SS. Each round's hold repair reported the endpoint
  fixed, and the next extraction showed it again with no buffer on the path. Setup is +4.8 ps.
- electrical: 22 pins over the 320 ps slew limit at SS, worst ``_20072_/A`` at 445 ps: a BUFx2
  at y = 92.5 um in the channel above the tiles drives a NOR2 at y = 13.4 um in the strip, 80 um
  away across tile 2 on the upper layers. No ECO round ran repair_design.
- clocks: port skew 55.7 ps against 50 ps at SS (``u_framer.input_last_reg/CLK`` at 642.9 ps,
  mean 587.2 ps).
- ir: 19.2% (VDD) and 19.4% (VSS) at u_tile0, the same as without the supply vias. The command's
  ir/VDD.voltage.csv puts the whole power of each block on one M1 node at the block's centre
  (u_tile0 at 72.009, 52.737 um), while the blocks' supply pins are M6 straps, so the current
  enters the top's rails at a point. This is listed as a fault of the command (``tool:``).
- mutants: 12 of 20 control mutants caught (bar 14), as before.

Own scripts on these databases
------------------------------

- scan shift: all 30 chains of the top and the blocks' chains shift clean.
- four-state simulation: pass.
- flat timing: func SS setup +4.8 ps, hold -13.1 ps; func FF hold -5.3 ps (fail); shift passes
  (hold +21.5 ps at SS, +5.3 ps at FF).
- clock skew: 93.2 ps at SS and 70.1 ps at FF (limit 100 ps), pass; top ungated registers 566.3
  to 648.7 ps at SS; partitions' insertion 148.2 ps (tiles) and 197.2 ps (searcher).
- SLVT share 9.7%, idle standard-cell power 7.5% of full load at TT (clock network cells 13.1%),
  channels 11.61 um, 93,508 placed cells and 44 macros: all pass.

What followed
-------------

A trial that ran repair_design in each ECO round, and repaired whenever pins were over their
slew limit, was stopped after two rounds and not kept: its first round ended at -67.0 ps of setup
(against -27.7 ps without it) with 19 of the 22 pins still over the limit, since the buffers it
could add stand beside the tiles, not over them. The long nets across the tile row need a route
or a buffer of their own in the channels between the tiles, which remains open.
