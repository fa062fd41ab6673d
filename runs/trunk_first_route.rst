Trunks routed first
===================

Run 40 is a route trial on the bank's global route of run 34, outside ``make``. The signed bank fails the trunk rule with 1,104 trunk segments on Metal2 and Metal3 and 10 spacing findings. The global router keeps the trunks on Metal4 and Metal5, and the wires leave them in the detailed route.

Cause
-----

- Only 37 trunk guides lie below Metal4 over more than one gcell, and ``lift_trunk_guides`` moves all of them. Every trunk net carries the rule when the detailed route starts.
- Of the trunk wires of ``6_final``, 644 of the 794 Metal3 segments (4,379 of 4,799 um) and 124 of the 282 Metal2 segments lie outside every guide of their own net. Most lie in the logic south of the tag macro.
- The detailed router has one layer range for all nets. ``set_routing_layers -clock`` reaches only the global router, and ``detailed_route -bottom_routing_layer`` stops with DRT-0509.
- A wire outside its guide costs the router little more, and the rule gives no width or spacing below Metal4, so a trunk costs its default width on Metal3. In the first iteration Metal4 and Metal5 carried most of the conflicts (4,616 and 5,652 of 19,394), and the router left the crowded trunks on Metal3.

Trial
-----

The trunks are routed first and alone, then held while everything else is routed.

- A first session reads ``5_1_grt.odb``, keeps every net's guides in a file, assigns the rule and lifts the guides as the route stage does, and makes every other net special without guides, so that the router sees only their pins. With the routing layers set to Metal4 and Metal5 the router reaches the cells' Metal1 pins by via stacks inside the cells. The antenna rounds run in this session, since the trunks stay held from then on.
- A second session reads that DEF as the ECO route does, holds each trunk as a special copy of its shapes, restores the guides and routes the rest with the usual layers, then runs the antenna rounds and releases the trunks.
- The router keeps only the layer's spacing (0.21 um) to a special wire, so each copied trunk wire is widened by 0.21 um on each side. A special box is read along its longer side, so each box carries its direction. Without that, a first try left 26 spacing findings of 0.18 to 0.30 um on short Metal4 stubs.

.. list-table:: Bank, the flow's extraction
   :header-rows: 1

   * - Figure
     - ``5_route`` (run 31)
     - Run 40, trunks first
   * - Trunk segments on Metal2 / Metal3
     - 282 / 794
     - 0 / 0
   * - Trunk spacing findings
     - 0 (10 after the ECO)
     - 0
   * - Router violations
     - 0
     - 0
   * - Antenna nets after the rounds
     - 0 (27 found)
     - 0 (65 found)
   * - Setup WNS at slow
     - +0.244 ns
     - +0.350 ns
   * - Hold WNS at slow / fast
     - -0.028 / -0.056 ns
     - -0.014 / -0.048 ns
   * - Insertion delay
     - 1.476 to 2.145 ns
     - 1.468 to 2.153 ns
   * - Route time at 4 threads
     - about 25 min
     - 6 min and 25 min

The trunk check, run with antenna diodes passed over as it now does, reads 402 trunk nets and no finding on the trial's database. Counted the old way it read::

    trunk-rule: pass, 400 trunk nets on Metal4 and Metal5 at 0.4 um width and 0.42 um spacing

The trial's database had no ECO round, fill, DRC or sign-off. Its signal route found more than twice the antenna nets of the stock route (65 against 27) and repaired them all, for a reason we have not looked into.

In the flow
-----------

The two sessions are now the route stage of both levels (``flow/lib/route_trunks.tcl`` and ``flow/lib/route.tcl``), and every ECO round holds the trunks the same way, widened by their rule's spacing.

- The first ``make`` run of the bank's trunk session kept the signal layer range. Its trunks took 695 um of Metal2 and 4,060 um of Metal3 in the gcells where their pins lie, and the held stubs then blocked the pin access of neighbouring cells. The signal route stalled at 36 Metal2 shorts and 3 spacing findings for 13 iterations, and we stopped it.
- The trunk session now sets the routing layers to Metal4 and Metal5 before its detailed route, as the trial did. The trunks then leave no wire on Metal2 or Metal3 (48,500 um on Metal4 and 92,026 um on Metal5), and the signal route converged to no violation.
- A via of a held trunk is widened on Metal4 and Metal5 as well, since its pad carries the trunk's spacing there.

