Closure rebuild
===============

Runs 41, 42 and 44 rebuild both levels by ``make`` from an empty ``build/``, on the outline, route and antenna changes below. The bank (run 41) was judged while the top was built on its views. Run 42 is the top's repair round and run 44 the upsize round after it, which is the signed top. Run 43 is an upsize round on the bank, run outside the signed chain. The make run was stopped and started again four times on the way, once for each fix named below, and each restart went on from the stages already built.

Bank outline at its area goal
-----------------------------

The bank's die now has a goal of at most 1,432,000 um2, which is run 34's routed cell area at 52% of the core less the macros.

- The floorplan takes ``area_growth`` from run 34, whose routed cells (416,359 um2) were 1.26 times its synthesized and scan-replaced area (330,460 um2). The plan derives it there.
- At that growth the core needs 223.05 rows. The height was rounded up to whole rows, and a 224th row puts the die at 1,442,512 um2, so the height is now rounded to the nearest row.
- The die is 1,688.16 x 847.56 um (1,430,817 um2). The routed bank reads 52.1% in the flow's report, with the 382 input diodes left out of the count.
- The top follows the bank's abstract and is now 4,065.6 x 2,710.26 um.

Trunks routed first
-------------------

The route stage of both levels is the two-session route of runs/trunk_first_route.rst. The trunks route alone on Metal4 and Metal5 and are then held, widened by their rule's spacing, while every other net routes. Its first ``make`` run kept the signal layer range in the trunk session and stalled, as that record says. With the clock layers as the range, the bank's trunks took 48,500 um on Metal4 and 92,026 um on Metal5 and nothing below, and the signal route ended with no violation and no antenna net.

::

    trunk route: router violations 0, antenna nets 0
    held trunk nets: 412, 18455 shapes
    trunk-rule: pass, 403 trunk nets on Metal4 and Metal5 at 0.4 um width and 0.42 um spacing

The bank's ECO round holds every trunk as the route does. Its 20 changed cells moved no trunk pin, and the trunk rule passes on ``7_eco``.

Antennas across the bank edge
-----------------------------

The top's wires reach gates inside the banks that the top's check cannot see. The bank now puts an ``sg13g2_antennanp`` beside each gate that an input port drives, before global routing, so that the router joins the two on the lowest metal. The bank has 382 such gates. The top keeps its diodes beside the banks' pins and beside each top gate that a bank output drives.

``make strict-antenna`` ran to a report for the first time, on the top of runs 42 and 44. It finds 12 markers over the ratio of 220, against 66 at 12 gates in run 39, and all 12 lie on one gate, the port buffer of ``flush_base[3]`` in ``u_bank2``::

    ratio 362.1 Ant.b_Metal2 at (729.66 859.66) in l2c
      u_bank2/input25 (sg13g2_buf_1) A=flush_base[3] at (729.66 859.66)
    strict-antenna: FAIL 12 markers over a ratio of 220, worst 362.1

The bank's DEF shows why. Legalization left that gate's diode (``block_diode_26``) 17 um from the buffer, and the router joined the two through a Metal3 hop, while the pin and the buffer share Metal2. At Metal2 the gate therefore sees the top's wire with no diode, which is the case the strict deck was written for. No other gate behind a bank pin is over the limit, though we did not check which of them their diodes protect. Joining each diode on the lowest metal needs the diode placed against its gate and held there, or a short Metal1 or Metal2 connection drawn before the route, and is still open.

The 66 markers of run 39 were read on a GDS that this machine no longer has, so they could not be traced to their nets. The strict check now traces each marker over the limit through both levels' routed DEF files to its cell and input nets, and its bad-input case (``make strict-antenna-fails``) shows both the failure and the trace. The check also found that KLayout writes each marker in the frame of the cell that holds it, so the coordinates given for run 39 were the bank's own.

ECO round
---------

The repair in an ECO round sized the buffers it added with no estimate of their nets, so each top rebuild needed several rounds. The round now runs the placement estimate before it reads sign-off's extraction. The nets it keeps time on the extraction, and each net that it adds or changes is estimated before its cells are sized. Run before ``global_route -start_incremental``, the estimate stops the repair with EST-0104, so it follows it. On the bank the round's hold repair went from -0.064 ns to +0.023 ns in the session, and the top is built with one repair round.

