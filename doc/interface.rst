Interface of the L2 controller
==============================

The controller ``l2c`` serves four cores over four identical core ports, fetches and writes back lines over one AXI4 manager port, and is programmed over a request/acknowledge register port. This note gives every port and register, the transfer rules of each interface, and the outcome wherever two requests can meet on one address or resource. It is the reference for the testbench and the reference model.

All core-side ports and the memory port are sampled on the rising edge of ``clk_core``. The register port is sampled on the rising edge of ``clk_reg``, which is asynchronous to ``clk_core``.

Address map and modes
---------------------

A line is 32 bytes. The controller holds 2,048 lines in four banks of 256 sets and two ways.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - offset
     - ``[4:0]``
     - ``[4]`` selects the 16-byte row within the line
   * - bank
     - ``[6:5]``
     - bank that holds the line
   * - set
     - ``[14:7]``
     - set within the bank
   * - tag
     - ``[31:15]``
     - 17 bits
   * - page
     - ``[25:12]``
     - mode-table row ``[25:17]``, field ``[16:12]``

Each 4 KiB page below 64 MiB has a 2-bit mode in the mode table. Field ``f`` of a row occupies bits ``[2f+1:2f]`` of the 64-bit row.

.. list-table::
   :header-rows: 1

   * - Code
     - Mode
     - Behaviour
   * - 0
     - uncached
     - a miss is passed to memory and nothing is allocated
   * - 1
     - private
     - cached, write-back, never snooped
   * - 2
     - coherent
     - cached, write-back, other holders are snooped
   * - 3
     - reserved
     - treated exactly as uncached

Addresses with ``addr[31:26]`` not zero are uncached whatever the table holds. The mode is read from the table on a miss only. A cached line keeps the mode it was filled with until it is evicted, flushed or invalidated.

Core ports
----------

There are four core ports, ``core0`` to ``core3``. Every signal below exists once per port, with ``N`` the port number.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Description
   * - ``coreN_req_valid``
     - in
     - 1
     - request offered
   * - ``coreN_req_ready``
     - out
     - 1
     - request taken when valid and ready are both high
   * - ``coreN_req_addr``
     - in
     - 32
     - byte address
   * - ``coreN_req_wdata``
     - in
     - 128
     - write data, byte ``k`` in bits ``[8k+7:8k]``
   * - ``coreN_req_op``
     - in
     - 1
     - 0 read line, 1 write 16 bytes
   * - ``coreN_req_id``
     - in
     - 4
     - returned with the response
   * - ``coreN_rsp_valid``
     - out
     - 1
     - response beat offered
   * - ``coreN_rsp_ready``
     - in
     - 1
     - beat taken when valid and ready are both high
   * - ``coreN_rsp_data``
     - out
     - 128
     - read data, zero for a write's answer
   * - ``coreN_rsp_id``
     - out
     - 4
     - the request's ID
   * - ``coreN_snp_valid``
     - out
     - 1
     - snoop offered
   * - ``coreN_snp_addr``
     - out
     - 32
     - line address to invalidate, bits ``[4:0]`` zero
   * - ``coreN_snp_ack``
     - in
     - 1
     - snoop taken when valid and ack are both high

Requests
~~~~~~~~

- A read (op 0) returns the whole line as two beats, row 0 (``addr[4]`` = 0) first. ``addr[4:0]`` is ignored.
- A write (op 1) writes the 16 bytes of the row that ``addr[4]`` selects, all bytes at once. ``addr[3:0]`` is ignored. It is answered by one beat whose data is zero.
- ``req_valid`` may be raised at any time after reset and must then stay high, with its fields unchanged, until the request is taken. ``req_ready`` is a registered output and does not depend on ``req_valid``.
- A core may have any number of requests outstanding. The ID is the core's own and the controller does not check it.

Responses
~~~~~~~~~

- The two beats of a read are delivered one after the other. No beat of another response to the same core is delivered between them, and the second beat follows the first in the next cycle in which ``rsp_ready`` is high.
- A beat stays on the port, unchanged, until it is taken.
- Responses from one bank to one core are delivered in the order that bank performed the requests. Responses from different banks are in no fixed order.
- Requests of one core to one bank are performed in the order the core issued them. Requests of one core to different banks are performed in no fixed order. A core that needs a write to be seen before a later access to another bank waits for the write's answer.

Snoops
~~~~~~

- A snoop asks the core to drop its copy of the line. The copy must be gone when the core raises ``snp_ack``.
- ``snp_valid`` stays high, with the address unchanged, until ``snp_ack`` is high. Each port has one snoop at a time.
- A snoop from a bank is offered only after every response that bank sent earlier to the same core has been delivered on ``rsp``. A response that the bank sent after the snoop may be delivered before it.
- The cores' copies are always clean, since every core write is written through to the controller.

