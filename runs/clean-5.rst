clean-5: make signoff from a clean checkout, both revisions
============================================================

``make -j2 signoff THREADS=4`` ran from 03:42 on a fresh clone of commit bc176f8, with an empty
build folder and an empty HOME. It built both revisions of every level from RTL to GDS and their
views. At 04:13, while the top was being routed, the clone was fast-forwarded to a49b5b0, which
changes only signoff/pending (the two slew rows that closure-5 showed stale), runs/closure-5.rst
and runs/runs.csv. No input of the flow changed, so every database is bc176f8's and is judged
against a49b5b0's pending list.

The target's sign-off part runs the command on one level after another, about three hours with
both revisions. Once the flows had ended (05:19), the target was stopped and the same commands
were run outside make, in the same folders, several levels at a time, and then the project's own
scripts on both revisions side by side. A first try also ran each top beside its partitions;
the top's run reads its partitions' reports, which were not yet written (the revision's ``ir``
check stopped on ``there is no file build/eco/signoff/tile/report.json``, while the base top's
``ir`` check passed at 0.34% on 8.65 mW, the partitions' power left out), so both tops were
stopped and run again once their partitions had passed. At 05:41, between the two tries, the
clone was fast-forwarded again to 1415741, which changes the documents, the run records and the
``make handoff`` recipe, and no input of the flow or of the sign-off configurations.

Flow
----

.. list-table::
   :header-rows: 1

   * - part
     - finished
   * - tile and searcher, RTL to views
     - 04:01 (tile route 608 s, searcher route 866 s)
   * - top, RTL to views (route 1,757 s, ECO round 1 1,531 s)
     - 05:08
   * - fade-to-zero tile (ECO, 469 s) and the revision's top views
     - 05:19

Every flow step and view finished without error. The top's final DEF is byte for byte the one of
closure-5, whose top was built in a folder of its own from the same scripts at the same thread
count, so the top's flow repeats exactly.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - figures
   * - tile
     - SIGNOFF PASS (28 checks)
     - setup +144.3 ps, hold +10.6 ps, IR 0.37%, control mutants 95%, as signoff-2
   * - searcher
     - SIGNOFF PASS (28 checks)
     - setup +43.5 ps, hold +9.8 ps, IR 0.35%, as signoff-2
   * - top
     - SIGNOFF OPEN: mutants, ir, record (26 pass)
     - setup +37.1 ps, hold +4.9 ps (FF), port skew 14.3 ps, clock skew 42.0 ps, slew met at
       every pin, DRC and LVS pass; IR 2.71% by the command (``tool:``); 12 of 20 control
       mutants
   * - tile-eco
     - SIGNOFF PASS (29 checks)
     - setup +97.4 ps, 144 cells added, 0 moved, frozen and goals pass, as eco-1
   * - top-eco
     - SIGNOFF OPEN: mutants, ir, record (27 pass)
     - frozen, levels and goals pass; setup and hold as the top; IR 2.71% and 2.59%

Every check that fails at the two tops stands on a pending row. The top's figures are those of
closure-5, as its database is the same.

``make handoff`` then gathered 54 views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and
the SDC of both modes, for three levels and two revisions), the loop slack record and a
SHA256SUMS file into build/handoff, without rebuilding anything. Its first run, with the recipe
of a49b5b0, copied no Liberty view and no SDC, which 1415741 mends.

Own scripts
-----------

Both ``make signoff-scripts`` runs ended SIGNOFF SCRIPTS PASS (base 863 s, revision 905 s, side
by side, ending at 06:28):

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

The whole run took 2 h 46 min from the clone to the last script: 1 h 38 min of flows, then the
sign-off runs and scripts, of which the stopped first try of the tops cost about 20 min.

The lock check found no locked copy beside this clone and reads N/A here; the landing checks
compare the lock.
