Integration notes
=================

``l2c`` is delivered as one hardened block that contains four placed copies of the partition ``l2c_bank``. The chip places it as a macro between the four cores and the SDRAM controller. These notes give what the chip sees at the block's edge, what it must add, and what we hand over. The design is in *Specification of the L2 controller*, and every port, register and transfer rule is in *Interface of the L2 controller*.

Measured figures come from bank run 47 (``8_eco``, which repeats run 45 exactly) and top run 50 (``11_eco``, built on run 47's views), each named where it is used. Both end SIGNOFF PASS there.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - From
   * - ``l2c``
     - 4,065.6 x 2,710.26 um
     - top run 50
   * - ``l2c_bank``
     - 1,688.16 x 847.56 um
     - bank run 47

The top's LEF obstructs every layer that the block uses, Metal1 to TopMetal2, over the whole outline (``write_abstract_lef -bloat_occupied_layers``). Chip signals therefore route around the block.

.. list-table:: Pins of the top
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
   * - west
     - ``core0_*``, ``core1_*``, within the spine's height
     - Metal3, Metal5
   * - east
     - ``core2_*``, ``core3_*``, within the spine's height
     - Metal3, Metal5
   * - south
     - ``mem_*``, ``reg_*``, ``rst_core_n``, ``rst_reg_n``, ``scan_*``, within the stem
     - Metal2, Metal4
   * - south, middle
     - ``clk_core`` 9.6 um west and ``clk_reg`` 9.6 um east of the die's centre line, each 0.40 x 2.0 um
     - Metal4
   * - north
     - none
     -

The cores abut the block on the west and east edges, and the core port budgets assume this. The memory port budget allows for the SDRAM controller across the die.

The bank has 738 signal pins besides ``clk_core`` and ``rst_n``, all on the edge that faces the spine, on Metal2 and Metal4, with ``clk_core`` at the middle of that edge on Metal4. Its LEF matters to the chip only for flat timing and debugging.

.. list-table:: Supply pins
   :header-rows: 1

   * - Level
     - Pins
     - Layer
     - Direction
     - Strap width
     - VDD to VSS
     - Pitch of each net
   * - ``l2c``
     - straps running to the west and east edges
     - TopMetal2
     - horizontal
     - 6.0 um
     - 6.0 um
     - 75.6 um
   * - ``l2c_bank``
     - straps over the whole bank
     - TopMetal1
     - vertical
     - 4.0 um
     - 4.0 um
     - 75.6 um

Clocks
------

``clk_core`` runs at 100 MHz in step with the chip's SDR SDRAM bus, so refills need no crossing. ``clk_reg`` runs at 25 MHz and is asynchronous to ``clk_core``. Every crossing between them is inside the block. In scan shift both clocks run at 25 MHz from one source. The uncertainty is 0.3 ns for setup and 0.05 ns for hold on both clocks.

``clk_core`` shares its root with the cores and the SDRAM controller, which were built to the 5.0 ns cap on insertion delay. The chip's tree is built to the block's insertion delay below. The block's Liberty arcs run from its clock pins, so chip timing needs no further clock figure.

.. list-table:: Insertion delay from the clock pin to flops and SRAMs
   :header-rows: 1

   * - Pin
     - Slow
     - Fast
   * - ``clk_core`` of ``l2c``
     - 2.017 to 3.202 ns
     - 0.883 to 1.329 ns
   * - ``clk_reg`` of ``l2c``
     - 0.900 to 0.927 ns
     - 0.377 to 0.393 ns
   * - ``clk_core`` of ``l2c_bank``
     - 1.260 to 2.214 ns
     - 0.548 to 0.910 ns

Our insertion check (``make insertion-delay``) reads the top flat, from sign-off's netlists and extraction of top run 50 and bank run 47, and the bank from its signed database, with the flow's extraction at slow and sign-off's at fast. Each figure counts from the clock port, driven by ``sg13g2_buf_8``, with the corner's late derates. The check judges the slow corner against the 5.0 ns and 2.7 ns caps.

Resets
------

``rst_core_n`` and ``rst_reg_n`` may be asserted at any time. The block releases each on its own clock through a two-stage synchronizer, so the chip needs no synchronous release. ``rst_core_n`` must reach the cores and the SDRAM controller together with the block, because a core reset discards the cache contents and assumes that no transfer is outstanding.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While asserted
     - After release, and the first access
   * - ``rst_core_n``
     - Cache contents are discarded. Every ``coreN_req_ready``, ``rsp_valid`` and ``snp_valid`` is low, the memory port offers nothing, and ``mem_bready`` and ``mem_rready`` are low. A W burst cut by the reset leaves that line's memory contents undefined. The register side keeps running and sees the reset at the second or third ``clk_reg`` edge. A command in flight then is held and ``reg_ack`` stays low. A ``reg_ack`` at the first two edges belongs to a command performed before the reset, whose effect the reset then clears.
     - The tags (256 cycles) and the mode table (512 cycles) are cleared together. ``coreN_req_ready`` rises at most 520 ``clk_core`` rising edges after the first edge with ``rst_core_n`` high (516 in the four-state reset check on the RTL), and a request held from that first edge is taken in the first cycle that ready is high. Registers can be read and written from the 33rd edge, but mode-table commands and flush starts wait for the clears. A command that the reset interrupted is performed once and acknowledged then.
   * - ``rst_reg_n``
     - Only the register port is reset. Core traffic, flushes and memory traffic go on. ``reg_ack`` is low.
     - ``reg_ack`` stays low for two ``clk_reg`` cycles. The requester may raise ``reg_req`` at once, and the port takes it after those two cycles. A command that the core side takes before it sees the reset, at the second or third ``clk_core`` edge, is performed whole and its acknowledge is discarded. One that it has not taken by then is not performed, so a mode-table write is done whole or not at all.

After ``rst_core_n`` every register is zero, except ``FLUSH_LIMIT`` (``0xFFFFFFE0``) and ``FLUSH_WINDOW`` (256). The bench's ``test=reset_core`` and ``test=reset_reg`` runs assert each reset alone in mid-traffic and in mid-register-access and access the block in the first cycle after it. Both passed in sign-off's gate-level simulation of the final netlist of top run 50.

Port budgets
------------

Delays count from the mean arrival of the block's clock at its registers. The minimum delay is 0.0 ns on every port. The constraints assume ``sg13g2_buf_4`` driving every data input and ``sg13g2_buf_8`` driving each clock pin.

.. list-table:: Ports of the top, maximum delay
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``
     - ``shift``
     - Load
   * - ``core*_req_*`` in, ``core*_rsp_ready``, ``core*_snp_ack``
     - ``clk_core``
     - 4.5 ns
     - 4.5 ns
     -
   * - ``core*_req_ready``, ``core*_rsp_*`` out
     - ``clk_core``
     - 4.5 ns
     - 4.5 ns
     - 10 fF
   * - ``core*_snp_valid``, ``core*_snp_addr``
     - ``clk_core``
     - 4.0 ns
     - 4.5 ns
     - 10 fF
   * - ``mem_*`` in and out
     - ``clk_core``
     - 5.5 ns
     - 5.5 ns
     - 50 fF
   * - ``reg_*`` in and out
     - ``clk_reg``
     - 16.0 ns
     - 16.0 ns
     - 20 fF
   * - ``scan_in``, ``scan_out`` except bit 3
     - ``clk_core``
     - 5.5 ns
     - 10.0 ns
     - 20 fF
   * - ``scan_in[3]``, ``scan_out[3]``
     - ``clk_reg``
     - 5.5 ns
     - 10.0 ns
     - 20 fF
   * - ``rst_core_n``, ``rst_reg_n``
     -
     - 10.0 ns to the synchronizers, no hold check
     - 10.0 ns, no hold check
     -
   * - ``scan_en``, ``scan_mode``
     -
     - held low
     - held high
     -

``clk_core`` has a period of 10 ns in ``func`` and 40 ns in ``shift``, and ``clk_reg`` has 40 ns in both.

The bank's own budgets only matter for flat timing. Its spine inputs arrive at 3.0 ns and its outputs are required at 3.0 ns, ``rst_n`` arrives at 5.0 ns, and its scan ports have 12.0 ns in shift. Every bank output drives 20 fF.

Timing models
-------------

Each Liberty view is written by ``write_timing_model`` in an OpenROAD session with its corner alone, on sign-off's extraction and without driving cells on the ports. The delay arcs carry no derates, so chip timing derates them as it derates any cell. The setup and hold arcs carry the grade's derates for their corner and the input transition, and chip timing must not derate them again. The model writes these checks as single values at an ideal input edge and without derates, so we measure each input's slack from its clock port with the derates set, at input transitions of 0 and 0.9 ns, and turn every check into a table over those two transitions (``flow/lib/view_slacks.tcl``, ``scripts/derate_view.py``).

An input is measured against the clock of its input delay in the functional constraints:

- at the top, the register port and ``scan_in[3]`` against ``clk_reg``, and every other data input against ``clk_core``,
- in the bank, every data input against ``clk_core``,
- ``scan_en`` and ``scan_mode`` are held by case analysis and have no checks,
- ``rst_core_n`` and ``rst_reg_n`` keep the single setup arc for their release that the model writes, without derates.

The views are linear in the input transition between the two points, and they read slightly pessimistic against sign-off, since they are written with the kit's Liberty and its capacitance ranges.

Power
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - From
   * - Power of one bank on the workload, typical corner
     - 13.66 mW
     - bank run 47
   * - Power of the block on the workload, typical corner
     - 69.78 mW, an estimate
     - top run 50
   * - Static IR drop in the bank, from its TopMetal1 pins
     - 0.037% (limit 1.5%)
     - bank run 47
   * - Static IR drop in the top, from its TopMetal2 pins
     - 0.039% (limit 1.5%), an estimate
     - top run 50

The workload is sustained hits from all four cores. The bank's figure is that of ``u_bank0`` in the top's workload, and the top counts all four copies at it, so the block's power and the top's drop are estimates. Power at slow and fast is not on record.

The 3% per rail is shared between the levels because the two drops add. The bank's share is measured from its TopMetal1 pins and the top's from its TopMetal2 pins, so together they run from the block's TopMetal2 pins to every cell. Those pins are the whole straps, so our analysis holds every strap at the supply along its length.

The chip's grid must therefore:

- join VDD and VSS to the end of every TopMetal2 strap on the block's west and east edges,
- count in its own budget the drop up to those ends and along each strap to the die's middle, about 2 mm in, for which we have no figure,
- carry the block's current, about 58 mA at 1.20 V on the workload, an estimate from top run 50's power.

What the chip must add
----------------------

Metal fill and density
~~~~~~~~~~~~~~~~~~~~~~

The flow places plain filler cells and draws no metal fill. The block's sign-off runs the kit's DRC decks without their density rules, which its configuration leaves off for a block without fill, and every DRC run notes that density was not checked (bank run 47, top run 50). The chip must fill every metal layer over the block's outline as over the rest of the die, and check the density rules on the merged layout. Our extraction has no fill, so the capacitance that fill adds to the block's wires is outside our timing.

Antenna protection
~~~~~~~~~~~~~~~~~~

Inside the block, the kit's antenna check passes at both levels (bank run 47, top run 50). Our stricter deck, which gives no credit to a diode that only a higher metal joins, finds 54 markers on the top of run 50, none over the ratio of 220 that it allows.

At the block's edge:

- Each data input of the top drives a port buffer placed at its pin. The top's LEF gives each input pin the gate area of that buffer (``ANTENNAGATEAREA``), so the chip's antenna check sees the gate, and the chip protects each net that reaches a block input as it protects its own gates.
- A block output's driver diffusion is not in the LEF. The chip's check then takes the net as undischarged, which errs on the safe side.
- The partition's LEF carries the same gate areas on its input pins, so the top's antenna repair sees the gates behind the bank pins.

Scan
----

The design is full scan with 20 chains, each on its own ``scan_in`` and ``scan_out`` bit. The scan step splits each clock's flops into stripes of equal count by position, one stripe for each chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops of
     - Clock
     - Length
   * - 0 to 2
     - the top
     - ``clk_core``
     - 1,397, 1,397, 1,397
   * - 3
     - the top
     - ``clk_reg``
     - 84
   * - 4 to 7
     - ``u_bank0``
     - ``clk_core``
     - 995, 996, 996, 996
   * - 8 to 11
     - ``u_bank1``
     - ``clk_core``
     - as ``u_bank0``
   * - 12 to 15
     - ``u_bank2``
     - ``clk_core``
     - as ``u_bank0``
   * - 16 to 19
     - ``u_bank3``
     - ``clk_core``
     - as ``u_bank0``

The chains hold 20,207 flops in all, and our scan shift simulation shifts through every chain on both levels' final netlists (runs 47 and 49). A shift of the longest chain takes 1,397 cycles.

Shift rules:

- ``scan_mode`` and ``scan_en`` are held high through shift and low in functional operation.
- Both clocks run at 25 MHz from one source.
- ``scan_mode`` passes ``rst_core_n`` and ``rst_reg_n`` straight to the registers, so the tester holds both high through shift.
- Every clock gate takes its test enable from ``scan_mode``, so every gated flop shifts.
- No chain mixes clocks, and no chain ends on the first stage of a synchronizer.

We time only ``func`` and ``shift``. A capture cycle, with ``scan_mode`` high and ``scan_en`` low, has no constraints of its own.

Changing a page's mode
----------------------

A cached line keeps the mode it was filled with, so software changes a page's mode in this order:

#. Stop every access to the page.
#. Write the new mode into the table. ``MODE_INDEX`` takes the row (``addr[25:17]``), a ``MODE_CMD`` read (bit 1) fetches it into ``MODE_DATA_LO`` and ``MODE_DATA_HI``, the page's 2-bit field (``addr[16:12]``) is changed there, and a ``MODE_CMD`` write (bit 0) stores the row.
#. Flush the page with the clean bit set. ``FLUSH_BASE`` and ``FLUSH_LIMIT`` take the page's first and last line, a write of 3 to ``FLUSH_CTRL`` starts the flush, and software waits until ``STATUS[2]`` (flush done) is set.
#. Invalidate the page in every core's own cache. This matters when the page was private, since private lines are never snooped.
#. Resume accesses.

Addresses with ``addr[31:26]`` not zero are uncached whatever the table holds.

Rules the chip must keep
------------------------

The cores and the SDRAM controller must keep the rules of *Interface of the L2 controller*:

- every snoop is acknowledged, and every response beat accepted, within a bounded time, without waiting for the core's own requests (section Rules the cores must keep),
- the memory subordinate answers every transaction (section Memory port),
- software changes a page's mode only by the sequence above (section Changing a page's mode).

