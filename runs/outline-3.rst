outline-3: the compact outline routed, through the ECO rounds
=============================================================

The database of outline-2 (arrangement B with the clk pin at 0.65 of the south edge) went on
through detailed routing (the rest of flow/route.tcl), the three rounds of flow/eco_timing.tcl
and flow/final.tcl, by hand in the same clone with four threads, as in outline-1. These are the
flow's own figures on its extraction, not sign-off figures; the compact outline has no sign-off
configuration yet (its feed points differ from signoff/top.toml's).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - detailed route
     - 1,705 s
     - 0 violations after the last iteration; setup -48.0 ps (SS), hold -36.0 ps (FF), 76 pins
       over the slew limit on the extraction
   * - ECO round 1 (with the routed clock balance)
     - 3,048 s
     - reads -48.0 and -36.0 ps; 186 pad buffers; 276 router violations left to round 2
   * - ECO round 2
     - 1,400 s
     - reads +10.2 and -0.0 ps, 17 pins over the slew limit; ends with 0 violations
   * - ECO round 3
     - 1,392 s
     - reads +15.0 and +3.5 ps, 3 pins over the slew limit; ends with 0 violations
   * - final
     - 106 s
     - setup -6.9 ps (SS), hold +4.7 ps (FF), clock latency 520.7 ps (SS) and 326.5 ps (FF)

The released top's final stage in clean-8 reads setup +45.9 ps with a clock latency of 372.2 ps
at SS. The routed balance of round 1 lifted every group of the compact top to about 520 ps at
SS (186 pads), and the worst path is now a control-port input::

  Startpoint: ctl_arvalid (input port clocked by ctrl_clk)
  Endpoint: u_axil.ctl_rdata[18]_reg
      559.6  559.6   clock network delay (propagated)
     1000.0 1559.6 ^ input external delay
              2411.5   data arrival time
      454.5 2454.5   clock network delay (propagated)
              2404.6   data required time
               -6.9   slack (VIOLATED)

The port's delay counts from the registers' mean arrival of ``ctrl_clk`` (559.6 ps), while the
read data register is clocked 105 ps earlier, so the 847 ps read path misses by 6.9 ps. The
control logic sits in the logic column under the north pins, at the far end of ``ctrl_clk``'s
tree from the registers that set its mean.

``make signoff-outline`` on the final database reads 62,806.4 um2 (OUTLINE PASS against
65,700 um2), with 2,519.0 um2 of the top's own cells in 20,920.1 um2 (12.0%).

Not done: the sign-off configuration of the compact top (feed points, pins), the sign-off runs,
the own scripts, the revision's top on this outline, and the fix of the control port's input
path and of the raised clock latency. Findings O1 and O6 of the review stay open.
