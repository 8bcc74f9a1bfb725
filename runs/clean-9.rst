clean-9: make signoff from a clean checkout with the control port's reset fix
==============================================================================

``make -j2 signoff THREADS=4`` ran from 09:33 on a fresh clone of commit 494c58a under
/var/cache, with an empty build folder. Against clean-8 (892bc53) the commit changes the top's
RTL alone: ``obw_top_axil`` closes the control port from the first control edge of a core reset
(run record reset-port-1). The tile, the searcher and the revision's patch do not change. Nothing
was run outside make. A link beside the clone gave the command the locked limits to compare. A
second build of the same partitions and top (below) and the release runs of release-4 ran on the
machine at the same time, so the times are not those of an idle machine.

.. list-table::
   :header-rows: 1

   * - part
     - ended
   * - both revisions' flows and views
     - 11:38 (2 h 04 min)
   * - tile, searcher and tile-eco sign-off runs, side by side
     - 11:48
   * - top and top-eco sign-off runs, side by side
     - 12:29
   * - the project's own scripts, base and then revision
     - 13:08 (39 min)
   * - the revision's gate-level runs
     - 13:12 (4 min)

The target ended ``MAKE SIGNOFF PASS`` at 13:12, 3 h 38 min after the clone.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - figures
   * - tile
     - SIGNOFF PASS (29 checks)
     - the same as clean-8: setup +144.3 ps, hold +10.6 ps, power 18.63 mW, IR 0.37%
   * - searcher
     - SIGNOFF PASS (29 checks)
     - the same as clean-8: setup +43.5 ps, hold +9.8 ps, power 13.35 mW, IR 0.35%
   * - tile-eco
     - SIGNOFF PASS (30 checks)
     - the same as clean-8: frozen and goals pass, power 18.67 mW
   * - top
     - SIGNOFF OPEN: mutants, record (28 pass)
     - setup +31.5 ps (SS), hold +1.6 ps (FF), DRC and LVS pass, port skew 17.7 ps, clock slew
       20.4 ps, power 96.57 mW, IR 0.7457% and 0.7131%; 12 of 20 control mutants
   * - top-eco
     - SIGNOFF OPEN: mutants, record (29 pass)
     - frozen, levels and goals pass, power 96.72 mW, IR 0.7471% and 0.7146%

The lines of the sign-off part::

  tile: SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  tile-eco: SIGNOFF PASS tile-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  searcher: SIGNOFF PASS searcher: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  top: SIGNOFF OPEN top (not signed off): 28 passed; open: mutants, record; not applicable: frozen, antenna, rebuilt, faults
  top-eco: SIGNOFF OPEN top-eco (not signed off): 29 passed; open: mutants, record; not applicable: antenna, rebuilt, faults
  SIGNOFF LEVELS PASS

The top's own logic and layout are new, and every check that passed in clean-8 passes again. The
changed RTL moved the top's placement: at global route the worst path read -60.4 ps at SS, from
the framer's state at (295, 96) um to the strip's first stage, through the FFT input gating at the
west edge and back, with four 100 um wire stages. The repair on the global routes mended it, and
detailed routing ended at +33.1 ps and hold +4.5 ps. The first ECO round repaired what the extraction showed, and
rounds 2 and 3 found no violation (``no violation on 7_eco_1, so no repair in round 2``), so the
final database reads +31.0 ps and +1.9 ps in the flow's timing. The command reads::

  setup_slack_func_SS_ns 0.03146
  hold_slack_func_FF_ns  0.001619
  pass drop/VDD: 0.74571 % (at most 2), 5.22 mV at u_tile3 (402.057, 52.737)
  pass drop/VSS: 0.71314 % (at most 2), 4.99 mV at u_tile0 (72.009, 52.353)
  pass port_skew/func/SS/clk: 0.017746 ns (at most 0.05), u_strip.sample_q[0][2]_reg/CLK at 0.3942, mean 0.3765; 0 of 1659 port registers over

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - script
     - base
     - fade-to-zero
     - clean-8 (base)
   * - scan shift, four-state simulation
     - pass
     - pass (the patched RTL)
     - pass
   * - flat timing, both modes
     - setup +31.5 ps (SS), hold +16.2 ps (SS) and +1.6 ps (FF)
     - the same
     - +37.1 ps, +28.7 ps, +4.9 ps
   * - clock skew, top against partitions
     - 43.0 ps at SS, 43.9 ps at FF
     - 43.0 ps at SS, 43.9 ps at FF
     - 49.7 ps, 36.3 ps
   * - idle standard-cell power at TT
     - 7.4% of full load
     - 7.4%
     - 7.5%
   * - SLVT share
     - 10.0%
     - 10.4%
     - 10.0%
   * - widest channel
     - 11.61 um
     - 11.61 um
     - 11.61 um
   * - placed cells and macros
     - 91,477 and 44
     - 92,017 and 44
     - 91,446 and 44
   * - top IR drop, VDD and VSS
     - 0.85% and 0.78% (138.0 mA)
     - 0.85% and 0.78% (138.2 mA)
     - 0.36% and 0.44% (137.9 mA)

