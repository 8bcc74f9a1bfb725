clean-7: make signoff from a clean checkout on a new machine, both revisions
=============================================================================

``make -j2 signoff THREADS=4`` ran from 10:31 on a fresh clone of commit 8c2ed89, with an empty
build folder, on a machine that held no earlier build: the machine of clean-6 had been replaced,
and with it every build folder and sign-off report. Commit 8c2ed89 changes no input of the flow
or of the sign-off configurations since clean-6 (0a9e8af); it adds ``make survivors`` and rewords
three run records. Nothing was run outside make. A link beside the clone gave the command the
locked limits to compare. The formal search of mutants-2 (two proofs) and the release runs of
release-2 ran on the same machine during the run, so the times are not those of an idle machine.

.. list-table::
   :header-rows: 1

   * - part
     - ended
   * - both revisions' flows and views
     - 12:17 (1 h 46 min)
   * - tile, searcher and tile-eco sign-off runs, side by side
     - 12:26
   * - top and top-eco sign-off runs, side by side
     - 12:56
   * - the project's own scripts, base and then revision
     - 13:24 (28 min)

The target ended ``MAKE SIGNOFF PASS`` at 13:24, 2 h 53 min after the clone.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - figures
   * - tile
     - SIGNOFF PASS (29 checks)
     - setup +144.3 ps, hold +10.6 ps, 7,259.7 um2 die, as signoff-2
   * - searcher
     - SIGNOFF PASS (29 checks)
     - setup +43.5 ps, hold +9.8 ps, 9,974.2 um2 die, as signoff-2
   * - tile-eco
     - SIGNOFF PASS (30 checks)
     - frozen and goals pass, as eco-1
   * - top
     - SIGNOFF OPEN: mutants, ir, record (27 pass)
     - setup +37.1 ps (SS), hold +4.9 ps (FF), DRC and LVS pass; 12 of 20 control mutants; IR
       2.7061% and 2.588% by the command (``tool:``)
   * - top-eco
     - SIGNOFF OPEN: mutants, ir, record (28 pass)
     - frozen, levels and goals pass; the rest as the top

The lines of the sign-off part::

  tile: SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  tile-eco: SIGNOFF PASS tile-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  searcher: SIGNOFF PASS searcher: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  top: SIGNOFF OPEN top (not signed off): 27 passed; open: mutants, ir, record; not applicable: frozen, antenna, rebuilt, faults
  top-eco: SIGNOFF OPEN top-eco (not signed off): 28 passed; open: mutants, ir, record; not applicable: antenna, rebuilt, faults
  SIGNOFF LEVELS PASS

The command's IR check was tried again. It still takes each hardened block's power at one M1
node at the block's centre (``u_tile3,VDD,M1,402.0570,52.7370`` in ir/VDD.voltage.csv, the one
row of that instance) and reads the figures of closure-5 and clean-6::

  OPEN  ir           0 of 2 items passed, 716 s
          fail drop/VDD: 2.7061 % (at most 2), 18.9 mV at u_tile3 (402.057, 52.737)
          fail drop/VSS: 2.588 % (at most 2), 18.1 mV at u_tile0 (72.009, 52.353)

The mutant check drew the same mutants and caught the same ones as clean-6::

  OPEN  mutants      1 of 2 items passed, 1673 s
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
     - 0.97% and 0.89%
     - 0.97% and 0.89%

Every figure equals clean-6's. The earlier build folders were gone, so the databases could not be
compared byte for byte with clean-6's; the figures of every check agree to the last digit. For the
next such comparison, the SHA-256 sums of the final layouts of this run are::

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

The two tops share one DEF: the revision changes only the tile, whose GDS the revision's top
streams in.

``make handoff`` then gathered 54 views, the loop slack record and a SHA256SUMS file into
build/handoff in 5 s. runs/clean-7-handoff.sha256 is that SHA256SUMS file as ``make handoff``
wrote it, with one comment line added at its head.
