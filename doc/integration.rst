Integration notes
=================

``l2c`` is delivered as one hardened block that contains the four placed copies of ``l2c_bank``. Chip integration places it as a macro between the four cores and the SDRAM controller. These notes say what we hand over and what the chip must provide. The design itself is in *Specification of the L2 controller*, and everything seen at the ports is in *Interface of the L2 controller*.

Hand-off views
--------------

``make release`` writes a release folder for each level, ``build/l2c/release/`` and ``build/l2c_bank/release/``. Both are taken from the level's signed database, which is the ECO round named by ``TOP_SIGNED`` and ``BANK_SIGNED`` in ``flow/flow.mk`` (``8_eco`` for the top and ``7_eco`` for the bank). The release packs what the flow has built and starts none of its stages, so ``make signoff`` builds both levels before it. Each part of a folder is written again when the content of its inputs changes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``l2c.gds``
     - layout of the signed database. The top's GDS contains the four banks
   * - ``l2c.lef``
     - abstract with the outline, pins and routing blockages
   * - ``l2c_slow.lib``, ``l2c_typical.lib``, ``l2c_fast.lib``
     - timing model for each corner (``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m40C``)
   * - ``l2c.v``
     - Verilog netlist after routing, with the scan chains stitched and without fill cells
   * - ``l2c_slow.spef``, ``l2c_typical.spef``, ``l2c_fast.spef``
     - sign-off's extraction of the signed database for each corner
   * - ``l2c.func.sdc``, ``l2c.shift.sdc``
     - constraints for each mode, as the block was signed off with them
   * - ``trunk_rule.txt``
     - top only. The report of our trunk check (``scripts/check_trunk_rule.py``) on the signed top, handed over whatever its verdict

The bank's folder holds the same files with ``l2c_bank`` in place of ``l2c``. Its LEF and Liberty are the bank views that the top was built with (``build/l2c_bank/views/``). The top's SPEF and models come from a sign-off extraction that the release runs on the signed top and keeps in ``build/l2c/parasitics_8_eco/``. The SDC files source the grade set-up script's output under ``build/kit/`` and the clock arrival helper of the sign-off command, so they are read in a checkout that has run the flow.

Each timing model is written by ``write_timing_model`` in an OpenROAD session with its corner alone, on sign-off's extraction and without driving cells on the ports. The delay arcs are written without derates, so chip timing derates them as it derates any cell. The setup and hold arcs carry the grade's derates for their corner and the input transition, and chip timing must not derate them again. The model itself writes these checks as single values at an ideal input edge and without derates. We therefore measure each input's slack from its clock port with the derates set, at an input transition of 0 and of 0.9 ns, and turn every check into a table over those two transitions (``flow/lib/view_slacks.tcl``, ``scripts/derate_view.py``).

An input is measured against the clock of its input delay in the functional constraints:

- at the top, the register port and ``scan_in[3]`` against ``clk_reg``, and every other data input against ``clk_core``,
- in the bank, every data input against ``clk_core``,
- ``scan_en`` and ``scan_mode`` are held by case analysis and have no checks,
- the top's resets ``rst_core_n`` and ``rst_reg_n`` are constrained only by a bound on the wire to their synchronizers. They keep the single setup arc for their release that the model writes, without derates.

The bank views are handed over for flat timing and for debugging. The chip needs only the top's.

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

The clock trunks keep to Metal4 and Metal5 at both levels (runs 41 and 44). The bank is not signed off, since one net's slew and 11 flop clock pins at the typical corner are still over their limits, and the strict antenna deck finds one gate behind a bank pin over its limit, so the block does not yet meet all its targets. The targets table of the README gives the current figures against each target.
