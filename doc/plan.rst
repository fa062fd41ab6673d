Specification of the L2 controller
==================================

The design
----------

``l2c`` is the shared L2 cache controller of a quad-core flight computer. It serves four cores, keeps their copies of coherent lines consistent by snooping, and fetches and writes back lines over one AXI4 manager port. Coherence is selective, since a table gives every page a mode (coherent, private or uncached). We build it on IHP SG13G2 for 100 MHz with the long-life grade rules applied.

The block has two levels. The top ``l2c`` holds the crossbar, the page-mode table, the memory arbiter, the flush sequencer and the register port. The bank partition ``l2c_bank`` is hardened once and placed four times (``u_bank0`` to ``u_bank3``). Each bank holds 16 KiB in 256 sets of two 32-byte ways.

A line lives in exactly one bank, chosen by ``addr[6:5]``, so consecutive lines go to consecutive banks. Each bank is in order and blocking. Every ordering and coherence decision for a line is therefore taken in one place. The full address map, the page modes and every port are in *Interface of the L2 controller*, which is the reference for what is seen at the ports.

Units
-----

.. list-table:: Units of the top
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Job
   * - ``core_port`` (x4)
     - request skid of 2 entries with a registered ``ready``, a round-robin response arbiter over the four bank lanes that keeps both beats of a line together, a response output register with skid, and a snoop output register with a one-entry skid. It takes messages straight from the bank lanes, keeps each lane in order, and returns one credit to a bank for every message it takes from that bank's lane
   * - ``xbar_arb`` (x4)
     - round-robin over the four core request heads, with grant and multiplexer at its bank's mouth. One combinational spine crossing per cycle and direction, registered at both ends
   * - ``mode_table``
     - the 512x64 SRAM, a four-way arbiter for miss lookups, indirect access from the registers, and the clear to uncached after reset
   * - ``mem_arb``
     - AXI4 manager, the write-back queue of two line buffers, the outstanding-write table of 8 lines, and the shared read-data bus to the banks
   * - ``flush_seq``
     - starts the four walkers with the programmed region and window, and reports done
   * - ``csr``, ``reg_port``
     - the registers on ``clk_core`` and the four-phase port on ``clk_reg``, joined by a request/acknowledge crossing
   * - ``reset_sync`` (x2)
     - release of each reset, one for each clock
   * - wrappers
     - ``sram_1p``, ``clock_gate`` (``sg13g2_slgcp_1``, test enable on ``scan_mode``) and ``sync_2ff``

.. list-table:: Units of the bank partition
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Job
   * - ``bank_queue``
     - input skid and the replay hold
   * - ``bank_pipe``
     - slot select among request, miss engine and walker, tag read, compare, data read
   * - ``bank_miss``
     - mode lookup, victim choice, snoops, write-back allocation, fill and uncached pass-through
   * - ``bank_wbuf``
     - ``WB_ENTRIES`` line buffers. An entry is released when the top's queue has taken the line's last beat
   * - ``bank_walker``
     - flush walker with its set lock and window counter, and the tag clear after reset
   * - ``bank_snoop``
     - sends snoops and counts those not yet acknowledged
   * - ``bank_rsp``
     - response capture at the data SRAM outputs and the response FIFO toward the spine

The tag SRAM (256x64) holds both ways' tag, state, mode and four presence bits, and the set's replacement bit. Two 1024x64 data SRAMs form 128-bit rows, two rows to a line.

Bank pipeline
-------------

A bank works in tag slots of two cycles. A new operation may start every slot, so a bank returns one line every 2 cycles.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - P0
     - select the next operation (request, miss engine or walker), hazard pre-check against registered addresses (walker set, write-back buffer lines)
   * - P1
     - tag SRAM read, the slot's first edge
   * - P2
     - way compare, state and mode check, hazard result, data SRAM address and enable for row 0, updated tag entry written at the slot's second edge
   * - P3
     - row 0 into the capture register, row 1 read
   * - P4
     - row 1 out, beat 1

Each lookup slot writes its own updated entry (state, presence, replacement bit, both ways) at its second edge. The entry is formed from the tag output in the compare cycle, which the macro allows because its data input setup is negative, and the write enable is registered. The next slot therefore always reads the updated set, and no bypass exists. Only the way bit and the hit qualifier of the data address come from the compare. The set and row bits are registered, and the data SRAMs are enabled on every lookup slot to keep ``A_MEN`` off the compare path.