The own IR check's worst node is now a top M1 rail at (239.9, 19.7) um, under the strip, and
the drop is within the top's 2.0% share. Why the new placement raised it from 0.36% was not
studied.

The same check ran twice more on the base top with the feed points of a sparser chip mesh,
written by flow/power_sources.py into copies of signoff/top.toml in the build folder
(``--pitch 21.6`` and ``--pitch 43.2``), as in sram-power-1. These runs are outside make and
decide nothing in the sign-off; they give the grid's margin for the integration notes::

  pitch 21.6 um  VDD: pass 0.89% (6.2 mV), VSS: pass 0.82% (5.7 mV), 689 and 633 feed points
  pitch 43.2 um  VDD: pass 0.94% (6.6 mV), VSS: pass 1.06% (7.4 mV), 361 and 326 feed points

``make bench-fade-gates`` then ran the revision's gate-level runs on this build. With every tile
as the ECO netlist, ``decay``, ``decay_zero`` and ``fade_out`` passed from seeds 1, 2 and 3 and
from all ones (12 runs). With every tile as the base's routed netlist, ``decay`` and
``fade_out`` failed on ``rdo_tdata`` from every start, as they must::

  decay from seed 1: fails on rdo_tdata as it must, first MISMATCH cycle 63006 port rdo_tdata expected 00000000000000000201028001000000 got 00000000000000000201028001010100
  fade_out from seed 1: fails on rdo_tdata as it must, first MISMATCH cycle 21156 port rdo_tdata expected 00000000000000008080808080808080 got 00000000000000008181818181818181

Layouts
-------

The partitions' final DEF and GDS have clean-8's SHA-256 sums, so the tile, the searcher and the
revision's tile are release 1.2's byte for byte. The two tops are new::

  0fd9dc05d10b63dae9ec9a47736061eada11a4312ce4a07f3b5f9e9fb6e0e768  build/tile/final.def
  cae8b3e6ce4764b08089fb7fb78cac563ce87569410802295611985828e59c5a  build/searcher/final.def
  7483d11586db1ce859a4bae229dc017fcd37bb2dfb5796b2e463c608eb3a6919  build/top/final.def
  f4884989a9a59ca68aeca43b2552b8bee4353f7d7dd465dd46ecc19dedf63345  build/eco/tile/final.def
  7483d11586db1ce859a4bae229dc017fcd37bb2dfb5796b2e463c608eb3a6919  build/eco/top/final.def
  e428e103f61e88c135c630500cae27ebf3f16f01ba825b74982bbe8e32acf98b  build/tile/final.gds
  fe9f669ff214c595ecde06c88f6d59e70fda858c603e7a07b7a7d1498c674c5f  build/searcher/final.gds
  d94f867699865577d7ebce186dce1aab1af49772d0b0cad70d2e89c440f900b6  build/top/final.gds
  ddef2b524f3dd9e2f14ac97c0fe657423e268ffe6d63434515eab3a7d2fcaa7e  build/eco/tile/final.gds
  67ab58c6fe3c72eb022cf08720341cb540bfd20f59f8c7bf1aae2ad13c3767c6  build/eco/top/final.gds

A second build folder, cloned from f054e87 with an empty build, built the partitions there and
the top after a pull of 494c58a, at the same thread count and on the same machine. Its top's
final DEF, GDS and netlist are identical to clean-9's, so the flow repeats exactly.

``make handoff`` then gathered 54 views, the loop slack record and a SHA256SUMS file into
build/handoff in 5 s. runs/clean-9-handoff.sha256 is that file with one comment line added.
Against clean-8's sums, the top's GDS, netlist, SPEF and Liberty differ in both revisions, and
so do the partitions' SPEF views, although their layouts equal clean-8's. Between the two build
folders of this run the tile's SPEF differs only in its ``*DATE`` line, which the extraction
writes at each run. The top's abstract and constraints, and every other partition view, are
identical to clean-8's.