Rules the cores must keep
~~~~~~~~~~~~~~~~~~~~~~~~~

- Every snoop is acknowledged within a bounded time, without waiting for any of the core's own requests or responses.
- Every response beat is accepted within a bounded time, without waiting for any of the core's own requests.
- A core that keeps copies of lines in a page whose mode changes follows the sequence in `Changing a page's mode`_.

Memory port
-----------

The memory port is an AXI4 manager with 128-bit data. Only the signals below exist. Bursts are INCR (``burst`` = 1) with a size of 16 bytes (``size`` = 4).

.. list-table::
   :header-rows: 1

   * - Channel
     - Signals
     - Use
   * - AW
     - ``mem_awvalid``, ``mem_awready``, ``mem_awid[3:0]``, ``mem_awaddr[31:0]``, ``mem_awlen[7:0]``, ``mem_awsize[2:0]``, ``mem_awburst[1:0]``
     - write-back: line address, ``awlen`` = 1. Uncached write: 16-byte address, ``awlen`` = 0
   * - W
     - ``mem_wvalid``, ``mem_wready``, ``mem_wdata[127:0]``, ``mem_wstrb[15:0]``, ``mem_wlast``
     - ``wstrb`` is always all ones
   * - B
     - ``mem_bvalid``, ``mem_bready``, ``mem_bid[3:0]``, ``mem_bresp[1:0]``
     - ``bready`` is high once the post-reset clears are done
   * - AR
     - ``mem_arvalid``, ``mem_arready``, ``mem_arid[3:0]``, ``mem_araddr[31:0]``, ``mem_arlen[7:0]``, ``mem_arsize[2:0]``, ``mem_arburst[1:0]``
     - line address, ``arlen`` = 1, for refills and uncached reads alike
   * - R
     - ``mem_rvalid``, ``mem_rready``, ``mem_rid[3:0]``, ``mem_rdata[127:0]``, ``mem_rresp[1:0]``, ``mem_rlast``
     - ``rready`` is high once the post-reset clears are done

- Read IDs are ``{2'b00, bank}``. Write IDs are ``{1'b1, entry}``, with ``entry`` the write's place in the outstanding-write table. Each bank has at most one read outstanding.
- The W beats of a write follow its AW in order, and W carries the writes in AW order. The controller never issues a write's W beats before its AW.
- ``bresp`` and ``rresp`` are not checked. Read data is used as returned.
- The memory subordinate must answer every transaction. It may return B responses of different IDs in any order, and may interleave the R beats of reads with different IDs.
- A W burst that ``rst_core_n`` cuts leaves the memory contents of that line undefined.

Rules of the memory port
~~~~~~~~~~~~~~~~~~~~~~~~

- A line address enters the outstanding-write table when the top's write-back queue takes the line from its bank, and leaves when its B returns. The table has 8 entries.
- No AR and no AW of an uncached write is issued for a line (``addr[31:5]``) that is in the table. It waits until that line's B has returned. Two write-backs of one line can therefore never be outstanding together with a read or an uncached write of it.
- A write of one line is issued only after any earlier write of the same line has received its B, so writes to one line reach memory in the order they were queued.
- The write-back queue takes lines from the banks in rotating order, so a bank that keeps offering a line is served within the next four lines that the queue takes.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Description
   * - ``reg_req``
     - in
     - 1
     - command request
   * - ``reg_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``reg_addr``
     - in
     - 8
     - byte address of a 32-bit register
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - command done
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high

The port is a four-phase handshake on ``clk_reg``:

1. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``, and holds all of them unchanged while ``reg_req`` is high.
2. The controller performs the command and raises ``reg_ack``. For a read, ``reg_rdata`` is valid and held while ``reg_ack`` is high.
3. The requester drops ``reg_req``.
4. The controller drops ``reg_ack``. A new command may start in the cycle after ``reg_ack`` is seen low.

Registers
~~~~~~~~~

