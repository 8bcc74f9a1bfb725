reset-port-1: the control port inside a core reset
==================================================

The interface specification (Resets) asks that no port accepts a transfer while the logic behind
it is in reset. The bench had not compared ``ctl_awready``, ``ctl_wready`` and ``ctl_arready``
for eight cycles after the first edge of a core reset, and the case generator refused any valid
that met a ready in those cycles, so it could not see what the port did there.

Cause
-----

The write and read machines of ``obw_top_axil`` learned of a core reset from ``core_running``, a
``clk`` register behind the synchronised core reset. When ``rst_n`` falls in a cycle that ends at
a control edge, the core's registers take their reset values at that edge, but the machines
sample ``core_running`` as it was before it, still high. ``core_running`` is low from then on,
yet the machines see it only at the next control edge, two ``clk`` edges into the reset. In the
cycles between, the three readies stayed high, and a write and a read presented there were taken
inside the reset: the write was answered OKAY while an apply in it acted on a core in reset and
was lost. When ``rst_n`` falls in a cycle that ends between two control edges, ``core_running`` is
already low at the next control edge and the port closes in time.

Test
----

The model now compares the readies from the cycle after the first control edge of a core reset
(none left out when the reset is first seen at a control edge, one cycle when it is first seen
between two). The ``resets`` run gained two core resets in sustained spectra, one first sampled at
a control edge and one between two, each with an apply and a read of SPECTRA presented in the
control cycle after the reset's first control edge and held. The generator asserts that both are
taken exactly at the edge at which the port accepts again, and that the apply then stages the
settings written before the reset.

On the RTL before the change (f054e87) with the new cases, both runs that hold mid-traffic core
resets fail at the first reset that starts at a control edge::

  MISMATCH cycle 937 port ctl_awready expected 00000000000000000000000000000000 got 00000000000000000000000000000001
  MISMATCH cycle 937 port ctl_wready expected 00000000000000000000000000000000 got 00000000000000000000000000000001
  MISMATCH cycle 937 port ctl_arready expected 00000000000000000000000000000000 got 00000000000000000000000000000001
  case resets: 20 mismatches
  MISMATCH cycle 1353 port ctl_awready expected 00000000000000000000000000000000 got 00000000000000000000000000000001
  ...
  REVISION BENCH FAIL

The bench stops printing at 20 mismatches, before the new part of ``resets``. The new part alone,
in a scratch case built from the same generator functions, failed on the readies at cycles 621
and 622 and then on ``ctl_bvalid`` and ``ctl_rvalid`` from cycle 623: the write and the read were
taken at control edge 622, inside the reset. The half with the reset first seen between two
control edges passed, as expected. The scratch case is not kept.

Fix
---

``obw_top_axil`` samples the synchronised core reset together with ``core_running`` into one
``ctrl_clk`` register, ``core_open``, which masks the three readies and so every handshake and
write. The readies are low from the cycle after the first control edge at which the core reset is
seen, in both phases, and the port opens at the same edge as before. The synchronised reset
asserts asynchronously, and because this one register decides both channels, a late sample keeps
the whole port open or closes it and never splits a handshake. A transfer taken at the first
control edge of the reset still gets its response.

With the change, ``make check THREADS=4`` on the commit that makes it gave 25 passed, 0 failed.
Every bench run passes on both revisions, the revision pair still fails as it must,
``make top-checks`` judged 14,112 average-bank clears in ``resets`` (13,088 before, on the shorter
run), the four-state run passes, and the command's mutant draw at the top is unchanged (27 of 30, 12 of 20 in
control logic).

.. list-table::
   :header-rows: 1

   * - run
     - before (f054e87)
     - after
   * - ``resets``, ``reset_release``
     - FAIL (ready high inside a core reset)
     - pass
   * - other base runs (13)
     - pass
     - pass
   * - ``resets`` cycles
     - 11,856
     - 14,676
   * - top mutants (all, control)
     - 27 of 30, 12 of 20
     - 27 of 30, 12 of 20

The top's layout, in both revisions, is rebuilt from the changed RTL by ``make signoff`` (clean-9).
