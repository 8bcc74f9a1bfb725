closure-5: slew limits on the partitions' pins, and slew repair on the extracted wires
=====================================================================================

closure-4 left 3 pins over the 320 ps slew limit at SS, all on nets from the strip to the tiles.
Looking for the cause, we read closure-4's top with views that carry a slew limit on the
partitions' pins and found far more: the timing views written by ``write_timing_model`` carry no
``max_transition``, so no check at the top, the sign-off command's included, judged the slew at
a tile's or the searcher's pins.

.. list-table:: Pins over 320 ps at SS, partitions' pins held to the limit
   :header-rows: 1

   * - database
     - pins over
     - worst
   * - clean-3's top
     - 97
     - 574.8 ps at ``u_tile2/slot_q[17]``
   * - closure-4's top
     - 67
     - 553.7 ps at ``u_tile0/slot_reference[1]`` (a BUFx3 driving three tiles along the strip)

The 67 pins of closure-4 were 18 trace inputs of the searcher, 7 trace outputs of tile 3 (its
output drivers reach 320 ps at about 54 fF), 39 slot inputs of the tiles and the 3 pins that the
command had reported.

Fixes
-----

- The views now carry the kit's 320 ps limit: ``default_max_transition`` for the outputs and
  ``max_transition`` on every input (flow/views.tcl, 722f9a1). The repair at placement, after
  the tree and on the global routes then sees the partitions' pins.
- The ECO rounds repair slew on the extracted wires (flow/eco_timing.tcl, 722f9a1 and 5c334d4).
  While a pin is over the limit, every pin and port over 290 ps gets its driver sized up, or a
  BUFx4f repeater where no size is enough: beside a driver that cannot be sized (an input port,
  a partition's output, a logic cell), else halfway along the net. The design repair that the
  first ECO round ran before (closure-4) reads wire load models on a routed database and changed
  no cell, so it is gone (cb36e41).

The global routes read the slew at the partitions' pins lower than the extraction does. On
clean-3's top, the extraction over the global-route estimate was 0.75 to 1.8 for the worst pins,
about 1.7 for the searcher's trace inputs. A repair on the global routes with a 30% slew margin
would have caught 65 of the 66 partition pins that the extraction put over the limit, and flagged
152. We tried that margin (run below, 3 threads), and did not keep it, since the flow without it
ends clean and repeats exactly at 4 threads.

Flow
----

The top was rebuilt from its link step with the new views (4 threads, a build folder of its own,
scripts of 722f9a1), and its first ECO round was run again with 5c334d4's repair on the same
routed database.

.. list-table:: Flow (ps)
   :header-rows: 1

   * - stage
     - clean-3
     - closure-5
   * - repair at placement
     - 23 slew pins, 50 buffers
     - 24 slew pins, 61 buffers
   * - repair on the global routes
     - 31 slew pins, 44 buffers
     - 6 slew pins, 6 buffers
   * - detailed route, extracted: setup / hold WNS
     - -11.7 / -28.9 (FF)
     - +42.4 / +5.0 (FF)
   * - pins over the limit after detailed route
     - 97 (with the new views)
     - 1 (``input47/A``, 326.0 ps)
   * - ECO round 1: setup / hold WNS
     - +3.7 / +3.7
     - +46.9 / +4.9
   * - pins over the limit, final (ports held to 320 ps too)
     - 3 by the command
     - 0

We did not trace path by path why setup at the detailed route moved from -11.7 ps to +42.4 ps.

The one pin after detailed route was the input buffer of ``ctl_wstrb[1]``, placed 134 um from its
port at (450.0, 207.3). 722f9a1's repair could not size a port and left it; 5c334d4's puts a
repeater beside the port. The same round sized four drivers (for example
``place2864 BUFx3 -> BUFx5``, 315.5 to 279.6 ps) and put a repeater halfway along
``scan_out[20]``, whose BUFx24 driver still gave 355.9 ps at the port.

The run with a 30% slew margin on the global routes (3 threads, from the same clock tree) buffered
92 nets there (57 slew pins found) and reached detailed route with no pin over the limit, setup
+43.1 ps and hold +4.1 ps.

A clean ``make signoff`` of 722f9a1 and cb36e41, started before 5c334d4, reached the top's first
ECO round with the same figures as this run after detailed route (setup +42.4 ps, hold +5.0 ps,
1 pin over the limit), so the top's flow repeats from an empty build folder. It was stopped there
and not recorded further.

The sign-off command's IR check was run again on closure-4's top with the command of this
machine: it still puts each partition's power on one M1 node and reads 2.71% (VDD) and 2.59%
(VSS), so the ``tool:`` rows stand.

Sign-off
--------

``signoff run signoff/top.toml -j 4`` on this top, with the partitions' new views and the
reports of clean-3 for the partitions:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 245 s
   FAIL  electrical   13 of 14 items passed, 245 s
           fail pending/*: nothing fails under the pending row top:electrical: remove the row
   OPEN  ir           0 of 2 items passed, 656 s
   PASS  drc          3 of 3 items passed, 1615 s
   SIGNOFF FAIL top (not signed off): 26 passed; failed: electrical; open: mutants, ir, record

The worst paths, slews, congestion and the DRC and LVS lines are in runs/closure-5-top.txt
(scripts/run_excerpt.py). Every slew, capacitance and fanout item passes, so the pending rows top:electrical and
top-eco:electrical go. Setup is +37.1 ps at SS and hold +4.9 ps at FF (+28.7 ps at SS), clock
latency 399 ps, clock skew 42.0 ps and port skew 14.3 ps. The command reads 2.71% and 2.59% for
IR, as before, and 12 of 20 control mutants, with the same survivors. Run again with the
rows removed (``--only electrical``), electrical passes 13 of 13 items, so every check that
fails on this top now stands on a pending row.

Own scripts
-----------

``make signoff-scripts`` on this top and the command's parasitics ended SIGNOFF SCRIPTS PASS:

- flat timing: setup +37.1 ps and hold +28.7 ps at SS, hold +4.9 ps at FF, in both modes;
- clock skew: 49.7 ps at SS (``u_tile0``) and 36.3 ps at FF, against 100 ps;
- idle standard-cell power 7.5% of full load at TT, SLVT 10.0% of the cells, widest channel
  11.61 um, 91,446 placed cells and 44 macros;
- top IR drop 0.97% (VDD) and 0.89% (VSS), as closure-4, since the grid is the same;
- scan shift at every level and the four-state simulation pass.
