mutants-1: control mutants at the top
=====================================

The sign-off command's mutant check at the top caught 27 of 30 mutants (bar 26) and 12 of 20 in
control logic (bar 14). We ran it three times with one core, each on its own output folder:
on the checkout as it stood (with uncommitted work of other changes in it), on a clean export of
fd46256, and on a clean export of 4f89e2c, which holds the new checks and the new reset of the
``resets`` run. The draw and every verdict were the same in all three::

  OPEN  mutants      1 of 2 items passed, 876 s
        fail control: 60 % (at least 70), 12 of 20 caught (2 others proved equivalent)

Cause
-----

None of the eleven survivors changes a port of the top, and the command runs its benches on the
ports of a flattened netlist, where no testbench can reach an inner signal. Eight of them break
a rule inside the top:

- 7, 96, 101 and 107 leave one field of a strip register unreset, so a stale value reaches tile 0
  under an empty slot right after a core reset. 102 does the same with the last mark, which the
  searcher then ignores outside a frame.
- 23 and 92 hold the strip's and the results FIFO's clock gates open, which costs only idle power.
- 100 stops tile 0's clear slots from zeroing its average bank. The first spectrum of every window
  writes each word before any spectrum reads it.

The other three change no port and no specified register: 13 (the searcher would take traces and
a last mark outside a frame, which the top never sends), 90 (the results admission flag is read
only on beat 1, which always follows the beat 0 that sets it) and 98 (the second copy of an apply
takes the same settings).

Fix
---

We stated the rules first: the idle gate rule in the plan (Clocking), and the fields of each slot
kind at the tile ports, the tile inputs during a core reset and the average-bank clear in the
interface specification (Tile ports). ``make top-checks`` binds a checker into ``obw_top`` on the
RTL and runs the twelve testbench runs and the idle run of ``idle_tb`` with it, from random
register values (Verilator seed 7). The ``resets`` run gained a core reset whose first edge
follows the decision of a frame's beat 127, the only reset that holds a last mark over in
strip stage S0. The testbench still passes on the RTL in ``resets`` (11,856 cycles, as before).

Each survivor's change was made in a copy of the RTL of 4f89e2c, and ``make top-checks``
ran on each copy. The testbench passed in every run of every copy, so no port showed the change.

.. list-table::
   :header-rows: 1
   :widths: 10 44 46

   * - mutant
     - copy of the RTL
     - runs that failed a check
   * - 7
     - S1 ``decay`` of tile 0 kept through reset
     - 12 of 13, all but ``resets``
   * - 23
     - ``tile_active[1]`` inverted in ``strip_busy_first``
     - 12 of 13, all but ``reset_release``
   * - 92
     - ``results_enable`` tied high
     - 12 of 13, all but ``reset_release``
   * - 96
     - S1 ``index`` of tile 0 kept through reset
     - 13 of 13
   * - 100
     - no average-bank write on clear slots
     - 13 of 13
   * - 101
     - S1 ``row`` of tile 0 kept through reset
     - 12 of 13, all but ``resets``
   * - 102
     - S0 ``trace_last`` kept through reset
     - ``resets`` only (before its new reset, none)
   * - 107
     - S0 ``sample_i`` of tile 0 kept through reset
     - 13 of 13
   * - 90
     - admission flag set outside a pair of beats
     - none
   * - 98
     - apply without the edge detection
     - none

Some lines from the failing runs::

  CHECK FAIL cycle 24247: gate open after 160 quiet cycles: tiles 0000, searcher 0, strip 0, readout 0, results 1
  CHECK FAIL cycle 23: tile 0: empty slot with sample 00000 00000, index 98, row 0 and decay 0
  CHECK FAIL cycle 11105: tile 0: slot of kind 0 with first 0, last 0, marks 01, settings 000 00 0
  CHECK FAIL cycle 35: tile 0: average word 0 is ab2d08cb201dd486 after its clear slot

The script was also seen to fail on a missing RTL folder (``top-checks: no RTL in /nonexistent``).
A first version of the checker judged the average word one edge early, and another judged the
strip's gate in the cycle before ``clear_done`` fell; both failed on the unchanged RTL, and the
rules in the documents now give the edges that the checks use.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - before (fd46256)
     - after (4f89e2c)
   * - mutants caught by the command, all
     - 27 of 30
     - 27 of 30
   * - mutants caught by the command, control
     - 12 of 20
     - 12 of 20
   * - survivors caught by ``make top-checks``
     - no such check
     - 8 of 11 (6 of the 8 control survivors)

What was run and what was not
-----------------------------

On the export of 4f89e2c: ``signoff run`` with ``--only design,bench,coverage`` at the top and
``--only design,bench`` at the tile and the searcher (all pass), ``make top-checks``,
``make four-state``, ``make rows-48`` and ``make rows-96`` (all pass). The fade-to-zero
revision's ``resets`` expectations are the same as the base's (``generate_cases.py --fade
resets``). The flow parts of ``make check`` (tile placement, synthesis, early checks) were not run,
since no flow file changed. The control bar of the mutant check stays missed, and the checks
inside the top run only on the RTL, not on netlists.