An operation stops in P2 on a miss, on a hazard, or when it sends snoops. The bank then starts nothing new until ``bank_miss`` or ``bank_snoop`` has finished. A read hit that snoops still sends its two beats at once. Its snoops follow in the lane.

``bank_queue`` keeps a request until it has passed P2 without stopping. A request that stops, or one that was already selected behind a stopping operation, is offered again from P0 once the stop ends (the replay hold).

The hazard holds are:

- A request to the set under the walker waits until the walker has finished that set.
- A request to a line in the write-back buffer waits until the line has left the buffer.
- A write does not start at P0 while the bank's snoop count is not zero, and nothing behind it starts. A write that sends snoops is answered once the count has returned to zero.

A read starts at P0 only when the response FIFO has two beats free. A write's answer takes one beat and each snoop message takes one when it is put into the FIFO.

Partition interface
-------------------

The bank's ports are declared in its RTL, so its LEF and RTL agree. Directions are seen from the bank.

.. list-table::
   :header-rows: 1
   :widths: 12 34 12 42

   * - Group
     - Signals
     - Width
     - Protocol
   * - ``req_``
     - ``req_valid``, ``req_core``, ``req_op``, ``req_id``, ``req_addr``, ``req_wdata`` in, ``req_ready`` out
     - 168 in, 1 out
     - valid/ready. ``req_ready`` is registered behind an input skid of 2
   * - ``rsp_``
     - ``rsp_valid``, ``rsp_core``, ``rsp_snoop``, ``rsp_last``, ``rsp_id``, ``rsp_data`` out, ``rsp_credit`` in
     - 137 out, 4 in
     - the bank's output register offers one message, in order, and holds it until core port ``rsp_core`` takes it by raising ``rsp_credit[rsp_core]`` in the same cycle. The take frees one slot of the response FIFO. A snoop message has ``rsp_snoop`` set and the line address in ``rsp_data[31:0]``. A read's second beat is offered in the cycle after its first is taken. ``rsp_last`` is set on a read's second beat, on a write's answer and on a snoop message
   * - ``mode_``
     - ``mode_valid``, ``mode_page`` out, ``mode_ack``, ``mode_value`` in
     - 15 out, 3 in
     - request held until a one-cycle ``mode_ack`` that carries the mode. A miss with ``addr[31:26]`` not zero makes no lookup
   * - ``rd_``
     - ``rd_valid``, ``rd_addr`` out, ``rd_ready``, ``rd_data_valid``, ``rd_data_last``, ``rd_data`` in
     - 33 out, 131 in
     - line read request, valid/ready with ``rd_ready`` registered in the top. One read outstanding per bank. Read data arrives on a bus shared by the four banks with a valid for each bank, and the bank always accepts it
   * - ``wb_``
     - ``wb_valid``, ``wb_uncached``, ``wb_last``, ``wb_addr``, ``wb_data`` out, ``wb_ready``, ``wb_done`` in
     - 163 out, 2 in
     - valid/ready per beat. A write-back is 2 beats with ``wb_last`` on the second. An uncached write is one beat at its 16-byte address. ``wb_done`` pulses at the B of this bank's uncached write. Both beats of a write-back carry the line address, and an uncached write's one beat has ``wb_last`` set
   * - ``ack_``
     - ``ack_valid`` in
     - 4 in
     - one pulse per acknowledged snoop of this bank, one bit per core
   * - ``flush_``
     - ``flush_start``, ``flush_clean``, ``flush_base``, ``flush_limit``, ``flush_window`` in, ``flush_done``, ``flush_clear_done`` out
     - 65 in, 2 out
     - start pulse with the region (line addresses ``addr[31:5]``, limit inclusive) and window. ``flush_done`` means walker finished, snoop count zero and buffer empty. ``flush_clear_done`` means the tag clear after reset is finished
   * - clock, reset
     - ``clk_core``, ``rst_n`` in
     - 2 in
     - ``rst_n`` is the top's synchronized core reset, timed as a net
   * - scan
     - ``scan_en``, ``scan_mode``, ``scan_in`` in, ``scan_out`` out
     - 6 in, 4 out
     - four chains, shift mode only

The bank has 738 signal pins besides its clock and reset, all on its spine-facing edge.

Coherence
---------

Each coherent line keeps a presence bit for each core in its tag entry. Private lines keep presence zero and are never snooped. A line keeps the mode it was filled with, and the mode is taken from the tag entry on a hit and from ``mode_table`` on a miss. We treat the reserved mode as uncached.

