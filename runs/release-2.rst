release-2: the release bars on each configuration
==================================================

``signoff run CONFIG --release`` ran on all five configurations, each into a folder of its own,
with the locked limits beside the checkout so that the lock check compares them. The partitions
ran on the build of clean-5 (bc176f8) and the two tops on that of clean-6 (0a9e8af). Both builds
hold the same databases byte for byte, from the same flow inputs as the release commit.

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
     - TOPVERDICT
   * - top-eco
     - TOPECOVERDICT

A release run takes no pending row, so the tops fail on exactly the checks that their pending
rows hold open in clean-6::

TOPLINES

- ``mutants``: 12 of 20 control mutants caught against a bar of 14. Three different attempts
  have not met the bar (mutants-1, ``make top-checks``, mutants-2).
- ``ir``: 2.71% (VDD) and 2.59% (VSS) against the top's 2% share. The command puts each block's
  power at one M1 node at its centre, which is a fault of the command. The project's own check
  reads 0.97% and 0.89% on the same database (clean-6).
- ``record``: the top has no run without a miss to record.

Every other check passes at both tops, as in clean-6.
