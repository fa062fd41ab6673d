Top floorplan: the mode table's place
=====================================

Run 17 took the top through its tree and global route on the bank views of run 16, with leaf regrouping now on at the top. The tree came out at -0.026 ns of setup and 0.284 ns of clock slew, against -0.63 ns and 0.47 ns in run 11. Global route again ended with 4,543 overflows, and the detailed route did not converge: 97,307 violations after the first iteration, then 20,975, 6,348, 5,312 and 5,140, about eight minutes an iteration. We stopped it.

Cause
-----

Read tile by tile, the overflow of run 17 lay in two places:

- 1,705 vertical overflows along the mode table's sides and 413 horizontal ones around it.
- 1,444 horizontal overflows in a band just east of the stem's head, from the stem up to the mode table.

The mode table stood at the spine's centre, 80 um below the northern banks, 784 um wide and centred on the stem's axis. So it covered the whole head of the stem, and its Metal1 to Metal4 blockage lay across the straight path from the northern banks' pins to ``mem_arb`` in the stem. The memory, write-back and flush wires of both northern banks were pushed round its two sides, which is the picture the overflow drew.

Fix
---

The mode table now stands just west of the stem's head, its east edge 20 um from the line of the stem's west edge, at the same height and orientation (``mode_stem_gap`` in ``flow/l2c/setup.tcl``). The column over the stem's head is open from the stem to the northern banks. We tried one other place, the same column but halfway up the spine, which left 109 overflows.

From ``build/l2c/logs/5_1_grt.odb.log`` of each run::

    run 17  Total  4044394  1397177  34.55%  16 / 15 / 4543
    run 20  Total  4044127  1301439  32.18%   2 /  0 / 42

.. list-table:: Top, slow corner unless named
   :header-rows: 1

   * - Figure
     - Run 17, mode table at the centre
     - Run 20, mode table west of the stem
   * - Global route overflow
     - 4,543
     - 42
   * - Wirelength at global route
     - 11,188,944 um
     - 10,346,292 um
   * - Setup WNS after the tree
     - -0.026 ns
     - -0.250 ns
   * - Setup WNS / TNS at global route
     - -1.966 / -17.2 ns
     - +0.010 / 0 ns
   * - Hold WNS at global route, slow / fast
     - -0.184 / -0.222 ns
     - +0.133 / +0.018 ns
   * - Clock slew at global route
     - 0.350 ns
     - 0.328 ns
   * - Detailed route
     - 5,140 violations after 5 iterations, stopped
     - 0 violations after 6 iterations

Run 20 also had the repair round on the global routes that run 17 lacked, so its slack figures show both changes. The worst path of run 17, ``scan_in[8]`` into ``u_bank1`` at -1.97 ns, ran through a 0.8 pF wire that global routing had detoured round the mode table after placement had buffered it, which that round repairs.

What failed or was left
-----------------------

The detailed route of run 20's database (run 21) then found 948 nets over the antenna ratio. Its first antenna round added their diodes and left 154 shorts that took the router about ten minutes an iteration. Run 23 therefore repairs antennas at global route as well (``antenna_iterations``).
