Protocol models
===============

We check the coherence protocol and the bank pipeline with two Murphi models before the bank RTL is written. Both run under rumur. ``make model`` generates each checker, compiles it, runs it with four threads and fails if either run reports an error or runs past five minutes.

The message model
-----------------

The message model follows every message between the cores, one bank, the top's write-back path and memory. Each step is one message sent or taken, and a message that its receiver's state does not expect is an error.

It contains:

- two cores, each with one request outstanding and a clean copy of each coherent line (a write through updates the writer's own copy)
- one bank with one set of one way and two lines, so the lines evict each other
- line 0 coherent, line 1 private, and software free to switch line 1's page between private and uncached at any time
- the tag entry with mode, dirty bit and presence bits, and one write-back buffer entry
- the in-order lane from the bank to the cores, two messages deep, that carries read responses, write answers and snoops
- the acknowledge path, which holds one pulse for each core, and the bank's snoop count
- the top's write-back queue (one line) and its outstanding-write table (two lines)
- memory with AW and W, the write itself and B as separate steps, so writes of different IDs complete in any order, and reads that see memory at any point after AR
- uncached reads and writes, and a flush walker that writes back and invalidates the dirty lines of the set

Values are one bit. A write picks either value, so any lost or stale value shows up in some trace.

The checks are:

- ownership: a core holding a coherent copy is in the line's presence set, or a snoop to it for that line is in the lane
- ownership in flight: a read response in the lane is covered by presence, or by a snoop to the same core behind it
- data: every read returns the latest written value, the latest value of each line is in exactly the place the value store says (tag entry, write-back buffer, outstanding-write table, then memory), and a clean tag entry matches memory
- core copies hold the latest value unless a snoop is on its way or the core's own write is pending
- the snoop count equals the snoops in the lane plus the acknowledges in flight
- flush done: every line that was dirty when the flush started, and not written since, is in memory
- deadlock: rumur's deadlock check, and a liveness property that from every state the controller can drain to idle (this catches a stuck bank while software can still switch a page mode)

Lane order holds by construction, since the lane is one FIFO. The ownership check in flight is what fails if a snoop overtakes an earlier response.

The pipeline model
------------------

The pipeline model steps the bank one clock at a time. A slot is two cycles. In the select cycle (P0) the bank picks a request, the fill or the walker, runs the hazard checks and takes the credits, and the tag SRAM is read at the slot's first edge. In the compare cycle (P2) the bank compares, updates and writes the whole set entry back at the slot's second edge. Row 0 and row 1 leave in the two cycles after that, and the response FIFO moves one message a cycle to the core ports.

It contains:

- two cores with one request outstanding each, a core port buffer for each core, and the credits (two beats per read at P0, one per write answer at P0, one per snoop at P2)
- one set of two ways and two tags, so two lines share the set
- two write-back buffer entries, released by the top at any time
- the walker with its set lock, a window of one set and the yield after each window
- the snoop count, the write stall and the response FIFO, four messages deep
- misses, which stop in P2 and block the bank until the fill has gone through its own slot

Every line is coherent here. The checks are the R1 check (the entry compared in P2 is the entry now in the table), ownership, the snoop count, one copy of a line in a set, the flush check above, rumur's deadlock check and the same drain liveness property.

What the models leave out
-------------------------

- More than one bank. A line lives in one bank, so the banks do not interact on a line, and the core port's arbitration between bank lanes is outside both models.
- Partial writes. A write replaces the line's value.
- The shared response FIFO. Both models give each core its own lane credits. In the RTL the bank's six-beat response FIFO is shared by all cores, and each core port takes messages straight from the lane, so a message for a stalled core holds up the messages behind it for the other cores. That blocking rests on the interface rule that every core accepts responses and acknowledges snoops within a bounded time, and the models do not check it.
- The crossbar, the mode table lookup timing, reset, the register port and the reserved mode code.
- Page mode changes that involve coherent pages. The specification gives the software sequence for private to coherent (stop accesses to the page, change the mode, flush with clean invalidation, invalidate the page in every core's own cache, resume), and the models do not check it.
- The flush control bit that also invalidates clean lines.
- A flush start during the tag clear after reset. The csr holds flush starts, like mode-table accesses and core requests, until all five clears are done.
- In the message model, more than one way. With two ways and three lines the run had not finished after four minutes.
- In the pipeline model, evictions (a miss always finds a free way with two tags), data values, more than one set and windows longer than one set. With two sets the run had not finished after 280 seconds. Evictions and values are in the message model.

Rules the models decided
------------------------

- A write does not start at P0 while the bank's snoop count is not zero. A write that sends snoops stops after sending them until the count is zero, and only then does its answer enter the lane. Nothing else starts in the bank meanwhile. A write answer never waits inside the lane.
- Every memory access to a line in the top's outstanding-write table (a read, an uncached write or a write-back) is held until that line's B returns. So the table never holds two writes of one line.
- An uncached write goes through the top's write-back queue and the outstanding-write table like a write-back. Its answer leaves the bank after its B and once the snoop count is zero.
- Flush done is reported only when the walkers have finished, every bank's snoop count is zero, every bank's write-back buffer is empty, and the top's write-back queue and outstanding-write table are empty.
- A walker operation copies every dirty way of its set, so it needs as many free write-back entries as the set has dirty ways. While fewer are free, or while a holder's core has no credit for the snoop, it stops in P2 and runs again, and its set stays locked. ``WB_ENTRIES`` must therefore be at least 2.
- A request to the walker's locked set, or to a line in the write-back buffer, is held at P0.
- Messages enter the response FIFO in slot order. A slot's snoop enters with its row 0 beat, ahead of it. A walker's snoops enter at its P2 edge, behind the previous slot's row 1 beat.
- A snoop takes its credit at P2 from the snooped core. Without one, the operation waits in P2.
- A write answer's credit is taken at P0, also for a write that then waits for the count.
- A clean line in the tag table is never in the outstanding-write table, since a refill waits for the B of the line's write-back.
- A core's write through updates its own copy, and the bank keeps the writer in the presence set.

What the models found
---------------------

Each finding below was shown by a copy of a model with one rule changed. These copies are not kept. Each trace is given in a few lines, with its fix and the bench case that must cover it.

**Write answer waiting in the lane.** The copy lets a write start while snoops are outstanding, and its answer waits in the lane for a zero count. Core 1 reads coherent line 0 and holds it. Core 1 writes the uncached line 1, and after its B the answer enters the lane to wait. The walker then invalidates line 0 and sends a snoop to core 1 behind that answer. The count stays at one and the lane never moves (the drain liveness property fails). Fix: the write stall rule above. Bench case: core 1 holds coherent line Z, core 0 reads Z (its snoop to core 1 outstanding, acknowledged late), core 2 writes a private line that hits, and core 3 then reads Z. All four requests must complete, and core 2's answer must come after the count has reached zero. A second case does the same with a flush walker invalidating a held line while the write waits.

**Uncached write overwritten by an older write-back.** The copy lets the top's queue take an uncached write whose line is in the outstanding-write table. Core 1 writes private line 1, the walker writes it back, and the queue issues AW and W. Software makes the page uncached. Core 0 writes line 1 uncached, memory performs it first and returns B, and then the older write-back lands on top of it. Fix: the hold rule above. Bench case: dirty private line, flush with memory delaying the write-back's B (and performing writes of different IDs out of order), switch the page to uncached, write the line uncached, then read it uncached. The read must return the uncached write's data.

**Flush done too early.** The copy reports done when the walker has finished and the count is zero. Core 0 writes coherent line 0, the flush starts, and the walker copies line 0 into the write-back buffer. Done is reported while the line is still in the buffer and memory holds the old value. Fix: the flush done rule above. Bench case: flush a dirty line with AWREADY held low and then with B delayed. Flush done must not rise before the last B, and memory must hold the line at done.

**Stale tag entry (R1).** The pipeline copy writes a slot's update at the next slot's first edge, after that slot has read the tag. Core 0's write misses line A, and the fill's slot installs A dirty. The walker's slot follows at once, reads the set before the fill's update lands, sees no dirty line, and flush done is reported with A dirty. Fix: each slot writes its own entry at its second edge (R1). Bench case: start a flush with a window of one so that the walker's slot directly follows the fill slot of a write miss to the same set, and check that the line is written back before done.

**Walker with one write-back entry.** With ``WB_ENTRIES`` at 1, a set with both ways dirty needs two entries in one walker operation, so the walker replays forever and the bank never drains. Fix: the rule on free write-back entries above, with ``WB_ENTRIES`` at least 2. Bench case: both ways of a set dirty, AWREADY held low so that the write-back buffer fills, then a flush of that set and a write to it from another core. The write must be held, the walker must wait, and both must complete once AWREADY returns.

Results
-------

The final runs were made with ``make model`` on four threads.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - run time
     - result
   * - message model
     - 4,479,328
     - 22,104,248
     - 96 s
     - no error
   * - pipeline model
     - 267,656
     - 1,084,523
     - 4 s
     - no error

Most of the message model's run time is the final liveness pass.
