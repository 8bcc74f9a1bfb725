release-3: the release bars on each configuration, release 1.2
==============================================================

``signoff run CONFIG --release -j 2`` ran on all five configurations on the build of clean-8
(892bc53), each into a folder of its own, with the locked limits beside the checkout so that the
lock check compares them. The partitions started at 20:14, once clean-8's flows had ended, and
the tops at 20:34, once clean-8's sign-off runs of the partitions had written the reports that a
top's run reads. The tops ended at 21:31 and 21:35.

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
     - SIGNOFF FAIL: mutants, record (29 pass)

::

  SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS searcher: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tile-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF FAIL top (not signed off): 28 passed; failed: mutants, record; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF FAIL top-eco (not signed off): 29 passed; failed: mutants, record; not applicable: antenna, rebuilt, faults

A release run takes no pending row, so the tops fail on exactly the checks that their pending
rows hold open in clean-8:

- ``mutants``: 12 of 20 control mutants caught against a bar of 14, at both tops. Three
  different attempts have not met the bar (mutants-1, ``make top-checks``, mutants-2).
- ``record``: the top has no run without a miss to record.

The top's IR check, which failed the release runs of release-2 at 2.7061%, passes at both tops
with each macro at the requirements' power (0.7457% and 0.7131% at the top, 0.7471% and
0.7146% at top-eco). Every other check passes at both tops, as in clean-8.
