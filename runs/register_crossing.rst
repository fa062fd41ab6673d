Register crossing and the rebuilt top
=====================================

The register handshake between ``csr`` (``clk_core``) and ``reg_port`` (``clk_reg``) carried each domain's reset state to the other as a flag that the other domain's reset set asynchronously, through the reset pins of a ``sync_2ff``. Each flag was then logic in front of many D pins of the receiving clock. We changed it so that each flag reaches the receiving domain only through a ``sync_2ff`` of the receiving clock, rebuilt the bank (run 47) and the top (runs 48 and 49) from an empty ``build/``, and signed both again.

Cause
-----

In ``csr`` the flag ``register_in_reset`` went straight into ``take``, and ``take`` enabled the two state bits, ``ack_level``, ``armed``, ``discard``, every register enable and the ``read_data`` load. A ``rst_reg_n`` that fell just before a ``clk_core`` edge reached those D pins at different times, so some flops could capture a take and others not. A plain write could then reach ``MODE_WAIT`` with an old ``mode_command_write`` and write a mode-table row, or start a flush, or load ``FLUSH_BASE`` in part. ``reg_port`` had the mirror hazard with ``core_in_reset`` in ``start``, the request, resend and acknowledge chain, the holding registers and ``reg_rdata``. Zero-delay simulation gives the flag no skew, so no bench run could show it. The crossing entry was scheme ``other``, which sign-off takes on its reason alone.

Fix
---

- ``csr`` synchronizes the register side's ``reset_sync`` output on the D pin of a ``sync_2ff``. That output stays low for at least one ``clk_reg`` cycle, four of ``clk_core``, so the synchronizer cannot miss a register reset.
- The core side sends ``core_ready``, a ``clk_core`` flop that its reset clears and that rises 32 cycles after the reset ends. ``reg_port`` synchronizes it on a D pin. Eight ``clk_reg`` cycles of low let the register side see every core reset. ``csr`` arms only once ``core_ready`` is high, so a request that the register side raised before it saw a core reset has fallen again by then.
- The crossing entry is now scheme ``synchroniser`` from ``u_reset_reg.stage2`` and ``u_csr.core_ready``, and sign-off's crossings check passes it (7 of 7 items, run 49).

The synchronizer moves where each side sees the other's reset, and the interface's Resets section now says so. The core side sees a register reset at the second ``clk_core`` edge, or the third with a metastable first stage, and a command it takes before then is performed whole. It takes a command at the latest one ``clk_reg`` cycle and four ``clk_core`` edges after ``reg_req`` rises. The register side may still raise ``reg_ack`` at the first two ``clk_reg`` edges after ``rst_core_n`` falls, for a command that the core side performed before the reset, and the reset then clears that command's effect. Registers can be accessed from the 33rd edge after a core reset, where it was the third.

Tests
-----

