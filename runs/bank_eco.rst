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
