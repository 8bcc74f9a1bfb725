release-4: the release bars on each configuration, release 1.2.1
=================================================================

``signoff run CONFIG --release -j 2`` ran on all five configurations on the build of clean-9
(494c58a), each into a folder of its own, with the locked limits beside the checkout so that the
lock check compares them. The partitions started at 11:48, once clean-9's sign-off runs of the
partitions had written the reports that a top's run reads, and the tops at 12:09, beside
clean-9's own top runs and then its own scripts. The tops ended at 13:25 and 13:26.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
   * - tile
     - SIGNOFF PASS (29 checks)
   * - searcher
     - SIGNOFF PASS (29 checks)
   * - tile-eco
     - SIGNOFF PASS (30 checks)
   * - top
     - SIGNOFF FAIL: mutants, record (28 pass)
   * - top-eco
     - SIGNOFF FAIL: mutants, rtl, record (28 pass); run again alone: mutants, record (29 pass)

::

  SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS searcher: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tile-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF FAIL top (not signed off): 28 passed; failed: mutants, record; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF FAIL top-eco (not signed off): 28 passed; failed: mutants, rtl, record; not applicable: antenna, rebuilt, faults

A release run takes no pending row, so the top fails on exactly the checks that its pending rows
hold open in clean-9:

- ``mutants``: 12 of 20 control mutants caught against a bar of 14, at both tops. Three
  different attempts have not met the bar (mutants-1, ``make top-checks``, mutants-2).
- ``record``: the top has no run without a miss to record.

The first release run of top-eco also failed ``rtl``, the comparison of the final netlist with
the RTL, after 2,609 s::

  FAIL  rtl          5 of 6 items passed, 2609 s
        fail macros: 12 of 559 macro inputs differ from the RTL: u_tile3/slot_index[6], u_tile2/slot_index[4], u_tile2/slot_index[5], u_tile2/slot_index[6], u_tile2/slot_kind[0] and 7 more
        note: 36 registers of the RTL have no partner: u_strip.index[2][26], u_strip.index[2][25], u_strip.index[2][20], u_strip.index[2][19], u_strip.index[2][18] and 31 more

In that run the command read the RTL a second time, optimised (its folder
``rtl/read_slang-optimised``, written 34 minutes after the first read), and matched 3,063 RTL
registers instead of the 3,075 of every passing run. The same check passed on the same files in
clean-9's own top-eco run (925 s) and in the release run of the top (1,900 s), whose top-level
netlist is byte-identical to top-eco's and whose RTL differs only inside the tile, which the
check reads as a black box. The machine then carried clean-9's two top runs and its own scripts
besides the release runs. Run again alone at 13:27 with ``-j 12`` into a new folder, the release
run of top-eco passed ``rtl`` in 352 s and failed only on its two pending checks::

  PASS  rtl          6 of 6 items passed, 352 s
  SIGNOFF FAIL top-eco (not signed off): 29 passed; failed: mutants, record; not applicable: antenna, rebuilt, faults

We take the first failure as an effect of the load on the command's proof, not of the design.
Its cause inside the command was not studied further.

The top's IR check passes at both tops (0.7457% and 0.7131% at the top, 0.7471% and 0.7146% at
top-eco). Every other check passes at both tops, as in clean-9.