Addresses not listed read as zero and ignore writes. Reserved bits read as zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - ``STATUS``
     - read
     - ``[0]`` ready: the post-reset clears are done. ``[1]`` flush busy. ``[2]`` flush done, set when a flush completes and cleared by the next flush start
   * - 0x04
     - ``FLUSH_CTRL``
     - read, write
     - ``[0]`` start: writing 1 starts a flush, reads as flush busy. ``[1]`` clean: the flush also invalidates clean lines
   * - 0x08
     - ``FLUSH_BASE``
     - read, write
     - ``[31:5]`` first line of the region, ``[4:0]`` read as zero
   * - 0x0C
     - ``FLUSH_LIMIT``
     - read, write
     - ``[31:5]`` last line of the region, inclusive, ``[4:0]`` read as zero
   * - 0x10
     - ``FLUSH_WINDOW``
     - read, write
     - ``[8:0]`` sets per window. Reads back as written. The walkers take zero as 1 and values above 256 as 256
   * - 0x14
     - ``MODE_INDEX``
     - read, write
     - ``[8:0]`` mode-table row
   * - 0x18
     - ``MODE_DATA_LO``
     - read, write
     - bits ``[31:0]`` of the row
   * - 0x1C
     - ``MODE_DATA_HI``
     - read, write
     - bits ``[63:32]`` of the row
   * - 0x20
     - ``MODE_CMD``
     - write, reads as zero
     - ``[0]`` write the row ``MODE_INDEX`` from the two data registers. ``[1]`` read the row ``MODE_INDEX`` into the two data registers. Both set: the write is done and the read is not

After ``rst_core_n`` every register is zero, except ``FLUSH_LIMIT``, which is ``0xFFFFFFE0``, and ``FLUSH_WINDOW``, which is 256.

A ``MODE_CMD`` write is acknowledged only after the table row has been written or read. A write of 1 to ``FLUSH_CTRL[0]`` is acknowledged when the walkers have been started. Writing 1 to ``FLUSH_CTRL[0]`` while a flush is busy is ignored, and the clean bit is then left unchanged. A write with ``[0]`` = 0 sets the clean bit for the next flush.

Operation
---------

Hits and misses
~~~~~~~~~~~~~~~

- A read hit returns the line from the bank. A write hit merges the 16 bytes into the line and marks it dirty.
- A cacheable miss (private or coherent) allocates. The victim is an invalid way if there is one, otherwise the way that the set's replacement bit names, which is the way not used most recently. A dirty victim is written back. A coherent victim is invalidated in every core that holds it.
- A write miss fills the line from memory, merges the write and marks the line dirty.
- An uncached read returns the two beats read from memory. An uncached write is written to memory as one beat, and answered after its B.
- A hit on a line filled in one mode is served in that mode, whatever the table now says.

Coherent lines
~~~~~~~~~~~~~~

Each coherent line records which cores hold a copy (presence).

- A read by core ``i`` snoops every other holder and leaves the line held by ``i`` alone.
- A write by core ``i`` snoops every holder other than ``i``. Core ``i`` keeps its presence if it had it.
- Evicting or flushing a coherent line snoops all its holders.
- Private and uncached lines have no holders and are never snooped.

A read is answered at once, even when it snoops. A write is answered only when every snoop of its bank has been acknowledged, so once a core has the answer to its write no other core holds an old copy.

Each bank counts the snoops it has sent and not yet seen acknowledged. A write does not start in its bank while that count is not zero, and while it waits no later request of that bank starts. A write that sends snoops is answered when the count has returned to zero. This keeps a waiting write answer from standing in the in-order lane ahead of a snoop that it waits for.

Flush
~~~~~

A write of 1 to ``FLUSH_CTRL[0]`` starts the four banks' walkers on the region from ``FLUSH_BASE`` to ``FLUSH_LIMIT``.

- Each walker visits the sets that the region touches, both ways of a set in one operation. A dirty line in the region is written back and invalidated. With the clean bit set, a clean line in the region is invalidated too. Either way, a coherent line's holders are snooped.
- The walkers take the region, the window and the clean bit when the flush starts. Writing those registers during a flush changes only the next flush. A region whose base lies above its limit is empty, and the flush is done without writing anything back.
- Within a window the walker goes ahead of new requests in its bank. A request may still start in a slot that the walker does not use, for example while the walker waits for a free write-back entry. After every window of ``FLUSH_WINDOW`` sets, the walker lets the requests that wait in its bank go first. It starts the next window when its bank has no waiting request, or after 8 requests, whichever comes first. A request that waits in a bank is therefore started before its walker has finished ``FLUSH_WINDOW`` + 1 further sets.
- A request to the set under the walker waits until the walker has finished that set. A request to a line in a bank's write-back buffer waits until the line has left the buffer.
- Flush done (``STATUS[2]``) is set when every walker has finished, every bank's snoop count is zero, every bank's write-back buffer is empty, and the top's write-back queue and outstanding-write table are empty, so that every written-back line has its B. Lines evicted before the flush count too.
- Requests go on during a flush. A line written during the flush may be dirty again when the flush ends.

