Wire estimates and the last slews
=================================

The bank of run 16 met setup at global route (+0.045 ns) and missed it by 0.708 ns at the flow's own extraction and by 1.162 ns at sign-off, with 385 and 546 pins over the slew limit. The worst setup path runs from ``u_queue.hold[151]`` through an inverter whose net the global route took from x = 627 um west to x = 237 um and back, 1,167 um of wire for a net of 281 um half-perimeter. Global route had estimated that net at 0.13 pF and a slew of 0.88 ns at ``_16347_/B``, just inside the limit, and the extraction gave 0.24 pF and 1.62 ns.

Cause
-----

The detour itself was in the global route, so the estimate, not the route, was wrong. We fitted the extracted capacitance of each net against its global-route guides by layer, over 9,542 signal nets of the bank and 24,758 of the top:

.. list-table:: Capacitance per um of guide, fF
   :header-rows: 1

   * - Layer
     - Platform value
     - Bank, extracted
     - Top, extracted
     - Bank clock nets, extracted
   * - Metal2
     - 0.169
     - 0.152
     - 0.147
     - 0.145
   * - Metal3
     - 0.183
     - 0.182
     - 0.184
     - 0.188
   * - Metal4
     - 0.166
     - 0.183
     - 0.171
     - 0.150
   * - Metal5
     - 0.086
     - 0.185
     - 0.214
     - 0.130
   * - TopMetal1
     - none (LEF)
     -
     - 0.156
     -

The platform's Metal5 value is less than half of the extraction's, and its vias carry a tenth of the LEF's 20 ohm a cut. Long routes on Metal5, which the global router takes around crowded tiles, therefore passed repair at global route and broke slew and setup once extracted. Clock nets carry the trunk rule's double spacing and extract lower on Metal4 and Metal5.

Fix
---

- ``flow/lib/parasitics.tcl`` sets the fitted signal values on Metal4, Metal5 and TopMetal1 and the LEF's via resistance, and the clock values for the tree's own estimate.
- Global route repairs with 15% slew and capacitance margin and 0.2 ns of setup margin, for the 12% capacitance spread that sign-off adds at slow and fast.
- Hold at global route is timed with the clock values. With the signal values the estimated clock arrivals spread 0.26 ns wider than extracted, and the repair added 2,663 hold cells.
- Each constant output port gets a tie cell at its pin. Tie cells that hold unused resets high serve loads within one 40 um tile only, since the repairs leave constant nets alone and one such net spanned 800 um of the bank at 1.23 ns of slew.
- Design repair at global route frees the scan controls from their case analysis, as placement does, so that the scan enable's tree is repaired too.

Runs
----