A core that breaks them can stall its bank and, through the shared lanes, the other cores.

Hand-off files
--------------

``make release`` writes ``build/l2c/release/`` and ``build/l2c_bank/release/`` from each level's signed database, the ECO round named by ``TOP_SIGNED`` and ``BANK_SIGNED`` in ``flow/flow.mk`` (``11_eco`` for the top and ``8_eco`` for the bank). It packs what the flow has built and starts no flow stage, so ``make signoff`` builds both levels first. A part is written again when the content of its inputs changes.

.. list-table:: Release folder of the top
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``l2c.gds``
     - layout of the signed database, with the four banks inside
   * - ``l2c.lef``
     - abstract with the outline, pins and obstructions
   * - ``l2c_slow.lib``, ``l2c_typical.lib``, ``l2c_fast.lib``
     - timing model for ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
   * - ``l2c.v``
     - routed netlist with the scan chains stitched, without filler cells
   * - ``l2c_slow.spef``, ``l2c_typical.spef``, ``l2c_fast.spef``
     - sign-off's extraction of the signed database for each corner
   * - ``l2c.func.sdc``, ``l2c.shift.sdc``
     - the constraints of each mode as the timer writes them out after reading the signed database at the slow corner, with every value resolved, so that they read without the flow's build folder or the sign-off command's own SDC procedures. They carry no derates, which differ by corner and come with the grade rules.
   * - ``trunk_rule.txt``
     - the report of our trunk check on the signed database, handed over whatever its verdict
   * - ``grade/``
     - ``grade_kit.py`` and the rules it writes into the run-time view of the kit, ``grade.tcl`` with the derates and transition limits and ``trunk_rule.tcl`` with the trunk rule
   * - ``manifest.txt``
     - every file of the folder with its checksum, the signed stage and run it comes from, and the commit of the checkout, written by ``make release``

The bank's folder holds the same files under the name ``l2c_bank``. Its LEF and Liberty are the bank views that the top was built with. The chip needs only the top's folder, and the bank's serves flat timing and debugging.

The grade set-up script reads the installed IHP SG13G2 kit and writes a run-time view of it with the aging derate on cells at slow, the maximum transitions on signal and clock nets, and the clock trunk rule. It stops before writing anything if an added rule would loosen the kit. The kit itself is never changed or copied, so its decks still apply. Chip timing and checks of the block should read the same rules, so that they see what the block was closed to.

Not on record or not checked
----------------------------

- Power at slow and fast, and the drop along the top's TopMetal2 straps.
- The density rules, which the chip checks.
