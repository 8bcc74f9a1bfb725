own-2: flat timing as the sign-off timing reads the design
==========================================================

The flat timing joins the final netlists of the top, the four tiles and the searcher, reads the
parasitics that sign-off extracted for each level (``read_spef -path`` for each partition) and
times the top's SDC of each mode at SS and FF. On the signoff-4 databases it read hold +21.5 ps in
mode shift at SS, where the sign-off timing reads -13.1 ps on the scan path
``u_strip.sample_q[0][32]_reg/QN`` to ``u_framer.input_data[92]_reg/SI``. We compared its
commands with the sign-off timing's own script (build/signoff/top/timing/MODE/CORNER) line by line.

All figures come from ``make signoff-flat-timing STAGE=final THREADS=2``, before at fd46256 and
after at 9f5204a, each with its own OWN folder, on the signoff-4 databases and parasitics. The
databases and SPEF files were not rebuilt. The exported netlists of all three levels equal
sign-off's layout/final.v byte for byte.

Cause
-----

Shift mode holds ``test_mode`` at 1, which holds SE of the top's eight ICGx2 clock gates.
ASAP7's falling CLK to GCLK arc carries ``when : "(ENA) + (!ENA * SE)"``, and with it OpenSTA
passes no rising edge through the gate. Every register behind a gate, the tiles and the searcher
included, then had no clock and dropped out of the slack without a message. Sign-off reads the
sequential libraries from a copy without that condition (build/signoff/top/liberty). Read with the
stock libraries, 9,033 of the 9,666 register clock pins have no clock edge in mode shift, and the
worst hold left was +21.5 ps from ``ctl_wdata[18]`` to ``u_axil.held_data[18]_reg`` on ``ctrl_clk``.
The asap7 section of the command's closing notes names this trap.

Three smaller differences came out of the comparison:

- The SDC was read before the parasitics, so ``at_mean_arrival`` took its reference register from
  clock arrivals without wires. Reading the parasitics first moved setup in mode func at FF from
  +250.7 to +261.9 ps.
- The mean arrival counted the partitions' 6,518 register and macro clock pins as well. Sign-off
  reads the partitions as macros and leaves them out, so it takes the mean of the top's 3,006
  registers on ``clk``. At FF the two means are 3.8 ps apart, which moved every input-port path at FF by the last 4.0 ps, to +265.9 ps.
- Recovery, removal and clock gating checks were not enabled, while sign-off enables them.

Derates (5% early and late on cells and nets from the SDC, 10% on the two macros), the clock
uncertainties of each mode (30 and 8 ps, and 50 and 28 ps between ``clk`` and ``ctrl_clk`` in
mode func), OCV analysis, propagated clocks and the SPEF divider (``/``) were already the same.

Fix
---

- The sequential libraries are read from a copy in OWN/liberty, with the ``when`` line taken out of
  the clock gates' GCLK timing arcs only. The copies are byte for byte those of sign-off for RVT and
  LVT at SS and FF. The script fails if a library holds a clock gate without that arc.
- The parasitics are read once, ahead of the SDC. Read a second time, ``read_spef -path`` added to
  the partitions' networks (a tile clock buffer went from 22.5 to 26.4 ps at FF), so the script
  reads them once only.
- While the SDC is read, timing is disabled at each partition's first clock cell, so that the
  mean arrival and the reference registers are those of the top's own registers. The reference
  pins are now sign-off's (``u_strip.index[1][9]_reg`` at SS and ``u_strip.row[0][19]_reg`` at FF
  for ``clk``, ``u_axil.held_data[17]_reg`` for ``ctrl_clk``).
- Recovery, removal and clock gating checks are enabled, with OCV analysis stated.
- Every register clock pin must see a clocked arrival on its active edge, or the script fails.

Figures
-------

Worst slack in ps. The sign-off figures are those of report.json of the signoff-4 top run.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup before
     - setup after
     - hold before
     - hold after
     - sign-off setup, hold
   * - func, SS
     - +4.8
     - +4.8
     - -13.1
     - -13.1
     - +4.8, -13.1
   * - func, FF
     - +250.7
     - +265.9
     - -5.3
     - -5.3
     - +265.9, -5.3
   * - shift, SS
     - +3931.0
     - +3931.0
     - +21.5
     - -13.1
     - +3931.0, -13.1
   * - shift, FF
     - +4265.4
     - +4265.4
     - +5.3
     - -5.3
     - +4265.4, -5.3

