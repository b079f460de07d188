===================================================
R21 Repair stage with hold delay cells (trial)
===================================================

The repair stage of commit 5b3fffc (``flow/post_route.tcl``) run on R17's
antenna-stage database with its route guides, at 4 threads (the make file
pins 12), in a scratch folder beside the clean build. A trial: it shows
the stage's new steps on a routed database, and its result is not used.

New in the stage since R19: the port-register step is the tree stage's
procedure (``balance_port_registers``), hold misses that the repair leaves
get a delay cell before the endpoint pin, and the antenna rounds follow the
reroute (3696aae).

.. list-table::
   :header-rows: 1

   * - figure
     - before the stage
     - after the stage
   * - setup, slow
     - -0.353 ns, 6 endpoints
     - met
   * - hold, slow
     - -1.117 ns, 126 endpoints
     - met
   * - hold, fast
     - -0.870 ns, 253 endpoints
     - -0.011 ns, 3 endpoints
   * - setup, fast
     - met
     - met
   * - router markers, antenna nets
     -
     - 0, 0 (one antenna round, 20 diodes)

Timing is the stage's own extraction with the kit's rules, both corners in
one session. Repairs: 6 port registers moved to other leaves (R17's tree
was built before the tree stage balanced them), 12 hold buffers, 3 cells
resized; the hold repair stopped within its margin again (RSZ-0064), and
17 delay cells in 3 rounds then cleared every endpoint, the worst from
-0.519 ns (``u_input.u_parser.cfg_wr_data[10]`` scan data, a
``sg13g2_dlygate4sd3_1`` and then a ``sg13g2_dlygate4sd1_1``). 362 nets
were rerouted.

The delay cells were placed until no endpoint had negative slack, and the
reroute then cost 11 ps at the fast corner on three endpoints. The stage
now places them until every endpoint has the hold repair's margin of
30 ps.

Not run: sign-off on this database; the clean build (R22) runs the stage
on its own routes.
