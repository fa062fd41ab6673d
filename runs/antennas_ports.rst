Antennas at global route, port buffers and tie cells
====================================================

Run 29 left the top with 70 pins over the slew limit (worst 2.14 ns), one antenna net, and an output budget missed by 0.434 ns on ``scan_out[19]``, and the bank of run 26 at 57.0% utilization. We traced each to its cause on the databases of runs 26 and 29, tried the fixes at global route on run 29's tree (run 30), and then rebuilt both levels by ``make`` (runs 31 and 32).

Causes
------

- The top's global route kept 20 overflows after its ten rerouting rounds, so the antenna repair's own route stopped (GRT-0232) and antennas were left to three rounds after the detailed route. Those rounds added 1,296 diodes and rerouted long nets that no repair saw again.
- The ``scan_out[19]`` path ran through a net that the detailed route took over 1,189 um of Metal2 and 2,806 um of Metal3, for a driver and load 680 um apart in x and 831 um in y. It extracted at 0.67 pF and 2.4 kOhm, and took 1.60 ns.
- The memory port's outputs were driven from inside the spine. ``mem_araddr[23]`` hung on ``place34596`` 926 um north of its pin. The timing-driven placer had replaced the port buffer with one of its own and left it beside the logic.
- The tie cells were shared among their loads before global placement, which then moved the copies. One copy fed six byte-mask pins of a data SRAM and a flop 600 um away.
- The bank's outline was sized for 17% of growth from synthesis, and run 26 grew by 28%.

Trials at global route (run 30)
-------------------------------

Each trial ran the top's global-route stage, or the bank's for the last one, on the tree of run 29 or run 31.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - A
     - 60 rerouting rounds, antenna repair before the repair round
     - no overflow after 15 rounds; 882 antenna nets, 920 jumpers, 108 diodes; the estimator then refused the repairs (EST-0104)
   * - B
     - as A, estimate read right after the route
     - EST-0104 again
   * - C
     - antenna repair after the repair round only
     - setup +0.115 ns (run 29 at the same stage: -0.010 ns); 851 antenna nets repaired to none; 7 slew pins, worst 1.22 ns at memory port outputs
   * - D
     - design repair after the antenna repair, diodes only as well
     - EST-0104
   * - E
     - design margin 50% in place of 15%
     - cell area 677,568 um2 against 621,142; 8 slew pins, worst 1.11 ns, still at memory port outputs
   * - F
     - port buffers named by ``buffer_ports`` moved to their pins
     - 18 slew pins after the antenna repair, worst 1.75 ns on a net with a diode; ``mem_araddr[24]`` still driven by a placer's buffer 880 um away
   * - G
     - F, with design repair after the antenna repair
     - setup +0.014 ns, hold +0.131 / +0.027 ns, no overflow, clock slew 0.419 ns; 7 slew pins, all memory outputs driven by the placer's buffers
   * - K
     - bank: placement estimate read before the global-route estimate, after the antenna repair
     - the design repair then runs (1 buffer on 6 nets)

The margin did not help, since the long wires were between a port and its driver. The estimator refuses any repair after the antenna repair until a placement estimate has run over every net.

Fix
---

- ``flow/lib/place.tcl``: any buffer alone on a port net is moved to the port's pin after global placement, and its port net is kept from the repairs. The tie cells are shared after global placement, grouped by the loads' pin positions.
- ``flow/lib/grt.tcl``: a design repair after the last hold round, and the antenna repair after the repair rounds, followed by a placement estimate, the global-route estimate and one more design repair with its incremental route.
- ``flow/l2c/setup.tcl``: 50 rerouting rounds, antenna repair at global route, design margin 25%, the bank's measured growth from global route to extraction.
- ``flow/l2c_bank/setup.tcl``: outline growth 1.28 and design margin 25%.
- ``flow/lib/cts.tcl``: a clock buffer over the fanout limit of 8 hands its loads to new buffers of its kind. Run 29's ``clkbuf_0_clk_reg`` drove 16. In run 32 the step added two buffers there, and the fanout check passes. The bank's tree had no driver over the limit.
- ``flow/l2c/pdn.tcl``: the TopMetal1 straps are offset so that a pair stands on the die's centre line. The wider banks left the rows of the plain channel between the northern banks without a strap (PDN-0179).
- ``constraints/l2c.shift.sdc``: ``scan_in[3]`` and ``scan_out[3]`` are timed against ``clk_reg``, the clock of their chain, as in functional mode. Against ``clk_core`` their hold budget missed by 0.103 ns in run 29.

