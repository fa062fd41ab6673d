Integration notes
=================

``l2c`` is delivered as one hardened block that contains the four placed copies of ``l2c_bank``. Chip integration places it as a macro between the four cores and the SDRAM controller. These notes say what we hand over and what the chip must provide. The design itself is in *Specification of the L2 controller*, and everything seen at the ports is in *Interface of the L2 controller*.

Hand-off views
--------------

``make`` builds every view from a clean checkout and the installed tools. Each level gets a release folder in its own build area, one under ``build/l2c/`` and one under ``build/l2c_bank/``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Content
   * - GDS
     - the routed layout. The top's GDS contains the four banks
   * - LEF
     - outline, pins and routing blockages of each level
   * - Liberty
     - timing model of each level, one file for each corner (slow, typical, fast)
   * - netlist
     - Verilog of each level after routing, with the scan chains stitched
   * - SPEF
     - extracted parasitics of each level, one file for each corner
   * - SDC
     - constraints of each level, one file for each mode (``func``, ``shift``)
   * - trunk-rule report
     - the result of our trunk check on the routed top

The slow Liberty view is written with the grade derates applied, so chip timing must not derate the block's arcs for aging a second time. The bank views are handed over for flat timing and for debugging. The chip needs only the top's.

Clocking
--------

``clk_core`` runs at 100 MHz in step with the chip's SDR SDRAM bus, so refills need no crossing. It shares its root with the cores and the SDRAM controller, which were built to the block's insertion delay of at most 5.0 ns from the ``clk_core`` pin to any flop or SRAM. The chip's tree must drive the pin so that the block's port budgets, which count from the mean clock arrival, hold at the core and memory ports.

``clk_reg`` runs at 25 MHz and is asynchronous to ``clk_core``. Every crossing between the two is inside the block.

In scan shift both clocks run at 25 MHz from one source. ``scan_mode`` must be held high during test and low in functional operation.

Resets
------

``rst_core_n`` and ``rst_reg_n`` may be asserted asynchronously. The block synchronizes their release itself. ``rst_core_n`` must reach the cores and the SDRAM controller at the same time as the block, because a core reset discards the cache contents and assumes that no transfer is outstanding. ``rst_reg_n`` may be asserted alone. What each reset does at the ports, and when the core ports are ready again, is in *Interface of the L2 controller*, section Resets.

Placement and pins
------------------

- Cores 0 and 1 connect on the west side, cores 2 and 3 on the east side. The cores abut the block, and the core port budgets assume this.
- The memory port, the register port, both clocks, both resets and the scan ports are on the south side. The memory port budget allows for the SDRAM controller sitting across the die.
- The block routes signals up to TopMetal1 and has its TopMetal2 grid over the whole outline, so chip signals must not cross it.

The outline and the pin positions are in the LEF. The port budgets are in *Specification of the L2 controller*, section Clocks, modes and timing.

Power
-----

The block's supply pins are its TopMetal2 straps, which run over the whole outline and end at its edge. The chip grid connects to the strap ends.

The static IR drop limit of 3% per rail is shared inside the block as 1.5% in each bank and 1.5% in the top's grid, measured from the block's TopMetal2 pins. The chip's own drop up to those pins is outside this budget and must be allowed for in the chip's grid.

Rules the chip must keep
------------------------

The cores and the SDRAM controller must keep the rules in *Interface of the L2 controller*:

- every snoop is acknowledged, and every response beat accepted, within a bounded time, without waiting for the core's own requests (section Rules the cores must keep),
- the memory subordinate answers every transaction (section Memory port),
- software changes a page's mode only by the sequence in section Changing a page's mode.

A core that does not keep them can stall its bank and, through the shared lanes, the other cores.

Grade set-up script
-------------------

The grade set-up script (``scripts/grade_kit.py``) is part of the hand-off. It reads the installed IHP SG13G2 kit and writes a run-time view of it under ``build/``, with the aging derate on cells at the slow corner, the maximum transitions on signal and clock nets, and the clock trunk rule added. Before it writes anything, it checks that each added rule tightens the kit and stops if one would loosen it. The kit itself is never changed or copied, so the kit's decks still apply.

Chip timing and checks of the block should run on the same view, so that they see the grade rules that the block was closed to.

Status
------

The block is not yet signed off. The targets table of the README gives the current figures against each target.
