clean-6: make signoff from a clean checkout, both revisions
============================================================

``make -j2 signoff THREADS=4`` ran from 07:26 on a fresh clone of commit 0a9e8af, with an empty
build folder and an empty HOME, and nothing was run outside make. This is the first whole run of
the target since its sign-off part runs the three partitions side by side and then the two tops
side by side (scripts/signoff_levels.sh). A link beside the clone gave the command the locked
limits to compare, so the lock check passes here instead of reading N/A.

.. list-table::
   :header-rows: 1

   * - part
     - ended
   * - both revisions' flows and views
     - 09:05 (1 h 38 min)
   * - tile, searcher and tile-eco sign-off runs, side by side
     - 09:18
   * - top and top-eco sign-off runs, side by side
     - 09:47
   * - the project's own scripts, base and then revision
     - 10:13 (26 min)

The machine also ran the formal search of mutants-2 and the release runs of release-2 during this
run, so the times are longer than on an idle machine. Every final DEF (tile, searcher, top and the
fade-to-zero tile) is byte for byte the one of clean-5, and the top's that of closure-5.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - figures
   * - tile
     - SIGNOFF PASS (29 checks)
     - setup +144.3 ps, hold +10.6 ps, IR 0.37%, as signoff-2
   * - searcher
     - SIGNOFF PASS (29 checks)
     - setup +43.5 ps, hold +9.8 ps, IR 0.35%, as signoff-2
   * - tile-eco
     - SIGNOFF PASS (30 checks)
     - 144 cells added, 0 moved, loop slack +97.4 ps, frozen and goals pass, as eco-1
   * - top
     - SIGNOFF OPEN: mutants, ir, record (27 pass)
     - setup +37.1 ps (SS), hold +4.9 ps (FF), DRC and LVS pass; 12 of 20 control mutants; IR
       2.71% and 2.59% by the command (``tool:``)
   * - top-eco
     - SIGNOFF OPEN: mutants, ir, record (28 pass)
     - frozen, levels and goals pass; the rest as the top

The lines of the two tops::

  top: SIGNOFF OPEN top (not signed off): 27 passed; open: mutants, ir, record; not applicable: frozen, antenna, rebuilt, faults
  top-eco: SIGNOFF OPEN top-eco (not signed off): 28 passed; open: mutants, ir, record; not applicable: antenna, rebuilt, faults
  SIGNOFF LEVELS PASS

Every check that fails at the two tops stands on a pending row. The command's IR check, tried
again here, gave 2.7061% (VDD, at tile 3) and 2.588% (VSS, at tile 0), the figures of closure-5.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - script
     - base
     - fade-to-zero
   * - scan shift, four-state simulation
     - pass (30 top chains, 4 a tile, 4 in the searcher)
     - pass (the patched RTL)
   * - flat timing, both modes
     - setup +37.1 ps (SS), hold +28.7 ps (SS) and +4.9 ps (FF)
     - the same
   * - clock skew, top against partitions
     - 49.7 ps at SS, 36.3 ps at FF
     - 49.9 ps at SS, 36.3 ps at FF
   * - idle standard-cell power at TT
     - 7.5% of full load
     - 7.5%
   * - SLVT share
     - 10.0%
     - 10.4%
   * - widest channel
     - 11.61 um
     - 11.61 um
   * - placed cells and macros
     - 91,446 and 44
     - 91,986 and 44
   * - top IR drop, VDD and VSS
     - 0.97% and 0.89%
     - 0.97% and 0.89%

The target ended ``MAKE SIGNOFF PASS`` at 10:13, 2 h 47 min after the clone, which means that
every step ran and every failing check stands on a pending row; it does not mean that the tops are
signed off. ``make handoff`` then gathered 54 views, the loop slack record and a SHA256SUMS file
into build/handoff in 4 s, as in clean-5.
