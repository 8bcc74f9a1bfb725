release-2: the release bars on each configuration
==================================================

``signoff run CONFIG --release -j 2`` ran on all five configurations on the build of clean-7
(8c2ed89), each into a folder of its own, with the locked limits beside the checkout so that the
lock check compares them. The partitions started once their flows had ended and the tops once
clean-7's own sign-off runs of the partitions had written the reports that a top's run reads.
The release runs of the partitions made on clean-5's build in an earlier try gave the same
verdicts; those of the two tops on clean-6's build were lost with that machine before they ended,
and are not counted here.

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
     - SIGNOFF FAIL: mutants, ir, record (27 pass)
   * - top-eco
     - SIGNOFF FAIL: mutants, ir, record (28 pass)

A release run takes no pending row, so the tops fail on exactly the checks that their pending
rows hold open in clean-7::

  SIGNOFF FAIL top (not signed off): 27 passed; failed: mutants, ir, record; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF FAIL top-eco (not signed off): 28 passed; failed: mutants, ir, record; not applicable: antenna, rebuilt, faults

- ``mutants``: 12 of 20 control mutants caught against a bar of 14, at both tops. Three
  different attempts have not met the bar (mutants-1, ``make top-checks``, mutants-2).
- ``ir``: 2.7061% (VDD) and 2.588% (VSS) at the top, 2.7076% and 2.5894% at top-eco, against
  the top's 2% share. The command puts each block's power at one M1 node at its centre, which is
  a fault of the command. The project's own check reads 0.97% and 0.89% on the same databases
  (clean-7).
- ``record``: the top has no run without a miss to record.

Every other check passes at both tops, as in clean-7.
