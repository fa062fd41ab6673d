First sign-off run of the bank
==============================

The bank was routed from the committed make chain with the trunk rule taken off for global routing, and ``signoff run signoff/l2c_bank.toml`` was run on its final database. 23 checks passed, among them DRC (862 KLayout rules, no marker), LVS, equivalence, gate-level simulation from random starts, crossings, the grid and static IR drop. Six failed::

    FAIL  structure    fail constant_output: 9 constant outputs not listed: rd_addr[0], rd_addr[1], ...
    FAIL  antenna      fail nets: 20 nets break an antenna rule: _03994_ on Metal4 (ratio 290.71, at most 200.00)
    FAIL  electrical   fail slew/func/slow_1p08V_125C: 554 pins over; worst place7266/A 1.961 ns (at most 0.9)
    FAIL  slack        fail setup/func/slow_1p08V_125C: -0.87524 ns, u_queue.hold[139]$_DFF_P_/Q to u_snoop.job_line[0][16]$_DFFE_PP_/D
    FAIL  clocks       fail slew/func/typ_1p20V_25C: 538.76 ps (at most 150), 151 of 3983 pins over
    ERROR record       runs/signoff.csv has no row for l2c_bank

.. image:: pictures/l2c_bank_routed.png

The routed bank (``6_final``): the two data macros along the north edge with their pins facing south, the mirrored tag macro below them, the standard cells between it and the ports on the south edge.

Cause and fix, by failure:

- Structure. The low bits of the line and row addresses that the bank sends are zero by the partition protocol, and the byte offset within a row is ignored by the specification. Both are now listed under ``[[allow]]`` with that reason.
- Timing, slew and clock slew. Global route ended at +0.02 ns of setup slack and 0.44 ns of clock slew, and detailed routing lost 0.56 ns and raised the clock slew to 0.68 ns at slow. The worst nets are long routes out of the request hold register and the tag word, which drive 0.27 to 0.33 pF. The fix is an ECO stage on the routed database (resize, repair and reroute the touched nets), which is the next step.
- Antenna. The route stage repairs antennas after global routing only, and 20 nets break the rule after detailed routing. The same ECO stage repairs them.
- Record. The figures are recorded once the bank is closed.

.. list-table:: Bank, routed with the flow of commit baed2d6
   :header-rows: 1

   * - Figure
     - Global route
     - Routed and extracted by sign-off
   * - Setup slack, slow
     - +0.020 ns
     - -0.875 ns
   * - Hold slack, slow / fast
     - +0.069 / -0.029 ns
     - -0.040 / -0.048 ns
   * - Clock slew, slow
     - 0.44 ns
     - 0.68 ns (539 ps at typical)
   * - Insertion delay, slow
     - 1.74 to 2.46 ns
     - 1.75 to 2.68 ns
   * - Router violations, DRC markers
     -
     - 0, 0
   * - Static IR drop
     -
     - 0.048% (limit 1.5%)
   * - Power on the workload
     -
     - 13.8 mW
   * - Die
     -
     - 1,657.92 x 832.44 um
   * - Standard-cell area, utilization
     - 405,560 um2
     - 54.2% by the project's definition

A second whole run on the same database, with the ``[[allow]]`` entries and the pending list, ended SIGNOFF OPEN: the structure check passes, and every other failure stands in the pending list with its figure.

The bank's own mutant draw left four survivors (walker ``in_set`` decode, the write-back buffer's and the mode lookup's lost resets, and the walker select): the first run used five of the bench's runs, the second all twelve, and both met the bars (27 of 30 with 3 proved equivalent, 19 of 20). The four survivors need better tests and are open.

Not run on this database: the trunk-rule script found 1,788 trunk segments on Metal2 and Metal3, and the utilization script reads 54.2%, outside 52 +- 2. Both are open in the pending list.