The cores' copies are always clean, because the only core write is a 16-byte write through to the L2. A read is therefore answered at once even when it snoops. Snoops are counted in ``bank_snoop``, and a write is answered, and a bank reports flush done, only when that count is zero. A snoop message travels in the same in-order lane as the responses, so it reaches a core after every earlier response of that bank to that core.

The rules seen at the ports (who is snooped, when a write is answered, the rules the cores must keep, and the mode-change sequence for software) are in *Interface of the L2 controller*, sections Coherent lines, Rules the cores must keep, and Changing a page's mode.

Memory port and write-back queue
--------------------------------

``mem_arb`` is the only AXI4 manager. Reads come from the four banks' ``rd_`` ports, with at most one outstanding per bank, and the R data is sent to every bank on one 128-bit bus with a valid for the bank that the ID names.

Writes come from the banks' ``wb_`` ports into a queue of two line buffers. While one buffer drives W, the other fills, so W never idles between bursts. Uncached writes pass through the same queue as single beats.

The outstanding-write table holds the line address of every write, write-backs and uncached writes alike. A line enters the table at the edge where the queue takes it and leaves when its B returns. The entry number forms the write's AXI ID. While a line is in the table, its AR waits and the queue takes no other write of it, write-back or uncached.

On the unloaded memory an entry lives 6 to 7 cycles. At the flush rate of one line every 2 cycles, 3 to 4 entries are busy, and 8 keep W at full rate as long as an entry lives at most 16 cycles. IDs, burst shapes and the outcomes where requests meet are in *Interface of the L2 controller*, sections Memory port and Where requests meet.

Flush
-----

A write to the flush control register makes ``flush_seq`` pulse ``flush_start`` to every bank with the region and window. Each ``bank_walker`` then steps through the sets the region touches, both ways of a set in one operation:

- a dirty line in the region is copied to the write-back buffer and invalidated,
- with ``flush_clean`` set, a clean line in the region is invalidated too,
- a coherent line's holders are snooped, and the walker does not wait for their acknowledges.

The set under the walker is locked against requests. After each window of ``flush_window`` sets the walker yields to waiting requests, as *Interface of the L2 controller*, section Flush, states.

A bank raises ``flush_done`` when its walker has finished, its snoop count is zero and its write-back buffer is empty. ``flush_seq`` reports done when all four banks show done and the top's queue and outstanding-write table are empty, so every flushed line has its B.

Flush bound
~~~~~~~~~~~

A fully dirty cache holds 2,048 lines, which is 4,096 W beats. In 4,600 cycles that needs W busy 89% of the time, and a single idle cycle between bursts would cost 2,048 cycles. The two-buffer queue removes those gaps.

To keep W busy, each bank must supply one line every 8 cycles, since four banks then give one line of two beats every 2 cycles. A walker takes about 6 cycles a set whatever its lines' modes, which is 3 cycles a line. The W channel, not the walkers, sets the pace at 4,096 cycles plus start-up and drain.

The worst case for snoops is every line coherent and held by one core. That is 2,048 snoops on one port, and at one snoop every 2 cycles (offer, then acknowledge in the next cycle) they take 4,096 cycles in parallel with the W traffic. Snoops are sent without waiting, so they do not add to the walk.

Resets
------

What a reset does at the ports, and the cycle at which the core ports become ready, are specified in *Interface of the L2 controller*, section Resets. Internally:

- Each clock has one ``reset_sync`` at the top. It asserts its reset asynchronously and releases it on the clock. The core-domain reset goes to the banks as ``rst_n``, a timed net.
- The ``csr``/``reg_port`` crossing carries each domain's reset state to the other through a ``sync_2ff`` of the receiving clock, whose D pin takes a flop of the sending clock. The register side sends its ``reset_sync`` output, which stays low for at least one ``clk_reg`` cycle. The core side sends ``core_ready``, which its reset clears and which rises 32 ``clk_core`` cycles after the reset ends, so that the register side cannot miss a core reset and has dropped any request it raised before seeing it. Neither flag reaches logic of the other clock without passing the synchronizer. The holding registers of the crossing are not reset, so command fields and read data survive the other domain's reset.
- After a core reset, ``csr`` takes a command only once ``core_ready`` is high and it has seen the request low, and ``reg_port`` sends again a command that the core reset interrupted.
- After ``rst_core_n`` the four walkers clear their tags, one set a cycle, while ``mode_table`` clears its rows to uncached, one row a cycle. The five clears run together.
- Every core port's ``req_ready`` stays low until all five clear-done flags (four ``flush_clear_done`` and the mode-table done) are set. ``csr`` holds mode-table commands and flush starts until the same point, so no flush can reach a walker during its clear.