The session set-up of the repair and upsize rounds is one file (``flow/lib/eco_session.tcl``), and so is their hand-over (``flow/lib/eco_handover.tcl``). A design read from a DEF is set up by ``flow/lib/def_session.tcl`` for the route stage and the ECO route.

Review findings
---------------

- Coverage now runs in ``make ci`` (``--only lock,design,bench,coverage``). It took 38 s inside a whole CI run of 428 s and reads 98.7% of lines and 97.0% of branches.
- The bank's mutant draw was run again with two new walker cases in ``test=rules``. Survivors 19, 20 and 29 are proved equivalent by SymbiYosys on harnesses beside the design, and 105 changes only an order that the specification leaves free (runs/mutants.rst). The draw still reads 27 of 30 and 19 of 20, since sign-off's own proof does not decide the four.
- The floorplan check holds the top as well (``make check-floorplan-top``, in ``own-checks``). ``make check-floorplan-top-fails`` in CI passes the plan drawn as a case and rejects the same plan with one core 2 pin on the west edge. On run 42's placed top it reads::

      spine 969.8 um high, stem 649.0 um wide
      channel between u_bank0 and u_bank1 39.8 um
      check_floorplan: pass

- The top's SDC leaves the clock ports' driving cell out of the timing model, as the bank's does, and ``release.tcl`` reads the constraints as they are.
- The ECO round estimates the nets it adds (section ECO round above). The session set-up of the repair and upsize rounds is one file.
- ``.ci/run`` installs Verilator and its build tools with apt where they are missing, and stops with a message where a tool that no registry serves is missing. A whole CI run passed with an empty HOME.

Top
---

The top was built on run 41's views and routed trunks first like the bank. Two more causes showed on the way.

- The top's signal range reaches TopMetal1, where the antenna repair at global route had left a jumper on one trunk (``clknet_3_6_0_clk_core_regs``), and two Metal5 guides with their vias up to it. The trunk session's router refuses a guide outside its layers (DRT-0155). Guides and vias above the clock layers now move down to the clock layer of their direction. The first version of that change lowered only a net whose high guide came first, since the lift's piece loop reused the name of its layer table.
- The signal route met 444 antenna nets after its first pass, against none in the trunk session. Three rounds of repair left none (444, 16, 1), but the first round's reroute spent 20 minutes on its last ten violations in single tiles before it converged. We have not found why the trunk-first route leaves so many more antenna nets than the stock route did (28 diodes in run 29).

The repair round (run 42, ``7_eco``) read -0.098 ns on sign-off's extraction at one endpoint and repaired 22 slew pins with nets estimated. Its setup repair then removed a buffer on ``u_bank3/req_wdata[40]``, after the slew repair, and sign-off found the net at 0.9454 ns::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_bank3/req_wdata[40] 0.9454 ns (at most 0.9), block_diode_2576/A 0.9454 ns (at most 0.9)
    PASS  slack        39 of 39 items passed, 187 s

The upsize round (run 44, ``8_eco``) took four drivers a size up on sign-off's extraction. Its whole sign-off passes every check but one, which reads the bank's verdict::

    PASS  drc          3 of 3 items passed, 4250 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail l2c_bank: build/signoff/l2c_bank/report.json says FAIL
    SIGNOFF FAIL l2c (not signed off): 29 passed; failed: levels So the top needed two rounds, not one: the estimate of new nets removed the blind sizing, but the repair's own order leaves a slew that only the next extraction shows.

Bank misses
-----------

Run 41 ends SIGNOFF FAIL on two items, both now in ``signoff/pending``.

::

    fail slew/func/slow_1p08V_125C: 9 pins over; worst _11358_/A1 0.9222 ns (at most 0.9), _11040_/A1 0.922 ns (at most 0.9)
    fail slew/func/typ_1p20V_25C: 257.83 ps (at most 150), u_queue.g_entry[1].stored[149]$_DFF_P_/CLK; 11 of 3983 pins over

