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

Last run: ``signoff run signoff/l2c.toml --only mutants -j 4`` after the walker cases of the bank draw below, 30 of 30 and 18 of 20 caught, 218 s, with the same two survivors.

Bank draw
---------

The bank's own configuration draws from its RTL alone and runs the same twelve bench runs through ``dut.u_bank0`` to ``dut.u_bank3``. Its first run caught 27 of 30 (3 more proved equivalent) and 19 of 20 in control logic, which meets both bars, and left four survivors::

    note: survivor 19 (all): rtl/bank/bank_walker.sv:139: u_walker.state[3] inverted in 'state == FINISH', in the logic of u_walker.in_set (Yosys's $eq, pin A, bit 3 of 4)
    note: survivor 20 (all): rtl/bank/bank_wbuf.sv:109: u_wbuf.entry_full is never reset
    note: survivor 29 (all): rtl/bank/bank_pipe.sv:174: '~miss_op_valid' stuck at 1, in the logic of u_pipe.select_walk
    note: survivor 105 (control): rtl/bank/bank_miss.sv:210: u_miss.mode_valid is never reset

The mutant runs start every flop at ones, so the two flops without their reset were already set at the first reset, and no run failed. A lost reset shows only when the bank acts on the stale flop after a reset in mid-traffic, so we first wrote the reset case that would expose one.

Reset cases
~~~~~~~~~~~

``test=reset_core`` now also asserts ``rst_core_n`` in two more situations:

- During a flush while the memory withholds AWREADY, and again while it withholds WREADY. At the reset every bank's write-back buffer and the top's queue hold dirty lines, bank 0 holds a refill behind its own write-back in the queue, and bank 1 holds an uncached write behind its full buffer.
- At 24 offsets into four misses, one in each bank, two reads and two writes. The offsets cover the four mode lookups and the ARs that follow them.

After each reset the memory port must stay quiet for 200 cycles, every line must be read once from memory with the data memory holds, and a flush must write nothing back. The memory model also fails an AR for a line that no core has a request open to, in every run. A scratch build with the flags printed showed all six entries of banks 1 to 3 full at the reset of the flush case, and all four banks' ``mode_valid`` high at offsets 5 to 8 of the sweep and some of them up to offset 11, so the new case reaches both lost resets.

Each new check was seen to fail on a fault planted in a scratch copy of the RTL, outside the repository. Lost resets were run from a zero start (``+verilator+rand+reset+0``), where a flop that lost its reset is clear at the first reset and can only go wrong at a later one.

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Bench before
     - Bench after, ``test=reset_core``
   * - ``rd_valid`` never reset in ``bank_miss``
     - every run passes
     - ``memory AR 00000000 for a line that no core has a request open to`` in the sweep, with ``memory port active before the clears are done``
   * - ``wb_valid`` never reset in ``bank_wbuf``
     - every run passes
     - a stale write-back (``memory AW 00060020 for a line that no core has written``) in the flush case, then ``read of 00060080 after rst_core_n made 0 ARs, expected 1``
   * - ``replay`` never reset in ``bank_queue``
     - ``test=reset_core`` fails
     - also ``1 AW and 1 AR after rst_core_n with no request open`` in both flush cases and in the sweep
   * - tag clear writes nothing (``bank_pipe.sv:273``)
     - ``test=review`` and ``test=reset_core`` fail
     - also ``made 0 ARs, expected 1`` and ``flush after rst_core_n wrote back`` in both flush cases
   * - ``mem_arb`` lets an AR pass a line in its table
     - ``test=review`` and two random runs fail
     - also ``the refill of 00060000 went out while its write-back was held``

The check that the sweep reaches both sides of the first AR failed on its first version, which read lines the previous offset had left in the cache (``reset before the first AR at 16 of 16 offsets``).

The reset cases changed the figures as follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the reset cases
     - After
   * - bank draw, all modules
     - 27 of 30 (3 equivalent), 201 s
     - 27 of 30 (3 equivalent), 193 s
   * - bank draw, control logic
     - 19 of 20
     - 19 of 20
   * - top draw, all modules
     - 30 of 30, 219 s
     - 30 of 30, 205 s
   * - top draw, control logic
     - 18 of 20
     - 18 of 20
   * - bench simulation, twelve runs (limit 40 s)
     - top 7.3 s, bank 7.7 s
     - top 9.2 s, bank 11.0 s
   * - ``test=reset_core`` alone
     - 0.8 s
     - 1.0 s
   * - coverage of lines and branches
     - top 98.7% and 97.0%, bank 97.6% and 94.4%
     - unchanged

Survivors
~~~~~~~~~

The reset cases catch none of the four. We took each to a scratch copy of the RTL outside the repository and applied the mutation there by hand as the command does. A lost reset ties the flop's reset pin high, so the flop keeps its value through the reset and goes on clocking its next state. Every bench run of ``designs/l2c.json`` passes on each copy from a start of ones, as the command runs them, and for 20 and 105 also from a start of zeros.

For 19, 29 and 20 we proved that the mutated signal never changes what its readers see. Each proof puts the mutant's version of the signal beside the design's and asserts that every reader of it gets the same value in every cycle with ``rst_n`` high. SymbiYosys proves the assertion with ABC's PDR engine. The SRAM outputs are left free, the clock gates are the kit's latch model (``multiclock on``), ``rst_n`` is low in the first cycle and free after it, and every other input is free. A proof therefore covers any traffic and a reset at any time. Each harness was also seen to fail, by bounded model checking, on a fault that does change the readers.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Rule it would break
     - Proof (``make mutant-proofs``)
     - Harness seen failing
   * - 19, ``bank_walker.sv:139``
     - a request to the set under the walker waits until the walker has finished that set
     - On ``l2c_bank``, the pipe's request and walker selects are the same under either lock, proved in 2 s. The walker enters FINISH only at the edge where its own slot starts, so the pipe is busy in FINISH, and in CLEAR the tag clear holds the pipe
     - COPY left out of the lock failed at step 55, with the tag clear cut to 4 cycles so that the bound reaches the fault
   * - 29, ``bank_pipe.sv:174``
     - the walker and the miss engine never share a slot
     - On ``l2c_bank``, the walker select is the same with or without the term, proved in 3 s. The miss engine offers slots only while it refills, the walker's scan starts only with the engine idle and no slot outcome pending, and every request is held from the scan to the end of the set
     - a scan that does not wait for the miss engine failed at step 23
   * - 20, ``bank_wbuf.sv:109``
     - nothing of a write-back entry discarded by ``rst_n`` reaches memory
     - On ``bank_wbuf`` alone, with every input free and the mutant's flags starting at any value, ``line_ready`` is the same, proved in 4 s. Allocation clears an entry's flag, and the send pointer reaches only entries allocated since the reset
     - flags that allocation does not clear failed at step 5

The target ``make mutant-proofs`` repeats the three proofs and their planted faults from ``tests/cases/mutant_equivalence``, on copies that a script builds from ``rtl/`` at run time by exact text replacement, so no mutated RTL is kept. It takes about a minute, and each fault fails at the step that the table gives.

Mutant 105 is not equivalent at the bank's pins. A bank that had a lookup waiting at the reset asks again after it, for page 0, and the table answers at the end of its clear. In the scratch build those answers came in the first four cycles that ``req_ready`` was high, before any new lookup, and ``test=reset_core`` gave the same port trace with and without the mutant over all its 126,539 cycles, from both starts. Only the table's round-robin pointer is left changed, since the stale lookups advance it. A scratch probe showed that at the ports. It reset the controller with a lookup of bank 0 alone waiting, then made four misses, one in each bank, in one cycle. At 4 of its 14 reset offsets the ARs came in the order bank 1, 2, 3, 0 instead of 0, 1, 2, 3. The specification leaves the order of requests to different banks free, so no check of the ports may require one, and we added no case for 105.

The command's own proof did not decide any of the four within its time, so they stay survivors in its report, and the bars are met with them.

Walker cases
~~~~~~~~~~~~

We wrote two directed cases from the specification's rules for 19 and 29 and added them to ``test=rules``, so the bench keeps its twelve runs.

- ``walker_last_step``. AWREADY is held, so the write-back path fills and the walker stops for a free entry. Each of 8 passes puts one more set with a single dirty line ahead of a set with both ways dirty. In one pass the walker has copied that set's first line and waits to copy its second, its last step for the set, when a core reads the second line and then writes it. The read must return the dirty data, the line must be written back exactly once, and a refill of it must come after that write-back's B. The read must also miss in some passes and hit in others, which shows that the passes reach both sides of the walker (3 of 8 miss).
- ``walker_miss``. A write misses in a set whose two ways are dirty, so its refill evicts one of them. A flush of one of those lines starts at 24 offsets around the write. The write's data must stay, the line in the region must be written back exactly once, the other at most once, and the written line, which stays in the cache, never.

Both cases pass on the scratch copies of mutants 19 and 29, as the proofs say they must. Each new check was seen to fail on a fault planted in a scratch copy.

.. list-table::
   :header-rows: 1

   * - New check
     - Planted fault
     - Failure
   * - ``walker_last_step``, read data and write-back count
     - COPY left out of the walker's lock
     - ``core 1 read e11f00131ee0ffecbacee9860023830c (issued 3659), expected one of face20000019bcdf86f72e171ec22680(core 2)`` and ``00238300 written back 0 times by the flush, expected once`` at 6 sets ahead, with the memory model's ``memory AW 00000300 for a line that no core has written``
   * - ``walker_last_step``, refill after the write-back
     - the same
     - ``refill AR of 00238300 at 3671 with no write-back B of it before (6 sets ahead)``
   * - ``walker_last_step``, both sides of the walker
     - bench copy with AWREADY not held
     - ``the read of the set's second line missed in 8 of 8 passes``, then ``the passes did not reach both sides of the walker``
   * - ``walker_miss``, write-back counts
     - a walker scan that does not wait for the miss engine
     - ``00240000 written back 2 times and 00248000 0 times, expected once and at most once (offset 0)``, at offsets 0 to 5, and at offsets 2 to 5 with mutant 29 added
   * - ``walker_miss``, the line that stays cached
     - a walker that ignores the region's limit
     - ``00250000 written back while it stayed in the cache (offset 0)``

Results
~~~~~~~

The walker cases moved no figure of either draw, as the proofs predict. The bench check stays well inside CI's budget. Its time follows the machine's load, since the flow runs beside it, and the two cases alone take 0.20 s and 0.14 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the walker cases
     - After
   * - bank draw, ``signoff run signoff/l2c_bank.toml --only mutants -j 4``
     - 27 of 30 (3 equivalent) and 19 of 20, 192 s
     - 27 of 30 (3 equivalent) and 19 of 20, 230 s
   * - top draw, ``signoff run signoff/l2c.toml --only mutants -j 4``
     - 30 of 30 and 18 of 20, 205 s (after the reset cases)
     - 30 of 30 and 18 of 20, 218 s
   * - ``signoff run signoff/l2c.toml --only lock,design,bench``
     - 41 s, of which 15.5 s in the twelve runs (limit 40 s)
     - 31 s, of which 10.1 s in the twelve runs
   * - ``test=rules`` alone, in that check
     - 4.4 s
     - 2.7 s

What went unchecked:

- Survivor 105 has one cycle to spare, and none when a mode-table command waits at the end of the clear. In that case a request's lookup one edge sooner after the reset, or a table answer one cycle later, would let a stale answer of page 0 reach a new miss. The wrong mode would not always show at the ports, since the specification leaves free whether a lookup sees a table write that meets it.
- The top's bench cannot see a bank's ``mode_valid`` pin, and no bench of the bank alone exists, so the stale lookup itself is checked nowhere.
- The proofs of 19, 29 and 20 are not part of sign-off, which still lists the three as survivors. They run in CI as ``make mutant-proofs``.
- Coverage was not run again after the walker cases.
- The simulation times vary by up to half with the machine's load. The figures above are from single runs.
