clean-8: make signoff from a clean checkout at the requirements' SRAM power
============================================================================

``make -j2 signoff THREADS=4`` ran from 18:25 on a fresh clone of commit 892bc53 under
/var/cache, with an empty build folder. Against clean-7 (8c2ed89) the commit times the memory
macros with a copy of the kit's Liberty without its power (``make macro-libs``), holds the
blocks' new power figures in runs/signoff.csv, drops the top's pending IR rows, and adds the
revision's gate-level runs (``make bench-fade-gates``) to the target. Nothing was run outside
make. A link beside the clone gave the command the locked limits to compare. The trials of the
compact outline (outline-1, outline-2) and the release runs of release-3 ran on the same machine
during the run, so the times are not those of an idle machine.

.. list-table::
   :header-rows: 1

   * - part
     - ended
   * - both revisions' flows and views
     - 20:03 (1 h 39 min)
   * - tile, searcher and tile-eco sign-off runs, side by side
     - 20:11
   * - top and top-eco sign-off runs, side by side
     - 20:43
   * - the project's own scripts, base and then revision
     - 21:10 (28 min)
   * - the revision's gate-level runs
     - 21:13 (3 min)

The target ended ``MAKE SIGNOFF PASS`` at 21:13, 2 h 48 min after the clone.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - figures
   * - tile
     - SIGNOFF PASS (29 checks)
     - setup +144.3 ps, hold +10.6 ps, power 18.63 mW (13.52 mW in macros), IR 0.37%
   * - searcher
     - SIGNOFF PASS (29 checks)
     - setup +43.5 ps, hold +9.8 ps, power 13.35 mW (8.00 mW in macros), IR 0.35%
   * - tile-eco
     - SIGNOFF PASS (30 checks)
     - frozen and goals pass, power 18.67 mW
   * - top
     - SIGNOFF OPEN: mutants, record (28 pass)
     - setup +37.1 ps (SS), hold +4.9 ps (FF), DRC and LVS pass, power 96.53 mW, IR 0.7457%
       and 0.7131%; 12 of 20 control mutants
   * - top-eco
     - SIGNOFF OPEN: mutants, record (29 pass)
     - frozen, levels and goals pass, power 96.68 mW, IR 0.7471% and 0.7146%

The lines of the sign-off part::

  tile: SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  tile-eco: SIGNOFF PASS tile-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  searcher: SIGNOFF PASS searcher: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  top: SIGNOFF OPEN top (not signed off): 28 passed; open: mutants, record; not applicable: frozen, antenna, rebuilt, faults
  top-eco: SIGNOFF OPEN top-eco (not signed off): 29 passed; open: mutants, record; not applicable: antenna, rebuilt, faults
  SIGNOFF LEVELS PASS

The top's IR check now passes, as in sram-power-1; the control-mutant check draws and catches
the same mutants as clean-7::

  pass drop/VDD: 0.74571 % (at most 2), 5.22 mV at u_tile3 (402.057, 52.737)
  pass drop/VSS: 0.71314 % (at most 2), 4.99 mV at u_tile0 (72.009, 52.353)
  fail control: 60 % (at least 70), 12 of 20 caught (2 others proved equivalent)

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - script
     - base
     - fade-to-zero
   * - scan shift, four-state simulation
     - pass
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
     - 0.36% and 0.44% (137.9 mA)
     - 0.36% and 0.44% (138.1 mA)

Every figure equals clean-7's except the top's IR drop, which now takes each block's corrected
power (0.97% and 0.89% in clean-7), as in sram-power-1.

``make bench-fade-gates`` then ran the revision's gate-level runs on this build. With every tile
as the ECO netlist, ``decay``, ``decay_zero`` and ``fade_out`` passed from seeds 1, 2 and 3 and
from all ones (12 runs). With every tile as the base's routed netlist, ``decay`` and
``fade_out`` failed on ``rdo_tdata`` from every start, as they must::

  decay from seed 1: fails on rdo_tdata as it must, first MISMATCH cycle 63006 port rdo_tdata expected 00000000000000000201028001000000 got 00000000000000000201028001010100
  fade_out from seed 1: fails on rdo_tdata as it must, first MISMATCH cycle 21156 port rdo_tdata expected 00000000000000008080808080808080 got 00000000000000008181818181818181

Layouts
-------

The final DEF and GDS of all five databases have the SHA-256 sums that clean-7 recorded, so
release 1.2's layouts are release 1.1's byte for byte::

  0fd9dc05d10b63dae9ec9a47736061eada11a4312ce4a07f3b5f9e9fb6e0e768  build/tile/final.def
  cae8b3e6ce4764b08089fb7fb78cac563ce87569410802295611985828e59c5a  build/searcher/final.def
  b8b179a63138df3f2425151c248af577052bf802bdbdd74bfcce67b95617516c  build/top/final.def
  f4884989a9a59ca68aeca43b2552b8bee4353f7d7dd465dd46ecc19dedf63345  build/eco/tile/final.def
  b8b179a63138df3f2425151c248af577052bf802bdbdd74bfcce67b95617516c  build/eco/top/final.def
  e428e103f61e88c135c630500cae27ebf3f16f01ba825b74982bbe8e32acf98b  build/tile/final.gds
  fe9f669ff214c595ecde06c88f6d59e70fda858c603e7a07b7a7d1498c674c5f  build/searcher/final.gds
  63b2da897a24d6e37a9d13bf7650b14fd87aa79b7ee5d1e3aa90f6da743513bd  build/top/final.gds
  ddef2b524f3dd9e2f14ac97c0fe657423e268ffe6d63434515eab3a7d2fcaa7e  build/eco/tile/final.gds
  8f2df981743feb718188bb7f0d0f7944d37a6e0b6e62cd35743c80a4324f870c  build/eco/top/final.gds

``make handoff`` then gathered 54 views, the loop slack record and a SHA256SUMS file into
build/handoff in 5 s. runs/clean-8-handoff.sha256 is that file with one comment line added.
Against clean-7's sums, 50 of the 55 files are identical. The five SPEF views differ only in
their ``*DATE`` line, which the extraction writes at each run.