- The nine slew pins are the loads of one net, driven by a ``sg13g2_buf_1`` with eight loads. The ECO round rerouted it beside its changes after sizing on the earlier extraction.
- The clock pins sit on a gated leaf of ``u_queue.entry_clk[1]`` whose driver is a ``sg13g2_buf_4``. The leaf net ``clknet_5_7_0_u_queue.entry_clk[1]`` is 1,072 um long in the routed bank (431 um on Metal3, 396 um on Metal5) for five flops, so its flops lie far apart. The tree stage sizes clock drivers on a trial route, and nothing sizes them after the detailed route. Read flat at slow, the same pin has the top's worst clock transition, 0.410 ns.

Run 43 tried an upsize round on ``7_eco`` (``make build/l2c_bank/8_eco.gds`` at commit e9d9b4d, setup +0.124 ns) that also upsizes the driver of each clock net over the tree's 0.20 ns at slow. It fixed the nine slew pins, but its clock rule upsized two drivers of ``clk_core_regs`` and not the leaf above, which still read 251.07 ps. The two drivers moved their trunks' pins, the round routed those trunks with the signal layers, and the trunk rule then found 57 segments off Metal4 and Metal5. Hold at the tag SRAM fell to -0.039 ns. The bank stays signed at ``7_eco``, and the flow keeps neither that round nor its clock rule.

Results
-------

.. list-table:: Bank, sign-off's figures
   :header-rows: 1

   * - Figure
     - Run 34
     - Run 41
   * - Die
     - 1,703.04 x 855.12 um
     - 1,688.16 x 847.56 um, goal passes
   * - Routed utilization
     - 50.4%
     - 52.1% (flow's report)
   * - Setup / hold WNS
     - +0.276 / +0.059 ns
     - +0.191 / +0.079 ns
   * - Signal slew pins over 0.9 ns
     - 0
     - 9 (one net)
   * - Clock pins over 150 ps at typical
     - 0
     - 11
   * - Trunk segments off Metal4 and Metal5
     - 1,104 (10 too close)
     - 0
   * - DRC, LVS, antennas
     - clean
     - clean (DRC in 1,023 s)
   * - IR drop
     - 0.038%
     - 0.03%
   * - Power on the workload
     - 13.6 mW
     - 13.651 mW

.. list-table:: Top, sign-off's figures and the own checks
   :header-rows: 1

   * - Figure
     - Run 39
     - Run 44
   * - Outline
     - 4,088.16 x 2,725.38 um
     - 4,065.6 x 2,710.26 um
   * - ECO rounds
     - three repair rounds and an upsize round
     - one repair round and an upsize round
   * - Setup / hold WNS
     - +0.020 / +0.081 ns
     - +0.168 / +0.058 ns
   * - Flat setup / hold
     - +0.060 / +0.059 ns
     - +0.185 / +0.058 ns
   * - Trunk segments off Metal4 and Metal5
     - 1,525 (14 too close)
     - 0
   * - Strict antenna markers over 220
     - 66 at 12 gates (by hand)
     - 12 at one gate
   * - Insertion delay, read flat
     - 0.864 to 3.275 ns
     - 0.836 to 3.173 ns
   * - Clock transition, read flat
     - 0.345 ns
     - 0.410 ns, at the bank leaf that fails at typical
   * - DRC, LVS
     - clean, DRC in 73 minutes
     - clean, DRC in 71 minutes
   * - IR drop
     - 0.033%
     - 0.03%

Not run or not checked
----------------------

- ``make -j2 signoff`` did not run uninterrupted. We stopped it for each fix above and went on with ``make top-eco``, ``make signoff-top``, ``make release`` and the own checks, each from the stages already built. Twice a shared route file changed in a way that does not act on the bank (the lowering of guides above Metal5), and we wrote the bank's route stamp again and touched its routed database instead of routing the bank again. That the bank routes the same with the new file was reasoned, not run.
- Run 42's sign-off was stopped during DRC once the upsize round was ready, so the top's DRC comes from run 44 alone.
- ``signoff run --release`` was not run at either level.
- The DRC deck's density rule was not checked at either level (sign-off's note).
- The bank's input diodes are joined where the router chooses. One is joined through Metal3 and fails the strict deck (above). We did not check the others' joins, only that the deck passes them.
