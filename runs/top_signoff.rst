First sign-off run of the top
=============================

Run 21 is the top of run 20 taken on through detailed routing, two antenna rounds and the final stage, on the bank views of run 16. Its stages up to the detailed route ran by hand in a copy of the checkout with the committed flow scripts and settings, at the pinned thread counts (four, and eight for the detailed route). ``make top-final`` then ran the final stage in the checkout itself. ``signoff run signoff/l2c.toml`` read its GDS and database.

.. image:: pictures/l2c_layout.png

The routed top: the four banks around the spine, mirrored so that their pin edges face it, the mode table west of the stem's head, and the stem between the southern banks.

Routing
-------

The detailed route went from 62,777 violations to none in six iterations, in 25 minutes at eight threads. The antenna check then found 948 nets over the ratio. The first antenna round added their diodes and left shorts that the router cleared only at about ten minutes an iteration, and the second round left 7 nets. From ``build/l2c/logs/5_route.odb.log``::

    [INFO DRT-0199]   Number of violations = 62777.
    [INFO DRT-0199]   Number of violations = 10371.
    [INFO DRT-0199]   Number of violations = 9337.
    [INFO DRT-0199]   Number of violations = 277.
    [INFO DRT-0199]   Number of violations = 59.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO GRT-0012] Found 948 antenna violations.

A run that repaired antennas at global route as well (run 23) stopped there with GRT-0232, since the repair's own global route does not accept the top's last 42 overflows. The top keeps antenna repair to the routed database.

Two faults of the flow's GDS
----------------------------

The first GDS put three of the four banks off their sites, one of them 810 um below the die. KLayout's DEF reader found no macro in the bank's abstract, made a dummy of no size, and placed the mirrored and turned banks at their DEF locations without the shift by their size. It also lined each SRAM's GDS outline, which reaches 0.225 um below the LEF's, up with the DEF location, so unmirrored SRAMs stood 0.225 um high in both levels. Sign-off's LVS found the mode table off its database position. ``scripts/stream_gds.py`` now sets each block instance where its LEF outline starts at its DEF location, and fails on one that matches no placement. The bank's GDS was written again and its whole run repeated (SIGNOFF OPEN, the same figures as before).

Shift-mode constraints
----------------------

A first reading of the run found 170 hold misses in shift mode, down to -1.25 ns, all between ``clk_reg`` and ``clk_core`` registers, such as ``u_reg_port.request_level`` to the first stage of ``u_csr.u_request_sync``. In shift both clocks come from the tester's one source, but their trees differ by more than a nanosecond. No chain mixes the two clocks, so each of these paths ends on a functional D pin that the scan enable blocks. The shift constraints now drop hold on register paths between the two clocks, and keep it on the scan ports. A first version dropped it for the whole clocks and cut hold at chain 3's scan ports, which ``constrained`` failed (``port_hold``). That version was read by the whole run below, and the corrected one by a run of the timing groups after it.

Results
-------

The whole run (``build/signoff/l2c``) read the first shift constraints. A second run of ``sdc``, ``constrained``, ``exceptions``, ``slack`` and ``clocks`` read the corrected ones, and all but ``slack`` passed. From the whole run::

    PASS  structure    7 of 7 items passed
    PASS  crossings    7 of 7 items passed
    FAIL  antenna      fail nets: 7 nets break an antenna rule: net678 on Metal2 at place38562/A (ratio 444.54, at most 200.00), ...
    FAIL  electrical   fail slew/func/slow_1p08V_125C: 769 pins over; worst mem_araddr[4] 4.211 ns (at most 0.9)
    FAIL  slack        fail setup/func/slow_1p08V_125C: -0.7054 ns, u_bank0/rsp_core[0] to u_bank1/rsp_credit[2]; 42 of 10159 endpoints miss
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    ERROR lvs          error inside/l2c_bank: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

.. list-table:: Top, sign-off figures at slow unless named
   :header-rows: 1

   * - Check
     - Run 21
   * - Setup WNS / TNS
     - -0.705 / -4.77 ns, 42 endpoints
   * - Hold WNS, slow / fast
     - -0.029 ns / met
   * - Slew pins over 0.9 ns
     - 769
   * - Clocks (latency, skew, clock-pin slew)
     - pass
   * - Antenna nets
     - 7
   * - Routing, grid, IR drop, power
     - pass
   * - Equivalence, RTL, gate-level simulation, bench, coverage, mutants
     - pass
   * - LVS
     - 11 of 12 items pass, error on the bank's inside
   * - DRC
     - no verdict, the deck still running after 75 minutes
   * - Cell area, flow
     - 602,756 um2

What failed or was left
-----------------------

- Setup misses by 0.705 ns at slow on 42 endpoints, worst from ``u_bank0/rsp_core[0]`` to ``u_bank1/rsp_credit[2]``, a path between the two northern banks through the top. ``u_bank2/scan_out[1]`` to ``scan_out[13]`` misses its output budget by 0.265 ns, and one core input misses hold by 0.029 ns.
- 769 pins exceed the 0.9 ns slew limit at slow. The worst are constant AXI outputs such as ``mem_araddr[4]`` at 4.2 ns, driven by a tie cell over a long wire to the south edge.
- 7 nets break the antenna ratio after the two antenna rounds, worst 444 on Metal2.
- LVS ends in an error on the bank's inside, since the bank has no SIGNOFF PASS to show that it is clean. The rest of LVS passes.
- DRC had not finished when these records were written, so the whole run has no verdict, and the figures above come from its finished checks.
- Not run on this top: an ECO stage, the strict antenna deck of the kit, and a ``[frozen]`` comparison.

DRC of run 21
-------------

A run of the DRC group alone on run 21's GDS (``signoff run signoff/l2c.toml --only drc -j 6``) found no DRC marker. It failed only on the pending row that said DRC had no verdict::

    FAIL  drc          3 of 4 items passed, 3841 s
            fail pending/*: nothing fails under the pending row l2c:drc: remove the row
            note: black boxes, not checked inside: l2c_bank (passed in /var/cache/l2c/build/signoff/l2c_bank/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

The banks are read as black boxes, whose own runs check them, and the deck took 64 minutes at six cores.
