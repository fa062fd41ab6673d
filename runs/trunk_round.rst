Trunk route round at the top
============================

Top run 49 signed the top at ``10_eco``, but the trunk rule failed there on 3 short wires at the output pin of the port-skew round's delay cell. We added a round after it (``11_eco``) that routes such a trunk alone on the clock layers, and signed the top again at that round (run 50). The bank is not touched.

Cause
-----

The port-skew round turned ``delaybuf_12_clk_core`` from ``sg13g2_buf_8`` into ``sg13g2_dlygate4sd1_1`` in place. The delay cell's output pin lies at its right edge, between the Metal2 track inside the cell (x = 2183.04 um) and the one on its edge. The round's route reached the pin on the next track out (x = 2184.00 um), with a Metal3 jog back to the trunk's Metal4 wire.

The inside track was taken. A Metal2 wire of ``rd_data[67]`` ran along it across the cell. The round frees the nets of cells within 4 um of a changed cell, which that net is not, so its wire went into the route as it was. The router kept it on the track, hopping it over the pin on Metal4 between y = 926.10 and 930.72 um, and reached the pin from the next track out.

::

    layer delaynet_12_clk_core wire on Metal3 at (2181.98 926.84) (2184.10 927.04), 2.12 um long
    layer delaynet_12_clk_core wire on Metal2 at (2183.90 926.84) (2184.10 927.88), 1.04 um long
    layer delaynet_12_clk_core wire on Metal2 at (2183.18 927.68) (2184.10 927.88), 0.92 um long
    trunk-rule: FAIL 3 trunk segments lie outside Metal4 and Metal5

Fix
---

The new round (``flow/lib/eco_trunks.tcl``) runs in a session read from the ``10_eco`` DEF, with the guides that round wrote for its own route.

- It finds each trunk net, counted as the rule counts it (loads that are buffers or inverters, antenna diodes aside), with a wire below Metal4 outside the cells on the net, and the cell where that wire lies.
- It frees the signal nets with a wire or via below Metal4 over that cell.
- It routes the trunk alone on Metal4 and Metal5, as the route stage routes trunks, with every other routed net held as fixed wires and every unrouted one set aside.
- It hands the design to the usual ECO route (``eco_route.tcl``), which holds every clock net and routes the freed nets.

The router keeps the layer range of its first run in a session and refuses ``-bottom_routing_layer``, so the two routes run in two sessions.

::

    trunk net delaynet_12_clk_core: 3 wires below Metal4 outside its cells
    trunk nets to route again: 1, at cells delaybuf_12_clk_core
    signal nets over those cells: 9 _02803_ net29444 net33520 net33581 net33694 net37004 net39526 net40129 {rd_data\[67\]}
    held nets: 38256, 819817 shapes; unrouted nets set aside: 52
    trunk route: router violations 0
    ECO held clock nets: 1469, 45190 shapes; free over changed cells: 0

The trunk now drops from Metal4 to the pin by a via stack at x = 2183.04 um, inside the cell. The freed nets routed from 204 violations to none at the router's fourth iteration, and no net broke the antenna rule.

A first trial routed both nets of the changed cell alone, with every other wire held and none freed. The output net reached the pin inside the cell but shorted twice with the Metal2 wire of ``rd_data[67]``, which is why the round frees the signal nets over the cell. The input net ``clknet_leaf_7_clk_core`` carries the trunk's routing rule but also reaches a clock gate, so the rule counts it as a leaf net. Routed alone against held wires over about 1 mm, it still had 33 violations when the router gave up, at its 62nd iteration. The round therefore takes only the nets whose wires break the rule, and the input net keeps its route.

The run is repeatable. The same script in a separate work tree, from the same ``10_eco``, wrote a byte-identical DEF.

Top, run 50
-----------

Run 50 is ``signoff run signoff/l2c.toml --record`` on ``11_eco``, with the bank's run 47 as its level.

::

    SIGNOFF PASS l2c: 30 passed; not applicable: frozen, rebuilt, faults, record
    setup/func/slow_1p08V_125C pass 0.22737 ns (at least 0), u_bank2/rsp_valid to u_bank2/rsp_credit[2]
    hold/func/fast_1p32V_m40C pass 0.08997 ns (at least 0), u_mode_table.access_write$_DFF_PN0_/Q to u_mode_table.u_sram.g_512.u_macro/A_REN
    port_skew/func/slow_1p08V_125C/clk_core pass 0.30695 ns (at most 0.5), g_core[0].u_core_port.second_request[139]$_DFF_P_/CLK at 2.189, mean 2.496; 0 of 2414 port registers over
    slew/func/typ_1p20V_25C pass 134.13 ps (at most 150), g_core[0].u_core_port.output_lane[1]$_DFFE_PN0P_/CLK; 0 of 4275 pins over
    drop/VDD pass 0.039083 % (at most 1.5), 0.469 mV at clkbuf_block_0_1 (2021.52, 699.807)
    PASS  drc          3 of 3 items passed, 4325 s

.. list-table:: Top, sign-off's figures and the own checks
   :header-rows: 1

   * - Figure
     - Run 49 (``10_eco``)
     - Run 50 (``11_eco``)
   * - Verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - Trunk nets, segments off Metal4 and Metal5
     - 548, 3 at one net
     - 548, none
   * - Setup / hold WNS
     - +0.227 / +0.090 ns
     - +0.227 / +0.090 ns
   * - Flat setup / hold
     - +0.228 / +0.078 ns
     - +0.228 / +0.078 ns
   * - Port skew of ``clk_core`` at slow
     - 0.307 ns
     - 0.307 ns
   * - Clock pins at typical, worst
     - 134.13 ps
     - 134.13 ps
   * - Strict antenna markers, over 220
     - 54, none
     - 54, none
   * - DRC, LVS
     - clean, DRC in 4,833 s
     - clean, DRC in 4,325 s
   * - IR drop, power on the workload
     - 0.039%, 69.78 mW
     - 0.039%, 69.78 mW
   * - Placed cell area
     - 649,699 um2
     - 649,699 um2

Release runs
------------

With nothing open, we ran ``signoff run --release`` on both signed databases, the bank first (run 51) and then the top (run 52) with run 51 as its level. Both end SIGNOFF PASS, and their ``record`` check finds the figures of runs 47 and 50 within 2%.

::

    SIGNOFF PASS l2c_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS l2c: 31 passed; not applicable: frozen, rebuilt, faults

Own checks
----------

Every target of ``make own-checks`` ran on runs 47 and 50, in three ``make`` calls, and passed: the trunk rule (548 trunk nets at the top, 403 in the bank, none outside the rule), flat timing (+0.228 ns setup, +0.135 / +0.078 ns hold), insertion delay (``clk_core`` 2.017 to 3.202 ns at slow), scan shift (20 chains, 20,207 flops), the strict antenna deck (54 markers, none over 220), the floorplan, reset-x, utilization, the mutant proofs, the register-crossing harness and the release SDC, each with its bad-input case. ``make release`` wrote both hand-off folders, the top's from ``11_eco``.

Not run or not checked
----------------------

- The round frees only signal nets over the cell where a trunk's wire breaks the rule. A trunk blocked by a clock net's wire there would still meet it, since every clock net is held. No such case has come up.
- One ``make signoff`` from a clean checkout has still not been made. The top of run 50 was built by ``make top-eco`` on the ``build/`` of runs 47 and 49, which reran only the new round.
- Sign-off notes that it did not run the kit's extra DRC rules in either release run, since each level has over 10,000 cells, and that neither run checked density.