Every flop that holds control state has an asynchronous active-low reset. Wide data registers and the crossing's holding registers have none.

Latency and throughput budget
-----------------------------

.. list-table:: Uncontended read hit
   :header-rows: 1

   * - Step
     - Clock edge
   * - request registered at the core port
     - 1
   * - spine crossing into the bank queue
     - 2
   * - P0, tag address
     - 3
   * - P2 compare, data address
     - 4
   * - data out captured
     - 5
   * - bank output register
     - 6
   * - spine crossing into the core response register
     - 7

The first beat is at the core pin after 7 edges. The latency bound of 11 cycles (section Verification) leaves four cycles for registers that placement may add. A read hit that snoops takes the same path, since its beats do not wait for the acknowledge. The plan allowed a write hit that snoops 10 cycles plus the core's acknowledge delay. The RTL takes 13 cycles with an acknowledge in the cycle after the snoop is seen (measured by the bench's ``test=latency`` run), because the answer is sent from the miss engine once the snoop jobs are queued and the count is zero. No placement register may be added to the snoop loop. A write hit that snoops is an uncontended hit whose first beat is its answer, so it misses the requirements' bound of 11 cycles by 2. This is listed as a known weakness.

Each bank returns a line every 2 cycles, which is 16 B a cycle. Four banks give 64 B a cycle, and each core response port then carries one beat every cycle. The core port takes a message from a lane in the same cycle as it is offered, so a single bank can also feed a single core at a beat a cycle. The take crosses the spine back to the bank in the cycle it is made, which is the second crossing of that cycle, as on the request side. One stalled core therefore holds up its lane for the other cores until it takes the message. The throughput figure is measured with each core streaming consecutive lines, whatever line each stream starts from, which interleave over the four banks.

Clocks, modes and timing
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin side
     - ``func``
     - ``shift``
   * - ``clk_core``
     - south
     - 10 ns
     - 40 ns
   * - ``clk_reg``
     - south
     - 40 ns, asynchronous to ``clk_core``
     - 40 ns, from the same source as ``clk_core``

The modes are ``func`` and ``shift`` (scan shift at 25 MHz). ``func`` holds ``scan_en`` and ``scan_mode`` low, ``shift`` holds both high.

Setup is timed at ``slow_1p08V_125C`` with a late cell derate of 1.113 (1.05 for OCV times 1.06 for aging), a late net derate of 1.05, and early derates of 0.95. Hold is timed at slow and fast with 5% OCV. Uncertainty is 0.3 ns for setup and 0.05 ns for hold. Maximum transition is 0.9 ns on signal nets and 0.45 ns on clock nets. The grade set-up script writes these derates and limits, and the trunk rule, into a run-time view of the installed kit under ``build/``.

Clock trunks, from the root to the last level before the leaf buffers, use Metal4 and Metal5 only, at 0.40 um width and 0.42 um spacing, twice the kit's minimum. Insertion delay is at most 5.0 ns from the top pin to any flop or SRAM, and at most 2.7 ns inside a bank.

Port budgets count from the mean clock arrival. The minimum delay is 0.0 ns on every port.

.. list-table:: Port budgets of the top
   :header-rows: 1

   * - Ports
     - Mode
     - Input
     - Output
     - Driver
     - Load
   * - ``core*`` on ``clk_core``
     - func
     - 4.5 ns
     - 4.5 ns
     - ``sg13g2_buf_4``
     - 10 fF
   * - ``core*_snp_*`` on ``clk_core``
     - func
     - 4.5 ns
     - 4.0 ns
     - ``sg13g2_buf_4``
     - 10 fF
   * - ``mem_*`` on ``clk_core``
     - func
     - 5.5 ns
     - 5.5 ns
     - ``sg13g2_buf_4``
     - 50 fF
   * - ``reg_*`` on ``clk_reg``
     - func
     - 16.0 ns
     - 16.0 ns
     - ``sg13g2_buf_4``
     - 20 fF
   * - ``scan_*``
     - shift
     - 10.0 ns
     - 10.0 ns
     - ``sg13g2_buf_4``
     - 20 fF
   * - ``clk_*``
     - all
     -
     -
     - ``sg13g2_buf_8``
     -

