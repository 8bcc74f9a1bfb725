outline-2: the compact outline with the clock pin moved east
=============================================================

outline-1 took arrangement B of the plan (Compact top outline) to global route with the clk pin
at the middle of the south edge. The moved searcher's branch was then the latest group, 443.9 ps
at SS before pads against tile 0's 363.9 ps, every group was padded up to it, and the global
route missed setup by 62.6 ps and hold by 52.5 ps.

The clk pin now stands at 0.65 of the south edge in the compact outline (x 297 um), where the
searcher's branch and tile 0's come out alike, and the trunk planner tests its legs against the
partitions' halos alone there (``trunk_clearance``), so that the root of the control port's
region just north of the searcher can be reached. The released outline keeps both settings as
they were. The stages ran as in outline-1, by hand in the same clone with four threads, from
floorplan to global route with the stage's repair (flow/route.tcl up to the detailed route).

.. list-table::
   :header-rows: 1

   * - figure
     - released (clean-7)
     - outline-1
     - outline-2
   * - tile 0 and the searcher before pads, SS
     - 364.5 and 315.3 ps
     - 363.9 and 443.9 ps
     - 405.2 and 404.0 ps
   * - readout and results before pads, SS
     - 374.2 and 379.2 ps
     - 401.6 and 419.4 ps
     - 372.4 and 376.5 ps
   * - clock latency after the tree, SS and FF
     - 392.0 and 253.5 ps
     - 448.9 and 286.3 ps
     - 425.1 and 271.0 ps
   * - setup at SS and hold at FF after the tree
     - +19.7 and +10.1 ps
     - +20.7 and +10.1 ps
     - +7.2 and +10.0 ps
   * - global route: overflow and track use
     - 0, 6.89%
     - 0, 10.67%
     - 0, 10.64%
   * - global route: setup at SS, hold at FF, after repair
     - +20.1 and +9.5 ps
     - -62.6 and -52.5 ps
     - -0.4 and -19.0 ps
   * - global route: clock latency at SS
     - 409.1 ps
     - 474.6 ps
     - 446.8 ps
   * - the top's own cells at global route
     - 
     - 
     - 2,432.1 um2 in 20,920.1 um2 (11.6%)

The repair on the global routes took 1,047 s, most of it in hold repair (199 endpoints, 146
cells resized). What is left is on the control port: setup from ``ctl_araddr[6]`` to
``u_axil.ctl_rdata[14]_reg`` (-0.4 ps) and hold from ``ctl_awaddr[7]`` to
``u_axil.held_address[7]_reg`` and from ``u_commands.core_running_reg`` to
``u_axil.read_state[0]_reg`` (-19.0 and -17.2 ps at FF). The control logic now sits in the
column under the short north edge, with the ``ctrl_clk`` tree balanced to a later ``clk`` target
than released.

The outline is 62,806.4 um2 on this database (``make signoff-outline``). B is near closure at
global route with no overflow, which is where the plan says to judge it. Not run: detailed
routing, the ECO rounds, sign-off and the revision's top on this outline, and findings O1 (the
trace lanes' budget) and O6 (the control pins' routes) of the review are still open.