All four runs fail, as sign-off does, on the same hold path. A one-off comparison (a scratch
script, not kept) of every endpoint in sign-off's endpoint list with the flat timing gave these
counts for endpoints whose path neither starts nor ends at a partition pin:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - endpoints
     - equal within 0.1 ps
     - differ (largest)
     - constant in the flat netlist
   * - func, SS
     - 12,870
     - 12,819
     - 5 (0.9 ps)
     - 46
   * - func, FF
     - 12,860
     - 12,812
     - 2 (0.4 ps)
     - 46
   * - shift, SS
     - 12,715
     - 12,664
     - 28 (3.9 ps)
     - 23
   * - shift, FF
     - 12,715
     - 12,677
     - 15 (2.4 ps)
     - 23

The constant endpoints are ``u_results.capture_data`` bits behind the searcher's result bits that
are tied low inside the searcher, which the flat netlist sees and the searcher's abstract does not.
Paths at partition pins differ by design, since sign-off times them against the partitions'
abstracts and the flat timing through to the registers inside.

Parasitics
----------

The flat netlist has 97,690 nets. The 239 drivers without parasitics all drive nets without a load,
which have no wire, so the extraction writes no net for them:

.. list-table::
   :header-rows: 1

   * - level
     - drivers
     - pins
   * - top
     - 7
     - ``port_ctl_wdata_25_`` to ``_31_``/Y, the input buffers of control write data bits 25 to 31
   * - each tile
     - 20
     - ``average.memory.macro/rdata_out[63:44]`` (fakeregfile_128x64)
   * - searcher
     - 152
     - ``rd_out[63:45]`` of the eight ``set[*].lane[*].bank.macro`` (fakeram7_128x64)

In the SPEF these nets stand in the name map with no ``*D_NET``. The script now sorts each
unannotated driver by its wire edges. A driver with a load but without parasitics, or any
partially annotated driver, fails the script, where before up to 1% of the nets could go
unannotated and be timed as ideal wires.

Bad inputs
----------

Each case was run outside make with the environment that make passes, from folders under
/var/cache/hognose-obw/h4/bad.

.. list-table::
   :header-rows: 1

   * - script
     - input
     - result
   * - signoff_flat_design.tcl
     - top SPEF without ``*D_NET *1`` (``u_core_reset.second_stage_reg/QN``)
     - ``FAIL: the parasitics do not cover the netlist``, 1 loaded driver unannotated
   * - signoff_flat_design.tcl
     - top netlist with ``u_framer.input_data[92]_reg/CLK`` moved to a data net
     - FAIL, 1 partially annotated driver
   * - signoff_flat_design.tcl
     - kit folder whose SEQ RVT SS library is sign-off's copy without the condition
     - ``FAIL: ... has 10 clock gates and 0 conditional GCLK arcs``
   * - signoff_flat_timing.tcl
     - top netlist with ``u_framer.input_data[92]_reg/CLK`` on an undriven net
     - ``FAIL: registers without a clock in mode shift at SS``
   * - signoff_netlist.tcl
     - ``make signoff-flat-timing-shift-SS STAGE=nosuch``
     - ``FAIL: no database build/tile/nosuch.odb``

The undriven clock pin first passed the new check, since OpenSTA gives it an unclocked arrival, and
hold read +9.5 ps. The check now counts only clocked arrivals. A scratch copy of the script with the
stock libraries reports the 9,033 unclocked registers of mode shift and fails.

Clock skew and idle power
-------------------------

The clock skew script sources the same design script, so it reads the same parasitics, derates
and libraries, and takes each latency midway between the derated early and late arrivals. It runs
in mode func only, where the gates are not held, and has no check of its own for registers
without a clock edge beyond a missing arrival. ``make signoff-clock-skew``
gave 93.2 ps at SS and 70.1 ps at FF (limit 100 ps), as in signoff-4. The idle power script sources
it too. Run outside make at TT on the traces of the main flow's own run, it gave 7.5% as before. It was
not rebuilt from simulation.

Not run
-------

``make signoff-flat-timing STAGE=4_place`` ran on the current placed databases with estimated
parasitics, to see that the estimate path still runs. The placed databases have changed since
own-1, so its slack is not compared here. The full ``make signoff-scripts`` was not run, and the skew script still measures
mode func alone.
