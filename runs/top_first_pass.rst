Top first pass
==============

The top ``l2c`` went from placement through its clock tree and global route to detailed routing on the bank views of run 9. Three things decided the runs: where the banks' clock pins hang on the tree, the spine's congestion, and the time each incremental global route takes at this size.

Bank clocks
-----------

The tree builder put the four bank clock pins on one macro tree with the 30 clock gates, and delayed them by the banks' whole latency from their views. The banks' flops then came about 0.8 ns after the top's registers, and the leaf that drove ``u_bank3/clk_core`` had 0.76 ns of slew (run 7).

The banks' clock pins now leave the net before the tree is built, like the SRAMs' (``detach_block_clocks`` in ``flow/lib/clock.tcl``). After the tree, each is fed from the clock port by a chain of ``sg13g2_buf_16``, one every 700 um along the path up the stem and across the spine, with the last beside the pin. The tree's root already carries 0.8 ns of delay buffers that balance the gated branches, so a feed from below them lands the banks' flops near the registers' mean. A first try fed each pin from the tree node whose arrival matched best, but the unbuffered 1.3 mm feed wire alone added 0.6 ns, and a chain of ``buf_8`` every 400 um still left the banks 0.3 to 0.6 ns late and asked for 830 hold buffers.

From ``build/l2c/reports/macro_clocks.txt``::

    u_bank0 fed from the clock port by 4 buffers over 2664 um, pin arrival 0.979 ns, flops 2.908 ns, registers' mean 2.799 ns
    u_bank2 fed from the clock port by 3 buffers over 2005 um, pin arrival 0.762 ns, flops 2.692 ns, registers' mean 2.799 ns

The flops' figure is the pin's arrival plus the mean of the view's shortest and longest clock tree path (1.930 ns at slow).

The top's two clock pins stood half outside the die (their centre was on the edge), which the global router reported as GRT-0036. They now stand inside it, as the bank's pin does.

Congestion
----------

The first global route of the placed top did not converge. Its rerouting rounds ran about 1.5 minutes each, and the tree stage's trial route was stopped after half an hour. A route of one round, read tile by tile, showed three causes.

- The placer packed the top's 18,000 cells in the middle of the spine at a density of 0.55, and Metal2 and Metal3 were held back by the bank's layer adjustments (Metal2 0.65, Metal3 0.5).
- The mode table sat 12 um below the northern banks, whose 308 pins above it had only that gap to be reached through.
- Nets from the stem's logic to the southern banks' pins were routed straight across the banks, where the banks' abstracts leave no tracks.

.. list-table:: Global route of the placed top, one round, overflow
   :header-rows: 1

   * - Placement density, Metal2 / Metal3 adjustment
     - Overflow
     - Over the banks and the mode table
   * - 0.55, 0.65 / 0.5
     - 41,218
     - 13,623
   * - 0.55, 0.5 / 0.3
     - 15,523
     - 6,223
   * - 0.35, 0.5 / 0.3
     - 8,888
     - 2,438

The top now places at 0.35, keeps Metal2 at 0.5 and Metal3 at 0.3, and leaves an 80 um channel between the mode table and the northern banks. On the tree database, rerouting rounds then took the overflow to 5,859 after five, 4,597 after ten, 3,170 after fifteen and 2,708 after twenty, and back to 4,541 after twenty-five. What is left lies along the mode table's sides and the stem's corners, where the wires between the northern banks and the stem pass the mode table, which blocks Metal1 to Metal4. The stage therefore stops after ten rounds and leaves the overflow to the detailed router (``route_allow_congestion``).

Repair at global route
----------------------

Each incremental global route of the whole top took five to ten minutes, and the antenna repair alone ran three of them in half an hour before it was stopped. The top is now repaired once on placement parasitics before the global route (``repair_before_route``), with no rounds after it, and its antennas are left to the routed database. Setup repair had strung 33 ``rebuffer`` cells of ``sg13g2_buf_1`` in series on the path from ``u_bank1`` to core 0's snoop lane, 3.7 ns of delay. Runs of more than three such cells are now taken out after each setup repair (``flow/lib/rebuffer.tcl``). None was left in the later runs.

.. list-table:: Top, slow corner unless named
   :header-rows: 1

   * - Figure
     - Clock tree (run 11)
     - Global route (run 12)
   * - Setup WNS / TNS
     - -0.629 / -1.33 ns
     - -2.857 / -34.4 ns
   * - Hold WNS at slow / fast
     - +0.070 / +0.039 ns
     - -0.576 / -0.629 ns
   * - Insertion delay, top registers and gates
     - 0.76 to 3.20 ns
     - 0.80 to 3.64 ns
   * - Clock slew
     - 0.467 ns
     - 1.454 ns
   * - Overflow
     -
     - 4,513, 3,573 congested tiles
   * - Cell area
     - 612,378 um2
     - 612,774 um2

The worst setup path at global route is ``scan_in[8]`` into ``u_bank1``: the bank's timing view keeps its scan input's setup arc in functional mode, and the port lies on the south edge, 3 mm from the pin. The worst at the tree was a clock gate's enable fed from ``core3_req_valid`` through a ``nor3_2`` driving 0.19 pF, since the gate's clock comes 1.85 ns before the registers'. The clock slew of 1.45 ns at global route is on leaf nets of core 1's gated clocks, timed with the trunk rule off.

Detailed route and what is open
-------------------------------

The detailed route of run 12 (``flow/lib/route.tcl`` at eight threads) started with 93,609 violations and stood at 3,501 after twelve iterations, falling by about 400 an iteration, when the session ended. The top has no routed database, no GDS and no ``signoff run`` yet. The rows ``l2c:*`` of ``signoff/pending`` stay open.

Not run on the top: antenna repair, the strict antenna deck, flat timing, the trunk rule, insertion delay from the routed database. Structure and crossings passed on the tree database with the allowances in ``signoff/l2c.toml`` (``signoff run --only structure,crossings`` on a copy of the configuration that read ``4_cts.odb``).

The bank runs 14 and 15 came from the merged bank flow (leaf regrouping, trunk guides lifted to the clock layers, antenna rounds after routing). Their figures are the flow's own reports, and neither database has had a ``signoff run``. The top's views still come from run 9.
