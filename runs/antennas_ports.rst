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
- ``flow/lib/cts.tcl``: a clock buffer over the fanout limit of 8 hands its loads to new buffers of its kind. Run 29's ``clkbuf_0_clk_reg`` drove 16. In runs 31 and 32 the tree builder left no driver over the limit, so the step added nothing.
- ``flow/l2c/pdn.tcl``: the TopMetal1 straps are offset so that a pair stands on the die's centre line. The wider banks left the rows of the plain channel between the northern banks without a strap (PDN-0179).
- ``constraints/l2c.shift.sdc``: ``scan_in[3]`` and ``scan_out[3]`` are timed against ``clk_reg``, the clock of their chain, as in functional mode. Against ``clk_core`` their hold budget missed by 0.103 ns in run 29.

The port-buffer rule was first written for the buffers that ``buffer_ports`` names. When it was widened to any buffer, we ran the bank's placement again with the wider rule, and its database came out bit-identical to run 31's, since every buffer alone on a bank port net had the first kind of name.