- The bench's core-reset checks follow the restated section. An acknowledge while ``rst_core_n`` is low is allowed only at the first or second ``clk_reg`` edge after its fall, with the register at its reset value after it, and the check watches every core reset of the bench. The sweep of reset times against a ``FLUSH_WINDOW`` write reaches all three cases (acknowledged before the reset at 10, in the first two edges at 8, in flight at 6 of 24 times) and fails if one is never reached. Before the bench change, ``test=reset_core`` failed on the mended RTL at the first of these (``FLUSH_WINDOW write acknowledged while rst_core_n was low (reset 6 cycles after reg_req)``).
- A formal harness (``tb/crossing``, ``make register-crossing``) runs ``l2c``'s crossing with every other module left as free outputs, both clocks and both resets on one formal step (``clk_core`` every 3 steps, ``clk_reg`` every 13, free start phase), and a requester that follows the port's protocol. A generic pass on the netlist after ``clk2fflogic`` lets every flop sample its D pin one or two steps before its edge, a free choice for each bit at each edge, so a signal that changes beside an edge is seen old by some flops and new by others (33 flops, 270 bits). On the crossing as it was (``tests/cases/register_crossing_unmended``) it finds the split: ``rst_reg_n`` low for one step beside the take loads ``FLUSH_BASE`` with ``0x800``, neither the old value nor the written ``0x20080`` (``flush_base_whole``, step 61). Other tasks on that copy enter ``FLUSH_WAIT`` for a read and break the read data and the acknowledge. On the mended crossing five rules are proved by PDR (the entries to ``MODE_WAIT`` and ``FLUSH_WAIT``, the mode command's write bit, the take of the command in flight, one acknowledge a command), and the others pass to 320 steps: whole ``FLUSH_BASE`` and ``FLUSH_LIMIT`` loads, one take between core resets, the taken fields, no acknowledge without a take, the read data, and the acknowledge rule of section Resets. Two tasks built to fail show that the bound reaches a command performed and acknowledged after each reset (310 and 232 steps).
- Task ``repeat`` asks for the old wording, that a command in flight when ``rst_core_n`` falls is performed again before ``reg_ack`` rises. It fails in 167 steps: ``u_ack_sync.stage1`` takes ``ack_level`` at the same ``clk_reg`` edge where the core reset clears it and ``core_ready``, and ``reg_ack`` rises two edges later while ``core_in_reset`` is still low. No synchronized flag can close that window, so the target requires the task to keep failing there, and the README lists it.
- The bench sign-off passes 16 of 16 runs, coverage 3 of 3, and the top's mutant draw still catches 30 of 30 and 18 of 20, with the same two survivors as before.

Runs
----

The machine's ``build/`` was empty at the start. ``make signoff-bank`` rebuilt the bank from synthesis to its views and sign-off (run 47), and ``make top-eco`` the top from synthesis on those views to ``9_eco`` in 120 minutes.

- Run 47 reproduced run 45 exactly: the same cell count, area, wire length, setup +0.25784 ns and hold +0.07757 ns. Its first sign-off, started while the bench was being edited, failed on the bench build alone, and ``make signoff-bank`` run again gave SIGNOFF PASS with 29 checks.
- Run 48, the top at ``9_eco``, failed one item of ``clocks``, and we stopped it in its DRC, whose finished decks had found nothing.

::

    fail port_skew/func/slow_1p08V_125C/clk_core: 0.5646 ns (at most 0.5), u_mem_arb.rd_data[43]$_DFF_P_/CLK at 1.92, mean 2.485; 35 of 2414 port registers over

Port skew
---------

The rebuilt tree gave the gated read-data branch of ``u_mem_arb`` (``u_read_gate``) three buffer levels below the gate, so its 128 ``rd_data`` registers, all port registers behind ``mem_rdata``, arrived well before the mean. Their paths had room: setup from ``mem_rdata[43]`` +2.33 ns, hold +0.83 ns, and to the banks +6.45 ns.

A round on sign-off's extraction of ``9_eco`` (``10_eco``, ``flow/lib/eco_port_skew.tcl``) finds the port registers as sign-off counts them (2,414) and delays the highest buffer above the early ones that has only early port registers below it, by a delay cell of the same function. It chose ``delaybuf_12_clk_core``, the buffer in front of the gate.

::

    ECO port skew pass 0: mean 2.677, earliest 2.087, floor 2.297, early port registers 128
    ECO port skew: delaybuf_12_clk_core sg13g2_buf_8 -> sg13g2_dlygate4sd1_1
    ECO port skew pass 1: mean 2.695, earliest 2.331, floor 2.315, early port registers 0

These are late arrivals at slow, which spread a little more than sign-off's, and the floor keeps 0.12 ns of margin. We first tried weaker leaf buffers on the same extraction. They made the earliest register earlier (2.060 ns), since a lighter load speeds up the level above. The round's route ended with no violation and no antenna net, and run 49 passed ``clocks``.

The trunk rule at the delay cell
--------------------------------

The round's detailed route reached the delay cell's output pin on Metal2 and Metal3, just past the cell's edge, because it routes a freed clock net with the signal layers. The output pin of every ``dlygate4`` cell lies at its right edge.

::

    layer delaynet_12_clk_core wire on Metal3 at (2181.98 926.84) (2184.10 927.04), 2.12 um long
    layer delaynet_12_clk_core wire on Metal2 at (2183.90 926.84) (2184.10 927.88), 1.04 um long
    layer delaynet_12_clk_core wire on Metal2 at (2183.18 927.68) (2184.10 927.88), 0.92 um long
    trunk-rule: FAIL 3 trunk segments lie outside Metal4 and Metal5

Two attempts to route that net alone on the clock layers, as the route stage routes trunks, did not work. In a session read from the database, the detailed router routed it on Metal4 and Metal5 with via stacks (1,082 um) and then crashed writing the result back. In a session read from the DEF, with guides on that net alone, the router met 483 violations against the other nets' wires and did not reduce them, and we stopped it. Putting the delay cell one level lower, in front of the clock gate, gave 182 ps at the gate's clock pin at typical, over sign-off's 150 ps. The 3 segments stay a miss of the trunk rule, on one net of 548. The way to close it is to balance the port registers in the tree stage, or to give the ECO's route a trunk-first pass of its own.

Run 50 closed it with a trunk-first round of that kind, in the record *Trunk route round at the top*.

Top, run 49
-----------

Run 49 is ``signoff run signoff/l2c.toml --record`` on ``10_eco``, with the bank's run 47 as its level.

::

    SIGNOFF PASS l2c: 30 passed; not applicable: frozen, rebuilt, faults, record
    setup/func/slow_1p08V_125C pass 0.22737 ns (at least 0), u_bank2/rsp_valid to u_bank2/rsp_credit[2]
    hold/func/fast_1p32V_m40C pass 0.08997 ns (at least 0), u_mode_table.access_write$_DFF_PN0_/Q to u_mode_table.u_sram.g_512.u_macro/A_REN
    port_skew/func/slow_1p08V_125C/clk_core pass 0.30684 ns (at most 0.5), g_core[0].u_core_port.second_request[139]$_DFF_P_/CLK at 2.189, mean 2.496; 0 of 2414 port registers over
    slew/func/typ_1p20V_25C pass 134.13 ps (at most 150), g_core[0].u_core_port.output_lane[1]$_DFFE_PN0P_/CLK; 0 of 4275 pins over
    synchroniser/u_reset_reg.stage2: 2 crossings
    drop/VDD pass 0.039083 % (at most 1.5), 0.469 mV at clkbuf_block_0_1 (2021.52, 699.807)

.. list-table:: Top, sign-off's figures and the own checks
   :header-rows: 1

   * - Figure
     - Run 46 (``9_eco``)
     - Run 49 (``10_eco``)
   * - Verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - Setup / hold WNS
     - +0.123 / +0.050 ns
     - +0.227 / +0.090 ns
   * - Flat setup / hold
     - +0.160 / +0.050 ns
     - +0.228 / +0.078 ns
   * - Port skew of ``clk_core`` at slow
     - within 0.5 ns
     - 0.307 ns
   * - Clock pins at typical, worst
     - 100.83 ps
     - 134.13 ps
   * - Insertion delay, read flat at slow
     - 0.869 to 3.208 ns
     - 0.900 to 3.202 ns
   * - Trunk nets, segments off Metal4 and Metal5
     - 478, none
     - 548, 3 at one net
   * - Strict antenna markers, over 220
     - 67, none
     - 54, none
   * - Scan flops, longest chain
     - 20,203, 1,396
     - 20,207, 1,397
   * - DRC, LVS
     - clean, DRC in 5,234 s
     - clean, DRC in 4,833 s
   * - IR drop, power on the workload
     - 0.027%, 69.29 mW
     - 0.039%, 69.78 mW
   * - Placed cell area
     - 643,911 um2
     - 649,699 um2

The own checks on runs 47 and 49 (``make -k own-checks``) pass except the trunk rule at the top. ``make register-crossing`` ran on its own after its last change.

Not run or not checked
----------------------

- The levels were built by ``make signoff-bank``, ``make top-eco`` and ``make signoff-top``, not by one ``make signoff``, and the port-skew round was added after run 48, so one ``make signoff`` from a clean checkout is still to be made.
- ``--release`` was not run on runs 47 and 49, and ``make release`` did not write their folders. The release folders of runs 45 and 46 no longer match the RTL.
- The trunk rule at the top fails on 3 segments at the delay cell, as above.
- The bench drops ``reg_req`` at every register reset, so no run checks that a request held high through ``rst_reg_n`` is taken as a new command after it.
- A metastable first synchronizer stage cannot happen in simulation, so the bench never sees ``reg_ack`` at the third ``clk_reg`` edge after ``rst_core_n`` falls. The crossing harness models it.
- The crossing harness found that ``csr`` can still take a command two or three ``clk_core`` edges after ``rst_reg_n`` falls, from a request that the register side has already dropped, and perform it without an acknowledge. Section Resets allows it. A requester that holds ``reg_req`` through the reset then has the command performed a second time, as that section also says.
- The DRC deck's density rule was not checked at either level (sign-off's note).