.. list-table:: SRAM timing at slow, from the kit's Liberty (aged in brackets)
   :header-rows: 1

   * - Macro
     - Clock to DOUT
     - ADDR setup
     - DIN/BM hold
     - MEN/WEN setup
   * - 1024x64
     - 7.27 ns (8.09)
     - -0.74 ns
     - 1.05 ns
     - 0.41 ns
   * - 512x64
     - 6.42 ns (7.14)
     - -0.74 ns
     - 1.05 ns
     - 0.41 ns
   * - 256x64
     - 5.15 ns (5.73)
     - -0.74 ns
     - 1.05 ns
     - 0.41 ns

The table gives each figure at the smallest slew. From it we derive three budgets:

- Data out to capture. At a 0.35 ns clock slew the aged clock-to-DOUT of the 1024x64 grows to about 8.3 ns, so 10 - 0.3 - 8.3 leaves about 1.4 ns for wire, flop setup and skew. The capture flops stand within about 100 um of their DOUT pins, on a clock no earlier than the SRAM's.
- Tag out through compare to the data address and the tag's own data input. The aged tag output at that slew is about 5.9 ns, and the address setup is negative, which leaves about 4.4 ns for logic and about 1 mm of wire.
- SRAM input hold reaches 1.16 ns at slow and 0.34 to 0.41 ns at fast, about two delay cells on each SRAM input. We plan on about 1,000 hold cells in each bank, counted in its cells.

Floorplan
---------

Bank
~~~~

The outline is a 2:1 rectangle at 52% utilization, which we define as the placed standard-cell area (no fill or decap) over the core area less the macro area, measured on the routed bank. The macros set a floor. Every macro is 784.48 um wide, and the two data macros side by side need 1,569 um, so no 2:1 bank is smaller than 1,569 x 785 um. At 52% that outline needs at least 317,000 um2 of standard cells. We expect about 370,000 um2 after the clock tree and repair, which gives about 1,630 x 815 um.

The floorplan sizes the outline from the synthesized area. Run 34 synthesized and scan-replaced 330,460 um2 of cells and routed 416,359 um2, a growth of 1.26, which the floorplan takes as ``area_growth``. The bank's area goal of 1,432,000 um2 for the die then holds 223 rows, so the core's height is rounded to the nearest row. The die is 1,688.16 x 847.56 um (1,430,817 um2).

With the spine to the bank's south:

- The two 1024x64 macros (784 x 336 um, pins on their lower edge on Metal2) sit flush with the north edge side by side, pins facing south, bits ``[63:0]`` on the west.
- The 256x64 tag macro (784 x 119 um) is centred below them, mirrored so that its pins face north. About 100 um between the two pin rows holds the compare logic and the capture flops.
- Queue, miss engine, write-back buffer, walker and port logic fill the space between the tag macro and the south edge. The pins are on the south edge, with the clock pin at its middle on Metal4.
- The grid has Metal5 straps across the whole bank, over the SRAMs to reach their Metal4 supply pins, and TopMetal1 straps that carry the bank's supply pins. Signals use Metal1 to Metal5.

Top
~~~

The top is a 3:2 rectangle of about 3,850 x 2,570 um with the banks 2x2 around a central spine:

- ``u_bank0`` north-west (R0), ``u_bank1`` north-east (MY), ``u_bank2`` south-west (MX), ``u_bank3`` south-east (R180). Every bank's pin edge faces the spine.
- The spine runs east to west between the bank rows. Its height is set by the wires crossing its centre: four core request buses (4 x 167), four bank response lanes (4 x 138), and the far banks' memory and flush signals, about 2,000 wires on Metal3 and Metal5 at 0.42 um pitch. With about half of the raw tracks usable after the grid, the global-route adjustments and the mode SRAM's blockage, that is about 900 um.
- The 3:2 outline then leaves a stem of about 550 um between the two southern banks, which carries the south pins up to the spine. The channel between the two northern banks is plain and at most 40 um wide.
- West end of the spine: core 0 and core 1 ports, pins on the west edge within the spine height. East end: cores 2 and 3. Each ``xbar_arb`` sits at its bank's mouth.
- Spine centre: ``flush_seq`` and ``csr``. The mode-table SRAM stands near the spine's north edge just west of the stem's head, pins facing south, with an 80 um channel above it for the wires to the northern banks' pins. Placed at the centre, over the stem's head, it blocked Metal1 to Metal4 on the path from the northern banks to the stem.
- Stem: ``mem_arb`` and its queue, the AXI and register port registers near their pins, and the clock pins at the stem's middle. Nothing is placed over the stem's axis, where the clock trunk runs.
- Clock: trunk up the stem to the spine centre, then a balanced tree along the spine to the four bank clock pins and the top's leaf clusters. The top's flops are timed to arrive with the banks' flops.
- Grid: Metal5 and TopMetal1 in the spine and stem, TopMetal2 over the whole die, joined to the banks' TopMetal1 pins. Signals use Metal1 to TopMetal1 and never cross a bank.

