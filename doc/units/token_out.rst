Token output
------------

The token output (``psch_token_out``) merges three kinds of token onto the east port: pull and repull tokens from the grant pipeline, response tokens from the registers, and error tokens from the list engine. Each kind waits in its own buffer, and one token a cycle is picked and moved towards the output register at the pins.

Buffers
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 12 30 40

   * - buffer
     - entries
     - written from
     - flow control
   * - paced FIFO
     - 16
     - ``gnt_*`` at every edge where ``gnt_valid`` is high
     - credits, one returned on ``gnt_credit_return`` per entry that leaves
   * - response buffer
     - 4
     - ``rsp_*`` at an edge where ``rsp_valid`` and ``rsp_ready`` are high
     - ``rsp_ready``
   * - error buffer
     - 2
     - ``err_*`` at every edge where ``err_valid`` is high
     - none, a token that finds no room is dropped

The arbiter starts with 16 credits, spends one on every grant and gets one back with each ``gnt_credit_return`` pulse, so a grant always finds a free entry. The pulse comes in the cycle after the entry leaves. Four entries carry one grant a cycle, since at most four grants are in flight, and the other twelve fill while response and error tokens take the port.

``rsp_ready`` is a register. It is set at an edge when the response buffer holds at most 3 responses after that edge, counting a response pushed and one removed at that edge, so the response presented in the next cycle always finds room. It is low during reset and rises in the first cycle after.

An error token is offered at an edge where ``err_valid`` and ``CONTROL`` bit 1 are high. It is written if the buffer holds fewer than two tokens or one leaves at that edge. Otherwise it is dropped and ``lost_error`` pulses in the next cycle, which counts in ``LOST_ERRORS``. While ``CONTROL`` bit 1 is clear, offered error tokens are discarded without a count, the buffer is emptied, and no error token is picked. A token that was already in the output register or its skid register still leaves.

Picking
~~~~~~~

In each cycle where the skid register is empty, one token is picked and pushed.

1. When the response buffer and the error buffer both hold tokens, they take turns, starting with the response buffer after reset.
2. Otherwise a waiting response or error token is picked.
3. Otherwise the head of the paced FIFO is picked if ``bucket_positive`` is high.

A paced token therefore waits while any response or error token waits, and while the bucket is not positive. During a token reset with pacing on the bucket gains nothing, so the paced FIFO stops once the bucket is spent and fills, and the arbiter's credits then stop the grants. Responses and error tokens still leave. When a paced token is pushed, ``charge_valid`` pulses in the next cycle with its length on ``charge_length``, for both pulls and repulls, together with ``gnt_credit_return``.

Output register and skid
~~~~~~~~~~~~~~~~~~~~~~~~

``tok_valid`` and ``tok_data`` come straight from the output register, and ``tok_valid`` is gated with ``~rst``. Behind it sits a one-token skid register. Picking looks only at the skid register, never at ``tok_ready``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - condition at the edge
     - effect
   * - output register empty or taken (``tok_ready`` high)
     - the output register loads the skid token if there is one, else the pushed token
   * - output register waiting (``tok_ready`` low)
     - a pushed token goes into the skid register
   * - skid register full
     - nothing is pushed, and the skid empties into the output register at the next transfer

``tok_ready`` therefore drives only the load enables and valid bits of the two registers, a few gates before the flip-flops, against its 625 ps input budget. With ``tok_ready`` high the skid register stays empty and one token leaves each cycle. When ``tok_ready`` falls, the output register and the skid register hold two tokens, and the buffers fill behind them. The paced FIFO then stops the arbiter by its credits, and the full response buffer holds ``rsp_ready`` low, which stops the registers and, through them, the header stream.

Formats and latency
~~~~~~~~~~~~~~~~~~~

Tokens have the formats of the interface specification, with every unused bit zero. The 9-bit ``gnt_source`` fills the low bits of the 12-bit source field. An error token whose ``err_source`` is all ones is sent with source 4,095, which is how the list engine reports the repull list. Any other ``err_source`` is sent as its value.

A grant presented in the cycle before edge t is written at t, picked in the next cycle, and is in the output register from edge t + 1, when the port is idle and the bucket positive. A response taken into the response buffer at edge t is in the output register from t + 1 in the same way.

Reset
~~~~~

The unit is reset synchronously by ``rst``. All buffers, the output register and the skid register empty, and every token in them is lost. ``tok_valid`` is low while ``rst`` is high, and ``rsp_ready`` is low until the first cycle after. One cycle of ``rst`` clears the unit. The arbiter must start again from 16 credits after every core reset.
