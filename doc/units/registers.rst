Registers
---------

The registers unit (``psch_registers``) holds the configuration and status registers of the register map in the interface specification, answers every configuration request with one response token, and counts the error and drop events of the other units. Reset values, addresses and field widths are those of the map.

Requests and responses
~~~~~~~~~~~~~~~~~~~~~~

A request is taken at an edge where ``cfg_valid`` and ``cfg_ready`` are high. The read or write takes place at that edge, so a written register drives its new value in the following cycle, and the next request already reads it. The response goes into the response register at the same edge and is presented on ``rsp_valid`` and ``rsp_data`` until an edge where ``rsp_ready`` is high as well.

``cfg_ready`` is combinational. It is high when no ``QUANTUM_DATA`` read is outstanding and the response register is empty or is being taken in this cycle. ``rsp_ready`` is a register in the token unit that is high while the response buffer can take a response (see the token output section). While ``rsp_ready`` stays high, one request a cycle is taken and answered in order. When it falls, the response register holds the last response, ``cfg_ready`` falls with it, and the ingress stops behind the waiting request.

The response token has the response format of the interface specification. Its data is the register's value after the access. The unit presents the response kind in bits 1:0 and zeros in bits 31:20.

Access to each register
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 22 30 14

   * - register
     - read
     - write
     - error bit
   * - ``CONTROL``, ``QUANTUM_INDEX``, ``OVERHEAD``
     - value
     - stores the low bits of the write data that fit the field and drops the rest
     - 0
   * - ``DEFICIT_LIMIT``, ``TICK_CREDIT``, ``BURST_LIMIT``
     - value
     - stores as above, unless refused
     - 1 if refused
   * - ``CLASS_BASE[c]``, ``CLASS_HALF[c]``
     - value
     - stores as above, unless refused
     - 1 if refused
   * - ``QUANTUM_DATA``
     - DEF1 value, read through the arbiter
     - sends bits 10:0 to the arbiter, unless refused, and a refused write reads DEF1 for its response
     - 1 if refused
   * - ``ID``, ``WAITING[c]``, ``STORED[c]``
     - value
     - refused, nothing changes
     - 1
   * - counters
     - value
     - clears the counter to 0
     - 0
   * - outside the map
     - 0
     - ignored
     - 1

A write to ``CLASS_BASE[c]`` or ``CLASS_HALF[c]`` is refused while ``class_empty[c]`` from the transmit queue is low. A write to ``CLASS_HALF[c]`` is refused as well when the whole 32-bit write data is 0 or more than 256. The other refusals keep grants and paced tokens going and look at the field that the write would store. A ``DEFICIT_LIMIT`` write is refused when bit 10 is clear (below 1,024), a ``TICK_CREDIT`` write when bits 11:0 are 0, and a ``BURST_LIMIT`` write when bits 19:0 are 0. A ``QUANTUM_DATA`` write is refused when bits 10:0 are 0 or above ``DEFICIT_LIMIT`` - 1,023. Because the limit's bit 10 is always set, the bound is its low ten bits plus one, so the check is an incrementer on the register and one 11-bit compare with the write data. As an example, writing 0x1C05 to ``DEFICIT_LIMIT`` stores 0x405 and answers 1,029, writing 0x1805 would store 5 and is refused with the old limit in the answer, and writing 0x101 to ``CLASS_HALF[2]`` is refused and answers the old size with the error bit set.

The interface specification calls ``ID``, ``WAITING`` and ``STORED`` read only. We answer a write to them with the error bit, as a write that the register refuses.

Quantum access
~~~~~~~~~~~~~~

A ``QUANTUM_DATA`` read raises ``quantum_rd_valid`` for one cycle after the request is taken, with ``quantum_rd_source`` equal to ``QUANTUM_INDEX``. From that edge ``cfg_ready`` is low. The arbiter answers with ``quantum_rd_done`` for one cycle and the value on ``quantum_rd_data``, and the response is presented from that edge. The arbiter must answer every read exactly once, and the unit waits for as long as it takes.

A refused ``QUANTUM_DATA`` write is handled as a read. It raises ``quantum_rd_valid``, and its response, with the error bit and the write bit set, carries the quantum that DEF1 holds. Any other ``QUANTUM_DATA`` write raises ``quantum_wr_valid`` for one cycle after the request is taken, with ``quantum_wr_source`` equal to ``QUANTUM_INDEX`` and ``quantum_wr_data`` equal to bits 10:0 of the write data. The response is presented at the same time and does not wait for the table. A read of the same source can follow one cycle after the write pulse, so the arbiter must return the written value from then on.

Counters
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - counter
     - event input, one pulse per event
   * - ``CORRECTED[m]``
     - ``ecc_corrected[m]``
   * - ``UNCORRECTABLE[m]``
     - ``ecc_uncorrectable[m]``
   * - ``REPULLS``
     - ``repull_event``
   * - ``DROPPED_SOURCE``
     - ``drop_source`` (ingress)
   * - ``DROPPED_PULLS``
     - ``pull_dropped`` (transmit queue)
   * - ``LOST_ERRORS``
     - ``lost_error`` (token output)

The event inputs are registered once before they count, because they come from units across the block. A pulse in the cycle before edge t is therefore counted at edge t + 1, and a read taken at edge t + 2 or later sees it. Each input counts at most one event a cycle. A counter stops at 65,535. A write to a counter at the same edge as an event wins, so the counter reads 0 after any write and the event is not counted.

Reset
~~~~~

The unit is reset synchronously by ``rst``. Every register takes its reset value, the counters clear, the response register empties and no quantum read is outstanding. A response or a quantum read in flight at the reset is lost. One cycle of ``rst`` is enough for the unit.

Timing
~~~~~~

The address decode, the refusal checks and the read multiplexer run from the I1 flip-flops of the ingress into the response register and the configuration registers in one stage. ``cfg_ready`` is two gates from the ``rsp_ready`` flip-flop and the response valid bit. Every configuration output comes straight from a flip-flop.
