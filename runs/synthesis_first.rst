First synthesis of both levels
==============================

The first synthesis counted the cells of each level before any sizing choice, as the specification asks.

The top came out at 31,607 logic cells with 8,519 flops, against an estimate of 14,000. Most of the excess was in the core ports. Each of them buffered two messages for each of the four bank lanes, 134 bits a message, which is 4,288 flops over the four ports before their multiplexers. The plan has no such buffers: the bank's response FIFO is the only buffering on the response side, and a core port takes each message straight from the bank's output register, returning the FIFO slot in the same cycle. That take crosses the spine back to the bank in the cycle it is made, as the request grant already does.

We removed the lane buffers and made the lane a take protocol. The response port's timing and order rules at the pins are unchanged, and a one-entry snoop skid keeps one snoop every 2 cycles when a core acknowledges in the cycle after it sees the snoop. The flush bound depends on that rate, because all 2,048 snoops of a fully dirty coherent cache can land on one core.

The bank came out at 10,761 logic cells with ``WB_ENTRIES`` = 4. Each write-back entry adds about 1,000 cells with its scan flops, so 6 entries (the top of the accepted range) bring the bank nearest its 15,000-cell estimate.

.. list-table:: Logic cells without buffers and ties, from the flow's synthesis report
   :header-rows: 1

   * - Level
     - Before
     - After
     - Estimate
   * - ``l2c`` own logic
     - 31,607 (8,519 flops)
     - 18,225 (4,271 flops)
     - 14,000
   * - ``l2c_bank``
     - 10,761 (``WB_ENTRIES`` = 4)
     - 12,763 (``WB_ENTRIES`` = 6)
     - 15,000
   * - Whole design
     - 74,651
     - 69,277
     - 74,000

The top stays 30% above its estimate. Its flops are the request skids (two 167-bit entries a port), the response output registers and skids, the crossbar's request muxes, the write-back queue's two line buffers and the register crossing, all of which the plan lists. We padded and cut nothing to move the count. The bank stays 15% below its estimate at the largest accepted ``WB_ENTRIES``.
