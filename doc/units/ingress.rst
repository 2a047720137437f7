Ingress classifier
------------------

The ingress classifier (``psch_ingress``) takes the header stream at the west edge and hands each header to the unit that serves it. Data and trimmed headers go to the list engine, pull headers to the transmit queue, and configuration headers to the registers. Every header passes through the same three stages, in order, so a header that cannot be handed on holds every header behind it.

Stages
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - stage
     - contents
     - leaves
   * - I0
     - ``hdr_valid`` and ``hdr_data[63:0]``, registered at the pins with no logic in front of the flip-flops
     - always, at the next edge
   * - skid buffer
     - up to two headers from I0, oldest first
     - at the first edge where I1 is free
   * - I1
     - one decoded header, which drives ``enq_*``, ``pull_*``, ``cfg_*`` and ``drop_source`` straight from flip-flops
     - at its transfer, or at the next edge for a pull or a dropped header

Bits 127:64 of a header carry nothing for the block and are not registered. I0 loads ``hdr_data`` at every edge, and only its valid bit depends on the handshake.

A header taken at edge t sits in I0 after t. When the skid buffer is empty and I1 is free, it enters I1 at edge t + 1, so its request is presented in the cycle after t + 1. When the skid buffer holds headers, I1 is loaded from the skid buffer and the header in I0 joins the skid buffer behind them.

Decode and steering
~~~~~~~~~~~~~~~~~~~

I1 decodes bits 1:0 of the header and the source range as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - kind
     - condition
     - I1 presents
   * - data (00)
     - source below ``NUM_SOURCES``
     - ``enq_valid`` with ``enq_repull`` low
   * - trimmed (10)
     - source below ``NUM_SOURCES``
     - ``enq_valid`` with ``enq_repull`` high
   * - data or trimmed
     - source ``NUM_SOURCES`` or more
     - ``drop_source`` for one cycle, and nothing else
   * - pull (01)
     -
     - ``pull_valid`` with ``pull_class`` for one cycle
   * - configuration (11)
     -
     - ``cfg_valid`` with tag, address, write bit and write data

The range check compares the whole 12-bit source field, so source 4,095 is dropped at every size. ``enq_source`` carries the low ``$clog2(NUM_SOURCES)`` bits of the field. The enqueue and configuration fields are taken from the header bit positions in the interface specification.

A transfer on ``enq_*`` takes place at an edge where ``enq_valid`` and ``enq_ready`` are high, and one on ``cfg_*`` where ``cfg_valid`` and ``cfg_ready`` are high. ``enq_ready`` comes from a register in the list engine, and ``cfg_ready`` from the registers unit (see the registers section). A pull or a dropped header is never refused, because the transmit queue and the counters take one every cycle. I1 is therefore held only while

- ``enq_valid`` is high and ``enq_ready`` is low, or
- ``cfg_valid`` is high and ``cfg_ready`` is low,

and while it is held, nothing leaves the skid buffer. This head-of-line blocking is deliberate. It keeps every kind of header in arrival order, and it lets a full pull queue or a full response buffer stop the header stream with no flow control of its own.

Ready rule
~~~~~~~~~~

``hdr_ready`` is a register, gated with ``~rst`` so that it is low while the core is in reset. At each edge the register is set when ``init_done`` is high and at most two headers sit in I0, the skid buffer and I1 after that edge, counting a header taken at that edge. Otherwise it is cleared.

The rule is what a held I1 needs. If I1 is held from some edge on, the two headers counted there and one more taken in the following cycle fill I1 and the skid buffer exactly, and ready is already low by the time a fourth could arrive. So no header is ever lost, whatever the neighbours do.

As an example, take an unbroken stream with ``enq_ready`` high. After every edge one header is in I0 and one in I1, so ready stays high and one header is taken each cycle. Now let ``enq_ready`` be low in the cycle before edge t, with a data header in I1, so that the transfer does not take place at t. At t the header in I0 moves into the skid buffer and a new one enters I0, three in all, so ready is low after t. At t + 1 the header in I0 joins the skid buffer, and the unit holds three headers with ready low. When the transfer from I1 finally takes place at edge u, the oldest skid entry moves into I1, two headers remain, and ready is high again after u. The next header is taken at u + 1 and the stream runs at one header a cycle from there.

Reset
~~~~~

The unit is reset synchronously by ``rst``. The valid bits of I0 and I1 and the skid buffer count clear, so every header held in the unit is lost, and the ready register clears. ``hdr_ready`` is low during reset and stays low until the first edge at which ``init_done`` is seen high, so the first header can be taken in the cycle after that edge. One cycle of ``rst`` clears the unit. The minimum length of ``rst_n`` in the interface specification (8 cycles of ``clk``) covers the core reset synchronizer ahead of ``rst``.

Timing
~~~~~~

No logic sits between the ``hdr_*`` input pins and I0, and ``hdr_ready`` leaves its flip-flop through one AND gate, against the 500 ps input and output budgets of the west edge. The stage from I0 and the skid buffer into I1 holds a two-level multiplexer, the kind decode and a 12-bit compare with a constant. ``enq_ready`` and ``cfg_ready`` drive the load enable of I1, the skid buffer pointers and the ready register, a few gates deep.