The port-buffer rule was first written for the buffers that ``buffer_ports`` names. When it was widened to any buffer, we ran the bank's placement again with the wider rule, and its database came out bit-identical to run 31's, since every buffer alone on a bank port net had the first kind of name.

Results
-------

Both levels were rebuilt by ``make`` from these files, the bank as run 31 and the top on its views as run 32, and each had a whole ``signoff run --record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank, run 26
     - Bank, run 31
     - Top, run 29
     - Top, run 32
   * - Outline (um)
     - 1,657.92 x 832.44
     - 1,703.04 x 855.12
     - 4,020.48 x 2,680.02
     - 4,088.16 x 2,725.38
   * - Utilization of the routed bank
     - 57.0%
     - 50.4%
     -
     -
   * - Cell area (um2, flow)
     - 426,814
     - 415,552
     - 621,314
     - 622,270
   * - Global-route overflow
     - 0
     - 0
     - 20
     - 0
   * - Diodes of the routed antenna rounds
     -
     -
     - 1,296
     - 28
   * - Sign-off setup (ns)
     - +0.290
     - +0.229
     - -0.434 at scan_out[19]
     - -0.090 at u_bank3/scan_in[3]
   * - Sign-off hold (ns)
     - +0.042
     - -0.023 at one SRAM input
     - -0.103 at scan_out[3] in shift
     - +0.042
   * - Pins over the slew limit
     - 14
     - 9, at most 8 ps over
     - 70, worst 2.14 ns
     - 5, worst 1.72 ns
   * - Antenna nets
     - 0
     - 0
     - 1
     - 2

The bank's run ends SIGNOFF OPEN on its last slews and one hold miss. Its 9 slew pins lie within 8 ps of the limit, 8 of them on the net of one inverter, whose routed wire reads past the 25% margin that design repair kept. The hold miss is at ``u_data_low.g_1024.u_macro/A_DIN[2]``, whose library hold time is 0.36 ns. Both need a routed repair, and any change to the bank reruns the top from its floorplan, so neither was made in this pass.

Report lines of the two whole runs::

    SIGNOFF OPEN l2c_bank (not signed off): 26 passed; open: slack, electrical
    fail slew/func/slow_1p08V_125C: 9 pins over; worst _10307_/B 0.9077 ns (at most 0.9)
    fail hold/func/fast_1p32V_m40C: -0.022674 ns (at least 0), u_queue.hold[2]$_DFF_P_/Q to u_data_low.g_1024.u_macro/A_DIN[2]
    SIGNOFF OPEN l2c (not signed off): 25 passed; open: antenna, slack, clocks, electrical, levels
    fail setup/func/slow_1p08V_125C: -0.089743 ns (at least 0), scan_in[19] to u_bank3/scan_in[3]; 2 of 10156 endpoints miss
    fail slew/func/typ_1p20V_25C: 182.55 ps (at most 150), u_mem_arb.idle$_DFF_PN1_/CLK; 7 of 4271 pins over

At the top, the antenna rounds after the detailed route fell from 1,296 diodes to 28, but the few nets that took them are the long ones. The worst slew and the only setup miss are on one net, from ``scan_in[19]`` to ``u_bank3``, which took two diodes there and reads 1.80 ns of wire delay. The output budgets of ``scan_out[19]`` and ``scan_out[3]`` are met. The top's clock pin slew at typical reads 182.55 ps on 7 pins against 150 (run 29 passed), on a fifth-level tree buffer that drives seven flops of the memory arbiter over 340 um besides its leaf buffer.

Not done
--------

- No routed repair stage was signed at either level. The bank's ECO stage still leaves clock nets open (Bank ECO stage), and the top has none.
- The design repair after the antenna repair at global route sees only the global routes, so the nets that take diodes in the routed antenna rounds are repaired by nothing.
- The stricter antenna deck of the kit was not run on either GDS.
- After the whole runs, a change to a bank setting that only the floorplan check reads made ``make`` run the final stage and the GDS stream of both levels again on the same routed databases. The bank's views came out bit-identical, but the GDS files now in the build were not compared with the ones the two runs judged, and their DRC and LVS were not run again.
- Read flat, the top misses setup by 0.568 ns on 41 endpoints, on paths from one bank's response register through the crossbar into another bank's output clock gate, which the banks' views time within their port budgets. The flat hold miss of -0.044 ns is the bank's own, at the same SRAM input in each bank.
