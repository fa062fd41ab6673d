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

Last run: ``signoff run signoff/l2c.toml --only mutants -j 4`` after the reset cases of the bank draw below, 30 of 30 and 18 of 20 caught, 205 s.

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

Survivors
~~~~~~~~~

The new case catches none of the four. Each is answered by the reasoning below, since none changes what the top's ports show.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Rule it would break
     - Why no port shows it
   * - 19, ``bank_walker.sv:139``
     - a request to the set under the walker waits until the walker has finished that set
     - The lock then covers CLEAR instead of FINISH. FINISH is the cycle after the walker's last slot of the set started at P0, and a slot keeps P0 busy for two cycles, so no request can start in FINISH either way. In CLEAR the tag clear owns the pipe and no slot starts. The FINISH term is redundant
   * - 20, ``bank_wbuf.sv:109``
     - after ``rst_core_n`` nothing of the discarded cache reaches memory
     - The flag is read only for the entry under the send pointer while the buffer has unsent lines, and allocating an entry clears its flag at the same edge. The reset restarts the pointers and counts at zero, so every entry is allocated again before its flag is read
   * - 29, ``bank_pipe.sv:174``
     - the walker and the miss engine never share a slot, which the set lock and the flush of every dirty line rely on
     - They never ask in the same cycle. The miss engine asks only while it refills, and it starts only from a request that stopped in P2. The walker's scan waits for the engine to be idle and for no slot outcome to be pending, and from the scan to the end of the set the set lock holds every request, so no miss starts before the walker's last slot of the set
   * - 105, ``bank_miss.sv:210``
     - the bank's ``mode_`` port asks for a lookup only on a miss. Only the bank's pins show this rule
     - The table ignores lookups while it clears, then answers the stale ones one a cycle, and the idle miss engines drop the answers. In the scratch build the stale answers came at edges 517 to 520 after the reset, ``req_ready`` was high from 517, and the first lookup of a request held on its port through the reset rose at 522. A mode-table command waiting at the end of the clear took one table cycle and moved the last stale answer to 521. From edge 522 on, the run matched the one without the mutant

The command's proof did not decide the four within its time, so they stay survivors in its report, and the bars are met with them.

Results
~~~~~~~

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

What went unchecked:

- Survivor 105 has one cycle to spare, and none when a mode-table command waits at the end of the clear. In that case a request's lookup one edge sooner after the reset, or a table answer one cycle later, would let a stale answer of page 0 reach a new miss. The wrong mode would not always show at the ports, since the specification leaves free whether a lookup sees a table write that meets it.
- The top's bench cannot see a bank's ``mode_valid`` pin, and no bench of the bank alone exists, so the stale lookup itself is checked nowhere.
- The simulation times vary by up to half with the machine's load. The figures above are from single runs.