Pins: cores 0 and 1 on the west side, cores 2 and 3 on the east side, memory port, register port, clocks, resets and scan on the south side.

The static IR drop limit of 3% per rail is shared as 1.5% inside the bank and 1.5% at the top, because the two drops add. Power is fed at the ends of the TopMetal2 straps on the die edge.

Scan
----

The design is full scan. Each bank has four chains on ``scan_in[3:0]``, which the top connects to its bits 4+4b to 7+4b for bank b, and the top has four chains on bits 0 to 3, 20 chains in all. The chains are stitched in the netlist, and ``scan_out`` is tied to zero in the RTL until then.

- No chain mixes clocks, so the top's ``clk_reg`` flops have chains of their own.
- No chain ends on the first stage of a synchronizer.
- Every clock gate is a ``clock_gate`` with its test enable on ``scan_mode``, so every gated flop shifts.
- Shift runs at 25 MHz on both clocks.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - SRAMs
   * - ``l2c_bank``
     - 15,000
     - 1 x 256x64, 2 x 1024x64
   * - ``l2c`` own
     - 14,000
     - 1 x 512x64
   * - as placed
     - 74,000
     - 13

``WB_ENTRIES`` is the only sizing parameter. It may take the values 2 to 6, and each entry costs about 550 cells, which moves the bank by about 1,100 cells either way. Hit throughput does not depend on it. The value is set from the first synthesis, to bring the bank nearest to its estimate. Until then it is the planned 4.

Verification
------------

The coherence protocol is model-checked in Murphi before the bank RTL is written. The message model has two cores, one bank with one set of two ways, one write-back entry, the top's queue and outstanding-write table, the in-order bank lanes and the snoop count. The pipeline model follows a bank cycle by cycle with its tag table, write-back buffer, walker set lock, and only the stalls that this specification states. ``make model`` runs both outside CI. What they found, what they leave out and what had to be decided are in the note titled *Protocol models*.

A Python reference model is written from this specification and the interface note before the RTL. The self-checking top-level testbench is written from the specifications alone and checks every response and the final memory against it. Its runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``test=workload``
     - sustained hits from all four cores, with the activity for power
   * - ``test=flush``
     - flush of a fully dirty cache whose lines are coherent and held by one core, and again with private lines
   * - ``test=latency``
     - worst uncontended hit, including a read hit that snoops
   * - ``test=reset_core``
     - ``rst_core_n`` alone in mid-traffic and in mid-register-access, and an access in the first cycle after it
   * - ``test=reset_reg``
     - ``rst_reg_n`` alone in mid-traffic and in mid-register-access, and an access in the first cycle after it
   * - ``test=review``
     - the failing cases of the design review
   * - ``test=random``
     - random traffic from four cores with random memory delays and B order

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Bound
     - Run
   * - ``hit_bytes_per_cycle``
     - at least 64.0
     - ``test=workload``
   * - ``flush_cycles``
     - at most 4,600, measured as in *Interface of the L2 controller*, section Flush
     - ``test=flush``
   * - ``hit_latency_cycles``
     - at most 11, core request pin to first response beat, over every uncontended hit except a write hit that snoops, which takes 13 cycles and misses the bound
     - ``test=latency``

Sign-off is the ``signoff`` command, configured for each level. ``l2c_bank`` is signed off first, then ``l2c`` with the four banks as hardened blocks. The project's own scripts cover what the command does not measure:

- flat timing across the two levels,
- insertion delay from the top pin,
- the clock trunk rule,
- bank utilization as defined in section Floorplan,
- a scan shift simulation through every chain,
- a short four-state simulation in which no control output is unknown after reset.

Until the design is signed off, each miss stands in the pending list with its figure.