Run 24 took the bank through the whole chain with the fitted values and the margins. Its whole sign-off run met setup at every corner and the clock checks, and left hold at -0.118 ns on two endpoints at slow and 32 slew pins. The hold repair at global route had added 2,663 hold cells on estimated clock arrivals that spread 1.24 ns, against 0.97 ns once extracted. Run 25 timed hold on the clock values (1,801 hold cells at global route) and was stopped in detailed routing to free the cores for run 26, which added the tie and scan enable fixes and ran the whole chain and sign-off again. From ``build/signoff/l2c_bank``::

    OPEN  electrical   fail slew/func/slow_1p08V_125C: 14 pins over; worst place7659/A 0.9577 ns (at most 0.9)
    OPEN  electrical   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_tag.g_256.u_macro/A_DOUT[48] 65.7 fF (at most 64)
    FAIL  slack        fail pending/*: nothing fails under the pending row l2c_bank:slack: remove the row
    FAIL  clocks       fail pending/*: nothing fails under the pending row l2c_bank:clocks: remove the row

The FAIL lines are the pending rows that the run read, which are now removed. A second whole run on the same database with the rows removed ended SIGNOFF OPEN with 27 checks passed and electrical and the record open. DRC, LVS, antennas, routing, equivalence, gate-level simulation, mutants and IR drop passed as before.

.. list-table:: Bank, sign-off figures
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 24
     - Run 26
   * - Setup WNS at slow
     - -1.162 ns
     - +0.256 ns
     - +0.290 ns
   * - Hold WNS, worst corner
     - -0.046 ns
     - -0.118 ns
     - +0.042 ns
   * - Slew pins over 0.9 ns at slow
     - 546
     - 32
     - 14
   * - Clock pins over 150 ps at typical
     - 8
     - 0
     - 0
   * - Clock skew
     -
     - 0.879 ns
     - 0.703 ns
   * - Cell area
     - 399,930 um2
     - 435,046 um2
     - 427,489 um2
   * - Utilization, routed (``make utilization``)
     - 53.4%
     - 57.9% (flow)
     - 57.0%

Own checks on run 26: insertion delay passes at 1.70 to 2.41 ns with a clock transition of 0.448 ns against 0.45, scan shift passes all four chains, and utilization fails at 57.0% against 52 +- 2%.

Open
----

- Utilization. The core was sized for 17% of growth over synthesis, and repair on the fitted estimates took 12% at global route alone, most of it in 2,176 hold cells. Holding 52% needs a larger outline, and the top's floorplan and routes with it. Neither was run.
- The last 14 slew pins and the SRAM output are left to an ECO, which is not signed (below and in the bank ECO record).
- The fit was made on one route of each level. We did not check that the values hold for other floorplans.

Top
---

Run 27 was a trial of the top on run 24's views. It reached global route with +0.03 ns of setup and -0.02 ns of hold at fast, and routed to no violation with 887 nets over the antenna ratio. It was stopped in its antenna rounds once run 26's views existed.

Run 29 is the top built by ``make`` from synthesis to GDS on run 26's views, with the fitted estimates, the tie cells at the ports and a third antenna round. Global route ended with 20 overflows. The detailed route reached no violation in nine iterations, and the three antenna rounds took the nets over the ratio from 901 to 47, 2 and 1, with 1,296 diodes. From its whole sign-off run (``build/signoff/l2c``)::

    OPEN  slack        fail output_setup/func/slow_1p08V_125C: -0.43384 ns (at least 0), u_bank3/scan_out[3] to scan_out[19]; 3 of 896 endpoints miss
    OPEN  slack        fail output_hold/shift/fast_1p32V_m40C: -0.10288 ns (at least 0), u_reg_port.u_ack_sync.stage2$_DFF_PN0_/Q to scan_out[3]; 1 of 896 endpoints miss
    OPEN  electrical   fail slew/func/slow_1p08V_125C: 70 pins over; worst place31644/A 2.143 ns (at most 0.9), ANTENNA_609/A 2.143 ns (at most 0.9)
    OPEN  electrical   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_clk_reg/X 16 (at most 8)
    OPEN  antenna      fail nets: 1 nets break an antenna rule: net38717 on Metal2 at u_mem_arb.rd_data[113]$_DFF_P_/D (ratio 331.99, at most 200.00)
    PASS  clocks       16 of 16 items passed
    FAIL  drc          fail pending/*: nothing fails under the pending row l2c:drc: remove the row
    FAIL  lvs          fail pending/*: nothing fails under the pending row l2c:lvs: remove the row
    SIGNOFF FAIL l2c (not signed off): 24 passed; failed: drc, lvs; open: antenna, slack, electrical, levels, record

The DRC and LVS failures are pending rows that nothing failed under, now removed. The whole run was not repeated with them removed. The kit's DRC deck found no marker on the whole top in 3,786 s, with the banks read as black boxes checked by their own run. Setup and hold inside the top now pass, LVS passes with the banks taken from their own run, and the 4.2 ns slews on the constant AXI outputs are gone. What is left comes from the antenna rounds after the detailed route, whose diodes and reroutes no repair sees, and from the scan ports' budgets.

.. list-table:: Top, sign-off figures at slow unless named
   :header-rows: 1

   * - Figure
     - Run 21
     - Run 29
   * - Setup WNS inside the top
     - -0.705 ns, 42 endpoints
     - +0.069 ns, into u_bank0
   * - Hold WNS inside the top
     - -0.029 ns
     - +0.081 ns at fast
   * - Output budget misses
     - scan_out[13], -0.265 ns
     - scan_out[19], -0.434 ns; scan_out[3] hold -0.103 ns at fast in shift
   * - Slew pins over 0.9 ns
     - 769, worst 4.21 ns
     - 70, worst 2.14 ns
   * - Antenna nets
     - 7
     - 1
   * - Cell area (flow)
     - 602,756 um2
     - 621,314 um2

Own checks on run 29 with bank run 26: scan shift passes all 20 chains, insertion read flat is 0.79 to 3.49 ns but the clock transition reaches 0.498 ns at ``u_bank0/clkbuf_macro_1/A``, the trunk rule fails (1,503 bank and 853 top segments), and flat timing fails with setup -0.473 ns at slow on 47 endpoints (worst from ``scan_in[9]`` into ``u_bank1``'s chain under the functional input budget) and shift hold -0.213 ns on one endpoint.

Not run on run 29: a top ECO stage, the strict antenna deck, and a ``[frozen]`` comparison.
