Bank ECO stage
==============

The routed bank missed setup by 0.54 ns at the flow's own extraction, with a clock slew of 0.68 ns and 20 antenna nets (run 9). Those are long routes whose load global routing underestimated, so we added a scripted ECO stage on the routed database, ``make bank-eco`` (``flow/l2c_bank/eco.tcl``), which writes ``7_eco`` files beside ``6_final``.

The stage reads the routed database and its extraction, takes the trunk rule off for the incremental global route, upsizes the clock drivers above 0.40 ns of slew, repairs slew, capacitance, setup and hold, legalizes only the changed cells, destroys the wires of the changed nets, repairs antennas, puts the trunk rule back and routes again. In its first run the detailed router stopped with DRT-1231 on five pins without an access point next to moved cells, so the stage now also reroutes every net with a pin on a cell within 4 um of a changed one (6,727 nets), which is most of its 37 minutes.

.. list-table:: Bank, slow and fast corners, the flow's extraction
   :header-rows: 1

   * - Figure
     - 6_final (run 9)
     - 7_eco (run 10)
   * - Setup WNS / TNS at slow
     - -0.544 / -1.873 ns
     - -0.047 / -0.047 ns
   * - Hold WNS at slow / fast
     - -0.005 / -0.137 ns
     - -0.214 / -0.183 ns
   * - Clock slew
     - 0.683 ns
     - 0.449 ns
   * - Insertion delay
     - 1.75 to 2.68 ns
     - 1.69 to 2.59 ns
   * - Antenna nets
     - 20
     - 4
   * - Max-slew / max-cap pins
     - 415 / 7
     - 60 / 3
   * - Router violations
     - 0
     - 0
   * - Cell area, utilization
     - 405,560 um2, 54.1%
     - 409,116 um2, 54.6%

Hold got worse. The worst hold path at both corners is the input ``rd_data[41]`` to ``u_miss.fill_row1[41]``, whose clock branch was upsized. The repair ran without wire estimates for the changed nets (EST-0027), so it sized the hold fix on the old clock arrivals. The next round is a hold repair and a small reroute on the ECO's own extraction, and an antenna round after routing for the four nets left.

Not run on ``7_eco``: ``signoff``, the strict antenna deck and a ``[frozen]`` comparison. The sign-off configuration still reads ``6_final``.

ECO on the sign-off extraction
------------------------------

Run 16 rebuilt the bank of run 14 from the committed flow and ran ``signoff run`` on it. It ended SIGNOFF OPEN with 25 checks passed, DRC, LVS, antennas and routing among them, and four open::

    OPEN  slack       fail setup/func/slow_1p08V_125C: -1.1621 ns, u_queue.hold[151]$_DFF_P_/Q to u_snoop.job_line[0][16]$_DFFE_PP_/D; 135 of 8207 endpoints miss
    OPEN  slack       fail hold/func/fast_1p32V_m40C: -0.045813 ns, u_pipe.tag_word[33]$_DFFE_PP_/Q to u_tag.g_256.u_macro/A_DIN[33]; 6 of 8207 endpoints miss
    OPEN  electrical  fail slew/func/slow_1p08V_125C: 546 pins over; worst _16347_/B 1.796 ns (at most 0.9)
    OPEN  clocks      fail slew/func/typ_1p20V_25C: 342.7 ps (at most 150), u_queue.g_entry[0].stored[153]$_DFF_P_/CLK; 8 of 3983 pins over

Sign-off reads setup 0.45 ns worse than the flow's own extraction of the same database (-0.71 ns), since it takes the vias' resistance from the kit's rules and spreads the capacitance by 12% at the slow and fast corners. The ECO stage therefore now reads the SPEF that ``signoff run --only parasitics`` writes for each corner of the database before it, and repairs at slow, typical and fast together (``make bank-eco``).

Its first database (run 18) met setup with +0.11 ns at the flow's extraction, but hold fell to -0.26 ns and the clock slew rose from 0.37 to 0.55 ns. The worst hold path captures on a leaf of ``u_wbuf.output_clk`` that drives 0.29 pF, whose wires had been destroyed with those of every net beside a new hold cell and routed again. A second try, which kept the clock nets' wires, stopped with GRT-0183 in the antenna repair after the detailed route, on a signal net beside a trunk that still had its rule. The stage now writes the routed database before that repair and takes the trunk rule off around it.

