Design review
=============

The plan was reviewed by readers who got only the requirements and the plan and worked concrete cases through it, once on its first version (R1 to R11) and once on the plan with those fixes (S1 to S5).

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A slot's tag update was written in the next slot, after that slot had read the set. Two cores reading one coherent line in consecutive slots lose one core's presence, and a walker can pass a line that was dirtied a slot earlier.
     - high
     - Every lookup slot writes its own entry at its second edge, formed from the tag output in the compare cycle, with a registered write enable.
     - pipeline model, ``test=review``
   * - R2
     - A dirty victim waiting in the top's queue had left its bank but was not yet in the outstanding-write table. Another core's refill of that line went out on AR first and read old data.
     - high
     - A line enters the table when the queue takes it and leaves at its B. A read of a line in the table waits. The table has 8 entries.
     - message model, ``test=review`` with AWREADY held low
   * - R3
     - One core reading from two banks a cycle apart made the second bank hold two beats while capturing the next operation, so a beat was overwritten.
     - high
     - Response FIFO in each bank with two beats reserved at P0, credits returned by the core ports, and a core-port arbiter that keeps both beats of a line together.
     - ``test=review`` with ``rsp_ready`` stalls, ``test=workload``
   * - R4
     - A reset of one clock domain during a register command lost the acknowledge, repeated the command, or let a reset request field write zero to a register.
     - high
     - Holding registers not reset, reset flags across the crossing, the core side waits for ``reg_req`` low after its reset, interrupted commands are sent again, and the outcome under ``rst_reg_n`` is specified.
     - ``test=reset_core``, ``test=reset_reg``
   * - R5
     - Nothing held the ports during the tag and mode clears. An access just after reset compared against power-up SRAM contents, and an early mode-table write was wiped by the clear.
     - high
     - Every ``req_ready`` and the mode-table access stay low until all five clears are done, at a cycle the interface states.
     - ``test=reset_core`` on RTL and netlist from random SRAM and register contents, four-state reset check
   * - R6
     - The macro width sets a minimum 2:1 bank outline, and 52% utilization in it needs a cell area that the plan had not checked. The stacked fallback had the same width and was no way out.
     - high
     - Utilization defined, the floor derived in the specification, the fallback dropped.
     - first synthesis, utilization script on the bank route
   * - R7
     - A 720 um spine had about as many crossing wires as usable tracks, before the grid.
     - high
     - One shared read-data bus, the mode SRAM against the spine edge and counted, spine about 900 um, top re-derived with a stem.
     - top global route with its congestion map and track count
   * - R8
     - With every dirty line coherent, a walker that waits for each acknowledge takes 9 cycles a line and misses the flush bound.
     - medium-high
     - Both ways of a set in one operation, snoops sent without waiting, flush done held until the snoop count is zero.
     - ``test=flush`` with coherent lines held by one core, and with private lines
   * - R9
     - A read hit that waited for its snoop acknowledge reached the core at cycle 10, so any placement register broke the latency bound.
     - medium-high
     - Reads are answered at once. Snoops are counted, and writes and flush done wait for a zero count. No placement register in the snoop loop.
     - ``test=latency``, ``test=review`` with a write completing behind an older read's snoop
   * - R10
     - A page changed from private to coherent leaves clean cached lines in the private mode, so a later write does not snoop the other readers.
     - medium
     - A line keeps its fill mode, and a flush control bit also invalidates clean lines.
     - ``test=review`` with and without the bit
   * - R11
     - The capture clock was required no later than the SRAM's instead of no earlier, the tag compare budget was too high, and the SRAM input hold at slow was underestimated.
     - low
     - Corrected in the specification.
     - bank route timing reports
   * - S1
     - A write that waited for earlier snoops could stand ahead of one of them in the in-order lane, so that snoop was never delivered and the bank hung.
     - high
     - A write does not start at P0 while the snoop count is not zero, and is answered after the count returns to zero.
     - ``test=review``
   * - S2
     - An uncached write of a line could reach memory before an older write-back of the same line, which then overwrote it.
     - high
     - The outstanding-write table holds uncached writes too, and writes of one line wait for the earlier B.
     - ``test=review`` with a slow, reordering B
   * - S3
     - A flush start could reach the walkers during the post-reset tag clears.
     - high
     - ``csr`` holds flush starts until all five clears are done.
     - ``test=reset_core`` with a flush start interrupted by the reset
   * - S4
     - Flush done could be reported while flushed lines still waited in the top's queue or for their B, so a core reset just after done lost them.
     - high
     - Done waits for the walkers, the snoop counts, the bank buffers, the top's queue and the outstanding-write table.
     - ``test=review`` (a flush with a slow B and a core reset right after done, memory checked), and the model case with AWREADY held low
   * - S5
     - A page changed from private to coherent left copies in the cores' own caches, which no snoop reaches.
     - medium
     - The mode-change sequence for software in the specification.
     - ``test=review`` with caching core models
