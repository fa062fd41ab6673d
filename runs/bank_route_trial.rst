First routed bank
=================

The first detailed route of the bank finished with no router violations, and its extracted timing failed by 5.8 ns. Placement and clock-tree repair had reported the bank met, at +0.22 ns after placement and +0.08 ns after the tree.

The worst paths were long nets, not deep logic. A tag-word register drove 0.33 pF and an AND-OR gate 0.42 pF, at transitions of 2.1 and 5.4 ns::

    5    0.330    2.079    1.814    4.328 ^ u_pipe.tag_word[38]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
    1    0.420    5.399    4.097   14.467 ^ _16085_/Y (sg13g2_a22oi_1)
                                    -5.793   slack (VIOLATED)

The flow had estimated wires from the technology LEF's layer values before routing. Those give about half the capacitance of the platform's extraction-correlated values (Metal2 0.093 against 0.169 fF/um), so every repair before routing sized drivers for half their real load. We now read the platform's layer values for all estimates, so placement, the clock tree and global route repair against the same wires that extraction later sees.

The same trial also showed 32 antenna violations left after routing and clock-tree nets whose slew rose to 0.53 ns at the routed stage.

.. list-table:: Bank, slow corner
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold slow / fast (ns)
     - Clock slew (ns)
   * - clock tree, LEF wire values
     - +0.08
     - 0
     - +0.12 / +0.04
     - 0.30
   * - routed and extracted, same run
     - -5.79
     - -675
     - -0.23 / -0.21
     - 0.53
   * - global route before repair, platform wire values
     - -6.05
     - -1216
     - -0.76 / -0.89
     - 1.66

With the right wire values the failure shows at global route, where it can be repaired, instead of after detailed routing. It also shows that global routes detour far beyond the placement's estimates: a tag-word register at global route drove 0.50 pF, about 2.5 mm of wire in a bank 1.66 mm wide. Congestion around the tag macro's corners is the first suspect. The rebuild then stopped in global routing with GRT-0183, a heap underflow on a clock net that carries the trunk rule.

Unchecked in this trial: IR drop, sign-off, DRC and LVS. The trial's database was not kept.