With clock wires kept (run 19), sign-off met setup at every corner but failed the layout::

    FAIL  routing     fail opens: 214 of 19807 signal nets open: clk_core (clkbuf_0_clk_core/A on Metal1 at 866.960 209.583 um does not reach port clk_core), ...
    FAIL  lvs         fail opens: 214 opens: clknet_leaf_27_clk_core_regs is in 2 pieces, ...
    FAIL  drc         fail rule/M5.d: 343 of 'Min. Metal5 area (µm²) = 0.144' ...
    OPEN  slack       fail hold/func/slow_1p08V_125C: -0.33965 ns, u_queue.g_entry[0].stored[40]$_DFF_P_/Q to u_wbuf.wb_data[31]$_DFF_P_/SCD; 38 of 8207 endpoints miss

Run 22 rerouted the clock nets beside changed cells again, with the trunk rule off around the antenna repair. Sign-off (``--only parasitics,slack,electrical,clocks,routing,lvs,antenna``) still found 105 open clock nets, the trunk ``clk_core`` among them, 229 Metal4 and Metal5 minimum-area faults on clock nets, and hold at -0.28 ns. Both variants leave trunk nets open, while the routed bank they start from has none. The trunk rule, which the stage takes off for the incremental global route and gives back before the detailed route, is the part common to both, and is the first suspect. We have not found the cause.

.. list-table:: Bank, sign-off figures unless named
   :header-rows: 1

   * - Figure
     - Run 16 (``6_final``)
     - Run 19 (``7_eco``, clock wires kept)
     - Run 22 (``7_eco``, clock wires rerouted)
   * - Setup WNS at slow
     - -1.162 ns
     - met
     - met
   * - Hold WNS at slow / fast
     - +0.026 / -0.046 ns
     - -0.340 / -0.184 ns
     - -0.276 / -0.148 ns
   * - Slew pins over at slow
     - 546
     - 63
     - 68
   * - Clock pins over 150 ps at typical
     - 8
     - 19
     - 18
   * - Open nets
     - 0
     - 214
     - 105
   * - Cell area
     - 399,930 um2
     - 404,317 um2 (flow)
     - 404,317 um2 (flow)

The signed bank stays ``6_final`` (``BANK_SIGNED`` in ``flow/flow.mk``), and the top's views and GDS come from it. Run 22's timing figures are unreliable where nets are open, since sign-off reads no parasitics for them.

ECO of run 26
-------------

Run 26 left 14 slew pins, one SRAM output over its capacitance limit, and nothing else open in timing. The stage was cut down to those misses (run 28). It keeps the trunk rule on throughout, repairs design and only then timing where sign-off's extraction shows a miss, and destroys no clock net's wires. It changed 12 cells and 33 nets and routed with no router violation, but sign-off (``--only routing,lvs,antenna,electrical,slack`` on ``7_eco``) found::

    FAIL  routing      fail opens: 205 of 21212 signal nets open: clk_core (port clk_core on Metal4 at 828.960 1.000 um does not reach clkbuf_0_clk_core/A), ...
    FAIL  routing      fail rules/Min_Area/Metal5: 318 in build/signoff/eco27/routing/violations.txt: clknet_0_clk_core_regs at 1102.080 222.180 um, ...
    FAIL  antenna      fail nets: 16 nets break an antenna rule: clknet_3_6_0_u_wbuf.output_clk on Metal5 at clkbuf_5_26_0_u_wbuf.output_clk/A (ratio 204.52, at most 200.00), ...
    OPEN  slack        fail hold/func/slow_1p08V_125C: -0.0646 ns, u_wbuf.g_entry[0].row0[39]$_DFF_P_/Q to u_queue.hold[45]$_DFF_P_/SCD

So the trunk rule's removal was not the cause. The detailed router, run again on a database whose clock nets are already routed with their rule, leaves those clock wires open and short of minimum area where it repairs, whether or not the stage touched them. The next try is the one that holds the routed clock nets as special nets while the changed nets are routed. It was not written. The signed bank stays ``6_final`` of run 26.

ECO with held clock nets
------------------------

