mutants-2: formal search of the control survivors
=================================================

The sign-off command still catches 12 of the top's 20 control mutants against a bar of 14
(closure-5, clean-5)::

  OPEN  mutants      1 of 2 items passed
        fail control: 60 % (at least 70), 12 of 20 caught (2 others proved equivalent)

Two attempts stood before this one: tests at the ports (mutants-1, a new core reset in the
``resets`` run) and checks inside the top (``make top-checks``), which catch six of the eight
survivors but do not count, because the command runs its benches on the ports of a flattened
netlist. The command's own proofs of seven survivors reached their limit of 8 frames, and that of
92 differed at the results FIFO's clock gate enable, which it cuts out.

This attempt searched for the missing tests directly. For each survivor, ``make survivors``
(tests/formal/survivors.py) builds a miter of the RTL and a copy with the mutant's change and asks
ABC whether any input sequence makes a port differ. A sequence that does is a test for the
testbench. A proof that none exists means that no testbench run can catch the mutant.

Model
-----

- Both designs share every input and start where a reset leaves them, with every register that
  no reset reaches at zero.
- The environment is the specified one: ``ctrl_clk`` rises with every second rising edge of
  ``clk``, a reset stays low for at least its minimum length (16 cycles of ``clk``, 8 of
  ``ctrl_clk``), and test mode is off. The kit's clock gate is a latch model, so the gated clocks
  are modelled, not cut.
- The SRAM macros are cut out. Their read data become inputs shared by both designs and every
  pin that drives them is compared like a port. A pin that a macro ignores while idle is held at
  zero in both designs (the read address without a read, the write address and data without a
  write), as the behavioural models in tb/macros read them.
- Each proof keeps the instances that the mutant can reach and cuts out the others in the same
  way, which only adds behaviours: the strip and one tile for the strip fields, the searcher and
  the results group for 90 and 92, the control port and command logic for 98, and the
  sequencer, strip and tile 0 for 100. 102 keeps the strip, all four tiles and the searcher.
- Four mutants that the testbench catches run with them (3 and 29 in tile 0, 93 and 104 in the
  control port). Each must come out as a difference, or the script fails.

Results
-------

Run on the working tree of this record's commit (one message of the script was reworded
afterwards), 6 proofs at a time, 2,400 s each, output in /var/cache/hognose-obw/surv7.

.. list-table::
   :header-rows: 1
   :widths: 8 36 14 42

   * - mutant
     - change
     - verdict
     - detail
   * - 96
     - ``slot_index`` of strip stage S1, tile 3, not reset
     - proved
     - no port or macro pin differs; 2,998 latches after signal correspondence, PDR 2,153 s
   * - 98
     - apply taken from the command level, without the edge detection
     - proved
     - 481 latches, PDR 1.2 s
   * - 101
     - ``slot_row`` of strip stage S1, tile 0, not reset
     - proved
     - 2,789 latches, PDR 434 s
   * - 100
     - tile 0's clear slots do not write its average bank
     - differs at macro pins
     - after 45 steps, at ``wen_in`` and ``waddr_in`` of tile 0's average bank, the clear's own
       write. The bank is cut out, so whether a port shows it was not searched.
   * - 90
     - results admission flag set outside a pair of beats
     - undecided
     - PDR at frame 18 after 2,400 s, 6,150 latches
   * - 92
     - results FIFO gate always open
     - undecided
     - PDR at frame 16 after 2,400 s, 6,249 latches
   * - 102
     - the last mark in strip stage S0 not reset
     - undecided
     - PDR at frame 9 after 2,400 s, 16,274 latches
   * - 107
     - ``slot_i`` of strip stage S0, tile 3, not reset
     - undecided
     - PDR at frame 18 after 2,400 s, 3,491 latches
   * - 3, 29, 93, 104
     - caught by the testbench
     - differ
     - after 7, 71, 17 and 9 steps, at the readout's tile inputs, a density bank's read enable,
       ``ctl_rdata`` and the gates' clear request

The script ended ``SURVIVORS FAIL: 90 92 100 102 107``, as it must while any survivor is
undecided or differs. No search found a test: for three survivors none exists, and for the other
five the search ended without one.

The command's mutant numbers place 96 and 107 in tile 3 and 7 in tile 2, since the strip packs
tile 0 at the high bits of each stage. The review table and mutants-1 had named tile 0 for all
three, and the copies that ``make top-checks`` caught in mutants-1 changed tile 0's field. The
review table now says so.

What failed on the way
----------------------

- The first miter compared outputs with ``-ignore_gold_x``. Every comparison folded to a constant,
  and the two control mutants came out proved (``SURVIVORS FAIL: 93`` and ``104``).
- The first regions were cut inside ``obw_top`` below the formal top, so the cut instances'
  outputs were left undriven, Yosys took them as constants and tile 0's clock never ran. Control
  mutant 3 came out proved (``SURVIVORS FAIL: 3``). The cut now happens at the formal top.
- With free clocks and reset pulses of any length, 98 differed at ``staged_share`` after a
  reset one step long, below the specified minimum. The model now stretches every reset to its
  minimum and derives both clocks from one step counter.
- Without the macros' idle view, 96 differed at tile 3's read address while the read enable was
  low.
- The whole top in one miter left 31,000 latches after signal correspondence, and PDR stood at
  frame 4 or 5 after 900 s for every survivor. That is why each proof keeps a region.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - mutants-1
     - mutants-2
   * - control mutants caught by the command
     - 12 of 20
     - 12 of 20
   * - survivors caught inside the top (``make top-checks``)
     - 6 of 8
     - 6 of 8
   * - survivors proved to change no port
     - none
     - 3 of 8 (96, 98, 101)

A second run of 107 and 90 alone, with 7,200 s each (``--only 107,90 --seconds 7200``, on commit
8c2ed89, output in /var/cache/hognose-obw/surv9), ended the same way::

   107  survivor  undecided   7218 s  strip stage S0 I sample of tile 3 kept through a reset: no verdict in 7200 s (PDR on 3497 latches)
    90  survivor  undecided   7221 s  results admission flag set to one in every cycle without a first beat: no verdict in 7200 s (PDR on 6150 latches)
  SURVIVORS FAIL: 107 90

The control-mutant bar has now been missed by three different attempts: tests at the ports,
checks inside the top and a formal search for tests. The row stays in signoff/pending with 12 of
20 and its cause.

Not checked
-----------

- The proofs hold in functional mode. They start from the reset state with unreset registers at
  zero, not from every power-up value, although any such value can be loaded through the inputs
  before a later reset.
- 100 needs the average bank's contents in the model to go further, which was not tried.
- The search was not run on the three survivors of the all-logic draw (7, 13, 23), which meet
  their bar.