The flush bound is measured on a fully dirty cache with an unloaded memory: the memory accepts every transfer at once, answers B 4 cycles after the last W beat, and returns the first R beat 8 cycles after AR. The cores acknowledge a snoop in the cycle after they see it. The bound is 4,600 ``clk_core`` cycles from the cycle in which ``reg_req`` rises for the start command to the ``reg_ack`` of the first ``STATUS`` read that shows done.

Changing a page's mode
~~~~~~~~~~~~~~~~~~~~~~

A cached line keeps the mode it was filled with. Software changes a page's mode in this order:

1. Stop every access to the page.
2. Write the new mode into the table.
3. Flush the page with the clean bit set, and wait for flush done.
4. Invalidate the page in every core's own cache. This matters when the page was private, since private lines are never snooped.
5. Resume accesses.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two cores request lines of one bank in the same cycle
     - The bank's round-robin arbiter takes one per cycle. Which goes first is free. While several cores keep offering requests to one bank, the arbiter takes them in rotating order, so each waiting core is taken within the next four requests that the bank takes
   * - Two cores write one line
     - The writes are performed in the order the bank takes them. The later one's bytes stand
   * - Core reads a coherent line another core holds
     - The read is answered at once with the line. The other core is snooped
   * - Core writes a coherent line others hold
     - The write is answered after every holder has acknowledged its snoop
   * - Read of a line whose write-back is in the top's queue or awaiting B
     - The refill's AR waits until the write-back's B has returned, then reads the written-back data
   * - Uncached write of a line whose write-back awaits B
     - The uncached write's AW waits until that B has returned, so it lands last
   * - Request to a line in the bank's write-back buffer
     - Waits until the line has left the buffer
   * - Request to the set under the walker
     - Waits until the walker has finished the set
   * - Mode-table write against a miss lookup
     - The table takes one access per cycle. A lookup performed before the write returns the old mode, after it the new one. Which goes first is free
   * - Flush start while a flush is busy
     - Ignored
   * - Register command against ``rst_core_n``
     - See `Resets`_
   * - Register command against ``rst_reg_n``
     - See `Resets`_

Resets
------

Both resets are asserted asynchronously and released synchronously inside the controller, each by the synchronizer of its own clock.

``rst_core_n``
~~~~~~~~~~~~~~

- The cores and the memory controller are reset with the controller, so no transfer is outstanding when it ends.
- All cache contents are discarded. The tags are cleared (256 cycles) and the mode table is cleared to uncached (512 cycles). The two clears run together.
- While ``rst_core_n`` is low and until both clears are done, every ``coreN_req_ready`` is low, ``rsp_valid`` and ``snp_valid`` are low, the memory port offers nothing, and ``mem_bready`` and ``mem_rready`` are low.
- ``coreN_req_ready`` rises at most 520 ``clk_core`` rising edges after the first edge at which ``rst_core_n`` is high. A request held on a port from that first edge is taken in the first cycle that ``req_ready`` is high.
- Mode-table commands and flush starts are held until both clears are done. Other registers can be read and written from the 33rd edge after reset.
- The register side sees a core reset through a two-stage synchronizer. It may still start a command or raise ``reg_ack`` at the first two ``clk_reg`` edges after ``rst_core_n`` falls, and at the third where the synchronizer's first stage goes metastable. It acts on the reset from the next edge.
- A register command is in flight from the ``clk_reg`` edge at which the port takes ``reg_req`` until ``reg_ack`` rises at the pin. A command in flight when the register side sees the reset is performed again after the reset, once, and acknowledged then. ``reg_ack`` stays low until that happens. The registers hold their reset values before it is performed.
- A command whose ``reg_ack`` rises in those first edges was performed before the reset and is not performed again, so the registers hold their reset values after it.

``rst_reg_n``
~~~~~~~~~~~~~

- The register port is reset alone. ``reg_ack`` is low while ``rst_reg_n`` is low and in the two ``clk_reg`` cycles after it. Core traffic, flushes and memory traffic go on.
- The core side sees the register reset through a two-stage synchronizer, at the second ``clk_core`` edge after ``rst_reg_n`` falls and at the third where the first stage goes metastable. A command that the core side takes before it sees the reset is performed whole, and its acknowledge is discarded. A command that it has not taken by then is not performed. The core side takes a command at the latest one ``clk_reg`` cycle and four ``clk_core`` edges after ``reg_req`` rises, the fourth counting a metastable first stage. A mode-table write is therefore either done whole or not at all.
- After the register side leaves reset, a new command can start at once. A ``reg_req`` that is high when the two ``clk_reg`` cycles end, also one held through the reset, is taken as a new command.
