Mutant survivors
================

The sign-off command's mutant check draws 30 mutants over all modules and 20 more in control logic, and the bench runs of ``designs/l2c.json`` must catch 85% and 70% of them. The first run on the full bench caught 28 of 30 and 16 of 20, which met both bars with six survivors. Each survivor then got a better test where the specification gives a rule that can fail.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Outcome
   * - ``xbar_arb.sv:60``, bit 0 of the round-robin pointer inverted
     - a core can win its bank again while others wait
     - caught by ``test=rules`` (crossbar fairness: the mutant let 71 requests pass a waiting core, the RTL at most 3)
   * - ``bank_walker.sv:146``, bit 3 of the window count stuck at 1
     - a window never ends, so the walker never yields
     - caught by ``test=rules`` (window bound: 256 sets against at most ``FLUSH_WINDOW`` + 1)
   * - ``bank_walker.sv:223``, clean-bit capture inverted
     - the running flush follows later writes of the clean bit
     - caught by ``test=rules`` (flush registers case)
   * - ``mem_arb.sv:185``, write-back pointer condition stuck at 1
     - the queue's pointer moves while it cannot take a line
     - caught by ``test=rules`` (write-back order with AWREADY gaps of 2 and 4 cycles)
   * - ``bank_miss.sv:216``, ``state == IDLE`` stuck at 1 in the lookup page load
     - the page register reloads while a lookup is outstanding
     - survives. A lookup is started only while the miss engine is idle and nothing can start the engine again before the miss result, so the register holds the same value either way
   * - ``bank_walker.sv:235``, bit 8 of the window stuck at 0 at the flush start
     - a window of 256 becomes 0 and wraps
     - survives. Only a window of 256 has bit 8 set, and a walker visits at most 256 sets, so the flush ends before either window would

The last two are equivalent by the reasoning given. The command's own proof did not decide them within its time, so they stay survivors in its report.

Last run: ``signoff run signoff/l2c.toml --only mutants -j 4`` after the write-back order case, 30 of 30 and 18 of 20 caught, 208 s.

Bank draw
---------

The bank's own configuration draws from its RTL alone and runs the same twelve bench runs through ``dut.u_bank0`` to ``dut.u_bank3``. Its run on the routed bank caught 27 of 30 (3 more proved equivalent) and 19 of 20 in control logic, which meets both bars. Four survivors are open and need better tests:

- ``bank_walker.sv:139``, bit 3 of the walker state inverted in ``state == FINISH``, in the set-lock decode.
- ``bank_wbuf.sv:109``, ``entry_full`` never reset.
- ``bank_pipe.sv:174``, ``~miss_op_valid`` stuck at 1 in the walker's slot select.
- ``bank_miss.sv:210``, ``mode_valid`` never reset.

The two lost resets can only show from a start in which those flops power up set, and the bench's simulator starts them at zero. The gate-level runs from random starts passed on both netlists, so no test yet fails on them.