Run 33 wrote the held-net ECO on the routed bank of run 31, whose whole sign-off left 9 slew pins (worst 0.908 ns) and one hold miss (-0.023 ns at a data SRAM input). The round is now two sessions. ``flow/lib/eco_repair.tcl`` reads the database and sign-off's extraction of each corner, repairs slew, capacitance, setup and hold, legalizes only the new and resized cells, destroys the wires of the changed nets and of the signal nets within 4 um of a changed standard cell, and hands over a DEF, its guides and the changed cells. ``flow/lib/eco_route.tcl`` reads that DEF, makes each routed clock net special with a copy of its shapes, routes, repairs antennas with the clock nets still held, and releases them. The same round serves the top (``make top-eco``).

Each try on run 31's database failed for one reason, which the next fixed:

- The router refuses guides on a special net (DRT-0218). The held nets' guides are set aside and put back on release.
- The copy gave 1,895 spacing faults against unchanged signal wires at the first iteration. The router reads a special box as a path and extends it by half its width at both ends, so each copied box is now shortened by as much. Three faults were left.
- In a session read from the ``.odb``, the router failed writing its pin access back (DRT-0300, once a crash in ``updateDbAccessPoints``). The route session now reads the DEF, and the guides travel in a file.
- A design read from the DEF takes its core from the rows, which the macros cut short (514 um high, not 854). The edit session writes the core and the route session sets it.
- The antenna rounds rewrote the guides of released clock nets (DRT-0218). The clock nets stay held through the rounds.
- The router drops the regular wire of a special net. Sign-off found 1,270 nets without parasitics. The wire is now detached before the route and attached again after it.
- Trunk nets left free over changed cells came back open (8 nets at sign-off). Trunk nets are always held, and a leaf net is left free only where its Metal1 or Metal2 shapes pass over a changed cell (5 nets).
- The wire walker skips a wire's patches, so a signal was routed into a clock net's Metal3 patch (2 shorts, 9 spacing faults at sign-off). The patches are read from the DEF and held too.
- The DEF carries no global connection rules, and the grid check of the whole run found 66,590 supply pins on no net. The route session gives the grid's rules again. The routing was unchanged (the DEF's nets section is identical).

The round changed 16 cells (15 hold buffers and one resize) and 34 nets, and rerouted 457 signal nets near them. The route session took about 4 minutes at 8 threads, with no router violation and no antenna net after one diode round (6 diodes).

.. list-table:: Bank, sign-off figures (``--only`` on run 33's database)
   :header-rows: 1

   * - Figure
     - Run 31 (``6_final``)
     - Run 33 (``7_eco``)
   * - Setup WNS at slow
     - +0.229 ns
     - +0.276 ns
   * - Hold WNS (worst corner)
     - -0.023 ns
     - +0.059 ns
   * - Slew pins over 0.9 ns
     - 9
     - 0
   * - Routing, LVS, antenna, parasitics, clocks
     - pass
     - pass
   * - Cell area, utilization (flow)
     - 415,552 um2, 50.4%
     - 415,800 um2, 50.4%

The views are now written from sign-off's extraction of the signed database (``parasitics_7_eco``) rather than from the flow's own, which had set the setup arcs of some inputs up to 0.19 ns lower (``wb_ready``) and 0.06 ns at ``rsp_credit``.

Not done in run 33: DRC, the strict antenna deck and a ``[frozen]`` comparison.

Run 34 rebuilt the round by ``make`` on run 31's final database, with the supply rules in the route session, and wrote the views from ``parasitics_7_eco``. Its whole ``signoff run --record`` ended SIGNOFF PASS with 28 checks passed, DRC, LVS, routing, antenna, IR drop and mutants among them::

    PASS  slack        42 of 42 items passed, 331 s
    PASS  electrical   19 of 19 items passed, 331 s
    PASS  drc          3 of 3 items passed, 803 s
    SIGNOFF PASS l2c_bank: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

    setup/func/slow_1p08V_125C 0.27561 ns, u_data_low.g_1024.u_macro/A_DOUT[63] to u_rsp.capture[63]$_DFF_P_/D
    hold/func/fast_1p32V_m40C 0.058953 ns, u_pipe.tag_word[33]$_DFFE_PP_/Q to u_tag.g_256.u_macro/A_DIN[33]
    slew/func/typ_1p20V_25C 111.67 ps (at most 150), 0 of 3983 pins over

The views of run 34 are bit-identical to those written before the supply rules were added, since the routing did not change. Not run on run 34: the strict antenna deck and a ``[frozen]`` comparison (the configuration freezes nothing).
