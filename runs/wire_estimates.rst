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
