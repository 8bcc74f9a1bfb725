sram-power-1: sign-off at the requirements' SRAM power, on release 1.1's databases
==================================================================================

The requirements take 1.5 mW for each 1R1W register file and 1.0 mW for each single-port SRAM.
The sign-off configurations added these figures to each instance (``[power] macro_mw``), but the
kit's Liberty of both macros carries internal and leakage power of its own, so every macro was
counted twice: a register file at 6.94 mW (5.44 mW from the kit's model and the 1.5 mW added) and
an SRAM at 3.79 mW. The blocks' power, the command's top IR figure, the own top IR check and the
integration notes all rested on that.

The macros are now timed with a copy of the kit's Liberty without its power groups and leakage
(``make macro-libs``, scripts/macro_liberty.py), written into the build folder at run time and
named under ``[[macro]] lib`` at every level, so that ``macro_mw`` alone gives a macro's power.
The copy keeps every arc, pin and limit. The script stops on unbalanced braces, on a file with no
power to drop, on a second cell and on a missing file (tests/macro_liberty_fails.sh, in
``make check``).

The sign-off command ran on all five configurations with the configurations of 072864c, on a
copy of clean-7's build (commit 8c2ed89, release 1.1's databases), with nothing rebuilt. The
first runs of the partitions failed only ``record``, since runs/signoff.csv held the old power::

  fail power_mw: 18.63, recorded as 67.611 (within 1.35)

``signoff run CONFIG --only power --record`` then renewed that figure for tile, searcher and
tile-eco, and scripts/signoff_levels.sh ran all five again.

Verdicts
--------

::

  tile: SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  tile-eco: SIGNOFF PASS tile-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  searcher: SIGNOFF PASS searcher: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  top: SIGNOFF OPEN top (not signed off): 28 passed; open: mutants, record; not applicable: frozen, antenna, rebuilt, faults
  top-eco: SIGNOFF OPEN top-eco (not signed off): 29 passed; open: mutants, record; not applicable: antenna, rebuilt, faults

The command's IR check at the top now passes at both tops, and its pending rows were removed
(892bc53)::

  pass drop/VDD: 0.74571 % (at most 2), 5.22 mV at u_tile3 (402.057, 52.737)
  pass drop/VSS: 0.71314 % (at most 2), 4.99 mV at u_tile0 (72.009, 52.353)

It still places each hardened block's power at one M1 node at the block's centre, as in clean-7.
At the corrected power that node no longer reaches the 2.0% share, so the check no longer needs
the own check to stand in, which still runs in ``make signoff``.

Figures
-------

Every figure of the five reports that is not a power figure equals clean-7's (setup, hold, slew,
wire length, DRC and the rest), apart from the time of the RTL simulation.

.. list-table::
   :header-rows: 1

   * - figure at TT
     - clean-7
     - sram-power-1
   * - tile, power
     - 67.61 mW
     - 18.63 mW
   * - tile, macro power (9 register files)
     - 62.50 mW
     - 13.52 mW
   * - tile, leakage
     - 1.192 mW
     - 0.032 mW
   * - searcher, power
     - 35.70 mW
     - 13.35 mW
   * - searcher, macro power (8 SRAMs)
     - 30.35 mW
     - 8.00 mW
   * - tile-eco, power
     - 67.65 mW
     - 18.67 mW
   * - top, power
     - 314.80 mW
     - 96.53 mW
   * - top-eco, power
     - 314.95 mW
     - 96.68 mW
   * - top, the command's IR drop, VDD and VSS
     - 2.7061% and 2.588%
     - 0.7457% and 0.7131%
   * - top-eco, the command's IR drop, VDD and VSS
     - 2.7076% and 2.5894%
     - 0.7471% and 0.7146%
   * - top, the own IR check, VDD and VSS
     - 0.97% and 0.89%
     - 0.36% and 0.44%
   * - top-eco, the own IR check, VDD and VSS
     - 0.97% and 0.89%
     - 0.36% and 0.44%
   * - tile and searcher, the command's IR drop
     - 0.3711% and 0.3470%
     - the same

The macro power of a tile reads 13.52 mW rather than 13.50 mW, and the searcher's 8.001 mW,
because the switching power of the nets that a macro drives is charged to the macro. The blocks'
own drop did not move: its worst node lies among the standard cells (``place1538`` of the tile,
0.697566 V in both runs), which the partitions' M6 pins feed apart from the banks.

The top's standard cells draw 8.65 mW in both runs. The top at TT is therefore 4 x 18.63 mW of
tiles, 13.35 mW of searcher and 8.65 mW of its own, 96.53 mW or 137.9 mA a rail at 0.7 V. The
macros' 62 mW of it rest on the requirements' figures, not on characterised models, so the
power and drop figures are estimates.

Own scripts
-----------

``make signoff-scripts`` then ran on the same build for both revisions (27 min) and passed. Only
the top's IR check moved: each block now draws its corrected power through its pins, so the
check reads 137.9 mA a rail (138.1 mA on the revision) against about 450 mA before::

  VDD: pass 0.36% (2.5 mV) at top M1 (343.926, 90.450); 137.9 mA from 1327 feed points
  VSS: pass 0.44% (3.1 mV) at top M1 (350.028, 16.740); 137.9 mA from 1285 feed points
  TOP IR PASS

The worst node is now on the top's own M1 rails in the strip, not at a partition's pins. Every
other script gave clean-7's figures: flat timing +37.1 ps (SS) and +4.9 ps (FF), clock skew
49.7 ps and 36.3 ps (49.9 ps and 36.3 ps on the revision), idle power 7.5% of full load, SLVT
10.0% and 10.4%, widest channel 11.61 um, 91,446 and 91,986 cells with 44 macros, scan shift and
the four-state simulation.

The same check ran twice more on the base top with the feed points of a sparser chip mesh,
written by flow/power_sources.py into a copy of signoff/top.toml (``--pitch 21.6`` and
``--pitch 43.2``). These runs are outside make and decide nothing in the sign-off; they give the
grid's margin for the integration notes::

  pitch 21.6 um  VDD: pass 0.37% (2.6 mV), VSS: pass 0.45% (3.1 mV), 689 and 633 feed points
  pitch 43.2 um  VDD: pass 0.86% (6.0 mV), VSS: pass 0.84% (5.9 mV), 361 and 326 feed points

Not run here: the release runs (``--release``), and a rebuild of the layouts; the databases are
release 1.1's. Those follow in the clean run of release 1.2.
