Runs
====

Each row is one run of the flow that decided something, in order. Setup is at the slow aged corner, hold at slow and fast. Figures before the clock tree use ideal clocks. Area is the placed standard-cell area without fill. A run's record, where it has one, is named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - both
     - synthesis
     -
     -
     -
     -
     -
     - top 31,607 cells
     - First synthesis of both levels
   * - 2
     - both
     - synthesis
     -
     -
     -
     -
     -
     - top 18,225 cells, bank 12,763
     - First synthesis of both levels
   * - 3
     - ``l2c_bank``
     - placement, ``WB_ENTRIES`` = 4
     - +0.65
     - 0
     - -0.58
     -
     -
     - 281,775
     -
   * - 4
     - ``l2c``
     - placement
     - +0.77
     - 0
     - -0.49
     -
     -
     - 5,548,684 with the bank abstracts
     -
   * - 5
     - ``l2c_bank``
     - detailed route, LEF wire values
     - -5.79
     - -675
     - -0.23 / -0.21
     - 0
     - 0
     - 394,679
     - First routed bank
   * - 6
     - ``l2c_bank``
     - global route, platform wire values (stopped, GRT-0183)
     - -6.05
     - -1216
     - -0.76 / -0.89
     - 0
     -
     - 393,571
     - First routed bank
   * - 7
     - ``l2c``
     - clock tree, on bank views from the bank's tree
     - +0.51
     - 0
     - met
     -
     -
     -
     -
   * - 8
     - ``l2c_bank``
     - global route, trunk rule off during global routing
     - +0.02
     - 0
     - +0.07 / -0.03
     - 0
     -
     - 405,560
     - First sign-off run of the bank
   * - 9
     - ``l2c_bank``
     - detailed route, final, GDS, views, ``signoff run``
     - -0.88
     - -15.0
     - -0.04 / -0.05
     - 0
     - 0
     - 405,560
     - First sign-off run of the bank
   * - 10
     - ``l2c_bank``
     - ECO on the routed bank (``make bank-eco``)
     - -0.05
     - -0.05
     - -0.21 / -0.18
     - 0
     - 0
     - 409,116
     - Bank ECO stage
   * - 11
     - ``l2c``
     - clock tree, banks fed by repeater chains
     - -0.63
     - -1.3
     - +0.07 / +0.04
     -
     -
     - 612,378
     - Top first pass
   * - 12
     - ``l2c``
     - global route, one repair before routing
     - -2.86
     - -34.4
     - -0.58 / -0.63
     - 4,513
     -
     - 612,774
     - Top first pass
   * - 13
     - ``l2c``
     - detailed route, stopped at iteration 12 at the session's end
     -
     -
     -
     -
     - 3,501
     -
     - Top first pass
   * - 14
     - ``l2c_bank``
     - detailed route and final, leaf regrouping and trunk guides
     - -0.71
     - -3.9
     - -0.03 / -0.06
     - 0
     - 0
     - 399,930
     -
   * - 15
     - ``l2c_bank``
     - ECO on run 14
     - +0.27
     - 0
     - -0.05 / -0.24
     - 0
     - 0
     - 405,863
     -
   * - 16
     - ``l2c_bank``
     - run 14's flow rebuilt on a new machine, final, views, ``signoff run``: SIGNOFF OPEN
     - -1.16
     - -24.5
     - +0.03 / -0.05
     - 0
     - 0
     - 399,930
     - Bank ECO stage
   * - 17
     - ``l2c``
     - clock tree with leaf regrouping, global route, detailed route stopped after 5 iterations
     - -1.97
     - -17.2
     - -0.18 / -0.22
     - 4,543
     - 5,140
     - 612,218
     - Top floorplan: the mode table's place
   * - 18
     - ``l2c_bank``
     - ECO on the sign-off extraction of run 16, clock wires beside changed cells rerouted
     - +0.11
     - 0
     - -0.26 / -0.25
     - 0
     - 0
     - 404,317
     - Bank ECO stage
   * - 19
     - ``l2c_bank``
     - ECO with clock wires kept, ``signoff run``: SIGNOFF FAIL, 214 open clock nets
     - met
     - 0
     - -0.34 / -0.18
     - 0
     - 0
     - 404,317
     - Bank ECO stage
   * - 20
     - ``l2c``
     - trial floorplan to global route, mode table west of the stem's head
     - +0.01
     - 0
     - +0.13 / +0.02
     - 42
     -
     - 602,756
     - Top floorplan: the mode table's place
   * - 21
     - ``l2c``
     - detailed route with two antenna rounds, final, GDS, ``signoff run``; DRC passed in a later run of its own
     - -0.71
     - -4.8
     - -0.03 / met
     - 42
     - 0
     - 602,756
     - First sign-off run of the top
   * - 22
     - ``l2c_bank``
     - ECO with clock wires rerouted and the trunk rule off for antenna repair, sign-off layout and timing checks: 105 open clock nets
     - met
     - 0
     - -0.28 / -0.15
     - 0
     - 0
     - 404,317
     - Bank ECO stage
   * - 23
     - ``l2c``
     - global route with antenna repair, stopped with GRT-0232
     -
     -
     -
     - 42
     -
     -
     - First sign-off run of the top
   * - 24
     - ``l2c_bank``
     - whole chain with the fitted wire estimates and margins at global route, ``signoff run``
     - met
     - 0
     - -0.118 / met
     - 0
     - 0
     - 434,338
     - Wire estimates and the last slews
   * - 25
     - ``l2c_bank``
     - as run 24 with hold timed on the clock values, global route (stopped in detailed route)
     - -0.16
     - -0.38
     - -0.03 / -0.01
     - 0
     -
     - 420,055
     - Wire estimates and the last slews
   * - 26
     - ``l2c_bank``
     - as run 25 with tie cells by tile and the scan enable repaired, whole chain, ``signoff run``
     - met
     - 0
     - met / met
     - 0
     - 0
     - 426,814
     - Wire estimates and the last slews
   * - 27
     - ``l2c``
     - trial on the views of run 24, detailed route (stopped in the antenna rounds, 887 nets)
     - +0.03
     - 0
     - +0.06 / -0.02
     - 75 tiles
     - 0
     - 624,487
     - Wire estimates and the last slews
   * - 28
     - ``l2c_bank``
     - ECO of run 26 with the trunk rule kept, sign-off layout and timing checks: 205 open clock nets, 16 clock nets over the antenna ratio
     - met
     - 0
     - -0.065 / -0.004
     - 0
     - 0
     -
     - Bank ECO stage
   * - 29
     - ``l2c``
     - whole chain by ``make`` on the views of run 26, three antenna rounds, final, GDS, ``signoff run``
     - +0.07
     - 0
     - +0.20 / +0.08
     - 20
     - 0
     - 621,314
     - Wire estimates and the last slews
   * - 30
     - ``l2c``
     - global route trials A to G on the tree of run 29, and trial K on the bank's tree of run 31
     - +0.01 (G)
     - 0
     - +0.13 / +0.03 (G)
     - 0
     -
     - 621,492 (G)
     - Antennas at global route, port buffers and tie cells
   * - 31
     - ``l2c_bank``
     - whole chain by ``make`` at growth 1.28, port buffers at their pins, antenna repair followed by design repair at global route, ``signoff run --record``
     - +0.229
     - 0
     - +0.072 / -0.023
     - 0
     - 0
     - 416,080
     - Antennas at global route, port buffers and tie cells
   * - 32
     - ``l2c``
     - whole chain by ``make`` on the views of run 31, antenna repair at global route, three antenna rounds after the detailed route, ``signoff run --record``
     - -0.090
     - -0.134
     - +0.174 / +0.042
     - 0
     - 0
     - 622,270
     - Antennas at global route, port buffers and tie cells
   * - 33
     - ``l2c_bank``
     - ECO on run 31 with the routed clock nets held (trials in a separate build), ``signoff run --only`` on the last
     - +0.276
     - 0
     - +0.059 (fast)
     - 0
     - 0 (router)
     - 415,800
     - Bank ECO stage
   * - 34
     - ``l2c_bank``
     - ECO round and views by ``make`` on run 31's final database, ``signoff run --record``: SIGNOFF PASS
     - +0.276
     - 0
     - +0.193 / +0.059
     - 0
     - 0
     - 416,360
     - Bank ECO stage
   * - 35
     - ``l2c``
     - whole chain by ``make`` on the views of run 34, first ECO round (``7_eco``)
     - -0.850 (sign-off's extraction)
     -
     - +0.020 (fast)
     - 0
     - 0 (router)
     - 627,189
     - Top ECO rounds
   * - 36
     - ``l2c``
     - second ECO round (``8_eco``), ``signoff run --record``: 14 slew pins open, DRC and LVS clean
     - +0.046
     - 0
     - +0.221 / +0.072
     - 0
     - 0 (router)
     - 627,296
     - Top ECO rounds
   * - 37
     - ``l2c``
     - third ECO round (``9_eco``), ``signoff run --record``: SIGNOFF PASS, 30 checks passed
     - +0.046
     - 0
     - +0.218 / +0.072
     - 0
     - 0
     - 627,303
     - Top ECO rounds
   * - 38
     - ``l2c``
     - whole chain by ``make`` on the derated views of run 34, three ECO rounds (``9_eco``), ``signoff run`` stopped after slack and electrical: 3 slew pins at 0.9125 ns; flat timing passes
     - +0.021
     - 0
     - +0.237 / +0.081
     - 0
     - 0 (router)
     - 624,678
     - Bank timing views
   * - 39
     - ``l2c``
     - upsize round (``10_eco``) on run 38, ``signoff run --record``: SIGNOFF PASS, 30 checks passed; flat timing passes
     - +0.020
     - 0
     - +0.231 / +0.081
     - 0
     - 0
     - 624,738
     - Bank timing views
   * - 40
     - ``l2c_bank``
     - route trial from run 34's global route with the trunks routed first, outside ``make``: no trunk finding
     - +0.350 (flow's extraction)
     - 0
     - -0.014 / -0.048 (before an ECO round)
     - 0
     - 0 (router)
     -
     - Trunks routed first
   * - 41
     - ``l2c_bank``
     - whole chain by ``make -j2 signoff`` from an empty ``build/``, outline at its area goal, trunks routed first, diodes at the input gates, one ECO round (``7_eco``), ``signoff run --record``: SIGNOFF FAIL, 27 checks passed, open one net's slew pins and 11 clock pins at typical; trunk rule passes
     - +0.191
     - 0
     - +0.079
     - 0
     - 0
     - 419,660
     - Closure rebuild
   * - 42
     - ``l2c``
     - whole chain by ``make`` on run 41's views, trunks routed first, one repair round (``7_eco``); ``signoff run --record`` stopped during DRC once the upsize round was ready: 27 checks passed up to LVS, one net's 2 slew pins at 0.9454 ns; trunk rule passes; strict antenna deck 12 markers at one gate
     - +0.170
     - 0
     - +0.241 / +0.058
     - 0
     - 0 (router)
     - 629,504
     - Closure rebuild
   * - 43
     - ``l2c_bank``
     - upsize round on run 41 (``8_eco``), outside the signed chain, ``signoff run --only electrical,clocks,slack``: slews fixed; 11 clock pins at 251.07 ps at typical, hold -0.039 ns, 57 trunk segments off the clock layers
     - +0.124
     - 0
     - -0.039
     - 0
     - 0
     -
     - Closure rebuild
   * - 44
     - ``l2c``
     - upsize round on run 42 (``8_eco``), four drivers a size up, ``signoff run --record``: SIGNOFF FAIL, 29 checks passed, DRC in 4,250 s; fails only levels, since the bank's run 41 is not signed off; trunk rule, flat timing, scan shift and insertion delay pass; strict antenna deck 12 markers at one gate
     - +0.168
     - 0
     - +0.241 / +0.058
     - 0
     - 0
     - 629,535
     - Closure rebuild
   * - 45
     - ``l2c_bank``
     - rebuilt by ``make -j2 signoff`` from the tree stage with leaves kept off the macros and far flops on leaves of their own, a repair round (``7_eco``) and an upsize round (``8_eco``), ``signoff run --record``: SIGNOFF PASS, 29 checks; ``--release`` SIGNOFF PASS, 30 checks
     - +0.258
     - 0
     - +0.135 / +0.078
     - 0
     - 0
     - 421,035
     - Closure fixes
   * - 46
     - ``l2c``
     - rebuilt by ``make`` from the floorplan on run 45's views with the bank's input gate areas, a repair round, an upsize round and a sizing round (``9_eco``), ``signoff run --record``: SIGNOFF PASS, 30 checks, levels included; ``--release`` SIGNOFF PASS, 31 checks; strict antenna deck none over 220
     - +0.123
     - 0
     - +0.238 / +0.050
     - 0
     - 0
     - 643,911
     - Closure fixes
   * - 47
     - ``l2c_bank``
     - rebuilt by ``make signoff-bank`` from an empty ``build/`` to ``8_eco`` and its views, the same database as run 45; ``signoff run --record``: SIGNOFF PASS, 29 checks
     - +0.258
     - 0
     - +0.135 / +0.078
     - 0
     - 0
     - 421,035
     - Register crossing and the rebuilt top
   * - 48
     - ``l2c``
     - rebuilt by ``make top-eco`` from synthesis with the register-crossing RTL on run 47's views, through ``9_eco``; ``signoff run --record``: one item of clocks failed, port skew 0.5646 ns at slow (35 of 2,414 port registers), stopped in DRC
     -
     -
     -
     - 0
     -
     -
     - Register crossing and the rebuilt top
   * - 49
     - ``l2c``
     - run 48 with a port-skew round (``10_eco``) that makes one clock buffer a delay cell; ``signoff run --record``: SIGNOFF PASS, 30 checks, levels included; trunk rule 3 segments off Metal4 and Metal5 at that cell
     - +0.227
     - 0
     - +0.235 / +0.090
     - 0
     - 0
     - 649,699
     - Register crossing and the rebuilt top
   * - 50
     - ``l2c``
     - run 49 with a trunk route round (``11_eco``) that routes the delay cell's output trunk alone on Metal4 and Metal5; ``signoff run --record``: SIGNOFF PASS, 30 checks, levels included; trunk rule passes
     - +0.227
     - 0
     - +0.233 / +0.090
     - 0
     - 0
     - 649,699
     - Trunk route round at the top
   * - 51
     - ``l2c_bank``
     - run 47's ``8_eco``, ``signoff run --release``: SIGNOFF PASS, 30 checks, the record's figures among them
     - +0.258
     - 0
     - +0.135 / +0.078
     - 0
     - 0
     - 421,035
     - Trunk route round at the top
   * - 52
     - ``l2c``
     - run 50's ``11_eco``, ``signoff run --release`` with run 51 as its level: SIGNOFF PASS, 31 checks, the record's figures among them
     - +0.227
     - 0
     - +0.233 / +0.090
     - 0
     - 0
     - 649,699
     - Trunk route round at the top
