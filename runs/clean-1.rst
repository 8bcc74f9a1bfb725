clean-1: make signoff from a clean checkout
============================================

``make -j2 signoff THREADS=4`` on a fresh clone of commit 64a570e, with an empty build folder,
from 14:30 to 16:59: 8,998 s in all. It synthesized, placed, routed and finished all three
levels, wrote the blocks' views, ran the sign-off command on each level and then the project's
own scripts. Its last line is ``MAKE SIGNOFF FAIL: top scripts``. runs/clean-1.txt holds the
verdicts, the failing items and the scripts' result lines.

Time by level, summed over the flow's stages (4 threads, tile and searcher side by side): tile
908 s (routing 697 s), searcher 1,313 s (routing 1,020 s), top 4,316 s (routing 1,899 s, one
ECO round 1,802 s). The sign-off runs took about 10 minutes for each block and 35 minutes for
the top.

Verdicts
--------

- tile: ``SIGNOFF PASS``, 27 checks passed (setup +144.3 ps, hold +10.6 ps).
- searcher: ``SIGNOFF PASS``, 27 checks passed (setup +43.5 ps, hold +9.8 ps).
- top: ``SIGNOFF FAIL``. Its real misses were those of signoff-3 plus hold: -36.5 ps at FF, since
  64a570e ran one ECO round only; the other failing checks failed only on pending rows that no
  longer matched a miss.

The blocks' figures equal those of signoff-2 and of the session builds to the tenth of a
picosecond, and the top's equal those of the first routed top (route-2) at 8 threads, so these
stages repeat exactly from a clean checkout.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - scan shift
     - tile and searcher pass; the top failed to compile, because the three final netlists share
       a file name and overwrote each other's copies (fixed in 576503f)
   * - four-state simulation
     - pass
   * - flat timing
     - func SS: setup +27.2 ps, hold -0.0 ps; func FF: hold -36.5 ps (fail); shift passes
   * - clock skew (limit 100 ps)
     - 127.2 ps at SS and 106.9 ps at FF (fail)
   * - utilization at placement
     - tile 53.5%, searcher 51.2% (pass)
   * - SLVT share (limit 28%)
     - 9.8% (pass)
   * - idle standard-cell power (limit 15%)
     - 8.1% of full load at TT (pass)
   * - channels (limit 12 um)
     - 11.61 um (pass)
   * - cells and macros
     - 93,488 placed cells and 44 macros (pass)

What followed
-------------

The top's misses led to the fixes listed in signoff-3, to ECO rounds on extracted wires
(6779734) and to buffer removal being kept out of the routed repair (e535c9e).
